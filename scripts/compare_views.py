import argparse
import re
import sys
from pathlib import Path

import pending

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
VIEW_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TIMER_KINDS = ("setup", "hold", "output_max", "output_min")
CLOCKS = ("clk", "ring_clk")


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            yield match.group(0), number


def read_liberty(path):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ParseError("%s: the file ends inside a group" % path)
        token, line = stream[position]
        if expected and token != expected:
            raise ParseError("%s:%d: '%s' where '%s' was expected" % (path, line, token, expected))
        position += 1
        return token, line

    def statements(group):
        while position < len(stream) and stream[position][0] != "}":
            name, line = take()
            separator, _ = take()
            if separator == ":":
                value = []
                while stream[position][0] != ";":
                    value.append(take()[0])
                take(";")
                group.attributes[name] = unquote(" ".join(value))
            elif separator == "(":
                args = []
                while stream[position][0] != ")":
                    token, _ = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if stream[position][0] == "{":
                    take("{")
                    child = Group(name, args, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ParseError("%s:%d: can't read the statement '%s %s'" % (path, line, name, separator))

    top = Group("file", [], 0)
    statements(top)
    if position != len(stream):
        raise ParseError("%s:%d: '}' without a group" % (path, stream[position][1]))
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ParseError("%s: %d library groups, not one" % (path, len(libraries)))
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise ParseError("%s: can't read the numbers '%s'" % (where, text))


# TABLE LOOKUP
def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and value > index[upper]:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def interpolate(table, point):
    first, second, rows = table
    low1, high1, part1 = segment(first, point[0])
    if second is None:
        row = rows[0]
        return row[low1] + part1 * (row[high1] - row[low1])
    low2, high2, part2 = segment(second, point[1])

    def along(row):
        return row[low2] + part2 * (row[high2] - row[low2])

    return along(rows[low1]) + part1 * (along(rows[high1]) - along(rows[low1]))


def read_table(group, templates, point_of, where):
    where = "%s, line %d" % (where, group.line)
    template = templates.get(group.name())
    if template is None:
        raise ParseError("%s: unknown table template %s" % (where, group.name()))
    variables = [template.attributes.get("variable_%d" % n) for n in (1, 2)]
    indexes = []
    for n, variable in enumerate(variables, 1):
        if variable is None:
            indexes.append(None)
            continue
        if variable not in point_of:
            raise ParseError("%s: no read point for the table variable %s" % (where, variable))
        source = group.attributes.get("index_%d" % n) or template.attributes.get("index_%d" % n)
        if not source:
            raise ParseError("%s: no index_%d" % (where, n))
        indexes.append(numbers(source[0][0], where))
    if "values" not in group.attributes:
        raise ParseError("%s: table without values" % where)
    rows = [numbers(row, where) for row in group.attributes["values"][0]]
    width = len(indexes[1]) if indexes[1] is not None else len(indexes[0])
    height = len(indexes[0]) if indexes[1] is not None else 1
    if len(rows) != height or any(len(row) != width for row in rows):
        raise ParseError("%s: values are not %d x %d" % (where, height, width))
    point = [point_of[variable] for variable in variables if variable is not None]
    return interpolate((indexes[0], indexes[1], rows), point)


def time_scale(library, path):
    units = {"1ps": 1.0, "1ns": 1000.0}
    unit = library.attributes.get("time_unit", "").replace(" ", "")
    if unit not in units:
        raise ParseError("%s: time unit '%s' is not 1ps or 1ns" % (path, unit))
    capacitance = library.attributes.get("capacitive_load_unit")
    if not capacitance or [item.lower() for item in capacitance[0]] != ["1", "ff"]:
        raise ParseError("%s: capacitive load unit %s is not 1 fF" % (path, capacitance))
    return units[unit]


def pin_groups(cell):
    return cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]


def arcs_on(path, names):
    """Every timing group of the view on one of the named pins or related to one, as (pin, related) pairs."""
    library = read_liberty(path)
    touching = []
    for cell in library.children("cell"):
        for pin in pin_groups(cell):
            for timing in pin.children("timing"):
                related = timing.attributes.get("related_pin", "").split()
                if pin.name() in names or set(related) & set(names):
                    touching.append((pin.name(), " ".join(related) or "none"))
    return touching


