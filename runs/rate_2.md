# Rate runs after the area cuts

`tests/run_rate.sh build/rate` at commit 46861b3, which holds the area cuts of `runs/area_cuts.md` and the class-based top-level testbench. Same cases, bars and measuring points as `runs/rate_1.md`; the three runs took 320 s of wall time after a build of about a minute.

| Transfer | MB/s before the cuts | MB/s after | Bar | Result |
|---|---|---|---|---|
| full_rate_int64 | 1,022.1 | 1,022.6 | 746.7 | met |
| full_rate_string_empty | 998.0 | 1,010.0 | 746.7 | met |
| full_rate_string_one | 975.1 | 972.9 | 746.7 | met |
| full_rate_string_nine | 806.8 | 807.9 | 746.7 | met |
| full_rate_string_mixed | 970.8 | 970.7 | 746.7 | met |
| full_rate_string_nine_empty | 990.4 | 987.6 | 746.7 | met |
| ci_strings_9_empty | 432.5 | 380.4 | 746.7 | listed miss |
| full_rate_list_mostly_empty | 970.6 | 969.2 | 746.7 | met |
| load_during_scan_port0 and port1 | 118.986 | 118.986 | 118.986 | met |
| scan_during_loads | 780.5 | 779.9 | 508.7 | met |
| line_load_port0 | 118.986 | 118.986 | 118.986 | met |

The int64 scan again keeps the data bus busy 95.8% of the cycles over 135.5 refresh intervals, so the channel arbiter's round-robin token, which reaches a lone requester only every 16 cycles or so, costs nothing when the generators issue whole chunks. The channel busy counters now read twice the word counters, as the register map defines them:

```
full_rate_int64 scan 0 (rows 131072 from 0): counters 132197 cycles, words 67095 and 67113 (95.2% of the SDRAM peak), busy 134190 and 134226
```

The ci-size string case drops from 432.5 to 380.4 MB/s because the scheduler now checks each enabled lane's extent through one shared adder, about 28 cycles a lane, and posts done once its counters are folded in. Its scans last about 3 us, so this fixed cost shows; the long scans do not move.
