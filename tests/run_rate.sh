#!/usr/bin/env bash
# Full-length rate runs of the whole design
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/rate}
cases=build/cases_rate
started=$(date +%s)
mkdir -p "$out"
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "rate: FAIL, $tool not found"; exit 1; }
done

# long scans of the rate set, and the ci-size string case kept as a listed miss
echo "rate: generating the rate case set in $cases"
python3 model/gen_cases.py --set rate --out "$cases" > "$out/cases.log" 2>&1 \
  || { tail -n 20 "$out/cases.log"; echo "rate: FAIL, case generation failed"; exit 1; }
first_scans=(rate_int64 rate_int64_mid_byte rate_string_empty rate_string_one rate_string_nine ci_strings_9_empty)
second_scans=(rate_string_mixed rate_string_nine_empty rate_list_mostly_empty rate_list_nullable
              rate_string_nine_empty_500 rate_string_nine_empty_2000 rate_string_nine_empty_3000
              rate_string_nine_empty_4000 rate_string_nine_empty_8000)
for name in "${first_scans[@]}" "${second_scans[@]}"; do
  [ -s "$cases/$name.case" ] || { echo "rate: FAIL, $cases/$name.case was not generated"; exit 1; }
done
printf '%s\n' "${first_scans[@]}" > "$out/first_scans.txt"
printf '%s\n' "${second_scans[@]}" > "$out/second_scans.txt"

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

