#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write their lengths and polarities for the bench."""
import re
import sys
from collections import defaultdict

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    header = text[:text.find(";")]

    # Every statement must be a declaration or an instance, or a connection could be missed.
    rest = INSTANCE.sub("", text[text.find(";") + 1:])
    rest = re.sub(r"^\s*(input|output|wire)\b[^;]*;|^\s*endmodule\b", "", rest, flags=re.M).strip()
    if rest:
        fail(f"unparsed netlist text: {rest[:80]}")
    ports = set(re.findall(r"\w+", header))
    flops = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if SCAN_FLOP.match(master):
            flops[name] = pins
            if pins.get("SI"):
                loads[pins["SI"]].append(("flop", name))
        elif BUFFER.match(master) or INVERTER.match(master):
            if pins.get("A") and pins.get("Y"):
                loads[pins["A"]].append((bool(INVERTER.match(master)), pins["Y"]))
    return ports, flops, loads


# Follow a net through buffers and inverters to the next scan input or scan output.
def next_stage(net, loads):
    found = []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for kind, target in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", target, inverted))
            else:
                pending.append((target, inverted ^ kind))
    return found


def trace(chain, flops, loads):
    net = f"scan_in[{chain}]"
    length = 0
    inverted = False
    members = []
    seen = set()
    while True:
        stages = next_stage(net, loads)
        if len(stages) != 1:
            places = ", ".join(target for _, target, _ in stages) or "nothing"
            fail(f"chain {chain}: after {length} flops the chain reaches {places}")
        kind, target, stage_inverted = stages[0]
        inverted ^= stage_inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
            return members, inverted
        if target in seen:
            fail(f"chain {chain} runs into a loop at {target}")
        seen.add(target)
        members.append(target)
        length += 1
        inverted = not inverted
        net = flops[target].get("QN")
        if not net:
            fail(f"chain {chain}: {target} has no QN net")


def main():
    netlist, header = sys.argv[1], sys.argv[2]
    ports, flops, loads = read_netlist(netlist)
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            fail(f"no port {port} in {netlist}")

    lengths = []
    polarities = []
    chained = set()
    for chain in range(CHAINS):
        members, inverted = trace(chain, flops, loads)
        if not members:
            fail(f"chain {chain} has no flops")
        chained.update(members)
        lengths.append(len(members))
        polarities.append(int(inverted))
        print(f"chain {chain}: {len(members)} flops, {'inverting' if inverted else 'not inverting'}")

    if len(chained) != len(flops):
        fail(f"{len(flops) - len(chained)} of {len(flops)} scan flops are on no chain")
    print(f"{len(flops)} scan flops on {CHAINS} chains")

    with open(header, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, polarities))}}};\n")


if __name__ == "__main__":
    main()
