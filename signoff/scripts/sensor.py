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
from views import Unreadable, cell_base, component_box, open_text, overlaps, platform_lefs, read_def, read_lef, read_toml

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def um(value, units):
    return f"{value / units:.3f}"


def turn(rect, orient):
    """A rectangle about the origin in one of the eight DEF orientations."""
    x0, y0, x1, y1 = rect
    corners = {
        "N": ((x0, y0), (x1, y1)), "S": ((-x0, -y0), (-x1, -y1)),
        "W": ((-y0, x0), (-y1, x1)), "E": ((y0, -x0), (y1, -x1)),
        "FN": ((-x0, y0), (-x1, y1)), "FS": ((x0, -y0), (x1, -y1)),
        "FW": ((-y0, -x0), (-y1, -x1)), "FE": ((y0, x0), (y1, x1)),
    }[orient]
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# geometry of vias, pins and wire widths

def read_lef_shapes(paths, units):
    """Metal rectangles of the LEF vias, the port rectangles of each macro pin in database units, and the routing layers."""
    vias = {}
    pins = {}
    metals = set()
    for path in paths:
        via = macro = pin = layer = None
        with open_text(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and via is None and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and via is None and macro is None and layer is not None:
                    if words[1] == "ROUTING":
                        metals.add(layer)
                elif key == "VIA" and macro is None:
                    via, layer = words[1], None
                    vias[via] = []
                elif key == "MACRO":
                    macro = words[1]
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    pins.setdefault(macro, {})[pin] = []
                elif key == "LAYER" and (via is not None or pin is not None):
                    layer = words[1]
                elif key == "RECT" and layer is not None and (via is not None or pin is not None):
                    values = [float(value) for value in words[-4:]]
                    box = (round(min(values[0], values[2]) * units), round(min(values[1], values[3]) * units),
                           round(max(values[0], values[2]) * units), round(max(values[1], values[3]) * units))
                    if via is not None:
                        vias[via].append((layer, box))
                    else:
                        pins[macro][pin].append((layer, box))
                elif key == "END" and len(words) > 1:
                    if words[1] == via:
                        via = layer = None
                    elif pin is not None and words[1] == pin:
                        pin = layer = None
                    elif words[1] == macro:
                        macro = None
                elif key in ("OBS", "PORT") and pin is None:
                    layer = None
    return vias, pins, metals


def generated_via(text):
    """Metal rectangles of a DEF via given by a via rule."""
    def numbers(keyword, count):
        found = re.search(r"\+ " + keyword + r"((?:\s+-?\d+){" + str(count) + "})", text)
        return [int(value) for value in found.group(1).split()] if found else None

    bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    enclose = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) or (1, 1)
    origin = numbers("ORIGIN", 2) or (0, 0)
    offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (ex, ey), (dx, dy) in ((bottom, enclose[0:2], offset[0:2]), (top, enclose[2:4], offset[2:4])):
        x, y = origin[0] + dx, origin[1] + dy
        shapes.append((layer, (round(x - half_x - ex), round(y - half_y - ey), round(x + half_x + ex), round(y + half_y + ey))))
    return shapes


def place_pin(box, component, size):
    """A macro pin rectangle in block coordinates, for the component's placement."""
    orient = component["orient"]
    turned = turn(box, orient)
    # the turned outline, moved so that its lower left corner lands on the placement point
    outline = turn((0, 0, size[0], size[1]), orient)
    return (turned[0] - outline[0] + component["x"], turned[1] - outline[1] + component["y"],
            turned[2] - outline[0] + component["x"], turned[3] - outline[1] + component["y"])


# routed signal shapes of a DEF

