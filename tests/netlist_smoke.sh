#!/usr/bin/env bash
# Smoke test of the synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/netlist_smoke}
mkdir -p "$out"
top=ovf_top
netlist=build/synth/$top.json
cells=/usr/local/share/yosys/ecp5/cells_sim.v
cases=build/cases
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "netlist_smoke: $tool not found"; exit 1; }
done
for file in "$netlist" "$cells" tb/top/ovf_top_tb.sv "$cases/manifest.txt"; do
  [ -s "$file" ] || { echo "netlist_smoke: FAIL, $file is missing"; exit 1; }
done

# write the synthesized design as Verilog
echo "netlist_smoke: writing $out/$top.v from $netlist"
yosys -q -l "$out/yosys.log" -p "read_json $netlist; write_verilog -noattr $out/$top.v" \
  || { echo "netlist_smoke: FAIL, yosys could not write the netlist"; exit 1; }

# Yosys ships no simulation model of the PLL or the DDR cells, so those come from the project's primitive
# models. The cells that cells_sim.v defines are taken from there and dropped from the project's file,
# except the pad. The pad of cells_sim.v compares its T input with z, which Verilator takes for a tristate
# top-level port and refuses, so the project's pad is used and cells_sim.v is copied without it.
python3 - "$cells" tb/prims/ecp5_prims.sv "$out/cells_sim.v" "$out/prims_extra.sv" <<'EOF'
import re, sys
from pathlib import Path

cells, prims, cells_copy, target = (Path(name) for name in sys.argv[1:])
own = {"TRELLIS_IO"}
module = r"^module\s+(\w+).*?^endmodule\b"

# inline the included files
def expand(path):
    return re.sub(r'^\s*`include\s+"([^"]+)"', lambda m: expand(path.parent / m.group(1)), path.read_text(),
                  flags=re.M)

library = expand(cells)
library = re.sub(r"^(\(\*\s*keep\s*\*\)\s*)?module\s+(\w+).*?^endmodule\b",
                 lambda m: "" if m.group(2) in own else m.group(0), library, flags=re.M | re.S)
cells_copy.write_text(library)
defined = set(re.findall(r"^\s*module\s+(\w+)", library, re.M))

# keep the project's models of the other cells
kept = []
for match in re.finditer(module, prims.read_text(), re.M | re.S):
    if match.group(1) not in defined:
        kept.append(match.group(0))
target.write_text("`timescale 1ns / 1ps\n" + "\n\n".join(kept) + "\n")
print(f"netlist_smoke: {len(kept)} primitive models from {prims.name}, the rest from {cells.name}")
EOF

# build the top-level testbench around the netlist
echo "netlist_smoke: building with Verilator"
started=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$(nproc)" \
     -DOVF_NETLIST --top-module ovf_top_tb -Mdir "$out/obj" -o ovf_top_tb \
     "$out/cells_sim.v" "$out/prims_extra.sv" rtl/pkg/ovf_pkg.sv "$out/$top.v" \
     tb/models/ovf_host_pkg.sv tb/models/ovf_rgmii_phy.sv tb/models/ovf_sdram_model.sv tb/top/ovf_top_tb.sv \
     > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -n 20
  echo "netlist_smoke: FAIL, the netlist testbench does not build, see $out/build.log"
  exit 1
fi
echo "netlist_smoke: built in $(( $(date +%s) - started )) s"

# The 0-, 1- and 2-row case judges the small scans of the replayed case files,
# so one type case file of each column kind is replayed ahead of it.
replay=(ci_type_int32 ci_type_bool ci_type_string ci_type_binary ci_type_list_int16 ci_type_struct_a_int32_b_fsb2)
: > "$out/replay.lst"
only=startup
for name in "${replay[@]}"; do
  [ -s "$cases/$name.case" ] || { echo "netlist_smoke: FAIL, $cases/$name.case is missing"; exit 1; }
  echo "$name" >> "$out/replay.lst"
  only+=",replay_$name"
done
only+=",rows_0_1_2"

# run the smoke cases only, with the settings of the RTL run
echo "netlist_smoke: running startup, ${#replay[@]} case files and the 0-, 1- and 2-row case"
started=$(date +%s)
timeout 3600 "$out/obj/ovf_top_tb" +cases="$cases" +replay="$out/replay.lst" +form=ci +only="$only" +seed=20261 \
  +refuse_elem_nullable=1 +verilator+seed+20261 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "netlist_smoke: simulation took $(( $(date +%s) - started )) s of wall time"
if [ "$status" -ne 0 ]; then
  echo "netlist_smoke: FAIL, exit status $status"
  exit 1
fi
summary=$(grep -E "^ovf_top_tb: [0-9]+ of [0-9]+ cases passed" "$out/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "netlist_smoke: FAIL, the run printed no case summary"
  exit 1
fi
read -r passed planned < <(echo "$summary" | sed -E 's/^ovf_top_tb: ([0-9]+) of ([0-9]+).*/\1 \2/')
if [ "$planned" -eq 0 ] || [ "$passed" -ne "$planned" ]; then
  echo "netlist_smoke: FAIL, $summary"
  exit 1
fi
echo "netlist_smoke: PASS, $summary on the synthesized netlist"
