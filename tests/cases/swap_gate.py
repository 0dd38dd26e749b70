#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}


def read_instances(text):
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in {"input", "output", "wire", "inout", "assign"}:
            continue
        cell, name, pins = match.groups()
        instances[name] = (cell, dict(CONNECTION.findall(pins)))
    return instances


def unit_gates(instances, unit):
    drivers, readers = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                readers[net].append((name, pin))

    def is_register(name):
        return instances[name][0].startswith(("SDF", "DFF"))

    def is_macro(name):
        return instances[name][0].startswith("fakeram")

    def in_unit(name):
        return name.lstrip("\\").startswith(unit + ".")

    def sources(gate):
        seen, front, ends = {gate}, [gate], set()
        while front:
            following = []
            for name in front:
                for pin, net in instances[name][1].items():
                    if pin in OUTPUT_PINS:
                        continue
                    source = drivers.get(net)
                    if source is None or is_register(source) or is_macro(source):
                        ends.add(source)
                    elif source not in seen:
                        seen.add(source)
                        following.append(source)
            front = following
        return ends

    def reaches_macro(gate):
        seen, front = {gate}, [gate]
        while front:
            following = []
            for name in front:
                for pin, net in instances[name][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for reader, _ in readers[net]:
                        if is_macro(reader):
                            return True
                        if not is_register(reader) and reader not in seen:
                            seen.add(reader)
                            following.append(reader)
            front = following
        return False

    # Gates fed by the unit's registers alone that steer a macro pin in the same cycle
    chosen = []
    for name in sorted(instances):
        if not re.match(r"(AND2|OR2)x\d+_ASAP7_75t_", instances[name][0]):
            continue
        ends = sources(name)
        if ends and all(end is not None and is_register(end) and in_unit(end) for end in ends) and reaches_macro(name):
            chosen.append(name)
    return chosen


def replace_once(text, pattern, replacement, failure):
    """The text with the pattern's one match replaced; exits with failure (given the count) otherwise."""
    text, count = pattern.subn(replacement, text)
    if count != 1:
        sys.exit(failure.format(count=count))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", default="u_update")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = read_instances(text)
    gates = unit_gates(instances, args.unit)
    if not gates:
        sys.exit(f"swap_gate: no AND2 or OR2 drives {args.unit} alone")
    name = gates[0]

    # An AND2 becomes an OR2 and an OR2 an AND2, of the same size and threshold voltage.
    other = "OR2" if instances[name][0].startswith("AND2") else "AND2"
    pattern = re.compile(r"^(\s*)(AND2|OR2)(x\d+_ASAP7_75t_\w+)(\s+" + re.escape(name) + r"\s*\()", re.M)
    text = replace_once(text, pattern, r"\g<1>" + other + r"\3\4", f"swap_gate: {name} found {{count}} times")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"swap_gate: {name} is now an {other}")


if __name__ == "__main__":
    main()
