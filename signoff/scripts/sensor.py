#!/usr/bin/env python3
"""Placement, clearance, wiring and static drop of the thermal sensor."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, component_box, overlaps, platform_lefs, read_def, read_lef, read_toml


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_drop(folder, instance, limit):
    """Worst static drop at the instance's supply pins, as a share of the supply, from a sign-off run."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Unreadable(f"no ir results: {report} does not exist")
    figures = json.loads(report.read_text()).get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        raise Unreadable(f"no ir results: {report} gives no ir_drop_pct and ir_drop_mv")
    supply = figures["ir_drop_mv"] / 1000 / (figures["ir_drop_pct"] / 100)
    lines = []
    for net, nominal in (("VDD", supply), ("VSS", 0.0)):
        path = Path(folder) / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise Unreadable(f"no ir results: {path} does not exist")
        with open(path) as stream:
            rows = [row for row in csv.DictReader(stream)
                    if row.get("Instance", "").replace("\\", "").strip() == instance]
        if not rows:
            raise Unreadable(f"{path} has no node of {instance}")
        drop = max(abs(float(row["Voltage"]) - nominal) for row in rows)
        lines.append((net, drop, drop / supply <= limit))
        print(f"drop on {net} at {instance}: {1000 * drop:.2f} mV, {100 * drop / supply:.3f}% of {supply:.3f} V")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with ir results")
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--limits", default=str(Path(__file__).with_name("limits.toml")))
    args = parser.parse_args()

    try:
        settings = read_toml(args.settings)
        sensor = settings["sensor"]
        macros = settings["macros"]
        drop_limit = read_toml(args.limits)["sensor"]["ir_drop_share_max"]
        lef = read_lef(platform_lefs(args.platform, args.sensor_lef))
        wires = []
        routed = []
        blocked_layers = set(sensor["blockage_layers"])

        def keep(net, layer, box):
            if not routed:
                routed.append(net)
            if layer.startswith("via:") or layer in blocked_layers:
                wires.append((net, layer, box))

        design = read_def(args.def_file, routes=keep)
    except (Unreadable, KeyError) as error:
        print(f"sensor: FAIL, {error}")
        return 1

    units = design["units"]
    results = []
    names = [name for name, info in design["components"].items() if info["master"] == sensor["master"]]
    if names != [sensor["instance"]] or design["components"][names[0]]["status"] == "UNPLACED":
        print(f"sensor: FAIL, expected one placed {sensor['master']} named {sensor['instance']}, found {names}")
        return 1
    body = component_box(design, lef, names[0])

    # position against the bank array
    pool = re.compile(macros["pool_path"])
    banks = [component_box(design, lef, name) for name, info in design["components"].items()
             if info["master"] in (macros["pointer"], macros["bucket"]) and not pool.search(name)]
    if not banks:
        print("sensor: FAIL, no bank macros in the DEF")
        return 1
    array = ((min(b[0] for b in banks) + max(b[2] for b in banks)) / 2, (min(b[1] for b in banks) + max(b[3] for b in banks)) / 2)
    centre = ((body[0] + body[2]) / 2, (body[1] + body[3]) / 2)
    offset = math.dist(array, centre) / units
    results.append(("position", offset <= sensor["max_offset"],
                    f"centre {offset:.2f} um from the centre of {len(banks)} bank macros, limit {sensor['max_offset']} um"))

    # clearance
    keepout = grow(body, round(sensor["halo"] * units))
    near = [name for name, info in design["components"].items()
            if name != names[0] and info["status"] != "UNPLACED" and overlaps(component_box(design, lef, name), keepout)]
    results.append(("clearance", not near, f"{len(near)} cells within {sensor['halo']} um"
                    + (f", such as {near[0]}" if near else "")))

    # signal wiring below M6 over the body, or the blockages where nothing is routed
    pin_strip = (body[0], body[1], body[0] + round(sensor["pin_depth"] * units), body[3])
    sensor_nets = {net for net, pins in design["nets"].items() if any(owner == names[0] for owner, _ in pins)}
    over = []
    for net, layer, box in wires:
        if layer.startswith("via:"):
            layers = design["vias"].get(layer[4:]) or lef["vias"].get(layer[4:], [])
        else:
            layers = [layer]
        metals = [name for name in layers if name in blocked_layers]
        if not metals:
            continue
        half = round(max(lef["widths"].get(name, 0) for name in metals) * units / 2)
        shape = grow(box, half)
        if not overlaps(shape, body):
            continue
        if net in sensor_nets and covers(grow(pin_strip, half), shape):
            continue
        over.append(f"{net} on {'/'.join(metals)}")
    if routed:
        results.append(("wiring", not over, f"{len(over)} signal wires below M6 over the sensor"
                        + (f", such as {over[0]}" if over else "")))
    else:
        missing = []
        for layer in sensor["blockage_layers"]:
            needed = list(body)
            if layer == sensor["pin_layer"]:
                needed[0] += round(sensor["pin_depth"] * units)
            if not any(b["kind"] == "routing" and b["layer"] == layer and covers(b["box"], needed) for b in design["blockages"]):
                missing.append(layer)
        results.append(("wiring", not missing, "not routed yet; routing blockages missing on: "
                        + (" ".join(missing) or "none")))

    # static drop at the supply pins
    try:
        drops = check_drop(args.signoff, names[0], drop_limit)
        passed = all(ok for _, _, ok in drops)
        worst = max(drop for _, drop, _ in drops)
        results.append(("ir_drop", passed, f"worst {1000 * worst:.2f} mV, limit {100 * drop_limit:.0f}% of the supply"))
    except (Unreadable, ValueError, KeyError) as error:
        results.append(("ir_drop", False, str(error)))

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"sensor: FAIL, {' '.join(failed)}")
        return 1
    print("sensor: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
