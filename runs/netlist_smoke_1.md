# Synthesized-netlist smoke test, first run

`tests/netlist_smoke.sh build/netlist_smoke` on the netlist that `make synth` wrote at commit b650c52 (the RTL of commit 019fb21), with the top-level testbench of commit f9ef384 plus the `OVF_NETLIST` guards added for this run. The script writes the Yosys netlist as Verilog, builds it with Yosys's ECP5 cell models and the project's models of the PLL, DDR and pad cells, replays one case file per column kind and runs `startup` and `rows_0_1_2`.

## What had to change first

The testbench reached into the design's hierarchy in 46 places (the clock block, the memory channels, the scheduler, the return-order monitors), which a flattened netlist does not have. Those references now sit under `ifndef OVF_NETLIST`, and the cases that need them (`sdram_reset_mid_load`, `sdram_reset_mid_scan`, `core_reset_mid_scan`, `return_order`, `reg_reset_mid_command`) report "FAIL, not run" if asked for in a netlist build. Without `OVF_NETLIST` the preprocessed testbench is the same as before apart from comments, and the RTL run still gives 35 of 38. Verilator refuses Yosys's `TRELLIS_IO` model (a tristate compared with z at the top level), so the script leaves that one cell out of its copy of the cell library and uses the project's pad model.

## Result

The netlist builds in 2,152 s, almost all of it gcc on one file of very long functions, and simulates 321 us in 31 s. It fails:

```
ovf_top_tb: startup: error at 320.602 us: OPEN 1 got no reply on port 0 after 30 tries
ovf_top_tb: case startup FAIL with 1 errors at 320.602 us
```

The other seven cases are then reported as not run, because the device never answered. The model's checks raised no error, so the netlist did not drive anything illegal on the SDRAM pins; it simply never replied. The cause is not yet known. The first places to look are the PLL lock and the release of `core_rst` in the netlist (both still visible by name), and whether port 0 transmits at all. The build time is to be cut with Verilator's `--output-split-cfuncs` before the next run.