def read_wiring(path, lef_vias, widths, metals, window):
    """Every metal shape of a routed signal net that overlaps the window.

    Returns whether the DEF holds routing at all, and a list of shapes (net,
    layer, box, kind, anchors), where kind is wire, via or patch and anchors
    are the points that the shape ends on."""
    vias = dict(lef_vias)
    rules = {}
    shapes = []
    routed = False
    section = None
    statement = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = rules.setdefault(words[1], {})
                elif len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
                    rule[words[2]] = int(words[4])
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = text.split()[1]
                if "+ VIARULE" in text:
                    vias[name] = generated_via(text)
                else:
                    vias[name] = [(layer, (min(int(a), int(c)), min(int(b), int(d)), max(int(a), int(c)), max(int(b), int(d))))
                                  for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
            elif section == "NETS" and ("ROUTED" in text or "FIXED" in text or "COVER" in text):
                found = net_shapes(text, vias, widths, metals, rules)
                if found is None:
                    continue
                routed = routed or bool(found)
                shapes += [shape for shape in found if overlaps(shape[2], window)]
    return routed, shapes


def net_shapes(text, vias, widths, metals, rules):
    head, _, rest = text.partition(" + ")
    name = head.split()[1]
    use = re.search(r"\+ USE (\S+)", text)
    if use and use.group(1) in ("POWER", "GROUND"):
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    width_of = dict(widths)
    if rule:
        width_of.update(rules.get(rule.group(1), {}))

    tokens = re.sub(r"([()])", r" \1 ", " + " + rest).split()
    shapes = []
    position = 0
    layer = None
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 2
            layer, last = tokens[position], None
            position += 1
        elif token == "NEW":
            layer, last = tokens[position + 1], None
            position += 2
        elif token == "+" or token == ";":
            layer, last = None, None
            position += 1
        elif layer is None:
            position += 1
        elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            position += 1 if token == "TAPER" else 2
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                position += 1
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            position = end + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None and not virtual:
                half = round(width_of.get(layer, 0) / 2)
                box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                shapes.append((name, layer, box, "wire", (last, point)))
            last = point
        elif token == "RECT":
            end = tokens.index(")", position)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:end])
            position = end + 1
            if last is not None:
                box = (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1), last[0] + max(dx0, dx1), last[1] + max(dy0, dy1))
                shapes.append((name, layer, box, "patch", (last,)))
        else:
            position += 1
            orient = "N"
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            if token not in vias:
                raise Unreadable(f"net {name} uses via {token}, which neither the DEF nor the LEF defines")
            if last is None:
                continue
            for via_layer, rect in vias[token]:
                box = turn(rect, orient)
                shapes.append((name, via_layer, (box[0] + last[0], box[1] + last[1], box[2] + last[0], box[3] + last[1]), "via", (last,)))
            # the path goes on from the via on its other metal
            others = [via_layer for via_layer, _ in vias[token] if via_layer != layer and via_layer in metals]
            if others:
                layer = others[0]
    return shapes


def check_wiring(shapes, body, pin_shapes, sensor_pins, blocked, units):
    """Signal nets with metal below M6 over the body, each with the shapes that are not its own pin's wire."""
    nets = {}
    for net, layer, box, kind, anchors in shapes:
        if layer not in blocked or not overlaps(box, body):
            continue
        entry = nets.setdefault(net, {"layers": set(), "pins": set(), "other": []})
        entry["layers"].add(layer)
        part = clip(box, body)
        owner = None
        for pin in sensor_pins.get(net, ()):
            for pin_layer, pin_box in pin_shapes.get(pin, ()):
                if pin_layer == layer and covers(pin_box, part) and any(inside(pin_box, point) for point in anchors):
                    owner = pin
        if owner:
            entry["pins"].add(owner)
        else:
            entry["other"].append(f"{kind} on {layer} at ({um(box[0], units)}, {um(box[1], units)}) "
                                  f"({um(box[2], units)}, {um(box[3], units)})")
    return nets


