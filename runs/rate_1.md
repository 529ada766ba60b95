# First full-design rate runs

`tests/run_rate.sh build/rate` on the RTL of commit 68de773 with the rate machinery of the top-level testbench added (commit ec05e2a). Verilator, the whole design, the full case set of `model/gen_cases.py --set full` and PHY clocks without drift, because the bars are nominal line and SDRAM rates. The three runs went side by side and took 355 s of wall time after the build. Every replayed scan was also checked against the reference model's bitmap and count, and every run passed all its cases with no `%Error` line.

A scan is timed from the core clock edge at which the doorbell write reaches the scheduler to the result writer's done. A load is timed on the wire, from the first receive-valid cycle of the first frame to the end of the last frame and its gap.

| Transfer | MB/s | Bar | Result |
|---|---|---|---|
| full_rate_int64 (131,072 rows) | 1,022.1 | 746.7 | met |
| full_rate_string_empty | 998.0 | 746.7 | met |
| full_rate_string_one | 975.1 | 746.7 | met |
| full_rate_string_nine | 806.8 | 746.7 | met |
| full_rate_string_mixed | 970.8 | 746.7 | met |
| full_rate_string_nine_empty (32,768 rows) | 990.4 | 746.7 | met |
| ci_strings_9_empty (six scans of 108 to 157 rows) | 432.5 | 746.7 | listed miss |
| full_rate_list_mostly_empty | 970.6 | 746.7 | met |
| load_during_scan_port0 and port1 | 118.986 each | 118.986 | met |
| scan_during_loads (eight lanes) | 780.5 | 508.7 | met |
| line_load_port0 (200 frames of 1,500 bytes) | 118.986 | 118.986 | met |

The int64 scan ran 1,058.5 us, crossed 135.5 refresh intervals, and kept the SDRAM data bus busy in 95.8% of the cycles of both channels:

```
full_rate_int64 scan 0 (rows 131072 from 0): SDRAM data cycles 95.8% of both channels, 270 refreshes in 135.5 refresh intervals
full_rate_int64 scan 0 (rows 131072 from 0): counters 132244 cycles, words 67073 and 67087 (95.1% of the SDRAM peak)
```

The values alone move 990.6 MB/s, so the lane's one row per cycle is the limit, not the memory. The strings of nine bytes take two beats a row and reach 806.8 MB/s with 75.6% of the data cycles, close to what two beats a row allow.

The load bar is the unrounded derivation that the specification rounds to 118.99 MB/s: 1,464 payload bytes in 1,538 wire bytes at 125 MB/s give 118.986 MB/s, which a port at exact line rate measures, so the runner judges against that figure.

## Miss

`ci_strings_9_empty` is the ci-size case: six scans of about 3 us each, in which the descriptor and lane checks before the run (about 0.58 us) and the first-read latency and result writes take half the time. Its figure shows the fixed cost of a scan, not a lack of bandwidth; the 32,768-row case with the same string pattern reaches 990.4 MB/s. It stays in the runner as a listed known miss.

## Not yet measured

These figures are from the RTL before the area cuts of `runs/area_cuts.md`, which changed the channel arbiter, the readers, the scheduler and the result writer. The runs are repeated on the cut design in `runs/rate_2.md`.
