# Overfall-scan

Overfall-scan is the image of an Arrow column-scan appliance on one LFE5U-85F-8BG381 (speed grade 8). A host loads Arrow record batches over two gigabit Ethernet ports into 256 MB of SDR SDRAM on two channels, queues scan commands through a UDP command protocol, and fetches the selection bitmap and match count that eight column lanes compute. The design, its interfaces and its derivations are in `doc/`, starting at `doc/index.rst`.

## Building and testing

You need Yosys with `read_slang`, nextpnr-ecp5 with ecppack and the Trellis database, Verilator 5, Icarus Verilog, GNU make, a C++ compiler and Python 3 with pyarrow. Debian's `rumur` is needed only for the protocol models.

| Command | What it runs |
|---|---|
| `make ci` | the CI set, which `.ci/run` calls after installing packages: constraint check and its planted faults, the reference model's self-test and pyarrow cross-check, Verilator lint, the unit testbenches, the short top-level testbench, whole-design synthesis and packing, and the planted-fault check |
| `make model` | the Murphi models of the UDP command protocol and of the read pipeline (outside CI) |
| `make ooc` | every unit placed and routed alone at a third above its clock |
| `make pnr` | full place and route on the committed seed |
| `make rate` | the full-length Verilator rate runs of the whole design |
| `make release` | four seeds, crossing delays, rate runs, coverage, the netlist smoke test, the four-state run and the bitstream |

`build/` holds every generated file. Stages that take long rerun only when the content of their inputs changes.

## Status

Figures below come from the runs recorded in `runs/`, on the commits named there. Nothing here has been run on a board.

### Met

- Every unit of the architecture is built at full size in SystemVerilog and instantiated by `rtl/top/ovf_top.sv` with every pin of the pin plan: two network ports, two SDRAM channels, eight lanes with 24 buffer readers, the scheduler, register bus, combiner and result writer. Verilator lint of the whole top level is clean.
- The pin and bank plan (`constraints/pins.csv`, generated LPF) and the flow settings pass `flow/check_constraints.py`, which catches eight planted constraint faults (`tests/check_constraints_faults.sh`).
- The reference model builds every column type with its own code and agrees byte for byte with pyarrow; the ci case set covers 188 of 188 required features and the full set 195 of 195 (`model/selftest.py`, `model/gen_cases.py`).
- Both Murphi models pass in `make model`: the protocol model with 808,239 states in 19 s and the pipeline model with 195,963 states in 6 s (`runs/make_model.md`). Their findings are rules of the specification.
- Unit testbenches, each written from the specification by someone other than the unit's author, pass in `make ci` at commit b650c52: crossbar (84 streams, 2,230 beats), core block (about 10,775 checks), MAC, write packet FIFO (the Gray step of the packet count asserted on every step), memory channel with the SDRAM model (98.5% sequential read efficiency, worst write wait 1.90 us behind 16 KB of queued reads, refresh at its interval through a 20 us core reset), lane compute (439 lane runs) and buffer reader (362 scans).
- Rates measured at the lane (`tb/lane/ovf_lane_tb.sv`): int8 8 rows per cycle, int64 1 row per cycle (8 bytes), strings of up to 4 bytes 2 rows per cycle, strings alternating 9 bytes and empty 1 row per cycle, so two rows take two beats.
- Rates of the whole design in Verilator (`make rate`, `runs/rate_2.md`, commit 46861b3): a one-column int64 scan of 131,072 rows runs at 1,023 MB/s over 135 refresh intervals with the SDRAM data bus busy 95.8% of the time, strings of nine bytes at 808 MB/s, one port loads 1,500-byte frames at 118.986 MB/s of payload (line rate), and both ports keep line rate while an eight-lane scan takes 780 MB/s. Eleven of twelve figures meet their bars; the miss is listed below.
- Units timed alone with `flow/ooc.sh` at a third above their clock (166 MHz core, 177 MHz SDRAM controller), after the area cuts: crossbar 190 to 211 MHz, lane compute 166.0 to 176.5 MHz and buffer reader 190 to 195 MHz on three seeds each, scheduler 168 to 169 MHz, result writer 179 to 186 MHz, channel arbiter 197 to 219 MHz, SDRAM controller 192 to 203 MHz, MAC layer 172 to 190 MHz, network block 168 to 169 MHz on two of three seeds (`runs/area_cuts.md`).
- The self-checking top-level testbench loads memory over UDP through both ports with PHY clocks drifting by +150 and -150 ppm, runs scans of every column type built over all eight lanes, fetches bitmap and count over UDP and compares them with the reference model, and checks every loaded byte through the SDRAM models. Its ci form passes 35 of 38 cases at commit f9ef384 (`runs/top_tb_ci.md`), among them bad FCS, duplicate command, retry on the other port, duplicate and stale OPEN, host restart in mid-load, top of memory, back-to-back scans ending mid-burst, abort then scan, fetch across an epoch change, the pipeline model's four cases, RX clock loss, an SDRAM channel reset in mid-scan, a core reset in mid-scan, a reg-domain reset in mid-command and the return-order assertion.
- The four-state Icarus run of the whole top level shows no unknown value on any control output after reset (`tests/four_state.sh`).
- Line coverage of the RTL by the unit testbenches and the ci form of the top-level testbench is 98.4% of 3,749 lines against the release bar of 90% (`tests/coverage.sh` at commit 46861b3).
- CI plants faults drawn into `tests/faults/faults.csv` and catches each live row; one row was shown equivalent and stays listed.
- `make ci` passes in a fresh clone in 13 min 48 s at commit b650c52, on this machine while place-and-route runs shared it; whole-design synthesis is the longest step, and the top-level testbench builds in about a minute.
- The whole design packs into 68,365 of 83,640 LUT sites (81.7%), 46,929 flip-flops (56%), 136 of 208 block RAMs, 2 PLLs and 149 pins at commit 019fb21, and the static placer legalises it on the committed seed (`runs/pnr_full_3.md`).

