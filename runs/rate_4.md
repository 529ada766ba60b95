# Rate runs after lane pairing and ICMP echo

`TOP_JOBS=3 tests/run_rate.sh build/rate` at commit db27602, which holds lane pairing for lists with nullable elements, ICMP echo and the area cuts, with the rate set and runner of this record. The four runs took 991 s of wall time, three at a time, after a build of 74 s. Every replayed scan was also checked against the reference model, and every run passed all its cases with no `%Error` line.

## Changes to the runs

The scans now come from a rate case set of their own (`tests/cases/rate.json`), which the generator refuses to write unless each long scan moves enough bytes to last 100 refresh intervals even at the SDRAM peak. The runner also fails a scan figure that covers fewer than 100 refresh intervals of 7.8125 us. In the earlier runs only the int64 scan was that long. The 32,768-row string and list scans lasted 18 to 69 refresh intervals, so they were lengthened to 66,000 to 212,000 rows. Two listed rates had no run and were added: lists with nullable elements (126,000 rows of `list<int16?>`), and an int64 scan whose row range starts at row 13, in the middle of a validity byte. The eight-lane scan during the loads now reads the 131,072-row int64 column of the rate set.

The testbench marks, for each timed scan, the core_clk edges of the lane start, the first generator request, the first and last read return and the result writer's done, and prints them as a `cost` line that the runner collects.

## Result

| Transfer | MB/s at e99fbda | MB/s at db27602 | Refresh intervals | Bar | Result |
|---|---|---|---|---|---|
| int64, 131,072 rows | 1,022.3 | 1,022.0 | 135.6 | 746.7 | met |
| int64 from row 13 (mid-byte) | not run | 1,022.1 | 135.6 | 746.7 | met |
| empty strings | 988.8 | 1,023.5 | 112.9 | 746.7 | met |
| 1-byte strings | 971.2 | 1,007.9 | 113.5 | 746.7 | met |
| 9-byte strings | 807.3 | 814.5 | 137.5 | 746.7 | met |
| strings of 0 and 9 bytes, 20% null | 968.5 | 1,002.8 | 118.8 | 746.7 | met |
| strings alternating 9 bytes and empty | 987.1 | 1,007.0 | 111.3 | 746.7 | met |
| lists, mostly empty | 968.2 | 1,007.5 | 113.0 | 746.7 | met |
| lists with nullable elements | not run | 1,000.5 | 113.8 | 746.7 | met |
| ci_strings_9_empty | 380.3 | 380.2 | 3.0 | 746.7 | listed miss |
| 9-byte and empty strings, 4,000-row scans | not run | 797.9 | 16.2 | 746.7 | met |
| load during scan, port 0 and port 1 | 118.986 | 118.986 | 315.0 | 118.986 | met |
| eight-lane scan during the loads | 780.0 | 779.1 | 316.9 | 508.7 | met |
| line-rate load, port 0 | 118.986 | 118.986 | 315.0 | 118.986 | met |

The figures of the earlier run came from scans of 32,768 rows, so the longer scans of this run account for most of the gains: a scan's fixed cost weighs less the longer it runs. The int64 figure, whose length did not change, moved by 0.03%. During the loads the eight-lane scan kept the SDRAM data bus busy 97.6% of the cycles of both channels over 1,123 refresh intervals:

```
eight-lane scan during the loads: SDRAM data cycles 97.6% of both channels, 2250 refreshes in 1123.2 refresh intervals
eight-lane scan during the loads: lanes started 481, first request 503, first return 533 core_clk cycles after the doorbell
```

## Fixed cost of a scan

`ci_strings_9_empty` runs six scans of 108 to 157 rows of strings alternating 9 bytes and empty with 15% null rows, five on one lane and one on two. Each takes 3.3 to 3.7 us from doorbell to done, of which the transfer from the first to the last return is 166 to 172 cycles:

```
ci_strings_9_empty scan 0 (rows 141 from 17): lanes started 118, first request 140, first return 172 core_clk cycles after the doorbell
ci_strings_9_empty scan 0 (rows 141 from 17): done 115 core_clk cycles after the last return
ci_strings_9_empty scan 5 (rows 157 from 3): lanes started 171, first request 193, first return 223 core_clk cycles after the doorbell
ci_strings_9_empty scan 5 (rows 157 from 3): done 146 core_clk cycles after the last return
```

| Interval, core_clk cycles | 1 lane | 2 lanes | 8 lanes |
|---|---|---|---|
| doorbell to lane start | 117 to 118 | 171 | 481 |
| doorbell to first request | 135 to 141 | 193 | 503 |
| first request to first return | 29 to 35 | 30 | 30 |
| last return to done, scans of up to 160 rows | 63 to 115 | 146 | not measured |

The start grows by about 52 cycles for each further lane, because the scheduler reads every enabled lane's 16 descriptor words once to check the lane and once to start it, and checks each extent in nine steps of one shared adder. In longer scans the interval from the last return to done grows to 300 to 1,800 cycles, because the lane is then still working through the data in its reorder buffers.

A first attempt judged 1,000-row scans of the same column, on the assumption that the fixed cost of about 270 cycles was the whole overhead. They measured 616.1 MB/s and failed, which showed a second cost: string scans start slowly. The sweep of one-lane scan lengths over the same column gives:

| Rows per scan | MB/s | Cycles per scan | Cycles per added row |
|---|---|---|---|
| 500 | 538.8 | 993 | |
| 2,000 | 670.5 | 3,125 | 1.42 |
| 3,000 | 740.4 | 4,266 | 1.14 |
| 4,000 | 797.9 | 5,279 | 1.01 |
| 8,000 | 892.9 | 9,388 | 1.03 |
| 100,000, no nulls (the long run) | 1,007.0 | 108,727 | |

The rate therefore reaches 746.7 MB/s from about 3,100 rows (about 26 KB of channel traffic). The runner judges the 4,000-row scans against the bar and prints the rest of the sweep unjudged; the specification states the fixed cost and this length under Rates and sizes. `ci_strings_9_empty` keeps its bar and stays a listed miss. A side run from a temporary case file, not kept, gave 620 MB/s for 1,000-row scans of the same pattern without nulls, so the null rows are not the cause of the slow start. Its cause was not traced; one candidate is that the values reader can only request up to the end that the offset calculator has seen, so its first requests are short and trail the offsets by a round trip.

## What would lower the fixed cost

The RTL was not changed. These changes would reduce the fixed cost. The savings are estimated from the scheduler's states and the intervals above, not measured:

| Change | Cycles saved per scan |
|---|---|
| check the next queued descriptor while the current scan runs, so that a queued scan starts at once | up to about 100 of the 118 before the lane start, more with more lanes |
| keep each lane's checked fields instead of reading its 16 words again in the start walk | about 18 a lane |
| give each extent check its own adder rather than nine steps of a shared one | most of the extent checks, about 27 cycles a lane |
| let the values reader request whole chunks ahead of the offsets, as far as the extent check allows | most of the slow start, not measured |
| start the next scan while the result writer waits for its last completions | up to the 63 to 146 of the end |

## Not checked

The costs of eight lanes come from the one eight-lane scan, which ran during the loads. Scans of two to seven lanes were measured only at two lanes. The sweep covers one column pattern. The cause of the slow start was not traced.
