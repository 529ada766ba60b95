#!/usr/bin/env bash
# Place and route the whole design on one seed
set -euo pipefail

netlist=$1
out=$2
seed=$3
eval "$(make -s -f flow/settings.mk -f - print <<< 'print: ; @echo DEVICE=$(DEVICE) PACKAGE=$(PACKAGE) SPEED=$(SPEED) "PNR_OPTS=\"$(PNR_OPTS)\"" FLOORPLAN=$(FLOORPLAN)')"
mkdir -p "$out"
command -v nextpnr-ecp5 > /dev/null || { echo "pnr: nextpnr-ecp5 not found"; exit 2; }

echo "pnr: seed $seed, $PNR_OPTS ${FLOORPLAN:+--pre-place $FLOORPLAN} ${PNR_EXTRA:-}, log in $out/pnr.log"
status=0
# shellcheck disable=SC2086
nextpnr-ecp5 --"$DEVICE" --package "$PACKAGE" --speed "$SPEED" \
  --json "$netlist" --lpf constraints/overfall.lpf \
  $PNR_OPTS ${FLOORPLAN:+--pre-place "$FLOORPLAN"} ${PNR_EXTRA:-} --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/overfall.config" \
  --log "$out/pnr.log" > "$out/script.out" 2>&1 || status=$?

# summarise whatever the run reported
python3 flow/pnr_summary.py "$out" || status=1
if [ -s "$out/routed.json" ]; then
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
fi
exit "$status"
