# Synthesized-netlist smoke test, second run

`tests/netlist_smoke.sh build/netlist_smoke` on the netlist of commit 00cbabb, with the top-level testbench of the same commit. The script replays one case file per column kind and runs `startup` and `rows_0_1_2`, as in the first run.

## Cause

Every block RAM of the netlist read back zero. The script takes each cell that Yosys's `cells_sim.v` defines from that file and drops the project's model of it, but `DP16KD` in `cells_sim.v` is an empty blackbox. The 136 block RAMs of the netlist therefore had no body, and their outputs stayed low. The receive ring of each MAC is four of them, so every frame was written and then read back as zeros.

The failure was reproduced with the old cell selection and the probe that the `NETLIST_PROBE_US` option below writes. The first OPEN follows the frame inward like this:

| Time | Point | Seen |
|---|---|---|
| 0.350 us | `reg_rst` | released |
| 5.050 us | PLL A and PLL B | `LOCK` high, `core_rst` released at 5.066 us |
| 10.693 us | `rgmii0_rx_ctl` pin | first frame starts |
| 10.711 us | `u_rgmii_rx.line_dv` | DDR cells pass preamble and data |
| 10.898 us | `u_rx_ring.write_enable` | frame words written into the ring |
| 11.346 us | `u_rx_ring.frame_good`, `commit` | FCS good, header and 8 words committed, `frames_good` = 1 |
| 11.362 us | `u_rx_ring.read_pointer` | reader starts on the header word |
| whole run | `u_rx_ring.read_data`, `rx_data`, `rx_len` | never leave zero |
| 11.490 us on | `rejected` | the reader runs on through zero words and the UDP block counts a refused frame every 112 ns, 969 by 120 us |

Nothing is transmitted, and the testbench ends with the line of the first run:

```
ovf_top_tb: startup: error at 320.602 us: OPEN 1 got no reply on port 0 after 30 tries
```

The other suspects were cleared. Both PLL models lock and release their resets, the DDR input cells deliver the frame, and once the block RAMs had a model every case passed, SDRAM loads and scans included. The RTL relies on configuration values only for the power-on counter and its flag, the PHY reset counter and the clock watchdog's divider, all starting at zero, and all 32 of those flip-flops have `REGSET` of `RESET` in the netlist, which the device loads at configuration. The LUT RAMs (`TRELLIS_DPR16X4`) start from an `INITVAL` of x, which both the model and the device take as zero.

## Fix

The script now leaves every blackbox of `cells_sim.v` out of its copy, keeps only the first definition of each module (the flip-flop and pad files are included twice), and takes the project's model for the rest. It then checks that every cell type of the netlist has a model with a body, and fails otherwise. On a primitive file without `DP16KD` it stops with `netlist_smoke: FAIL, no simulation model of DP16KD`.

The project's `DP16KD` model knew only true dual-port shapes of up to 18 bits. Yosys maps a 36-bit pseudo dual-port memory onto `DP16KD` with both widths set to 36 (124 of the 136 instances here): port A writes `DIB:DIA` with `ADA[3:0]` as byte enables and port B reads onto `DOB:DOA`. The model now covers that shape, honours `CLKAMUX` and `CLKBMUX`, and keeps the read data low while an asynchronous reset is held.

The model was compared with the RTL on three memories synthesized alone with the project's Yosys settings: the descriptor RAM (four 9-bit true dual-port blocks, read-before-write, two clocks), a 72-bit pseudo dual-port memory and the dual-clock FIFO with 40-bit words. Over 200 us of random traffic the netlists matched the RTL on all 35,350 checks. The model of commit 00cbabb failed 35,285 of them, on the 36-bit shapes.

## Result

```
netlist_smoke: built in 805 s
ovf_top_tb: case startup PASS at 106.836 us
ovf_top_tb: 8 of 8 cases passed
netlist_smoke: simulation took 505 s of wall time
netlist_smoke: PASS, ovf_top_tb: 8 of 8 cases passed on the synthesized netlist
```

| Run | Netlist | Build | Simulation | Cases passed |
|---|---|---|---|---|
| 1 | b650c52 | 2,152 s | 321 us in 31 s | 0 of 8 |
| 2 | 00cbabb | 805 s | 2,062 us in 505 s | 8 of 8 |

## Build time

Verilator groups its output files into as many compilation units as there are gcc jobs, and the unit that holds the longest of the netlist's evaluation functions sets the build time. Verilator's own report splits each build into elaboration, conversion and the C++ build. All builds below ran on the same netlist with 7 gcc jobs while place-and-route jobs shared the machine, so differences of a minute or two are noise.

| Options | Conversion | C++ build | Total | Smoke simulation |
|---|---|---|---|---|
| defaults of the first run (`-Os`, functions not split) | 423 s | 2,386 s | 2,875 s | not run |
| `--output-split-cfuncs 2000`, `-Os` | 443 s | 385 s | 908 s | 443 s |
| `--output-split-cfuncs 2000`, `-O1` for the fast code and `-O0` for the slow code | 395 s | 340 s | 805 s | 505 s |

Splitting the functions is what counts. With the defaults one unit was still compiling 21 minutes after every other unit had finished, so more `-j` cannot help there. Once the functions are split, gcc runs about three jobs at a time on average over the C++ build. The lower gcc levels used about a quarter less gcc CPU time than `-Os`, which saves little wall time on a loaded machine and costs about 60 s of simulation, so the two settings come out even and the script keeps the lower levels to spare the shared machine. `--output-split 20000` is Verilator's default and was left as it is. The first run's build used one job per core.

## Probe

`NETLIST_PROBE_US=120 tests/netlist_smoke.sh <folder>` wraps the testbench in a probe that writes the pins and about fifty nets of port 0's receive path to `probe.vcd` for the given time. Verilator's `--trace` stopped with an internal error on this testbench (`String not in reverse hash map`), also with every long net name of the netlist shortened, so the probe writes the file itself with `$fwrite`. With the fixed models the probe run passed 8 of 8 (634 s of simulation with the probe) and shows the first OPEN answered:

| Time | Point | Seen |
|---|---|---|
| 10.693 us | `rgmii0_rx_ctl` pin | first frame starts |
| 11.346 us | `u_rx_ring.frame_good` | frame committed to the ring |
| 11.370 us | `rx_len` | header read back as 60 bytes |
| 11.538 us | `u_rx.is_open` | OPEN recognised |
| 11.626 us | `reply_valid` | reply queued |
| 11.866 us | `rgmii0_tx_ctl` pin | reply on the wire |

## Not checked

The block RAM comparison covered the shapes of three memories, not every memory of the design, and it avoided same-address reads and writes in one cycle. Yosys leaves those undefined for `DP16KD`, and the model returns whichever port its process order runs first. The smoke test runs 8 of the 38 top-level cases on the netlist. The model's two processes per port still make Verilator warn `MULTIDRIVEN` on its read latches. The asynchronous reset that the second process serves is tied low on every block RAM of this netlist, so the warning did not matter here.
