# Rate runs after the register stages

`tests/run_rate.sh build/rate` at commit e99fbda, which holds the register stages between units, the one-entry stages on the arbiter ports, the arbiter's four-place token step, and the lane, offset calculator, scheduler and writer changes that followed. Same cases, bars and measuring points as `runs/rate_2.md`; the three runs took 357 s of wall time.

| Transfer | MB/s at 46861b3 | MB/s at e99fbda | Bar | Result |
|---|---|---|---|---|
| full_rate_int64 | 1,022.6 | 1,022.3 | 746.7 | met |
| full_rate_string_empty | 1,010.0 | 988.8 | 746.7 | met |
| full_rate_string_one | 972.9 | 971.2 | 746.7 | met |
| full_rate_string_nine | 807.9 | 807.3 | 746.7 | met |
| full_rate_string_mixed | 970.7 | 968.5 | 746.7 | met |
| full_rate_string_nine_empty | 987.6 | 987.1 | 746.7 | met |
| ci_strings_9_empty | 380.4 | 380.3 | 746.7 | listed miss |
| full_rate_list_mostly_empty | 969.2 | 968.2 | 746.7 | met |
| load_during_scan_port0 and port1 | 118.986 | 118.986 | 118.986 | met |
| scan_during_loads | 779.9 | 780.0 | 508.7 | met |
| line_load_port0 | 118.986 | 118.986 | 118.986 | met |

The stages add a cycle to every request, grant, return and lane status, which the long scans do not show. The string scan of empty rows lost 2%, the only figure that moved by more than 0.3%. A run with two-entry slices on the arbiter ports measured 1,012.8 MB/s for it, so the loss comes from the one-entry stages, which pass a request every second cycle; this scan reads little but offsets and issues its requests closest together. The cause has not been traced further. During the loads the eight-lane scan kept the SDRAM data bus busy 97.6% of the cycles of both channels over 1,122.7 refresh intervals:

```
eight-lane scan during the loads: SDRAM data cycles 97.6% of both channels, 2248 refreshes in 1122.7 refresh intervals
eight-lane scan during the loads: counters 1095814 cycles, words 555905 and 555865 (95.1% of the SDRAM peak), busy 1111810 and 1111730
```

An earlier run at the same point with two-entry slices on the arbiter ports, and the arbiter's old two-place token step, measured 377.6 MB/s for `ci_strings_9_empty`; the four-place step brought it back to the figure above.
