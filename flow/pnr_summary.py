#!/usr/bin/env python3
# Summary of a nextpnr run

import json
import re
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    log = (out / "pnr.log").read_text() if (out / "pnr.log").exists() else ""
    report_path = out / "report.json"
    if not report_path.exists():
        print(f"pnr_summary: no report in {out}")
        print("\n".join(log.splitlines()[-15:]))
        return 1
    report = json.loads(report_path.read_text())
    if "fmax" not in report or "utilization" not in report:
        print("pnr_summary: report lacks the fmax or utilization section")
        return 1

    # utilisation
    print("resource        used / available")
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO",
                "IOLOGIC", "DCCA"):
        entry = report["utilization"].get(bel)
        if entry:
            print(f"{bel:15} {entry['used']:6} / {entry['available']}")

    # clocks
    failed = False
    print("clock                               achieved   target")
    for clock, figures in sorted(report["fmax"].items()):
        met = figures["achieved"] >= figures["constraint"]
        failed |= not met
        print(f"{clock:35} {figures['achieved']:8.2f} {figures['constraint']:8.2f}  {'met' if met else 'MISSED'}")

    # worst path of each clock pair
    for path in report.get("critical_paths", []):
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start, end = steps[0]["from"], steps[-1]["to"]
        print(f"path {path['from']} -> {path['to']}: {total:.2f} ns, {routing:.2f} ns of it routing, "
              f"{len(steps)} steps")
        print(f"  from {start['cell']} at {start['loc']}")
        print(f"  to   {end['cell']}.{end['port']} at {end['loc']}")

    # hold and routing as the log states them
    for line in log.splitlines():
        if re.search(r"(hold|unrouted|Routing complete|ERROR)", line, re.I) and len(line) < 200:
            print(line)
    if failed:
        print("pnr_summary: at least one clock missed its target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