def pin_paths(design, lef, instance):
    """For each signal pin of the instance, the nets from the pin through buffers and inverters, and the registers at their end."""
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    def kind(owner):
        if owner not in design["components"]:
            return "port"
        base = cell_base(design["components"][owner]["master"])[0]
        if re.match(r"(BUF|INV|HB|CKINV)", base):
            return "repeater"
        if re.match(r"(DFF|SDF|ASYNC_DFF)", base):
            return "register"
        return "logic"

    def pins_of(owner, direction):
        master = lef["masters"].get(design["components"][owner]["master"], {})
        return [pin for pin, info in master.get("pins", {}).items() if info["direction"] == direction and (owner, pin) in pin_net]

    paths = {}
    for (owner, pin), net in pin_net.items():
        if owner != instance:
            continue
        nets, registers = [net], []
        if pin in pins_of(instance, "OUTPUT"):
            frontier = [net]
            while frontier and len(nets) < 64:
                current = frontier.pop()
                for load, load_pin in design["nets"][current]:
                    if load == instance or kind(load) == "port" or load_pin in pins_of(load, "OUTPUT"):
                        continue
                    if kind(load) == "register" and load_pin == "D":
                        registers.append(load)
                    elif kind(load) == "repeater":
                        for output in pins_of(load, "OUTPUT"):
                            nets.append(pin_net[(load, output)])
                            frontier.append(pin_net[(load, output)])
        else:
            current = net
            while len(nets) < 64:
                drivers = [owner for owner, driver_pin in design["nets"][current]
                           if owner != instance and kind(owner) != "port" and driver_pin in pins_of(owner, "OUTPUT")]
                if not drivers:
                    break
                if kind(drivers[0]) == "register":
                    registers.append(drivers[0])
                if kind(drivers[0]) != "repeater" or not pins_of(drivers[0], "INPUT"):
                    break
                current = pin_net[(drivers[0], pins_of(drivers[0], "INPUT")[0])]
                nets.append(current)
        paths[pin] = {"nets": nets, "registers": registers}
    return paths