def view_arcs(path, slew, load):
    library = read_liberty(path)
    scale = time_scale(library, path)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError("%s: %d cells, not one" % (path, len(cells)))
    pins = pin_groups(cells[0])
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            where = "%s, pin %s" % (path, pin.name())
            kind = timing.attributes.get("timing_type")
            if kind != "rising_edge" and kind not in VIEW_KINDS:
                continue
            related = timing.attributes.get("related_pin")
            if related is None:
                raise ParseError("%s, line %d: %s arc without related_pin" % (where, timing.line, kind))
            if related not in CLOCKS:
                continue
            if kind == "rising_edge":
                kind = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                names = ("cell_rise", "cell_fall")
                point_of = {"input_net_transition": slew, "total_output_net_capacitance": load}
            elif kind in VIEW_KINDS:
                kind = VIEW_KINDS[kind]
                names = ("rise_constraint", "fall_constraint")
                point_of = {"related_pin_transition": slew, "constrained_pin_transition": slew}
            else:
                continue
            for table in timing.groups:
                if table.kind not in names:
                    continue
                key = (kind, pin.name(), related, TABLE_EDGES[table.kind])
                if key in arcs:
                    raise ParseError("%s, line %d: a second %s %s arc from %s" % (where, table.line, kind, key[3], related))
                arcs[key] = scale * read_table(table, templates, point_of, where)
    return library.name(), arcs


# TIMER SIDE
def timer_arcs(path):
    arcs = {}
    lines = Path(path).read_text().splitlines()
    header = re.match(r"corner (\w+) slew (\S+) load (\S+)$", lines[0] if lines else "")
    if not header:
        raise ParseError("%s:1: no 'corner ... slew ... load ...' line" % path)
    corner, slew, load = header.group(1), float(header.group(2)), float(header.group(3))
    bounds = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields and fields[0] == "bound":
            bounds[fields[1]] = bound_fields(fields[1:], "%s:%d" % (path, number))
            continue
        if len(fields) < 5 or fields[0] not in TIMER_KINDS or fields[2] not in CLOCKS or fields[3] not in ("rise", "fall"):
            raise ParseError("%s:%d: can't read '%s'" % (path, number, line))
        key = tuple(fields[:4])
        if key in arcs:
            raise ParseError("%s:%d: a second line for %s" % (path, number, " ".join(key)))
        try:
            arcs[key] = float(fields[4])
        except ValueError:
            raise ParseError("%s:%d: can't read the time '%s'" % (path, number, fields[4]))
    if not arcs:
        raise ParseError("%s: no arcs" % path)
    if not bounds:
        raise ParseError("%s: no bound of an unclocked input" % path)
    return corner, slew, load, arcs, bounds


# UNCLOCKED INPUTS
def bound_fields(fields, where):
    """PIN SHARE FIGURE CLOCK ENDPOINT, with the times in ps."""
    if len(fields) != 5:
        raise ParseError("%s: can't read the bound '%s'" % (where, " ".join(fields)))
    try:
        return float(fields[1]), float(fields[2]), fields[3], fields[4]
    except ValueError:
        raise ParseError("%s: can't read the times of '%s'" % (where, " ".join(fields)))


def view_bounds(path):
    """The engine's share and figure of each unclocked input, from the file written beside the view."""
    bounds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in bounds:
            raise ParseError("%s:%d: a second line for %s" % (path, number, fields[0]))
        bounds[fields[0]] = bound_fields(fields, "%s:%d" % (path, number))
    if not bounds:
        raise ParseError("%s: no bound" % path)
    return bounds


def compare_bounds(corner, view_path, viewed, timed, tolerance, rows):
    failures = []
    for pin in sorted(set(viewed) - set(timed)):
        failures.append("%s: %s has a bound beside the view but none in the timing" % (corner, pin))
    for pin in sorted(set(timed) - set(viewed)):
        failures.append("%s: %s has a bound in the timing but none beside the view" % (corner, pin))
    for pin in sorted(set(viewed) & set(timed)):
        (share, figure, clock, endpoint), (timed_share, timed_figure, _, _) = viewed[pin], timed[pin]
        difference = figure - timed_figure
        rows.append("%-10s %-5s %-20s %-9s %9.2f %9.2f %+7.2f" % ("bound", "-", pin, clock, figure, timed_figure, difference))
        print("%s: %s %.1f ps of the engine's %.1f ps (timing %.2f ps) at %s" % (corner, pin, figure, share, timed_figure, endpoint))
        if share != timed_share:
            failures.append("%s: the share of %s is %.1f ps beside the view and %.1f ps in the timing" % (corner, pin, share, timed_share))
        if abs(difference) > tolerance:
            failures.append(Difference("%s at bound %s: view %.2f ps, timing %.2f ps, differs by %+.2f ps" % (
                corner, pin, figure, timed_figure, difference), "views:bound:%s/%s" % (pin, corner)))
        for side, value, limit in (("view", figure, share), ("timing", timed_figure, timed_share)):
            if value > limit:
                failures.append(Difference("%s at bound %s: %.2f ps in the %s, over the engine's share of %.1f ps" % (
                    corner, pin, value, side, limit), "views:share:%s/%s" % (pin, corner)))
    for pin, related in arcs_on(view_path, set(viewed) | set(timed)):
        failures.append(Difference("%s: the view has an arc on %s related to %s, where an unclocked input must have none" % (
            corner, pin, related), "views:arc:%s/%s" % (pin, corner)))
    return failures


