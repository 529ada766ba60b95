# Release run of commit db1724c

`make release` ran from a fresh clone of commit db1724c with an empty `build/` (linked to an empty folder under /var/cache), with `COVERAGE_JOBS=4 NETLIST_JOBS=4 OOC_JOBS=3` so that the tests left cores to the seeds. It took 284 min 59 s, of which the seeds used the release's limit of 16,200 s. The machine also ran two floorplan routes, helpers' unit timing and a `make ci`. The release failed, with 10 failing steps. Every failure is explained below.

## Summary

```
step                   result detail
ooc                    FAIL   ooc_all: FAIL, 1 of 15 units missed or lack a report: net
run_rate               PASS   rate: took 1187 s in all
coverage               PASS   coverage: PASS, the top-level testbench alone covers 97.6% of the RTL lines, release bar 90% (union 98.6%)
netlist_smoke          PASS   netlist_smoke: PASS, ovf_top_tb: 12 of 12 cases passed on the synthesized netlist
four_state             PASS   four_state: PASS, whole top level
sdram_window           PASS   sdram_window: PASS, READ_CAPTURE holds at the 4 corners of the window and fails past it
seeds                  FAIL   seeds: FAIL, committed seed 1 misses, 0 other seeds meet every clock and hold
crossings seed 1..3    FAIL   no report: the seed was stopped at the limit
crossings seed 4       FAIL   check_crossings: FAIL, 1 problems in 478 endpoints checked
rx budget seed 1..3    FAIL   no routed result: the seed was stopped at the limit
rx budget seed 4       PASS   rgmii_rx_budget: worst setup slack 0.745 ns, worst hold slack 0.253 ns, allowance 0.2 ns
bitstream              FAIL   build/overfall.bit from seed 4, 2249927 bytes, packed from a route that misses timing (nextpnr status 1)
```

## Seeds

Netlist: 46,493 LUT4, 4,611 CCU2C, 639 TRELLIS_DPR16X4, 54,528 TRELLIS_FF, 139 DP16KD. After packing nextpnr reports 60,736 of 83,640 TRELLIS_COMB (72%), 54,288 TRELLIS_FF (64%) and 139 of 208 DP16KD, against the requirements' estimate of about 54,800 LUTs and 142 block RAMs.

| Seed | SA placement | Router1 | Arcs left at the end | core_clk | sdram_clk | rgmii0 / rgmii1 | clk50 | Worst hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,036 s | stopped at 14,532 s | 26,770 | not routed | | | | |
| 2 | 1,157 s | stopped at 14,467 s | 5,068 | not routed | | | | |
| 3 | 904 s | stopped at 14,618 s | 111,822 | not routed | | | | |
| 4 | 804 s | routed in 8,699 s | 0 | 95.35 MHz (missed) | 108.64 MHz (missed) | 204.08 / 176.55 MHz | 123.24 MHz | +0.327 ns |

```
ERROR: Max frequency for clock                '$glbnet$sdram_clk': 108.64 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                 '$glbnet$core_clk': 95.35 MHz (FAIL at 125.00 MHz)
Info: Router1 time 8699.04s
```

The committed flow has no allow-fail option. nextpnr writes the routed result of a seed that misses a clock and then exits with status 1, so seed 4's result was checked in full. The hold figure comes from the release's SDF method and includes no clock skew, which nextpnr 0.11 does not report.

Worst paths of seed 4:

* core_clk, 10.49 ns: the descriptor RAM's unregistered read port (`u_desc_ram`, 4.26 ns clock to output) routed 6.23 ns to `u_scheduler.first_row`. Registering the RAM output, or placing the scheduler's row registers beside the RAM, would remove most of it.
* sdram_clk, 9.20 ns: channel 0's `flush` flip-flop routed 3.76 ns to the controller's candidate logic, then through the activate decision to the `act_left` timers.

The paths fixed at db1724c (the register read multiplexer, the extent compare and the FIFO push) are no longer at the top. The placement of seed 4 is in `runs/placement_release_db1724c_seed4.png`.

## Checks on seed 4

* `flow/check_crossings.py` found every listed crossing within its bound except one row it could not match: `listed crossing 'reg to core, station addresses' not found for index 0`. In the routed netlist port 0's `u_valid` holds only its second stage, `q`, whose input is port 1's first stage, `u_net.g_port[1].u_station.u_valid.stages`: Yosys merged the two first stages, because they sample the same `station_valid` in the same clock. The check was right to fail. `ovf_sync_bit` now carries a `keep` attribute on its process; in a small Yosys test two synchronisers of one signal kept four flip-flops with it and two without. No routed netlist with the change was checked.
* RGMII receive budget: 0.745 ns of setup and 0.253 ns of hold slack, the same as attempt 7.
* The bitstream packs (2,249,927 bytes, not committed). It comes from a route that misses core_clk and sdram_clk, so it is not a release image.

## Floorplan attempt

The tiles floorplan (`FLOORPLAN_LAYOUT=tiles`, `--pre-place flow/floorplan.py`) ran on the same netlist on seeds 1 and 2, beside the release. Neither finished. Both had about 57,000 arcs left at 14,944 s and 15,155 s of router1 and were stopped (77,357 and 77,542 at 8,000 s, against 13,581 for release seed 4). The floorplan slows router1 here, as in attempt 7.

## Not done

No seed meets core_clk or sdram_clk. Three release seeds of four did not finish router1 within the limit, so the crossing check and the budget ran on one seed only. The RTL changes after db1724c (network block, lane, buffer reader and CONTROL margins and fixes) have not been placed and routed.
