#!/usr/bin/env python3
import collections
import re
import sys
from pathlib import Path

import pending

DESIGN = "vega_sqs"


def router_violations(report):
    text = report.read_text()
    found = re.findall(r"violation type: (.+?)\n(?:\t.*\n)*?\tbbox = .*? on Layer (\S+)", text)
    counts = collections.Counter(f"rules/{kind.replace(' ', '_')}/{layer}" for kind, layer in found)
    if len(found) != text.count("violation type:"):
        raise SystemExit(f"check_route: {report} could not be read")
    return counts


def unrouted_nets(def_file):
    unrouted = []
    in_nets = False
    name, pins, routed = None, 0, False
    with open(def_file) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name, pins, routed = stripped.split()[1], 0, False
            if routed is False:
                pins += len(re.findall(r"\( ([^\s()]+) ([A-Za-z_][^\s()]*) \)", stripped))
            if "ROUTED" in stripped:
                routed = True
            if stripped.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise SystemExit(f"check_route: {def_file} has no nets")
    return unrouted


def slacks(timing_log):
    text = timing_log.read_text()
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    if not setup or not hold:
        raise SystemExit(f"check_route: {timing_log} has no worst slack")
    return float(setup.group(1)), float(hold.group(1))


def main():
    stage = Path(sys.argv[1])
    rows = pending.read_rows(sys.argv[2])
    misses = []
    used = set()

    def judge(check, item, figure):
        key = pending.covering(rows, f"{DESIGN}:{check}:{item}")
        if key:
            used.add(key)
            print(f"pending: {check}:{item} {figure} (listed as {key})")
        else:
            misses.append(f"{check}:{item} {figure}")

    for item, count in sorted(router_violations(stage / "5_route_drc.rpt").items()):
        judge("routing", item, f"{count} router violations")
    unrouted = unrouted_nets(stage / f"{DESIGN}.def")
    if unrouted:
        judge("routing", "opens", f"{len(unrouted)} unrouted nets, the first {unrouted[0]}")
    setup, hold = slacks(stage / "timing.log")
    if setup < 0:
        judge("slack", "setup/func/SS", f"{setup:.0f} ps")
    if hold < 0:
        judge("slack", "hold/func/FF", f"{hold:.1f} ps")

    for key in pending.unused(rows, used, [f"{DESIGN}:routing*", f"{DESIGN}:slack*"]):
        print(f"note: nothing under the pending row {key} fails here, so it can go")
    print(f"router and timing at {stage}: setup {setup:.0f} ps, hold {hold:.1f} ps, {len(unrouted)} unrouted nets")
    for miss in misses:
        print(f"FAIL: {miss}")
    print(f"route check: {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
