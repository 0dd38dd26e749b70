#!/usr/bin/env python3
"""External delays of the pair's chain ports, read from the engine's Liberty views.

The neighbour outside the pair is another engine. A pair input is driven by the neighbour's
output register, so its input delay is that output's clock-to-output, at a load of its own port
wire (the table's first index) and the partner pin. A pair output feeds the neighbour's input
register, so its output delay is that input's setup (-max) and minus its hold (-min), at data
slews up to the partner output's own transition at that load. Every engine of the array has the
same layout, so each bit meets the same bit of the neighbour and takes its own figures, the worst
over clock slews at the engine's clk pin up to CLOCK_SLEW_PS.

The block also gives, for each corner, the engine's mean clock arrival at its registers, measured
from its clk and ring_clk pins (vega_sqs_CORNER.arrival beside each view), from which the pair's
scan ports count their budgets as the engine's own ports do.

usage: chain_budgets.py VIEWS_FOLDER [--check SDC]

With --check, exit 1 unless the SDC holds the figures as printed.
"""
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CLOCK_SLEW_PS = 80.0

# The pair's chain ports by bus: inputs, then outputs. Each meets the neighbour's pin of the
# opposite name (ray_in_data and ray_out_data), and inside the pair its own engine's pin.
INPUTS = ("ray_in_valid", "ray_in_kind", "ray_in_data", "ray_out_ready", "res_in_valid", "res_in_index", "res_in_data")
OUTPUTS = ("ray_out_valid", "ray_out_kind", "ray_out_data", "ray_in_ready", "res_out_valid", "res_out_index", "res_out_data")


def opposite(name):
    return name.replace("_in_", "_IN_").replace("_out_", "_in_").replace("_IN_", "_out_")


GROUPS = {port: ((opposite(port),), "input" if port in INPUTS else "output", (port,)) for port in INPUTS + OUTPUTS}


def block_at(text, start):
    """The text of the brace block that opens at or after start."""
    depth = 0
    opened = text.index("{", start)
    for index in range(opened, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opened + 1:index]
    raise SystemExit("chain_budgets: unbalanced braces")


def numbers(quoted):
    return [float(value) for value in quoted.replace("\\", "").replace('"', "").replace("\n", "").split(",")]


def read_library(path):
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block_at(text, match.end())
        indexes = {int(key): numbers(value) for key, value in re.findall(r'index_(\d)\(\s*("[^)]*")\s*\)', body)}
        variables = {int(key): value for key, value in re.findall(r"variable_(\d)\s*:\s*(\w+)", body)}
        templates[match.group(1)] = (variables, indexes)
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)', text):
        pins[match.group(1)] = block_at(text, match.end())
    return templates, pins


def tables(templates, body, timing_type):
    """[(sdf_cond, {table name: rows})] of the pin's arcs of that type from clk."""
    arcs = []
    for match in re.finditer(r"timing\(\)", body):
        arc = block_at(body, match.end())
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", arc) or 'related_pin : "clk"' not in arc:
            continue
        found = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", arc):
            if table.group(2) not in templates:
                continue
            values = re.search(r"values\(([^)]*)\)", block_at(arc, table.end() - 1)).group(1)
            rows = [numbers(row) for row in re.findall(r'"[^"]*"', values)]
            found[table.group(1)] = (templates[table.group(2)], rows)
        arcs.append(("sdf_cond" in arc, found))
    return arcs


def clock_rows(template, rows):
    """The rows whose clock slew is within CLOCK_SLEW_PS; the first index must be the clock's."""
    variables, indexes = template
    if variables[1] not in ("input_net_transition", "related_pin_transition"):
        raise SystemExit(f"chain_budgets: the first index is {variables[1]}, not the clock slew")
    return [row for slew, row in zip(indexes[1], rows) if slew <= CLOCK_SLEW_PS]


def at(axis, values, point):
    """values along axis, read at point by straight lines between the indexes, and past the last
    index along the last line, as the timer reads a table."""
    if point <= axis[0]:
        return values[0]
    for low, high, below, above in zip(axis, axis[1:], values, values[1:]):
        if point <= high:
            return below + (above - below) * (point - low) / (high - low)
    low, high, below, above = axis[-2], axis[-1], values[-2], values[-1]
    return below + (above - below) * (point - low) / (high - low)


def up_to(axis, values, point):
    """The largest of values along axis from its start to point."""
    return max([value for index, value in zip(axis, values) if index < point] + [at(axis, values, point)])


def capacitance(body):
    return float(re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M).group(1))


def bits(pins, names):
    chosen = [name for name in pins if re.sub(r"\[\d+\]$", "", name) in names]
    if {re.sub(r"\[\d+\]$", "", name) for name in chosen} != set(names):
        raise SystemExit(f"chain_budgets: the view lacks some of {', '.join(names)}")
    return chosen


def partner(name, names, partners):
    """The pin at the other side of the seam from name: the same bit of the matching group."""
    base = re.sub(r"\[\d+\]$", "", name)
    return partners[names.index(base)] + name[len(base):]


