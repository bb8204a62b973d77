#!/usr/bin/env python3
"""Spare cells of a DEF: those in use (an output on a net) with their place
and distance from a register, and those left by kind."""
import argparse
import re
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--register", required=True, help="instance the distances are taken from")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    masters = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name = name.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    driven = set()
    for inst, pin in re.findall(r"\( (\S+) (Y|QN) \)", nets):
        driven.add(inst.replace("\\", ""))

    target = places[args.register]
    used = []
    left = Counter()
    total = Counter()
    for name in places:
        match = re.fullmatch(r"spare_([a-z0-9]+)_\d+", name)
        if not match:
            continue
        kind = match.group(1)
        total[kind] += 1
        if name in driven:
            x, y = places[name]
            distance = abs(x - target[0]) + abs(y - target[1])
            used.append((name, kind, masters[name], x, y, distance))
        else:
            left[kind] += 1

    print(f"spares in use: {len(used)}")
    print(f"{'name':<16} {'kind':<6} {'cell':<22} {'x_um':>8} {'y_um':>8} {'distance_um':>11}")
    for name, kind, master, x, y, distance in sorted(used):
        print(f"{name:<16} {kind:<6} {master:<22} {x:>8.3f} {y:>8.3f} {distance:>11.2f}")
    print(f"spares left: {sum(left.values())} of {sum(total.values())}")
    for kind in sorted(total):
        print(f"{kind:<6} {left[kind]:>4} of {total[kind]:>4}")


if __name__ == "__main__":
    main()
