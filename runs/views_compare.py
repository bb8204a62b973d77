#!/usr/bin/env python3
"""Compare two folders of hand-off views: the LEF by pins and obstructions,
each Liberty by its numbers, each SDC by its lines."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def lef_parts(path):
    text = Path(path).read_text()
    pins = {}
    order = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
        order.append(match.group(1))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    return pins, order, obstruction.group(1) if obstruction else ""


def compare_lef(first, second):
    pins_a, order_a, obs_a = lef_parts(first)
    pins_b, order_b, obs_b = lef_parts(second)
    differ = sorted(name for name in set(pins_a) | set(pins_b) if pins_a.get(name) != pins_b.get(name))
    print(f"lef: {len(pins_a)} and {len(pins_b)} pins, {len(differ)} differ"
          f"{' (' + ' '.join(differ[:8]) + ')' if differ else ''}, "
          f"obstructions {'equal' if obs_a == obs_b else 'differ'}, "
          f"pin order {'equal' if order_a == order_b else 'differs'}, "
          f"file {'equal' if Path(first).read_bytes() == Path(second).read_bytes() else 'differs'}")
    return not differ and obs_a == obs_b


def compare_liberty(first, second):
    lines_a = Path(first).read_text().splitlines()
    lines_b = Path(second).read_text().splitlines()
    if len(lines_a) != len(lines_b):
        print(f"liberty {Path(first).name}: {len(lines_a)} and {len(lines_b)} lines")
        return False
    worst = 0.0
    worst_place = ""
    changed = 0
    pin = ""
    for line_a, line_b in zip(lines_a, lines_b):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]*)', line_a)
        if match:
            pin = match.group(1)
        if line_a == line_b:
            continue
        changed += 1
        numbers_a = [float(value) for value in NUMBER.findall(line_a)]
        numbers_b = [float(value) for value in NUMBER.findall(line_b)]
        if NUMBER.sub("#", line_a) != NUMBER.sub("#", line_b) or len(numbers_a) != len(numbers_b):
            if "date" in line_a or "revision" in line_a:
                continue
            print(f"liberty {Path(first).name}: a line differs in more than its numbers: {line_a.strip()[:80]}")
            return False
        for value_a, value_b in zip(numbers_a, numbers_b):
            if abs(value_a - value_b) > worst:
                worst = abs(value_a - value_b)
                worst_place = pin
    print(f"liberty {Path(first).name}: {changed} of {len(lines_a)} lines differ, "
          f"largest change {worst:.2f} (pin {worst_place or '-'})")
    return True


def compare_sdc(first, second):
    lines_a = [line for line in Path(first).read_text().splitlines() if not line.startswith("#")]
    lines_b = [line for line in Path(second).read_text().splitlines() if not line.startswith("#")]
    if len(lines_a) != len(lines_b):
        print(f"sdc {Path(first).name}: {len(lines_a)} and {len(lines_b)} lines")
        return False
    reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
    other = 0
    reference_only = 0
    for line_a, line_b in zip(lines_a, lines_b):
        if line_a == line_b:
            continue
        if reference.sub("", line_a) == reference.sub("", line_b):
            reference_only += 1
        else:
            other += 1
    print(f"sdc {Path(first).name}: {len(lines_a)} lines, {reference_only} differ only in the reference register, "
          f"{other} otherwise")
    return other == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first = Path(args.first)
    second = Path(args.second)
    same_abstract = compare_lef(first / "hie.lef", second / "hie.lef")
    readable = True
    for lib in sorted(first.glob("hie_*.lib")):
        readable &= compare_liberty(lib, second / lib.name)
    constraints = True
    for sdc in sorted(first.glob("hie_*.sdc")):
        constraints &= compare_sdc(sdc, second / sdc.name)
    print(f"views_compare: abstract {'equal in pins and obstructions' if same_abstract else 'DIFFERS'}, "
          f"constraints {'equal but for reference registers' if constraints else 'DIFFER'}")
    sys.exit(0 if same_abstract and readable and constraints else 1)


if __name__ == "__main__":
    main()