def corner_figures(path):
    templates, pins = read_library(path)
    figures = {}
    for group, (names, kind, partners) in GROUPS.items():
        late, early, slews = [], [], []
        for name in bits(pins, names):
            other = partner(name, names, partners)
            if other not in pins:
                raise SystemExit(f"chain_budgets: {name} has no partner {other} in {path}")
            if kind == "input":
                arcs = tables(templates, pins[name], "rising_edge")
                if len(arcs) != 2:
                    raise SystemExit(f"chain_budgets: {name} has {len(arcs)} clock-to-output arcs in {path}, not an early and a late one")
                for is_early, found in arcs:
                    for table in ("cell_rise", "cell_fall"):
                        template, rows = found[table]
                        loads = template[1][2]
                        column = [at(loads, row, loads[0] + capacitance(pins[other])) for row in clock_rows(template, rows)]
                        (early if is_early else late).append((min(column) if is_early else max(column), other))
                continue
            slew = 0.0
            for _, found in tables(templates, pins[other], "rising_edge"):
                for table in ("rise_transition", "fall_transition"):
                    template, rows = found[table]
                    if template[0][1] == "total_output_net_capacitance":
                        slew = max(slew, at(template[1][1], rows[0], template[1][1][0] + capacitance(pins[name])))
                    else:
                        slew = max(slew, *(at(template[1][2], row, template[1][2][0] + capacitance(pins[name])) for row in clock_rows(template, rows)))
            slews.append((slew, name))
            for timing_type, into in (("setup_rising", late), ("hold_rising", early)):
                arcs = tables(templates, pins[name], timing_type)
                if len(arcs) != 1:
                    raise SystemExit(f"chain_budgets: {name} has {len(arcs)} {timing_type} arcs in {path}")
                for table in ("rise_constraint", "fall_constraint"):
                    template, rows = arcs[0][1][table]
                    if template[0][2] != "constrained_pin_transition":
                        raise SystemExit(f"chain_budgets: the second index of {name}'s {timing_type} is not the data slew")
                    into.append((max(up_to(template[1][2], row, slew) for row in clock_rows(template, rows)), other))
        # Every engine of the array has this layout, so each bit meets the same bit of the
        # neighbour: each bit takes its own figures, the worst over its clock slews and edges.
        for name in sorted({name for _, name in late}, key=bit_order):
            worst_late = max(entry for entry in late if entry[1] == name)
            if kind == "input":
                figures[name] = {"max": worst_late, "min": min(entry for entry in early if entry[1] == name)}
            else:
                worst_hold = max(entry for entry in early if entry[1] == name)
                figures[name] = {"max": worst_late, "min": (-worst_hold[0], worst_hold[1])}
        if kind == "output":
            figures[group + " slew"] = max(slews)
    return figures


def arrivals(path):
    """{clock: ps} from the lines 'CLOCK PS' of an arrival file, which must name clk and ring_clk."""
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] in found:
            raise SystemExit(f"chain_budgets: unreadable line in {path}: {line!r}")
        found[fields[0]] = float(fields[1])
    if sorted(found) != ["clk", "ring_clk"]:
        raise SystemExit(f"chain_budgets: {path} names {', '.join(sorted(found)) or 'no clock'}, not clk and ring_clk")
    return found


def bit_order(name):
    """Pins of a bus by bit number, a single pin first."""
    match = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(match.group(1)) if match else -1)


def main():
    folder = Path(sys.argv[1])
    result = {corner.upper(): corner_figures(folder / f"vega_sqs_{corner}.lib") for corner in CORNERS}
    pins = [name for name in result["SS"] if not name.endswith(" slew")]
    print(f"{'pin':18} {'side':4} " + " ".join(f"{corner:>8}" for corner in result))
    for name in pins:
        for side in ("max", "min"):
            print(f"{name:18} {side:4} " + " ".join(f"{result[corner][name][side][0]:8.1f}" for corner in result))
    print("data slew at the neighbour's inputs: " + ", ".join(
        f"{corner} " + " ".join(f"{group} {figures[group + ' slew'][0]:.1f} ({figures[group + ' slew'][1]})" for group in GROUPS if group + " slew" in figures)
        for corner, figures in result.items()))
    block = ["set chain_delays {"]
    for corner, figures in result.items():
        block.append(f"    {corner} {{")
        block += [f"        {name} {{{figures[name]['max'][0]:.1f} {figures[name]['min'][0]:.1f}}}" for name in pins]
        block.append("    }")
    block.append("}")
    means = {corner.upper(): arrivals(folder / f"vega_sqs_{corner}.arrival") for corner in CORNERS}
    block.append("")
    block.append("set engine_arrival {")
    block += [f"    {corner} {{" + " ".join(f"{clock} {figure:.1f}" for clock, figure in figures.items()) + "}" for corner, figures in means.items()]
    block = "\n".join(block + ["}"])
    print()
    print(block)
    if sys.argv[2:3] == ["--check"]:
        if block not in Path(sys.argv[3]).read_text():
            print(f"FAIL: {sys.argv[3]} does not hold these figures")
            return 1
        print(f"{sys.argv[3]} holds these figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
