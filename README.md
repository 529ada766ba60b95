# Overfall-scan

Overfall-scan is the image of an Arrow column-scan appliance on one LFE5U-85F-8BG381 (speed grade 8). A host loads Arrow record batches over two gigabit Ethernet ports into 256 MB of SDR SDRAM on two channels, queues scan commands through a UDP command protocol, and fetches the selection bitmap and match count that eight column lanes compute. The design, its interfaces and its derivations are in `doc/`, starting at `doc/index.rst`.

## Building and testing

You need Yosys with `read_slang`, nextpnr-ecp5 with ecppack and the Trellis database, Verilator 5, Icarus Verilog, GNU make, a C++ compiler and Python 3 with pyarrow. Debian's `rumur` is needed only for the protocol models.

| Command | What it runs |
|---|---|
| `make ci` | the CI set, which `.ci/run` calls after installing packages: constraint check and its planted faults, the crossing check's planted faults on a small routed case, the reference model's self-test and pyarrow cross-check, Verilator lint, the unit testbenches, the short top-level testbench, whole-design synthesis and packing, and the planted-fault check |
| `make model` | the Murphi models of the UDP command protocol and of the read pipeline (outside CI) |
| `make ooc` | every unit placed and routed alone at a third above its clock |
| `make pnr` | full place and route on the committed seed |
| `make rate` | the full-length Verilator rate runs of the whole design |
| `make release` | four seeds, crossing delays, rate runs, coverage, the netlist smoke test, the four-state run and the bitstream |

`make release` stops any seed still routing 16,200 s after the seeds start and counts it as failed; set `RELEASE_PNR_LIMIT` (seconds) to change that. `build/` holds every generated file. Stages that take long rerun only when the content of their inputs changes.

## Status

Figures below come from the runs recorded in `runs/`, on the commits named there. Nothing here has been run on a board.

### Release 1.0

`make release` ran from a fresh clone of commit db1724c in 284 min 59 s and failed (`runs/release_1.md`). It is recorded as the release run, and it does not give a release image, because no seed meets core_clk and sdram_clk.

| Step | Result |
|---|---|
| Seeds 1 (committed), 2 and 3 | stopped by the release's limit of 16,200 s with 26,770, 5,068 and 111,822 arcs left, so no figures |
| Seed 4 | routed in 8,699 s of router1: core_clk 95.35 MHz and sdram_clk 108.64 MHz (missed), rgmii0_rxc 204.08 MHz, rgmii1_rxc 176.55 MHz and clk50 123.24 MHz (met), worst hold slack +0.327 ns |
| Crossing check, seed 4 | failed: every found crossing within its bound, but synthesis had merged the first stages of the two ports' station synchronisers (fixed after the release) |
| RGMII receive budget, seed 4 | passed: 0.745 ns setup and 0.253 ns hold slack |
| Bitstream | packs from seed 4 (2,249,927 bytes, not committed), from a route that misses timing, so it is not a release image |
| Rates | 14 of 15 figures met, `ci_strings_9_empty` a listed miss |
| Coverage | top-level testbench alone 97.6% of 4,527 lines, union 98.6% |
| Netlist smoke test | 12 of 12 on the release netlist |
| Four-state run | no unknown control output after reset |
| SDRAM capture window | `READ_CAPTURE` holds at the four corners and fails past them |
| Units timed alone | 14 of 15 met on seed 1; the network block reached 152.3 MHz |

The commits after db1724c change RTL: the network block, lane and buffer reader margins (`runs/ooc_net_margin.md`, `runs/ooc_lane_margin.md`) the CONTROL channel-reset bits and a `keep` on each synchroniser's flip-flops. They pass the unit testbenches, the top-level ci form and `make ci`, but have not been placed and routed. `make ci` passed in a fresh clone with an empty HOME in 13 min 18 s at commit 2089b39 (9 of 9 steps), while the release's seeds were no longer running.

### Met

