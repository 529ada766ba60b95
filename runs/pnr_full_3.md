# Full-size place and route, attempt 3

Commit 019fb21, after the area cuts of `runs/area_cuts.md`. `flow/synth.sh` and `flow/pack.sh`, then nextpnr-ecp5 0.11.1 on the committed seed 1 with `--placer static` and no floorplan, as `flow/pnr.sh` runs it. Because the first attempts gave no report at all, these runs add `--timing-allow-fail` so that a finished route reports every clock; no result below is counted as met. Router2 was used beside the default router1 to see which converges.

## Packing

```
Info:     Total LUT4s:     65103/83640    77%
Info:         logic LUTs:  48685/83640    58%
Info:         carry LUTs:  11936/83640    14%
Info:           RAM LUTs:   2988/10455    28%
Info:      Total DFFs:     47169/83640    56%
Info:               DP16KD:     136/    208    65%
Info:          TRELLIS_COMB:   68365/  83640    81%
```

| Resource | Used | Device | Requirements' estimate |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 68,365 (81.7%) | 83,640 | about 54,800 (65%) |
| Flip-flops | 46,929 (56%) | 83,640 | |
| Block RAMs (DP16KD) | 136 | 208 | 142 |
| PLLs (EHXPLLL) | 2 | 4 | 2 |
| Package pins | 149 | 365 (CABGA381) | pin plan |

## Placement

The static placer legalised all 71,223 cells at 81.7% in about 35 minutes (SA refinement 871 s) on seed 1, where attempt 2 at 96% never finished legalising. Before routing, nextpnr's estimate of each clock was:

| Clock | Target | Static placer, seed 1 | HeAP placer, seed 1 |
|---|---|---|---|
| core_clk | 125.00 MHz | 55.00 MHz | 41.89 MHz |
| sdram_clk | 133.33 MHz | 74.74 MHz | 48.18 MHz |
| rgmii0_rxc | 125.00 MHz | 166.28 MHz | 191.79 MHz |
| rgmii1_rxc | 125.00 MHz | 117.12 MHz | 197.39 MHz |
| clk50 (reg_clk) | 50.00 MHz | 119.57 MHz | 116.86 MHz |

Every unit meets a third above its clock alone, so the loss is in the paths between units once they spread over the die. A picture of the HeAP run's placed netlist (drawn by `flow/placement_png.py`, no longer kept, since a picture of attempt 4 replaced it; one colour per lane, red and blue for the memory channels, orange for the network block) shows why: without regions the placer interleaves the eight lanes over the whole die, puts both memory channels in the bottom corners, far from their pins on the left and right sides, and stretches the request and return buses of the 24 readers across it. nextpnr prints no critical path before routing, and none of these runs finished routing, so the worst paths themselves are not yet known.

## Routing

Neither router converged in the time available:

| Run | Router | Threads | Progress when read or stopped |
|---|---|---|---|
| commit f4b6ae2, seed 1 | router1 | 1 | 306,609 arcs; 283,861 still unrouted after 55,000 iterations (362 s), stopped |
| commit f4b6ae2, seed 2 | router2 | 2 | overused wires 104,292, 67,297, 48,688, 39,040, 33,681, 31,666, 30,036 in iterations 1 to 7, stopped |
| commit 019fb21, seed 1 | router2 | 8 | overused wires 105,092, 66,700, 46,394, 36,232, 31,032, 27,945, 26,773, 25,975, 25,757, 25,747, 26,525 in iterations 1 to 11 (about 2.5 minutes each), stopped |

Router2's overuse falls by less each iteration and levels off near 26,000 wires of 1.4 million, rising again in iteration 11, which points to hot spots rather than general shortage: the interleaved lanes and the reader buses converging on the two channel arbiters.

## What failed and the next step

The design now fits and places, but it neither routes in reasonable time nor comes near its clocks. A run with the floorplan regions of `flow/floorplan.py` (memory channels beside their pins, lane pairs in bands beside their block-RAM rows, the network block at the top) was started on the same netlist and seed. The script constrained 100,261 cells to 17 regions, none of which is fuller than 75% on its own (the network block's region is the fullest), and left 15,916 free; the static placer then spent over 70 minutes in strict legalisation without finishing. The lane bands overlap each other and the side and top regions, which is the likely cause, so the regions are to be redrawn without overlaps and with room for the free cells. On the RTL side the next steps are a register stage on the reader request buses and on the scheduler's broadcast to the lanes, and the remaining area cut towards 65%.
