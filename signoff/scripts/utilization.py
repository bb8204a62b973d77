#!/usr/bin/env python3
"""Utilization of a DEF: standard cells, taps and macros over the core."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, cell_base, platform_lefs, read_def, read_lef, read_toml

PHYSICAL_FILL = ("FILLER", "DECAP")


def core_box(design):
    rows = []
    for words in design["rows"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.append((x, y, x + count * step))
    if not rows:
        raise Unreadable("the DEF has no rows")
    heights = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else None
    if height is None:
        raise Unreadable("the DEF has a single row height")
    return (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    args = parser.parse_args()

    try:
        limit = read_toml(args.settings)["targets"]["placed_utilization_max"]
        lef = read_lef(platform_lefs(args.platform, args.sensor_lef))
        design = read_def(args.def_file)
        box = core_box(design)
    except (Unreadable, KeyError) as error:
        print(f"utilization: FAIL, {error}")
        return 1

    units = design["units"]
    core = (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = []
    for name, info in design["components"].items():
        master = lef["masters"].get(info["master"])
        if master is None or master["size"] is None:
            print(f"utilization: FAIL, no LEF size for {info['master']}")
            return 1
        if info["status"] == "UNPLACED":
            unplaced.append(name)
        base = cell_base(info["master"])[0]
        if base.startswith(PHYSICAL_FILL):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            areas["macros"] += area
        elif base.startswith("TAPCELL"):
            areas["taps"] += area
        else:
            areas["standard cells"] += area
    if unplaced:
        print(f"utilization: FAIL, {len(unplaced)} instances are not placed, such as {unplaced[0]}")
        return 1

    for kind, area in areas.items():
        print(f"{kind:<15} {area:10.1f} um2")
    print(f"{'core':<15} {core:10.1f} um2")
    share = sum(areas.values()) / core
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"utilization: {verdict}, {100 * share:.1f}% of the core, limit {100 * limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
