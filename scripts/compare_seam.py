import re
import sys
from pathlib import Path


def read(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"seam: (\S+) (setup|hold) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)", line)
        if match:
            label, side, slack, arrival, start, end = match.groups()
            rows[label, side] = (float(slack), float(arrival), start, end)
    if not rows:
        raise SystemExit("%s reports no check" % path)
    return rows


def spine(path):
    return re.findall(r"^spine: (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$", Path(path).read_text(), re.M)


def mean(path):
    found = re.findall(r"^mean: clk (-?[\d.]+)$", Path(path).read_text(), re.M)
    if len(found) != 1:
        raise SystemExit("%s gives %d mean arrivals of clk, not one" % (path, len(found)))
    return float(found[0])


def main(folder, *corners):
    folder = Path(folder)
    misses = []
    print("%-6s %-9s %-8s %15s %15s" % ("corner", "clock", "engine", "views early:late", "flat early:late"))
    for corner in corners:
        flat = {row[:2]: row[2:] for row in spine(folder / ("flat_%s.log" % corner))}
        for clock, engine, early, late in spine(folder / ("views_%s.log" % corner)):
            other = flat.get((clock, engine), ("-", "-"))
            print("%-6s %-9s %-8s %15s %15s" % (corner, clock, engine, early + ":" + late, ":".join(other)))
    print()
    print("%-6s %28s %9s %7s" % ("corner", "mean arrival of clk: views", "flat", "diff"))
    for corner in corners:
        views, flat = mean(folder / ("views_%s.log" % corner)), mean(folder / ("flat_%s.log" % corner))
        print("%-6s %28.1f %9.1f %7.1f" % (corner, views, flat, flat - views))
    print()
    print("%-6s %-22s %-5s %9s %9s %7s   %s" % ("corner", "check", "side", "views", "flat", "diff", "flat path"))
    for corner in corners:
        views, flat = read(folder / ("views_%s.log" % corner)), read(folder / ("flat_%s.log" % corner))
        for key in sorted(flat):
            label, side = key
            slack, _, start, end = flat[key]
            seen = views.get(key)
            shown = "%9.1f" % seen[0] if seen else "%9s" % "-"
            difference = "%7.1f" % (slack - seen[0]) if seen else "%7s" % "-"
            print("%-6s %-22s %-5s %s %9.1f %s   %s -> %s" % (corner, label, side, shown, slack, difference, start, end))
            if slack < 0:
                misses.append("%s %s %s %.1f ps" % (corner, label, side, slack))
    for miss in misses:
        print("FAIL flat " + miss)
    print("flat timing: %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
