#!/usr/bin/env python3
"""Spoiled copies of hand-off views, for the view checks to reject."""

import argparse
import re
from pathlib import Path


def spoil_gds(source, target):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    sensor = layout.cell("thermal_sensor")
    sensor.shapes(layout.layer(40, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    top = layout.top_cells()[0]
    pointer = layout.cell("fakeram7_2048x39").cell_index()
    for instance in top.each_inst():
        if instance.cell_index == pointer:
            instance.delete()
            break
    layout.write(target)
    print("spoiled GDS: a shape drawn into thermal_sensor, one fakeram7_2048x39 instance removed")


def spoil_lef(source, target):
    lines = Path(source).read_text().splitlines()
    out = []
    pin = None
    obstruction = False
    skip = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            obstruction = True
        if skip:
            skip -= 1
            continue
        if obstruction and words == ["LAYER", "M6", ";"]:
            skip = 1
            continue
        if pin == "fil_data[0]" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = f"        RECT  {x0:g} {y0 + 0.096:g} {x1:g} {y1 + 0.096:g} ;"
        out.append(line)
    Path(target).write_text("\n".join(out) + "\n")
    print("spoiled LEF: fil_data[0] moved up by 0.096 um, no obstruction on M6")


def spoil_sdc(source, target):
    text = Path(source).read_text()
    text, count = re.subn(r"^set_clock_uncertainty -setup 30(\.0*)? clk$", "set_clock_uncertainty -setup 20 clk", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source}: no setup uncertainty of 30 ps on clk to spoil")

    # the worst setup path can be a reset input under its own bound, which the
    # uncertainty does not touch, so the input budgets move too
    def later(match):
        return f"set_input_delay {float(match.group(1)) + 10:.6f} -clock [get_clocks {{clk}}] -max"
    text, inputs = re.subn(r"^set_input_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max", later, text, flags=re.M)
    if not inputs:
        raise SystemExit(f"{source}: no input budget on clk to spoil")
    Path(target).write_text(text)
    print(f"spoiled SDC: setup uncertainty of clk 20 ps instead of 30, {inputs} input budgets on clk 10 ps later")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=("gds", "lef", "sdc"))
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", dest="target", required=True)
    args = parser.parse_args()
    {"gds": spoil_gds, "lef": spoil_lef, "sdc": spoil_sdc}[args.view](args.source, args.target)


if __name__ == "__main__":
    main()