# The runs are independent, so they go side by side, three at a time.
rm -f "$out"/*.status
replay_only() {
  echo "startup,$(sed 's/^/replay_/' "$1" | paste -sd,)"
}
run first_scans +replay="$out/first_scans.txt" +only="$(replay_only "$out/first_scans.txt")" +rate_report &
run second_scans +replay="$out/second_scans.txt" +only="$(replay_only "$out/second_scans.txt")" +rate_report &
{
  run loads_during_scan +only=startup,rate_loads_during_scan +rate_report
  run line_load +only=startup,rate_line_load +rate_report
} &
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
refresh_ns = 7812.5
least_intervals = 100
wanted = {
    "rate_int64": ("first_scans", scan_bar), "rate_int64_mid_byte": ("first_scans", scan_bar),
    "rate_string_empty": ("first_scans", scan_bar), "rate_string_one": ("first_scans", scan_bar),
    "rate_string_nine": ("first_scans", scan_bar), "ci_strings_9_empty": ("first_scans", scan_bar),
    "rate_string_mixed": ("second_scans", scan_bar), "rate_string_nine_empty": ("second_scans", scan_bar),
    "rate_list_mostly_empty": ("second_scans", scan_bar), "rate_list_nullable": ("second_scans", scan_bar),
    "rate_string_nine_empty_4000": ("second_scans", scan_bar),
    "load_during_scan_port0": ("loads_during_scan", load_bar), "load_during_scan_port1": ("loads_during_scan", load_bar),
    "scan_during_loads": ("loads_during_scan", scan_bar - 2 * load_bar),
    "line_load_port0": ("line_load", load_bar),
}
# figures that miss on this build, each with its reason; the README lists them
known_miss = {
    "ci_strings_9_empty": "six scans of 108 to 157 rows, each about 3.5 us, so the fixed cost of starting a "
                          "scan and writing its result outweighs the transfer; one-lane scans of this column "
                          "reach the bar from about 3,100 rows",
}
# A scan figure counts only over this many refresh intervals, apart from the
# short scans that show the scan length from which the fixed cost is covered.
# Of the sweep of one-lane scan lengths over the column of ci_strings_9_empty,
# only the length that the specification names is judged.
short_scans = {"rate_string_nine_empty_4000"}
sweep = {f"rate_string_nine_empty_{rows}": rows for rows in (500, 2000, 3000, 4000, 8000)}
scan_figures = {label for label, (_, bar) in wanted.items() if bar == scan_bar} - set(known_miss) - short_scans
cost = re.compile(r"^ovf_top_tb: cost (\S+) scan \d+ .* lanes (\d+) request (\d+) return (\d+) "
                  r"last_return (\d+) done (\d+)")
pattern = re.compile(r"^ovf_top_tb: rate (\S+) bytes (\d+) ns ([0-9.]+) dropped (\d+)")
final = re.compile(r"^ovf_top_tb: (\d+) of (\d+) cases passed$")

failed = 0
seen = {}
costs = {}
for run in ("first_scans", "second_scans", "loads_during_scan", "line_load"):
    log = out / f"{run}.log"
    status = (out / f"{run}.status").read_text().strip() if (out / f"{run}.status").exists() else "missing"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [m for m in map(final.match, lines) if m]
    errors = sum(1 for line in lines if re.match(r"^(\[[0-9]*\] )?%Error", line))
    for line in lines:
        match = pattern.match(line)
        if match:
            seen[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
        match = cost.match(line)
        if match:
            numbers = [int(value) for value in match.groups()[1:]]
            costs.setdefault(match.group(1), []).append(numbers)
    ok = status == "0" and verdicts and verdicts[-1].group(1) == verdicts[-1].group(2) and errors == 0
    summary = verdicts[-1].group(0).split(": ", 1)[1] if verdicts else "no final line"
    print(f"rate: run {run}: exit status {status}, {summary}, {errors} %Error lines, {'PASS' if ok else 'FAIL'}")
    failed += not ok

print(f"{'transfer':28} {'MB/s':>8} {'bar':>8} {'intervals':>9} {'dropped':>8}  result")
for label, (run, bar) in wanted.items():
    if label not in seen:
        print(f"{label:28} {'-':>8} {bar:8.3f} {'-':>9} {'-':>8}  FAIL, no figure in {run}.log")
        failed += 1
        continue
    count, elapsed, dropped = seen[label]
    rate = count / elapsed * 1e3 if elapsed > 0 else 0.0
    intervals = elapsed / refresh_ns
    # a figure equal to its bar but for the last bits of a double is met
    ok = rate >= bar * (1 - 1e-9) and dropped == 0
    if label in known_miss:
        verdict = "FAIL, listed as a known miss but met" if ok else f"known miss: {known_miss[label]}"
        failed += ok
    elif label in scan_figures and intervals < least_intervals:
        verdict = f"FAIL, under {least_intervals} refresh intervals"
        failed += 1
    else:
        verdict = "met" if ok else "FAIL"
        failed += not ok
    print(f"{label:28} {rate:8.3f} {bar:8.3f} {intervals:9.1f} {dropped:8}  {verdict}")

# scan length sweep
print(f"{'one-lane scans of 9-byte and empty strings':44} {'rows':>6} {'MB/s':>8}  judged")
for label, rows in sweep.items():
    if label not in seen:
        print(f"rate: FAIL, no figure for {label}")
        failed += 1
        continue
    count, elapsed, _ = seen[label]
    print(f"{label:44} {rows:6} {count / elapsed * 1e3:8.1f}  {'yes' if label in wanted else 'no'}")

# fixed cost of each scan in core_clk cycles
print(f"{'fixed cost, core_clk cycles':36} {'scans':>5} {'lanes':>5} {'to request':>10} {'to return':>10} "
      f"{'last return to done':>19}")
for name, rows in costs.items():
    def span(values):
        return f"{min(values)}" if min(values) == max(values) else f"{min(values)}-{max(values)}"
    print(f"{name:36} {len(rows):5} {span([row[0] for row in rows]):>5} {span([row[1] for row in rows]):>10} "
          f"{span([row[2] for row in rows]):>10} {span([row[4] - row[3] for row in rows]):>19}")
for label in wanted:
    if wanted[label][1] == scan_bar and label.startswith(("rate_", "ci_")) and label not in costs:
        print(f"rate: FAIL, no fixed cost reported for {label}")
        failed += 1

if failed:
    print(f"rate: FAIL, {failed} runs or figures failed or missed the specification's bars")
    sys.exit(1)
print(f"rate: PASS, every run passed and {len(wanted) - len(known_miss)} of {len(wanted)} figures meet the "
      f"specification's bars, {len(known_miss)} of them listed known misses")
EOF
status=$?
echo "rate: took $(( $(date +%s) - started )) s in all"
exit $status