### Known issues

1. **The full design does not route or meet its clocks, and fills more than planned.** At commit 019fb21 it packs into 81.7% of the LUT sites against the requirements' 65%, places on seed 1, but neither router converged (router2's overused wires level off near 26,000 after eleven iterations), so no routed Fmax, hold figure, crossing delay or bitstream exists and `make release` has not been run (`runs/pnr_full_3.md`). nextpnr's estimates before routing are 55.0 MHz for core_clk against 125 MHz, 74.7 MHz for sdram_clk against 133.33 MHz and 117.1 MHz for rgmii1_rxc against 125 MHz, while every unit alone meets a third above its clock. Without regions the lanes interleave across the die and the memory channels sit far from their pins; a floorplan without overlapping regions (the first run of `flow/floorplan.py` did not finish legalising) and register stages on the reader request buses and the scheduler's broadcast to the lanes are the next step. The placement picture in `runs/` is of a HeAP placement without routing.
2. **Lists with nullable elements are not built.** The lane refuses a list with `elem_nullable` (and its `KIND_ELEMVALID` partner) with `ERR_TYPE`. The lane testbench reports these 39 runs as known misses and fails if they start to pass; the top-level testbench expects `ERR_TYPE` for them.
3. **Not built yet:** the MDIO master, ICMP echo, the flash controller with the parameter block and the golden-image guard, and the PROGRAMN drive. Their pins are held at idle levels (MDC low, MDIO and PROGRAMN released, flash chip select high).
4. **Top-level testbench misses.** Three of its 38 cases are listed known misses in `tests/run_top.sh` (`runs/top_tb_ci.md`): the protocol model's cases PM-3 and PM-4 cannot be staged without a point that holds one channel's writes, and `sdram_reset_mid_load` never meets a load in flight. The ci form replays 14 of the 39 case files; the struct, string-sharing and refusal case files run only at the unit level.
5. **Unit timing margins.** Alone, the network block misses 166 MHz on one of three seeds (160.2 MHz, in the transmit line-state logic), the lane passes one seed with nothing to spare (166.0 MHz, in the bit realigner) and the scheduler has 2 to 3 MHz. The SDRAM controller's capture delay (`READ_CAPTURE` = 8) is not yet confirmed by the I/O timing budget.
6. **External timing budget.** The RGMII receive budget is not closed, because the clock-tree delay from the RXC pin to the I/O registers is not in the Trellis database. ECP5 I/O figures come from the Trellis timing database, not yet from the ECP5 data sheet, and the SDRAM figures come from a stand-in -75 data sheet because the board's part is not named (`doc/timing_budget.rst`).
7. **Netlist smoke test fails, and two release checks are not run.** The synthesized netlist builds (in 36 minutes) and runs, but never answers the first OPEN at startup, so 0 of its 8 cases pass; the cause is not yet known (`runs/netlist_smoke_1.md`). The crossing-delay check on routed results (`flow/check_crossings.py`, which needs a routed design) and the four-seed release run have not been run.
8. **Model limits.** The pipeline model with two generators and the fetch port finished its search without error but its liveness proof was stopped at 1,150 s, so only smaller configurations are counted as passes. Neither model covers string end-address updates, writes or timing (`doc/model_pipeline.rst`, `doc/model_protocol.rst`).
9. **Area against the estimates** (`runs/area_cuts.md`). Per lane, the predicate unit takes 1,210 LUT sites against 600 estimated, the offset-to-range calculator 811 against 650 and the splitter 799 against 600, and the lane's own start and address logic about 530 more; the network block takes 6,852 against 4,800 for both ports. The crossbar (971 against 1,600), buffer reader (656 against 700) and core block are within their estimates.
10. **Rate miss.** `ci_strings_9_empty`, the ci-size case of six 3 us scans, measures 380.4 MB/s against 746.7 MB/s, because the fixed cost of starting a scan and writing its result outweighs its transfer; it is a listed miss in `tests/run_rate.sh`. The 32,768-row case of the same pattern reaches 987.6 MB/s.
11. **Lane refuses some list element operators.** The specification and the scheduler allow TRUE, IS NULL and IS NOT NULL as `elem_op` of ANY and ALL, but the lane refuses them with `ERR_TYPE` after the scheduler has accepted the scan.
12. **Test gaps found while cutting area.** The core testbench does not check the performance counters, slot result word 3, SCANS_DONE or the CONTROL[3] flush (a temporary checker compared the counter RAM with plain counters and found one bug, which is fixed). The lane testbench does not catch a fault in the upper half of the length-equality test, a fault that compares bytes 3 to 5 instead of 4 to 6 of a 3-byte list element at byte 4, an offset whose end wraps past memory, or two offsets at or above 2^29 in falling order; its model expects an order error where the calculator reports a range error when both occur in one scan. The reader testbench's idle check can fire falsely on a request raised just before an abort and still waiting for its grant.
13. **Behaviour that relies on the scheduler's checks.** The predicate unit gives no order result for booleans and treats widths 3, 5, 6 and 7 as big-endian only, which is right for every scan the scheduler accepts but not for a lane driven directly. Write-packet headers and receive status entries carry unused bits above their defined fields, which nothing reads.
14. **Arbiter latency.** The round-robin token of the channel arbiter reaches a lone requester only every 16 cycles or so, so a stream of one-burst requests from one requester would get about half a channel. Generators issue whole chunks, which hide this: the int64 rate run keeps the bus busy 95.8% of the time after the change.
15. **Refresh margin in a core reset.** The largest refresh gap around a core reset is 8.21 us against the SDRAM model's 8.31 us limit, because refresh waits for a started request of up to eight bursts.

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