# COMPARISON
class Difference(str):
    """A difference beyond the tolerance, with its key for the pending list: views:KIND:PORT/CLOCK/EDGE/CORNER."""

    def __new__(cls, text, miss):
        self = super().__new__(cls, text)
        self.miss = miss
        return self


def label(key):
    kind, port, clock, edge = key
    return "%s %s %s from %s" % (kind, edge, port, clock)


def compare(view_path, timing_path, tolerance, table_path):
    corner, slew, load, timed, timed_bounds = timer_arcs(timing_path)
    library, viewed = view_arcs(view_path, slew, load)
    failures = []
    if not library.endswith("_" + corner):
        failures.append("%s: library %s is not of corner %s" % (view_path, library, corner))

    # Early clock-to-output is compared where the view has it.
    early = {(port, clock) for kind, port, clock, _ in viewed if kind == "output_min"}
    left_out = [key for key in timed if key[0] == "output_min" and (key[1], key[2]) not in early]
    for key in left_out:
        del timed[key]

    rows = []
    worst = None
    for key in sorted(set(timed) | set(viewed)):
        if key not in viewed:
            failures.append("%s at %s: %s is in the timing but not in the view" % (corner, label(key), timed[key]))
            continue
        if key not in timed:
            failures.append("%s at %s: %.2f ps in the view has no path in the timing" % (corner, label(key), viewed[key]))
            continue
        difference = viewed[key] - timed[key]
        rows.append("%-10s %-5s %-20s %-9s %9.2f %9.2f %+7.2f" % (key[0], key[3], key[1], key[2], viewed[key], timed[key], difference))
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            failures.append(Difference("%s at %s: view %.2f ps, timing %.2f ps, differs by %+.2f ps" % (
                corner, label(key), viewed[key], timed[key], difference), "views:%s:%s/%s/%s/%s" % (key[0], key[1], key[2], key[3], corner)))
    failures += compare_bounds(corner, view_path, view_bounds(Path(view_path).with_suffix(".bounds")), timed_bounds, tolerance, rows)
    if table_path:
        Path(table_path).write_text("%-10s %-5s %-20s %-9s %9s %9s %7s\n" % ("arc", "edge", "port", "clock", "view", "timing", "diff")
                                    + "\n".join(rows) + "\n")
    print("%s: %d arcs at slew %g ps and load %g fF, %d early arcs not in the view" % (corner, len(rows), slew, load, len(left_out)))
    if worst:
        print("%s: worst %+.2f ps at %s" % (corner, worst[0], label(worst[1])))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--tables", help="folder for a table of every arc, one file a corner")
    parser.add_argument("--pending", help="pending list: a difference that a row names is reported and passes")
    parser.add_argument("pairs", nargs="+", help="view.lib timing.txt, a pair for each corner")
    options = parser.parse_args()
    if len(options.pairs) % 2:
        parser.error("give a view and a timing file for each corner")
    failures = []
    for view_path, timing_path in zip(options.pairs[0::2], options.pairs[1::2]):
        table = Path(options.tables) / ("compare_%s.txt" % Path(view_path).stem) if options.tables else None
        try:
            failures += compare(view_path, timing_path, options.tolerance, table)
        except (ParseError, OSError) as error:
            failures.append(str(error))
    if options.pending:
        rows = pending.read_rows(options.pending)
        used, left = set(), []
        for failure in failures:
            row = pending.covering(rows, failure.miss) if isinstance(failure, Difference) else None
            if row:
                used.add(row)
                print("pending: %s (%s)" % (failure, row))
            else:
                left.append(failure)
        for row in pending.unused(rows, used, ["views:*"]):
            print("note: pending row %s names no difference" % row)
        failures = left
    for failure in failures:
        print("FAIL " + failure)
    print("views against timing: %s (%d failures, tolerance %g ps)" % ("FAIL" if failures else "PASS", len(failures), options.tolerance))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
