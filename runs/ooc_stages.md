# Units timed alone after the register stages

`flow/ooc.sh` at 166 MHz (a third above core_clk), seeds 1, 2 and 3, on the files as committed in 657e2d3 (channel arbiter), 884bfe5 (lane, offset calculator, scheduler) and the splitter change that follows e99fbda. Each changed unit was timed before and after its change on the same machine, while other runs shared it.

| Unit | Change | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 | LUT sites before / after |
|---|---|---|---|---|
| ovf_chan_arb | token moves up to four places a cycle | 197 to 219 MHz (`runs/area_cuts.md`) | 194.9 / 188.5 / 203.7 MHz | 879 LUTs after |
| ovf_lane | start logic narrowed, element operators TRUE, IS NULL, IS NOT NULL | 175.8 / 176.5 / 166.0 MHz | 175.7 / 168.9 / 168.5 MHz | 4,624 / 4,551 |
| ovf_offsets | first failing offset in row order gives the error | 181.1 / 181.5 / 180.5 MHz | 181.5 / 184.5 / 181.6 MHz | 811 / 814 |
| ovf_scheduler | SCANS_DONE register, 12-word counter fold, four control paths registered | 170.2 / 168.2 / 165.0 MHz | 174.5 / 170.8 / 173.5 MHz | 1,891 / 1,937 |
| ovf_net | checksum folds as equality tests, reply banks in flip-flops, receive crossing in 4-byte halves, one fetch counter, registered compares | 165.1 / 167.7 / 166.4 MHz at ea626a4; 169.7 / 158.6 / 158.4 MHz with the load-port fix of e99fbda | 162.7 / 170.6 / 161.2 MHz, with the load-port fix | 6,843 / 6,314 |
| ovf_scheduler | a channel reset after the first lane start is held until S_RUN ends the scan (review row R-4) | 174.5 / 170.8 / 173.5 MHz | 178.7 / 166.3 / 178.5 MHz; 166.4 and 163.0 MHz on extra seeds 4 and 5 | 1,938 / 1,923 |
| ovf_splitter | narrower record queue, bounded plan and take queues, shared compares, tail pairing decided at load | 193.3 / 198.3 / 199.8 MHz | 193.1 / 191.9 / 184.7 MHz | 799 / 729 |

The scheduler of commit 657e2d3, which had gained the settle window for the register stages and was not timed alone then, missed 166 MHz on seed 3 (165.0 MHz), where `runs/area_cuts.md` had given 168 to 169 MHz before it. Its worst paths were control paths (the lane error verdict, the range check's compares and the fold position tests), which are now registered.

The spread between seeds is about 5 MHz. Equivalent versions of the lane change failed one seed each (158.3 to 162.6 MHz, in the predicate, offset calculator and crossbar, never in the lane's own logic), and a comment-only edit moved seed 1 from 174.9 to 175.7 MHz, so the lane's three-seed pass holds for this exact file and its margin is within placement noise. A version of the offset calculator that picked the pair's maximum from the compare result in the same stage reached only 143.5 to 148.0 MHz and was dropped.

Timing a unit alone does not time the paths that start at its input ports (`word_data` of the offset calculator, `reg_req` of the scheduler), which are real paths in the whole design.

The splitter's plan and take queues now hold up to 16 entries with pointers that have no wrap bit, so when the crossbar or realigner stalls the splitter can run up to 16 entries ahead instead of about 8; what appears at its ports keeps its order and content. A simulation check flags a push into a full bounded queue, and it fired in the lane testbench when the plan queue was cut to two entries. The lane testbench passes 669 runs on the new splitter with the same rows per cycle and the same cycle counts from start to done.

The network block misses 166 MHz alone on most seeds in every version measured: the last area cut and the load-port fix each passed all three seeds or two of them on their own, and together pass one. The worst path of seed 1 runs from the UDP receiver's `req_valid` through the fetch port's done logic into a receiver reset term, five LUT levels; the receive clocks keep 195 MHz or more. The area cut holds the same frames, replies and load rates in the top-level testbench (35 of 38) and the rate runs (118.986 MB/s for each load figure).
