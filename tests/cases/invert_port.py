#!/usr/bin/env python3
"""Turn the buffer that drives an output port into the inverter of the same size, in a copy of a netlist."""
import argparse
import re

from swap_gate import replace_once


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="ray_in_ready")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    driver = re.compile(r"^(\s*)BUF(x\d+)(_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(" + re.escape(args.port) + r"\)\);)", re.M)
    text = replace_once(text, driver, r"\1INV\2\3\4", f"invert_port: {{count}} buffers drive {args.port}, one expected")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"invert_port: the buffer at {args.port} is now an inverter")


if __name__ == "__main__":
    main()