def report_lengths(design, lef, instance, pin_shapes, lengths, units):
    """Prints the wire from each signal pin to its register, and the register's distance from the pin."""
    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def spread(net):
        points = []
        for owner, pin in design["nets"][net]:
            if owner == instance:
                points += [centre(box) for _, box in pin_shapes.get(pin, ())]
            elif owner in design["components"] and design["components"][owner]["status"] != "UNPLACED":
                points.append(centre(component_box(design, lef, owner)))
        if not points:
            return 0
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    routed = bool(lengths)
    measure = "routed" if routed else "half perimeter"
    wires, distances = {}, {}
    for pin, path in sorted(pin_paths(design, lef, instance).items(),
                            key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]):
        each = [(lengths.get(net, 0) if routed else spread(net)) / units for net in path["nets"]]
        wire = each[0]
        text = f"length {pin}: net {path['nets'][0]} {wire:.2f} um {measure}"
        if len(each) > 1:
            text += f", {len(each)} nets to the far end through buffers and inverters, {sum(each):.2f} um with their other branches"
        for register in path["registers"]:
            anchor = centre(pin_shapes[pin][0][1]) if pin_shapes.get(pin) else centre(component_box(design, lef, instance))
            middle = centre(component_box(design, lef, register))
            distances[pin] = max(distances.get(pin, 0), (abs(middle[0] - anchor[0]) + abs(middle[1] - anchor[1])) / units)
            text += f", register {register} {distances[pin]:.2f} um from the pin"
            wires[pin] = wire
        if not path["registers"]:
            text += ", no register"
        print(text)
    if wires:
        longest = max(wires, key=wires.get)
        print(f"net lengths: {len(wires)} signal pins reach a register, their own nets {min(wires.values()):.2f} to {wires[longest]:.2f} um {measure} "
              f"(longest {longest}), registers {min(distances.values()):.2f} to {max(distances.values()):.2f} um from their pins (x plus y)")
    else:
        print("net lengths: no signal pin reaches a register")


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
        lef_paths = platform_lefs(args.platform, args.sensor_lef)
        lef = read_lef(lef_paths)
        lengths = {}

        def add_length(net, layer, box):
            if not layer.startswith("via:"):
                lengths[net] = lengths.get(net, 0) + box[2] - box[0] + box[3] - box[1]

        design = read_def(args.def_file, routes=add_length)
    except (Unreadable, KeyError) as error:
        print(f"sensor: FAIL, {error}")
        return 1

    units = design["units"]
    results = []
    names = [name for name, info in design["components"].items() if info["master"] == sensor["master"]]
    if names != [sensor["instance"]] or design["components"][names[0]]["status"] == "UNPLACED":
        print(f"sensor: FAIL, expected one placed {sensor['master']} named {sensor['instance']}, found {names}")
        return 1
    instance = names[0]
    component = design["components"][instance]
    body = component_box(design, lef, instance)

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
    print(f"sensor {instance} at ({um(body[0], units)}, {um(body[1], units)}) {component['orient']}, "
          f"centre ({um(centre[0], units)}, {um(centre[1], units)}), "
          f"bank array centre ({um(array[0], units)}, {um(array[1], units)})")
    results.append(("position", offset <= sensor["max_offset"],
                    f"centre {offset:.2f} um from the centre of {len(banks)} bank macros, limit {sensor['max_offset']} um"))

    # clearance
    keepout = grow(body, round(sensor["halo"] * units))
    near = [name for name, info in design["components"].items()
            if name != instance and info["status"] != "UNPLACED" and overlaps(component_box(design, lef, name), keepout)]
    results.append(("clearance", not near, f"{len(near)} cells within {sensor['halo']} um"
                    + (f", such as {near[0]}" if near else "")))

    # signal wiring below M6 over the body, or the blockages where nothing is routed
    blocked = set(sensor["blockage_layers"])
    try:
        lef_vias, lef_pins, metals = read_lef_shapes(lef_paths, units)
        size = tuple(round(value * units) for value in lef["masters"][sensor["master"]]["size"])
        pin_shapes = {pin: [(layer, place_pin(box, component, size)) for layer, box in shapes]
                      for pin, shapes in lef_pins.get(sensor["master"], {}).items()}
        widths = {layer: round(width * units) for layer, width in lef["widths"].items()}
        routed, shapes = read_wiring(args.def_file, lef_vias, widths, metals, body)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"sensor: FAIL, {error}")
        return 1
    if routed:
        sensor_pins = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == instance:
                    sensor_pins.setdefault(net, []).append(pin)
        nets = check_wiring(shapes, body, pin_shapes, sensor_pins, blocked, units)
        for net, entry in sorted(nets.items()):
            layers = "/".join(sorted(entry["layers"]))
            if entry["other"]:
                print(f"over the sensor: {net} on {layers}, not a pin's own wire: {entry['other'][0]}"
                      + (f" and {len(entry['other']) - 1} more shapes" if len(entry["other"]) > 1 else ""))
            else:
                print(f"over the sensor: {net} on {layers}, own wire of pin {' '.join(sorted(entry['pins']))}")
        others = [net for net, entry in nets.items() if entry["other"]]
        results.append(("wiring", not others, f"{len(nets)} signal {'net' if len(nets) == 1 else 'nets'} below M6 over the sensor, "
                        f"{len(nets) - len(others)} only on their own pins, {len(others)} on other shapes"
                        + (f", such as {sorted(others)[0]}" if others else "")))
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

    # wire from each pin to its register, for the record
    try:
        report_lengths(design, lef, instance, pin_shapes, lengths, units)
    except (KeyError, IndexError) as error:
        results.append(("lengths", False, f"net lengths could not be traced: {error}"))

    # static drop at the supply pins
    try:
        drops = check_drop(args.signoff, instance, drop_limit)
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
