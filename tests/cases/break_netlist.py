#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, for the tests of the gate-level checks."""
import re
import sys

FLOP = re.compile(r"^( SDFH\w+ (\\\S+|\w+)\s+\((.*?)\);)", re.M | re.S)


def pin(body, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"no pin {name} in {body}")
    return match.group(1)


def set_pin(text, statement, name, net):
    changed = re.sub(r"\." + name + r"\([^()]*\)", f".{name}({net})", statement)
    return text.replace(statement, changed, 1)


# Two neighbouring flops on a chain trade scan inputs. The first then feeds itself, and the
# chain runs on without it.
def swap_scan_inputs(text):
    flops = FLOP.findall(text)
    by_output = {pin(body, "QN"): (statement, body) for statement, _, body in flops}
    for statement, name, body in flops:
        previous = by_output.get(pin(body, "SI"))
        if previous and previous[0] != statement:
            first, first_body = previous
            text = set_pin(text, statement, "SI", pin(first_body, "SI"))
            text = set_pin(text, first, "SI", pin(body, "SI"))
            print(f"scan inputs of {name} and the flop before it swapped")
            return text
    sys.exit("no two flops in direct succession")


# The first scan flop of the netlist loses its scan enable.
def tie_scan_enable(text):
    statement, name, _ = FLOP.search(text).groups()
    print(f"scan enable of {name} tied low")
    return set_pin(text, statement, "SE", "1'b0")


# The register behind ray_in_ready takes an undriven net instead of its next state and reset.
def open_ready_input(text):
    for statement, name, _ in FLOP.findall(text):
        if re.fullmatch(r"\\u_ports\.ready(\$\S*)?", name):
            text = set_pin(text, statement, "D", "ready_open")
            print(f"data input of {name} left open")
            return re.sub(r"^ wire ", " wire ready_open;\n wire ", text, count=1, flags=re.M)
    sys.exit("no register u_ports.ready")


CASES = {
    "swap-scan-inputs": swap_scan_inputs,
    "tie-scan-enable": tie_scan_enable,
    "open-ready-input": open_ready_input,
}

if __name__ == "__main__":
    case, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as out:
        out.write(CASES[case](text))
