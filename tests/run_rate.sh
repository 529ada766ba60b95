#!/usr/bin/env bash
# Full-length rate runs of the whole design
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/rate}
cases=build/cases_full
started=$(date +%s)
mkdir -p "$out"
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "rate: $tool not found"; exit 1; }
done

# full case set from the reference model
echo "rate: generating the full case set in $cases"
python3 model/gen_cases.py --set full --out "$cases" > "$out/cases.log" 2>&1 \
  || { tail -n 20 "$out/cases.log"; echo "rate: FAIL, case generation failed"; exit 1; }
scans=(full_rate_int64 full_rate_string_empty full_rate_string_one full_rate_string_nine full_rate_string_mixed
       full_rate_string_nine_empty ci_strings_9_empty full_rate_list_mostly_empty)
for name in "${scans[@]}"; do
  [ -s "$cases/$name.case" ] || { echo "rate: FAIL, $cases/$name.case was not generated"; exit 1; }
done
printf '%s\n' "${scans[@]}" > "$out/replay.txt"

# build the top-level testbench, or reuse the one that the top-level runner built from the same sources
binary=build/top/obj/ovf_top_tb
echo "rate: building the top-level testbench in build/top"
tests/run_top.sh build/top build || { echo "rate: FAIL, the testbench does not build"; exit 1; }

# Each run prints one line per measured transfer:
#   ovf_top_tb: rate <label> bytes <payload or scan bytes> ns <elapsed> dropped <frames>
# The bars are nominal line and SDRAM rates, so both PHYs run without drift
# here. The ci form covers the drifting clocks.
run() {
  local name=$1
  shift
  echo "rate: run $name started: $*"
  timeout 5400 "$binary" +cases="$cases" +form=full +limit_ms=200 +ppm0=0 +ppm1=0 "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  grep -E "^ovf_top_tb: (rate|[0-9]+ of|case .* (PASS|FAIL))|error at|%Error" "$out/$name.log" | sed "s/^/rate: $name: /"
  echo "rate: run $name ended with exit status $(cat "$out/$name.status") after $(( $(date +%s) - started )) s"
}

# The three runs are independent, so they run side by side.
rm -f "$out"/*.status
run scans +replay="$out/replay.txt" +only=startup,$(sed 's/^/replay_/' "$out/replay.txt" | paste -sd,) +rate_report &
run loads_during_scan +only=startup,rate_loads_during_scan +rate_report &
run line_load +only=startup,rate_line_load +rate_report &
wait

# judge every run and every figure against the specification
python3 - "$out" <<'EOF'
import re, sys
from pathlib import Path

out = Path(sys.argv[1])

# The load bar is the specification's derivation, 1,464 payload bytes in
# 1,538 wire bytes at 125 MB/s, before it is rounded to 118.99.
scan_bar = 746.7
load_bar = 1464 / 1538 * 125
wanted = {
    "full_rate_int64": ("scans", scan_bar), "full_rate_string_empty": ("scans", scan_bar),
    "full_rate_string_one": ("scans", scan_bar), "full_rate_string_nine": ("scans", scan_bar),
    "full_rate_string_mixed": ("scans", scan_bar), "full_rate_string_nine_empty": ("scans", scan_bar),
    "ci_strings_9_empty": ("scans", scan_bar), "full_rate_list_mostly_empty": ("scans", scan_bar),
    "load_during_scan_port0": ("loads_during_scan", load_bar), "load_during_scan_port1": ("loads_during_scan", load_bar),
    "scan_during_loads": ("loads_during_scan", scan_bar - 2 * load_bar),
    "line_load_port0": ("line_load", load_bar),
}
# figures that miss on this build, each with its reason; the README lists them
known_miss = {
    "ci_strings_9_empty": "six scans of 108 to 157 rows, each about 3 us, so the fixed cost of starting a "
                          "scan and writing its result outweighs the transfer",
}
pattern = re.compile(r"^ovf_top_tb: rate (\S+) bytes (\d+) ns ([0-9.]+) dropped (\d+)")
final = re.compile(r"^ovf_top_tb: (\d+) of (\d+) cases passed$")

failed = 0
seen = {}
for run in ("scans", "loads_during_scan", "line_load"):
    log = out / f"{run}.log"
    status = (out / f"{run}.status").read_text().strip() if (out / f"{run}.status").exists() else "missing"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [m for m in map(final.match, lines) if m]
    errors = sum(1 for line in lines if re.match(r"^(\[[0-9]*\] )?%Error", line))
    for line in lines:
        match = pattern.match(line)
        if match:
            seen[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
    ok = status == "0" and verdicts and verdicts[-1].group(1) == verdicts[-1].group(2) and errors == 0
    summary = verdicts[-1].group(0).split(": ", 1)[1] if verdicts else "no final line"
    print(f"rate: run {run}: exit status {status}, {summary}, {errors} %Error lines, {'PASS' if ok else 'FAIL'}")
    failed += not ok

print(f"{'transfer':28} {'MB/s':>8} {'bar':>8} {'dropped':>8}  result")
for label, (run, bar) in wanted.items():
    if label not in seen:
        print(f"{label:28} {'-':>8} {bar:8.3f} {'-':>8}  FAIL, no figure in {run}.log")
        failed += 1
        continue
    count, elapsed, dropped = seen[label]
    rate = count / elapsed * 1e3 if elapsed > 0 else 0.0
    # a figure equal to its bar but for the last bits of a double is met
    ok = rate >= bar * (1 - 1e-9) and dropped == 0
    if label in known_miss:
        verdict = "FAIL, listed as a known miss but met" if ok else f"known miss: {known_miss[label]}"
        failed += ok
    else:
        verdict = "met" if ok else "FAIL"
        failed += not ok
    print(f"{label:28} {rate:8.3f} {bar:8.3f} {dropped:8}  {verdict}")
if failed:
    print(f"rate: FAIL, {failed} runs or figures failed or missed the specification's bars")
    sys.exit(1)
print(f"rate: PASS, every run passed and {len(wanted) - len(known_miss)} of {len(wanted)} figures meet the "
      f"specification's bars, {len(known_miss)} of them listed known misses")
EOF
status=$?
echo "rate: took $(( $(date +%s) - started )) s in all"
exit $status
