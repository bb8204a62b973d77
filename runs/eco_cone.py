#!/usr/bin/env python3
"""Print the fan-in cone of a register's input in a gate netlist, back to
registers, ports and tie cells. Pin directions come from the cells' LEF."""
import argparse
import re
import sys
from pathlib import Path


def pin_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (name, pin)
    return cells, drivers


def is_stop(master):
    return bool(re.match(r"(DFF|SDF|ICG|TIE|fakeram|thermal)", master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    cells, drivers = read_netlist(args.netlist, directions)
    if args.register not in cells:
        sys.exit(f"eco_cone: no instance {args.register} in {args.netlist}")

    gates = 0
    seen = set()

    def walk(net, depth):
        nonlocal gates
        indent = "  " * depth
        if net in seen:
            print(f"{indent}{net} (above)")
            return
        seen.add(net)
        if net not in drivers:
            print(f"{indent}{net} (port)")
            return
        name, pin = drivers[net]
        master, pins = cells[name]
        print(f"{indent}{net} = {master} {name}/{pin}")
        if is_stop(master):
            return
        gates += 1
        for input_pin, input_net in sorted(pins.items()):
            if directions.get((master, input_pin)) == "INPUT":
                walk(input_net, depth + 1)

    master, pins = cells[args.register]
    print(f"{args.register}/{args.pin} ({master})")
    walk(pins[args.pin], 1)
    print(f"{gates} gates in the cone")


if __name__ == "__main__":
    main()
