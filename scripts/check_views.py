import re
import sys
from pathlib import Path


def rtl_ports(path, module):
    text = re.sub(r"//.*", "", Path(path).read_text())
    header = re.search(r"module\s+%s\s*\((.*?)\);" % module, text, re.S).group(1)
    ports = set()
    for line in header.split(","):
        match = re.match(r"\s*(?:input|output|inout)\s+(?:wire|reg|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", line)
        if not match:
            raise ValueError("can't read the port declaration '%s'" % line.strip())
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            ports.update("%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(match.group(4))
    return ports


def lef_macro(path):
    text = Path(path).read_text()
    size = tuple(map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()))
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    return size, pins


def def_die(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                return ((numbers[2] - numbers[0]) / dbu, (numbers[3] - numbers[1]) / dbu)
    raise ValueError("no DIEAREA in %s" % path)


def clock_to_output(path, pin):
    """Largest value of the late rising_edge arcs from clk to the pin, in ps."""
    text = Path(path).read_text()
    block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S).group(1)
    late = []
    for arc in re.split(r"timing\(\)\s*\{", block)[1:]:
        if 'related_pin : "clk"' not in arc or "rising_edge" not in arc or "sdf_cond" in arc:
            continue
        for table in re.findall(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*values\((.*?)\);", arc, re.S):
            late.extend(float(v) for v in re.findall(r"-?\d+\.?\d*", table))
    if not late:
        raise ValueError("%s has no clock-to-output arc from clk in %s" % (pin, path))
    return min(late), max(late)


def main(views, def_path, rtl, module):
    views = Path(views)
    failures = []
    size, pins = lef_macro(views / ("%s.lef" % module))
    die = def_die(def_path)
    print("lef size %.3f x %.3f um, die %.3f x %.3f um" % (size + die))
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        failures.append("LEF size differs from the die")

    ports = rtl_ports(rtl, module)
    signal_pins = pins - {"VDD", "VSS"}
    print("lef pins %d (and VDD, VSS), rtl ports %d" % (len(signal_pins), len(ports)))
    for name in sorted(ports - signal_pins):
        failures.append("port %s has no LEF pin" % name)
    for name in sorted(signal_pins - ports):
        failures.append("LEF pin %s is no port" % name)

    for pin in ["ray_out_data[0]", "ray_out_valid", "res_out_data[0]", "ray_in_ready"]:
        times = {c: clock_to_output(views / ("%s_%s.lib" % (module, c)), pin) for c in ("ss", "tt", "ff")}
        print("clk to %s: ss %.1f-%.1f  tt %.1f-%.1f  ff %.1f-%.1f ps" % ((pin,) + times["ss"] + times["tt"] + times["ff"]))
        if not all(times["ff"][i] < times["tt"][i] < times["ss"][i] for i in (0, 1)):
            failures.append("clock-to-output of %s does not fall from SS to TT to FF" % pin)

    for failure in failures:
        print("FAIL " + failure)
    print("views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
