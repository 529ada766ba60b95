# Area cuts before the fifth full-size attempt

At 80.3% of the LUT sites (commit 1febc9d) router1 needed more than two hours and router2 did not converge (`runs/pnr_full_4.md`). Five units were cut again, each against its own testbench, the short top-level testbench and its out-of-context timing on seeds 1 to 3. Sites are counted as in `runs/area_cuts.md` (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, Yosys `synth_ecp5 -nowidelut` on the module alone).

## Per unit

| Unit | Commit | Sites before | Sites after | Flip-flops before | Flip-flops after | Estimate (LUTs) |
|---|---|---|---|---|---|---|
| ovf_offsets | c96b289 | 814 | 602 | 769 | 668 | 650 |
| ovf_pred (reverted in e4aaefe) | ba73c78 | 1,214 | 1,025 | 741 | 1,248 | 600 |
| ovf_splitter | 9ceb7df | 729 | 536 | 476 | 336 | 600 |
| ovf_lane without its units | 9ceb7df | 518 | 471 | | | |
| ovf_buffer_reader (24) | 2702bad | 656 | 549 | 377 | 517 | 700 |
| ovf_buffer_reader, queue in LUT RAM again | e4aaefe | 656 | 594 | 377 | 373 | 700 |
| ovf_net (both ports) | 3c916e5 | 6,315 | 5,766 | 5,045 | 5,378 | 4,800 |

Each change kept the unit's ports cycle for cycle, except the splitter, whose beats now leave one cycle earlier at the same rates. The offset calculator, predicate unit and buffer reader were also compared with the previous RTL on every output in every cycle by throw-away harnesses outside the repository. The network block still misses its estimate by about 970 sites, mostly in the reply builder (about 370 per port) and the ten 32-bit counters of the specification.

Timing alone at a third above the clock (`flow/ooc_all.sh`, seeds 1, 2 and 3):

| Unit | Before | After |
|---|---|---|
| lane, with the offsets cut | 176.3, 171.1, 156.7 MHz (re-run at a99edf8) | 176.6, 176.2, 173.9 MHz |
| lane, with the predicate cut | same | 174.6, 173.2, 182.8 MHz |
| lane, with the splitter cut | same | 172.3, 173.9, 176.5 MHz |
| buffer reader | 194.9, 192.6, 189.9 MHz | 188.3, 188.6, 179.0 MHz (2702bad), 177.7, 182.8, 177.8 MHz (e4aaefe) |
| network block | 162.7, 170.6, 161.2 MHz | 168.9, 163.5, 180.2 MHz |

## Ground net

The packed netlist of commit a99edf8 tied 7,287 cell inputs to `$PACKER_GND_NET`, which one LUT drives across the whole die. Of these, 5,184 were the three unused read-address inputs of the RAM LUTs of each reader's two-word output queue, and 1,296 more their write-address inputs. Driving those address inputs from the queue's slot bit instead left 807 ground sinks, and with the same seed router1 had 109,000 arcs left after 2,400 s of routing, against 127,000 without the change (runs `gndx` and `a99edf8`, both stopped).

## Whole design

| Commit | TRELLIS_COMB | TRELLIS_FF | Minimum half-tiles for the flip-flops |
|---|---|---|---|
| 1febc9d | 67,143 (80.3%) | 53,142 (63.5%) | 14,136 of 20,910 |
| 2702bad (lane units and reader) | 58,954 (70.5%) | 58,703 (70.2%) | 15,681 |
| 3c916e5 (and the network block) | | 59,260 in Yosys | 15,768 |
| 3c916e5 with the reader queue in LUT RAM | | 55,852 in Yosys | 14,928 |
| 3c916e5 with that queue and the predicate unit of a99edf8 | 60,923 (72.8%) | 51,556 (61.6%) | 13,738 |

The minimum half-tile count groups the flip-flops by clock and set/reset net (four flip-flops of a half tile share them) and by clock enable (two per slice), and is computed from the Yosys netlist.

## Flip-flops against legalisation

The cuts of the predicate unit (507 flip-flops more per lane) and of the buffer reader (140 more per reader) traded LUTs for flip-flops, many of them with a set/reset net of their own. On seed 1 the static placer's strict legalisation of the netlists of commit 2702bad and of the variant with only the reader queue back in LUT RAM did not finish in 60 and 17 minutes (runs `2702bad` and `ffb`, stopped), and HeAP did not get past its first analytical placement in 45 minutes (run `2702bad heap`, stopped). The variant that also takes the predicate unit of commit a99edf8 legalised within eight minutes and routed (`runs/pnr_full_5.md`), as every netlist with at most 14,136 minimum half-tiles had before. The predicate unit's cut is therefore reverted, and the reader queue goes back to LUT RAM with its unused address inputs driven from the slot bit, so that they stay off the ground net. That gives back about 1,500 LUT sites for the predicate units and about 1,100 for the readers.
