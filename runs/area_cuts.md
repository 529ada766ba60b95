# Area cuts before the third full-size attempt

The second full-size attempt (`runs/pnr_full_2.md`) packed into 96% of the logic cells and did not legalise. Every unit over its estimate was cut, each against its own testbench and its out-of-context timing, and the whole design was synthesized and packed after each group of changes.

## Per unit

Yosys `synth_ecp5 -nowidelut` on each module alone, commit 68de773 against commit f4b6ae2. A site is one LUT position: LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, because a 16 x 4 LUT RAM packs as four RAM LUTs and a write port that takes two more. Earlier records counted a LUT RAM as two sites.

| Unit | Sites before | Sites after | Flip-flops before | Flip-flops after | Estimate (LUTs) |
|---|---|---|---|---|---|
| ovf_lane (one lane, without readers) | 5,369 | 4,789 | 4,490 | 3,581 | 3,450 |
| of it ovf_pred | 1,475 | 1,356 | 981 | 585 | 600 |
| of it ovf_offsets | 1,067 | 811 | 1,021 | 762 | 650 |
| of it ovf_splitter | 820 | 799 | 565 | 492 | 600 |
| of it ovf_xbar | 1,155 | 971 | 807 | 702 | 1,600 |
| of it ovf_bit_realign | 271 | 234 | 235 | 183 | |
| ovf_buffer_reader (24) | 658 | 656 | 757 | 377 | 700 |
| ovf_net (both ports) | 8,021 | 6,852 | 5,814 | 4,183 | 4,800 |
| ovf_mem_channel (2) | 2,438 | 1,757 | 1,568 | 1,237 | 1,600 |
| ovf_scheduler | 3,758 | 1,886 | 2,114 | 1,015 | 2,400 with the writer |
| ovf_result_writer | 835 | 513 | 171 | 99 | |
| ovf_combiner | 252 | 216 | 14 | 14 | |

The buffer reader trades 146 flip-flops of its output stage for a two-word LUT RAM queue, which leaves its LUT sites where they were. The scheduler's slot table and counters, and the network block's reply state, went the same way, because the tables are large enough for LUT RAM to win.

## Whole design

`flow/synth.sh` and `flow/pack.sh` (nextpnr-ecp5 `--pack-only`):

| Commit | Changes in | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|
| 7f8dfac | (second attempt) | 80,433 (96%) | 61,815 (73%) | |
| 2aa292c | reader, memory channel, lane units, core block | 73,216 (87%) | 48,400 (57%) | 767 |
| 0810850 | and the network block | 71,865 (85%) | 46,769 (55%) | 827 |
| f4b6ae2 | and the lane's own logic and the crossbar | 70,029 (83%) | 45,681 (55%) | 827 |

The last packing reports 50,412 logic LUTs, 14,136 carry LUTs and 3,068 RAM LUTs at commit 2aa292c; the carry chains alone take 16% of the device.

## What remains

At 83% the design is still well above the requirements' plan of about 54,800 LUTs (65%). The lanes hold most of the overrun: each is about 1,340 sites above the sum of its unit estimates, mainly in the predicate unit (756 over), the lane's own start and address logic (530 with no estimate of its own) and the splitter (199 over). The network block is about 2,050 sites over its estimate. Each unit's testbench passes at the rates it measured before, and every unit still meets a third above its clock alone on at least two of three seeds (the lane on three, 168.0 to 172.7 MHz).
