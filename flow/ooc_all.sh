#!/usr/bin/env bash
# Out-of-context timing of every unit
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/ooc}
jobs=${OOC_JOBS:-3}
mkdir -p "$out"

# units: name, top module, target MHz, files after the package
PACKAGE=rtl/pkg/ovf_pkg.sv
COMMON="rtl/common/ovf_reset_sync.sv rtl/common/ovf_sync_bit.sv rtl/common/ovf_async_fifo.sv"
LANE="rtl/lane/ovf_xbar_bits.sv rtl/lane/ovf_xbar_queue.sv rtl/lane/ovf_xbar.sv rtl/lane/ovf_bit_realign.sv
      rtl/lane/ovf_offsets.sv rtl/lane/ovf_splitter_fifo.sv rtl/lane/ovf_splitter.sv
      rtl/lane/ovf_pred.sv rtl/lane/ovf_lane.sv"
MAC="rtl/net/ovf_crc32.sv rtl/net/ovf_clk_watch.sv rtl/net/ovf_rgmii_rx.sv rtl/net/ovf_rgmii_tx.sv
     rtl/net/ovf_rx_ring.sv rtl/net/ovf_mac.sv"

declare -A TOP MHZ FILES UNIT_CLOCKS UNIT_OPEN UNIT_PORT_CLOCK
UNITS=(xbar lane buffer_reader chan_arb sdram_ctrl wr_packet_fifo mac net scheduler combiner result_writer
       reg_bus handshake flash mdio)

TOP[xbar]=ovf_xbar;                    MHZ[xbar]=166.7
FILES[xbar]="rtl/lane/ovf_xbar_bits.sv rtl/lane/ovf_xbar_queue.sv rtl/lane/ovf_xbar.sv"
TOP[lane]=ovf_lane;                    MHZ[lane]=166.7;        FILES[lane]="$COMMON $LANE"
TOP[buffer_reader]=ovf_buffer_reader;  MHZ[buffer_reader]=166.7
FILES[buffer_reader]="rtl/lane/ovf_gen.sv rtl/lane/ovf_rob.sv rtl/lane/ovf_buffer_reader.sv"
TOP[chan_arb]=ovf_chan_arb;            MHZ[chan_arb]=166.7;    FILES[chan_arb]="rtl/mem/ovf_chan_arb.sv"
TOP[sdram_ctrl]=ovf_sdram_ctrl;        MHZ[sdram_ctrl]=177.8;  FILES[sdram_ctrl]="rtl/mem/ovf_sdram_ctrl.sv"
TOP[wr_packet_fifo]=ovf_wr_packet_fifo; MHZ[wr_packet_fifo]=wr_clk=166.7,rd_clk=177.8
FILES[wr_packet_fifo]="rtl/common/ovf_reset_sync.sv rtl/mem/ovf_wr_packet_fifo.sv"
TOP[mac]=ovf_mac;                      MHZ[mac]=166.7;        FILES[mac]="flow/ooc/ovf_ecp5_ddr_ooc.sv $COMMON $MAC"
TOP[net]=ovf_net;                      MHZ[net]=166.7
FILES[net]="flow/ooc/ovf_ecp5_ddr_ooc.sv $COMMON $MAC $(ls rtl/net/*.sv 2>/dev/null | grep -vE '/ovf_(crc32|clk_watch|rgmii_rx|rgmii_tx|rx_ring|mac)\.sv$' | tr '\n' ' ')"
TOP[scheduler]=ovf_scheduler;          MHZ[scheduler]=166.7;   FILES[scheduler]="rtl/core/ovf_scheduler.sv"
TOP[combiner]=ovf_combiner;            MHZ[combiner]=166.7;    FILES[combiner]="rtl/core/ovf_combiner.sv"
TOP[result_writer]=ovf_result_writer;  MHZ[result_writer]=166.7; FILES[result_writer]="rtl/core/ovf_result_writer.sv"
# The RGMII pins already start and end at the I/O-cell stand-ins, so they stay out of the timing wrapper.
for unit in mac net; do
  UNIT_CLOCKS[$unit]=rgmii_rxc; UNIT_OPEN[$unit]='rgmii_*'; UNIT_PORT_CLOCK[$unit]=core_clk