- Every unit of the architecture is built at full size in SystemVerilog and instantiated by `rtl/top/ovf_top.sv` with every pin of the pin plan: two network ports with ICMP echo and station addresses from the flash parameter block, two SDRAM channels, eight lanes with 24 buffer readers and lane pairing for lists with nullable elements, the scheduler, register bus, combiner and result writer, the configuration-flash controller with its golden-image guard and PROGRAMN drive through `USRMCLK`, and an MDIO master per PHY that takes an all-ones basic status as no PHY. The paths between the scheduler, the lanes, the channel arbiters and the combiner have one register stage each, and the scheduler's lane starts, abort, row range and bitmap flag and the channel resets reach their far sinks, each network port among them, over registered legs of their own (`runs/register_legs.md`, `runs/area_net.md`). Verilator lint of the whole top level is clean.
- The pin and bank plan (`constraints/pins.csv`, generated LPF) and the flow settings pass `flow/check_constraints.py`, which catches eight planted constraint faults (`tests/check_constraints_faults.sh`).
- The reference model builds every column type with its own code and agrees byte for byte with pyarrow; the ci case set covers 190 of 190 required features (`model/selftest.py`, `model/gen_cases.py`).
- Both Murphi models pass in `make model`: the protocol model with 808,239 states in 19 s (`runs/make_model.md`) and the pipeline model with 82,361 states in 4 s (`runs/model_pipeline.md`). Their findings are rules of the specification.
- Unit testbenches, each written from the specification by someone other than the unit's author, pass in `make ci`: crossbar, core block, MAC, receive ring, write packet FIFO, memory channel with the SDRAM model, lane compute, buffer reader, fetch port, register slice and register stage, the result writer and load port behind their stages, the MDIO master against two PHY models (a silent PHY, an empty PHY address and register 9 written to all ones among its cases), and the flash controller against the SPI flash model.
- The self-checking top-level testbench passes all 51 cases of its ci form (`runs/top_tb_ci.md`), among them `mdio_phy_absent` (port 1's PHY leaves MDIO to the pull-up: the absent flag and link down within 85.2 us, port 1 silent on the wire while port 0 serves every command, and recovery) and `partner_parity` (a parity error in the validity reader that lane 2 borrows from lane 3 ends the slot with `ERR_PARITY` from lane 2 alone). Its full form with the full case set passed 75 of 75 at commit 55e74f5, `icmp_echo_during_load` with 40 loads a port included, whose earlier miss was the case's own deadline.
- Coverage: the top-level testbench alone, in its full form with the full case set (77 of 77 cases), covers 97.6% of 4,527 RTL lines at commit db1724c, and the union with the unit testbenches 98.6% (`tests/coverage.sh`, `runs/release_1.md`).
- Rates of the whole design in Verilator at commit db1724c, each scan over at least 100 refresh intervals (`tests/run_rate.sh` in the release, method in `runs/rate_4.md`): int64 at 1,022.0 MB/s, int64 from row 13 (mid-byte) at 1,022.0 MB/s, strings from 814.5 MB/s (9 bytes) to 1,023.4 MB/s (empty), strings alternating 9 bytes and empty at 1,007.0 MB/s, lists with empty lists at 1,007.5 MB/s and lists with nullable elements at 1,000.4 MB/s, each port loading at 118.986 MB/s of payload (line rate) while an eight-lane scan takes 779.1 MB/s. 14 of 15 figures meet their bars; the miss is listed below. The specification states the fixed cost of a scan (135 to 141 core_clk cycles from doorbell to first request for one lane).
- The synthesized netlist of commit db1724c passes the smoke test, 12 of 12 cases (`runs/release_1.md`), among them a flash page programmed and read back, the golden image refused and an armed reboot driving PROGRAMN (`tests/netlist_smoke.sh`, `runs/netlist_smoke_3.md`); its limits are listed below.
- External budgets (`doc/timing_budget.rst`, `runs/io_budget.md`): the SDRAM read capture (`READ_CAPTURE` = 8) holds in simulation at the four corners of the pin-clock window and fails past its read-setup end (`tests/sdram_window.sh`); the RGMII receive budget, read from the routed nets by `flow/rgmii_rx_budget.sh`, leaves 0.745 ns of setup and 0.253 ns of hold slack after a 0.2 ns allowance, and its self-test in CI fails on a planted window.
- The crossing check (`flow/check_crossings.py`) finds each synchroniser by its RTL name from the clock and reset plan's table, which now lists the return direction of every FIFO pointer and the channel reset request asserted through a gate, with the reason a glitch there is harmless. In CI it passes on a small routed case of the project's synchronisers, FIFO and handshake and catches five planted faults, among them an unsynchronised register and a 9.3 ns route against a 7.5 ns bound (`runs/crossings_1.md`). It found that the slot locks crossed to reg_clk from a decode of two state bits, which could glitch; each lock is now a flip-flop of its own.
- CI plants faults drawn into `tests/faults/faults.csv` and catches each live row; one row was shown equivalent and stays listed.
- `make ci` passes in a fresh clone with an empty HOME in 13 min 58 s at commit 0cde701 (11 min 39 s at 815c5a9) while place-and-route runs shared the machine: all 15 unit testbenches, the top-level ci form (51 of 51 in three partitions), packing, the constraint, budget and crossing checks with their planted faults, and the planted-fault check. Synthesis and packing (838 s) set the time (`runs/ci_time.md`).
- Area: the whole design packs into 60,631 of 83,640 LUT sites (72.5%), 54,028 flip-flops (64.6%), 139 of 208 block RAMs, 2 PLLs and 149 pins at commit c0d6408, with 3,111 control sets needing 14,271 minimum half-tiles. The cuts of this round, each against its unit's testbench and its timing alone (`runs/area_pred.md`, `runs/area_net.md`, `runs/area_lane_core.md`), took 3,648 LUT sites from the 64,279 of commit 5b3cc40.
- Units timed alone with their ports registered, at a third above their clock, on seeds 1 to 3: the network block 176.4, 176.0 and 177.7 MHz at commit c5a8baf (`runs/ooc_net_margin.md`), the lane 173.0, 175.9 and 179.7 MHz and the buffer reader 189.6, 177.2 and 171.3 MHz at commit 1fc67ad (`runs/ooc_lane_margin.md`), the scheduler 172.1 and 169.7 MHz on seeds 1 and 3 at db1724c (`runs/read_path_fifo.md`), the MAC layer 193.6, 194.0 and 191.2 MHz at db1724c (`runs/read_path_fifo.md`) and the MDIO master 230.0 to 243.1 MHz against 66.7 MHz at commit c0d6408, the SDRAM controller 199.1, 208.0 and 197.7 MHz at commit 5b3cc40 against its 177.8 MHz target, and the crossbar 183.9, 191.3 and 181.5 MHz at commit e55b5c4 (`runs/area_lane_core.md`).
- The four-state Icarus run of the whole top level shows no unknown value on any control output after reset (`tests/four_state.sh`, commit db1724c in the release run).
- The netlist of commit 5b3cc40 places and routes completely on seed 3 with the committed flow (adding `--timing-allow-fail` only to obtain the report), in 1,616 s of placement refinement and 10,485 s of router1 on a shared machine (`runs/pnr_full_7.md`, placement in `runs/placement_routed_5b3cc40_seed3.png`). rgmii0_rxc (133.99 MHz), rgmii1_rxc (194.02 MHz) and clk50 (111.56 MHz) meet their targets there, the worst hold slack is +0.327 ns, the RGMII receive budget passes on its routed nets and its bitstream packs (made with `--timing-allow-fail`, not committed). The two missed clocks are listed below.

### Known issues

1. **core_clk and sdram_clk miss their targets.** The best routed figures are still core_clk 97.10 MHz and sdram_clk 130.53 MHz, on seed 1 of the netlist of 3756019 (`runs/pnr_full_6.md`). Two further attempts followed. The smaller netlist of db1724c, with the register read multiplexer, the extent compare and the FIFO push fixed, routed on release seed 4 to 95.35 and 108.64 MHz (`runs/release_1.md`); its worst core_clk path is the descriptor RAM's unregistered output routed 6.23 ns to the scheduler, and its worst sdram_clk path is channel 0's `flush` flip-flop routed 3.76 ns into the activate decision. The tiles floorplan of `flow/floorplan.py` on the same netlist did not finish router1 on two seeds in 15,000 s, as in attempt 7 (`runs/pnr_full_7.md`, where seed 1 of 5b3cc40 later finished at 94.09 and 121.02 MHz after 18,356 s). The release bitstream was therefore packed from seed 4, a route that misses both clocks, and is not a release image. The area is 72.6% of the LUT sites after packing, and the long paths are wires between parts of one unit that the placer spreads over the die.
2. **Router time.** Router1 finished one of four release seeds (seed 4, 8,699 s) within the release's limit of 16,200 s; seeds 1, 2 and 3 were stopped with 26,770, 5,068 and 111,822 arcs left, and both tiles runs with about 57,000 (`runs/release_1.md`). The limit keeps `make release` under five hours (284 min 59 s), at the cost of unfinished seeds. Router2 levelled off near 37,000 overused wires on earlier netlists (`runs/pnr_full_7.md`).
3. **Top-level testbench limits.** The full form ran 77 of 77 cases inside the release's coverage run at db1724c. `icmp_echo_during_load` sends only short echo requests, so the 12.3 us that a 1,500-byte echo may hold the next frame is not exercised, and its reply bound is loose by about 6 us. Only port 1's PHY is silenced, and the rule that the absent flag keeps its value while polling is disabled is tested only in the MDIO unit testbench. `partner_parity` would still pass if the design ignored the borrowed reader's idle. The hold of PM-3 and PM-4 forces the ready flop of an arbiter stage, because Verilator 5.046 does not re-evaluate a forced expression that reads more than one variable. Coverage runs the top level as one run, not in the ci form's partitions.
4. **Unit timing margins.** At db1724c the release's unit timing met 14 of 15 units on seed 1, the network block reaching 152.3 MHz. After it, the network block (176.4, 176.0 and 177.7 MHz), the lane (173.0, 175.9 and 179.7 MHz) and the buffer reader (189.6, 177.2 and 171.3 MHz) meet on seeds 1 to 3 (`runs/ooc_net_margin.md`, `runs/ooc_lane_margin.md`), each with only about 0.3 ns of slack on some seeds. The buffer reader's fix relies on `keep` attributes to hold the shape of its OR groups, and its seed 3 is led by the untouched `chan_rst` port path. The scheduler reaches 172.1, 163.4 and 169.7 MHz, missing on seed 2 in the slot-word level of its read path (`runs/read_path_fifo.md`). The reply builder's rate now relies on the MAC never being ready in the cycle after a take, which only a simulation check enforces, and the MAC's frame counters lag their frames by one more cycle.
5. **External timing budget.** The RGMII receive budget is closed against nextpnr's routed nets only: the Trellis database gives the DCCA and the spine no delay, so the hold slack of 0.253 ns is also the largest tree delay the window tolerates, and the data sheet's figures for a centred DDRX1 input on a PCLK pin are still to be read. The bitstream tools set drive strength only on 3.3 V pins, so the RGMII outputs keep the device's default LVCMOS25 drive, which needs a signal-integrity check against the board. The SDRAM figures come from a stand-in -75 data sheet and the flash figures from the W25Q128JV data sheet, because the board's parts are not named; the SDRAM model's tOH (3.0 ns) differs from the budget's part (2.5 ns), which `tests/sdram_window.sh` uses. The USRMCLK delay to the CCLK pin is assumed below 17 ns, and the device figures have not been compared with the ECP5 data sheet.
6. **Release checks.** The release run gave a routed result on one seed only, so hold, the crossing check and the RGMII budget were checked on seed 4 alone. There the crossing check failed on one row, and rightly: Yosys had merged the first stage of port 0's station-address synchroniser with port 1's, because both sample the same signal in the same clock, so port 0's second stage took its input from a flip-flop placed beside port 1. `ovf_sync_bit` now keeps its flip-flops with a `keep` attribute on its process, which holds four flip-flops for two synchronisers of one signal in a small Yosys test where there were two before; no routed netlist with this change has been checked. The register read path that over-ran the crossing bound in attempt 7 now answers from a local address copy and did not appear. The check recognises held handshake data by the file of its launching registers and station samples by theirs, so a handshake strobe that fed logic directly in the other clock would be taken for held data.
7. **Assumed boot arrangement.** The dual-boot header at address 0 of the golden region, which points the device at the primary image, is taken from the ECP5 sysCONFIG usage guide without having been read against it, and no board has booted either image.
8. **Model limits.** The pipeline model with two generators and the fetch port found no error in about 12.7 million states, but its liveness proof was stopped at 548 s, so only smaller configurations are counted as passes. Neither model covers string end-address updates, writes or timing (`doc/model_pipeline.rst`, `doc/model_protocol.rst`).
9. **Area against the estimates.** Per lane, the predicate unit takes 1,096 LUT sites against 600 estimated (`runs/area_pred.md`), and each lane spends about 290 sites on its buffer address ranges once per scan, which the scheduler could produce with the adder it already uses for its range checks, a change of the architecture that has not been reviewed or made (`runs/area_lane_core.md`). The network block takes 6,791 LUT sites packed alone against 4,800; keeping its counters in RAM would change its ports and was not done (`runs/area_net.md`). The 608 carry chains still take a carry-in cell of two LUT sites each.
10. **Rates.** `ci_strings_9_empty`, the ci-size case of six scans of 108 to 157 rows, measured 382.2 MB/s against 746.7 MB/s at db1724c, because the fixed cost of starting a scan and writing its result outweighs its transfer; it is a listed miss in `tests/run_rate.sh`. One-lane scans of the same pattern reach the bar from about 3,100 rows, and the slow start of string scans that makes this length so long has not been traced (`runs/rate_4.md`).
11. **Checks that look inside the scheduler.** A register read cannot be timed to one cycle, so the core testbench compares SCANS_DONE with the slots that turn done by reading the scheduler's own count register every cycle, and it reads the scheduler's state to confirm where a timed abort landed. Removing the scheduler's settle guard from the drain is not caught, because the result writer, started in the same cycle as the last lane, stays busy past the window; the check fails only when the writer's idle is also left out.
12. **Behaviour that relies on the scheduler's checks.** The predicate unit gives no order result for booleans, treats widths 3, 5, 6 and 7 as big-endian only, tests NaN only for 4- and 8-byte floats, and gives other outcomes than before for float lists compared without `by_length` and string scans with ANY or ALL, all of which the lane or scheduler refuses at start. It relies on no beat carrying a row count of 0 (checked in simulation), on the below-A and equal-A length flags never both being set, and on a row-continuing beat following one that left the row open. A lane driven directly and restarted after an offset error ends the new scan at once with the old error, and two lane starts one cycle apart add the values base twice. The buffer reader's generator takes an end behind the read position inside one burst as not behind, which is argued unreachable but not asserted.
13. **Receive ring after a corrupt header.** The ring's reader no longer passes the commit pointer, but a header whose length is wrong leaves it out of step with the frames behind, and a partly read frame waits until the next frame commits. Only a hardware fault can write such a header, because the MAC writes the status word itself.
14. **Arbiter latency.** By hand count a lone requester of the channel arbiter is served about every 10 cycles, which has not been measured.
15. **Refresh margin in a core reset.** The largest refresh gap around a core reset is 8.21 us against the SDRAM model's 8.31 us limit, because refresh waits for a started request of up to eight bursts.
16. **Channel activity counters.** The top level counts a write-packet header as an 8-byte word, counts at most one event per cycle when a return and a write word meet, and counts writes at the stage input, one cycle early, so channel busy can differ slightly from the data cycles on the bus.
17. **Shared command sequencer outputs.** Each network port has its own reset legs, but the command sequencer's outcome and reply-cache outputs still reach both ports from one register each.
18. **CI time.** `make ci` meets the aim of twenty minutes only as long as synthesis does, because Yosys runs on one thread and every other step ends well before it. It has not been timed on all 15 cores of an idle machine. The planted-fault check counts any nonzero exit as a catch, so a mutant that failed to build would count as caught; in the recorded runs each live row ended on its testbench's own FAIL line.
19. **Icarus and struct members.** Icarus Verilog mis-simulated an assignment to one member of a struct inside `always_comb` in an intermediate predicate version; the committed predicate avoids the construct, but other code using it may be affected in the four-state run.
20. **Netlist smoke test.** The smoke test passes 12 of 12 cases on the netlist of commit db27602, the flash cases included (`runs/netlist_smoke_3.md`), but it forces the two PHY link bits high from time zero, because the MDIO masters' reset and first poll would take hours of netlist simulation, so PHY management and the path from the MDIO masters to `link_up` are not smoke-tested. It passed on the release netlist of db1724c, whose simulation took 2,120 s, and has not been run on the netlist of HEAD.
21. **Register decoding aliases.** The register bus does not decode address bit 13 and the MDIO decode ignores bit 6, so descriptor and MDIO registers also answer at alias addresses, and DOORBELL, the gap at 0x0058 and 0x005C and each port's network offsets 0x20 to 0x3C read 0 without a bus error. The specification lists these exceptions.
22. **Tristate and open-drain pins.** `programn_o` is an `inout` driven low or released, and the netlist relies on nextpnr folding Yosys's `$_TBUF_` cells into the pads. The `open_drain` column of `constraints/pins.csv` does not reach the LPF.
23. **Job counts.** `tests/coverage.sh`, `tests/netlist_smoke.sh` and the top-level runner default to every core, which overloads a machine that also routes; the release run set them by hand.
24. **CONTROL channel resets in release 1.0.** At db1724c a CONTROL write replaced both channel-reset request bits, so a later write could withdraw a request not yet seen, and a reset of one channel cleared the other's request. HEAD sets bits and clears each with its own channel's reset, and the core testbench's `control_reset` cases check it; at the top level the window is one or two core_clk cycles, far shorter than the gap between register writes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the design: package, common cells, memory system, network, lanes, core block, top level |
| `tb/` | primitive models, SDRAM and RGMII PHY models, unit and top-level testbenches |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | pin, bank and clock tables and the generated LPF |
| `flow/` | synthesis, packing, place and route, checks and the release flow |
| `tests/` | test runners, case-set parameters and the planted-fault table |
| `doc/` | specification, interface, clock and reset plan, pin plan, timing budget, floorplan, models, review table |
| `runs/` | run records of the runs that decided something |
