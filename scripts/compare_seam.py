import re
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
# Every port window of the pair is shifted by the modelled mean, so it is held to the 5 ps within
# which the views' arcs must agree with the engine's own timing.
MEAN_LIMIT_PS = 5.0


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
    """{clock: ps} from the lines 'mean: CLOCK PS', which must give clk and ring_clk once each."""
    found = re.findall(r"^mean: (\S+) (-?[\d.]+)$", Path(path).read_text(), re.M)
    if sorted(clock for clock, _ in found) != sorted(CLOCKS):
        raise SystemExit("%s gives the mean arrivals of %s, not of %s once each" % (path, ", ".join(clock for clock, _ in found) or "no clock", " and ".join(CLOCKS)))
    return {clock: float(value) for clock, value in found}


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
    print("%-6s %-9s %20s %9s %7s" % ("corner", "clock", "mean arrival: views", "flat", "diff"))
    moved = []
    for corner in corners:
        views, flat = mean(folder / ("views_%s.log" % corner)), mean(folder / ("flat_%s.log" % corner))
        for clock in CLOCKS:
            print("%-6s %-9s %20.1f %9.1f %7.1f" % (corner, clock, views[clock], flat[clock], flat[clock] - views[clock]))
            if abs(flat[clock] - views[clock]) > MEAN_LIMIT_PS:
                moved.append("%s %s %.1f ps" % (corner, clock, flat[clock] - views[clock]))
    for miss in moved:
        print("FAIL mean %s (at most %.1f ps)" % (miss, MEAN_LIMIT_PS))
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
    print("mean arrival: %s" % ("FAIL" if moved else "PASS"))
    return 1 if misses or moved else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