done
# reg_clk runs at 50 MHz, so a third above it is 66.7 MHz
TOP[reg_bus]=ovf_reg_bus;              MHZ[reg_bus]=66.7
FILES[reg_bus]="rtl/common/ovf_reset_sync.sv rtl/common/ovf_sync_bit.sv rtl/core/ovf_reg_bus.sv"
TOP[flash]=ovf_flash;                  MHZ[flash]=66.7;        FILES[flash]="rtl/reg/ovf_flash.sv"
# the register handshake joins core_clk and reg_clk, so it is held to the core target on both
TOP[handshake]=ovf_handshake;          MHZ[handshake]=166.7
FILES[handshake]="rtl/common/ovf_reset_sync.sv rtl/common/ovf_sync_bit.sv rtl/core/ovf_handshake.sv"
TOP[mdio]=ovf_mdio;                    MHZ[mdio]=66.7;         FILES[mdio]="rtl/reg/ovf_mdio.sv"

# pick the units
if [ $# -gt 1 ]; then
  selected=("${@:2}")
else
  selected=("${UNITS[@]}")
fi
for unit in "${selected[@]}"; do
  [ -n "${TOP[$unit]:-}" ] || { echo "ooc_all: no unit named $unit (known: ${UNITS[*]})"; exit 2; }
done

# run the units, at most $jobs at once
echo "ooc_all: ${#selected[@]} units, $jobs at a time, results in $out"
running=0
for unit in "${selected[@]}"; do
  while [ "$running" -ge "$jobs" ]; do
    wait -n
    running=$((running - 1))
  done
  echo "ooc_all: $unit (${TOP[$unit]}) at ${MHZ[$unit]} MHz started"
  rm -rf "${out:?}/$unit"
  mkdir -p "$out/$unit"
  # shellcheck disable=SC2086
  (
    CLOCKS=${UNIT_CLOCKS[$unit]:-} OPEN_PORTS=${UNIT_OPEN[$unit]:-} PORT_CLOCK=${UNIT_PORT_CLOCK[$unit]:-} \
      flow/ooc.sh "${TOP[$unit]}" "${MHZ[$unit]}" "$out/$unit" "$PACKAGE" ${FILES[$unit]} > "$out/$unit/ooc.out" 2>&1
    echo $? > "$out/$unit/status"
    echo "ooc_all: $unit finished, $(tail -n 1 "$out/$unit/ooc.out")"
  ) &
  running=$((running + 1))
done
wait

# one table from the reports
python3 - "$out" "${selected[@]}" <<'EOF'
import json, sys
from pathlib import Path

out = Path(sys.argv[1])
units = sys.argv[2:]
failed = []
rows = []
for unit in units:
    folder = out / unit
    status = (folder / "status").read_text().strip() if (folder / "status").exists() else "none"
    try:
        report = json.loads((folder / "report.json").read_text())
        used = report["utilization"]
        luts = used["TRELLIS_COMB"]["used"]
        ffs = used["TRELLIS_FF"]["used"]
        rams = used.get("DP16KD", {}).get("used", 0)
        clocks = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        rows.append((unit, "-", "-", "-", f"no usable report ({error.__class__.__name__})", "FAIL"))
        failed.append(unit)
        continue
    if not clocks:
        rows.append((unit, luts, ffs, rams, "no clock timed", "FAIL"))
        failed.append(unit)
        continue
    figures = []
    met = status == "0"
    for name, entry in sorted(clocks.items()):
        ok = entry["achieved"] >= entry["constraint"]
        met &= ok
        figures.append(f"{name.split('$')[0]} {entry['achieved']:.1f}/{entry['constraint']:.1f}")
    rows.append((unit, luts, ffs, rams, ", ".join(figures), "met" if met else "FAIL"))
    if not met:
        failed.append(unit)

print(f"{'unit':16} {'LUTs':>6} {'FFs':>6} {'EBR':>4}  {'result':6} Fmax/target MHz per clock")
for unit, luts, ffs, rams, figures, verdict in rows:
    print(f"{unit:16} {luts!s:>6} {ffs!s:>6} {rams!s:>4}  {verdict:6} {figures}")
if failed:
    print(f"ooc_all: FAIL, {len(failed)} of {len(units)} units missed or lack a report: {' '.join(failed)}")
    sys.exit(1)
print(f"ooc_all: PASS, all {len(units)} units met their targets")
EOF
