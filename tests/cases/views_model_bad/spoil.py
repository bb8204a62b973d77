#!/usr/bin/env python3
"""A timing model with the arcs of four pins moved, for the model check to reject."""

import argparse
import re
from pathlib import Path

# pin, timing type, tables and the sign of the shift: an input made optimistic
# in setup, one made pessimistic in hold, an output made later at both edges
# and a reset pin made optimistic against its bound
SHIFTS = (
    ("rec_valid", "setup_rising", ("rise_constraint", "fall_constraint"), -1),
    ("prb_ready", "hold_rising", ("rise_constraint", "fall_constraint"), 1),
    ("rsp_valid", "rising_edge", ("cell_rise", "cell_fall"), 1),
    ("rst_n", "setup_rising", ("rise_constraint", "fall_constraint"), -1),
)

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shifted(line, amount):
    head, values = line.split("(", 1) if "values(" in line else ("", line)
    moved = NUMBER.sub(lambda found: f"{float(found.group()) + amount:g}", values)
    return f"{head}({moved}" if head else moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", dest="target", required=True)
    parser.add_argument("--ps", type=float, default=6.0)
    args = parser.parse_args()

    rules = {pin: (kind, tables, sign) for pin, kind, tables, sign in SHIFTS}
    moved = {pin: 0 for pin in rules}
    pin = kind = table = None
    in_values = False
    out = []
    for line in Path(args.source).read_text().splitlines():
        words = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', words)
        if found:
            pin = found.group(1)
        elif words.startswith("timing()"):
            kind = table = None
        elif words.startswith("timing_type"):
            kind = words.split(":")[1].strip(" ;")
        elif re.match(r"\w+\(\w+\) \{", words):
            table = words.split("(")[0]
        rule = rules.get(pin)
        if words.startswith("values("):
            in_values = True
        if in_values and rule and kind == rule[0] and table in rule[1]:
            line = shifted(line, rule[2] * args.ps)
            if words.startswith("values("):
                moved[pin] += 1
        if in_values and words.endswith(");"):
            in_values = False
        out.append(line)

    missing = [name for name, count in moved.items() if count == 0]
    if missing:
        raise SystemExit(f"{args.source}: no arc of {', '.join(missing)} to move")
    Path(args.target).write_text("\n".join(out) + "\n")
    for name, (kind, tables, sign) in rules.items():
        print(f"spoiled model: {name} {kind} {'/'.join(tables)} {sign * args.ps:+g} ps in {moved[name]} tables")


if __name__ == "__main__":
    main()
