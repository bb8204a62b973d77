#!/usr/bin/env python3
"""Holds a placed DEF of hie and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# views

def read_lef(paths):
    sizes, classes, directions, shapes = {}, {}, defaultdict(dict), defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in shapes[macro]:
                shapes[macro][pin] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, classes, directions, shapes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": defaultdict(list), "nets": {}, "rows": [], "wires": []}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
            else:
                name, master = text.split()[1:3]
                design["components"][name] = {"master": master, "status": "UNPLACED"}
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "INPUT"}
            if layer:
                pin["layer"] = layer.group(1)
                pin["shape"] = [int(v) for v in layer.groups()[1:]]
            if place:
                pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            box = [int(v) for v in re.findall(r"-?\d+", text.split("RECT", 1)[1])][:4] if "RECT" in text else None
            layer = re.search(r"- LAYER (\S+)", text)
            design["blockages"].append({"layer": layer.group(1) if layer else None, "placement": "PLACEMENT" in text, "box": box})
        elif section == "SPECIALNETS":
            name = text.split()[1]
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", text):
                coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
                design["special"][name].append((layer, int(width), coords))
        elif section == "NETS":
            name = text.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
            design["nets"][name] = pins
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                design["wires"].append((name, layer))
    return design


# checks

class Checker:
    def __init__(self, args):
        self.settings = tomllib.loads(Path(args.flow_dir, "floorplan.toml").read_text())
        self.flow_dir = Path(args.flow_dir)
        self.plan = json.loads(Path(args.floorplan).read_text())
        platform = Path(args.platform)
        lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((platform / "lef").glob("fakeram*.lef")) + [Path(args.sensor_lef)]
        self.sizes, self.classes, self.directions, self.shapes = read_lef(lefs)
        self.design = read_def(args.def_file)
        self.units = self.design.get("units", 1000)
        self.results = []
        self.index_nets()

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def um(self, value):
        return value / self.units

    def index_nets(self):
        self.pin_net = {}
        for net, pins in self.design["nets"].items():
            for owner, pin in pins:
                self.pin_net[(owner, pin)] = net

    def master(self, component):
        return self.design["components"][component]["master"]

    def base(self, component):
        return re.sub(r"_ASAP7_75t_[A-Z]+$", "", self.master(component))

    def box(self, component):
        info = self.design["components"][component]
        width, height = self.sizes[info["master"]]
        width, height = round(width * self.units), round(height * self.units)
        if info["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (info["x"], info["y"], info["x"] + width, info["y"] + height)

    def is_repeater(self, component):
        return re.match(r"(BUF|INV|HB|CKINV)", self.base(component)) is not None

    def is_flop(self, component):
        return re.match(r"(DFF|SDF|ASYNC_DFF)", self.base(component)) is not None

    def direction(self, component, pin):
        return self.directions.get(self.master(component), {}).get(pin, "INPUT")

    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.direction(owner, pin) == "OUTPUT":
                return ("inst", owner)
        return ("none", None)

    def source(self, net):
        kind, owner = self.driver(net)
        seen = 0
        while kind == "inst" and self.is_repeater(owner) and seen < 64:
            inputs = [pin for pin, direction in self.directions[self.master(owner)].items() if direction == "INPUT" and (owner, pin) in self.pin_net]
            kind, owner = self.driver(self.pin_net[(owner, inputs[0])])
            seen += 1
        return kind, owner

    def clock_root(self, net, depth=0):
        kind, owner = self.driver(net)
        if kind == "port":
            return owner
        if kind == "inst" and depth < 64:
            if self.base(owner).startswith("ICG"):
                return self.clock_root(self.pin_net[(owner, "CLK")], depth + 1)
            if self.is_repeater(owner):
                inputs = [pin for pin, direction in self.directions[self.master(owner)].items() if direction == "INPUT" and (owner, pin) in self.pin_net]
                return self.clock_root(self.pin_net[(owner, inputs[0])], depth + 1)
        return f"?{owner}"

    def loads_through_repeaters(self, net):
        found = []
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design["nets"].get(current, []):
                if owner == "PIN":
                    found.append(("port", pin))
                elif self.direction(owner, pin) == "INPUT":
                    if self.is_repeater(owner):
                        for out_pin, direction in self.directions[self.master(owner)].items():
                            if direction == "OUTPUT" and (owner, out_pin) in self.pin_net:
                                frontier.append(self.pin_net[(owner, out_pin)])
                    else:
                        found.append((owner, pin))
        return found

    # outline and utilization

    def check_outline(self):
        die = self.design["die"]
        width, height = self.um(die[2] - die[0]), self.um(die[3] - die[1])
        low, high = self.settings["outline"]["aspect"]
        aspect = width / height
        same = [round(self.um(v), 3) for v in die] == [round(v, 3) for v in self.plan["die"]]
        self.record("outline", low <= aspect <= high and same, f"die {width:.3f} x {height:.3f} um, width over height {aspect:.3f}, limits {low} to {high}, as planned: {same}")

    def check_utilization(self):
        start = self.plan["figures"]["start_utilization"]
        low, high = self.settings["targets"]["start_utilization"]
        self.record("start_utilization", low <= start <= high, f"{start:.3f} from the synthesized netlist, limits {low} to {high}")
        core = self.plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        for name, info in self.design["components"].items():
            if re.match(r"(FILLER|DECAP)", self.base(name)):
                continue
            width, height = self.sizes[info["master"]]
            area += width * height
        placed = area / core_area
        limit = self.settings["targets"]["placed_utilization_max"]
        self.record("placed_utilization", placed <= limit, f"{placed:.3f} of the core with taps and macros, limit {limit}")
        unplaced = [name for name, info in self.design["components"].items() if info["status"] == "UNPLACED"]
        self.record("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

    # macros and sensor

    def check_macros(self):
        macro_settings = self.settings["macros"]
        sensor = self.settings["sensor"]
        banks = len([bank for pair in macro_settings["west_pairs"] + macro_settings["east_pairs"] for bank in pair])
        expected = {macro_settings["pointer"]: banks + 1, macro_settings["bucket"]: banks + 1, macro_settings["key"]: 1, sensor["master"]: 1}
        macros = [name for name, info in self.design["components"].items() if self.classes.get(info["master"]) == "BLOCK"]
        counts = defaultdict(int)
        for name in macros:
            counts[self.master(name)] += 1
        self.record("macro_count", dict(counts) == expected, ", ".join(f"{master} {counts[master]} of {count}" for master, count in expected.items()))

        core = [round(v * self.units) for v in self.plan["core"]]
        site = round(self.settings["outline"]["grid_x"] * self.units)
        row = 270
        faults = []
        boxes = []
        for name in macros:
            info = self.design["components"][name]
            box = self.box(name)
            if ORIENT.get(info["orient"]) not in ("R0", "MY"):
                faults.append(f"{name} is {ORIENT.get(info['orient'], info['orient'])}")
            if info["status"] != "FIXED":
                faults.append(f"{name} is {info['status']}")
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                faults.append(f"{name} leaves the core")
            if (info["x"] - core[0]) % site or (info["y"] - core[1]) % row:
                faults.append(f"{name} at ({self.um(info['x'])}, {self.um(info['y'])}) is off the placement grid")
            for other, other_box in boxes:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    faults.append(f"{name} overlaps {other}")
            boxes.append((name, box))
        self.record("macro_placement", not faults, "; ".join(faults[:6]) if faults else f"{len(macros)} macros R0 or MY, fixed, inside the core, on the placement grid, apart")

    def check_sensor(self):
        sensor = self.settings["sensor"]
        macro_settings = self.settings["macros"]
        pool = re.compile(macro_settings["pool_path"])
        names = [name for name, info in self.design["components"].items() if info["master"] == sensor["master"]]
        if names != [sensor["instance"]]:
            self.record("sensor_position", False, f"expected one {sensor['master']} named {sensor['instance']}, found {names}")
            return
        sensor_box = self.box(names[0])
        banks = [self.box(name) for name, info in self.design["components"].items()
                 if info["master"] in (macro_settings["pointer"], macro_settings["bucket"]) and not pool.search(name)]
        if not banks:
            self.record("sensor_position", False, "no bank macros")
            return
        array = ((min(b[0] for b in banks) + max(b[2] for b in banks)) / 2, (min(b[1] for b in banks) + max(b[3] for b in banks)) / 2)
        centre = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
        offset = self.um(math.dist(array, centre))
        self.record("sensor_position", offset <= sensor["max_offset"], f"centre {offset:.2f} um from the bank array's centre, limit {sensor['max_offset']}")

        halo = round(sensor["halo"] * self.units)
        keep = (sensor_box[0] - halo, sensor_box[1] - halo, sensor_box[2] + halo, sensor_box[3] + halo)
        inside = [name for name, info in self.design["components"].items()
                  if name != names[0] and info["status"] != "UNPLACED" and self.overlaps(self.box(name), keep)]
        self.record("sensor_keepout", not inside, f"{len(inside)} cells within {sensor['halo']} um of the sensor" + (f", such as {inside[0]}" if inside else ""))

        covered = any(b["placement"] and b["box"] and self.covers(b["box"], keep) for b in self.design["blockages"])
        missing = []
        for layer in sensor["blockage_layers"]:
            body = list(sensor_box)
            if layer == sensor["pin_layer"]:
                body[0] += round(sensor["pin_depth"] * self.units)
            if not any(b["layer"] == layer and b["box"] and self.covers(b["box"], body) for b in self.design["blockages"]):
                missing.append(layer)
        detail = f"placement blockage over the halo: {covered}; routing blockages missing on: {' '.join(missing) or 'none'}"
        self.record("sensor_blockages", covered and not missing, detail)

    # registers on the sensor's pins, found by what they drive or load
    def check_sensor_registers(self):
        sensor = self.settings["sensor"]
        regions = [region for region in self.settings["regions"] if "beside_macro" in region]
        faults, distances = [], []
        for region in regions:
            name = region["beside_macro"]
            info = self.design["components"].get(name)
            if info is None or info["status"] == "UNPLACED":
                faults.append(f"{name} is not placed")
                continue
            if info["orient"] not in ("N", "FN"):
                faults.append(f"{name} is turned {ORIENT.get(info['orient'], info['orient'])}")
                continue
            body = self.box(name)
            halo = round((sensor["halo"] if name == sensor["instance"] else self.settings["macros"]["halo"]) * self.units)
            keep = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
            pattern = re.compile(rf"{re.escape(region['macro_pins'])}(\[\d+\])?")
            pins = sorted(pin for owner, pin in self.pin_net if owner == name and pattern.fullmatch(pin))
            if not pins:
                faults.append(f"no pin {region['macro_pins']} of {name} is connected")
            for pin in pins:
                net = self.pin_net[(name, pin)]
                if self.direction(name, pin) == "INPUT":
                    kind, owner = self.source(net)
                    registers = [owner] if kind == "inst" and self.is_flop(owner) else []
                else:
                    registers = [owner for owner, load in self.loads_through_repeaters(net) if load == "D" and self.is_flop(owner)]
                if not registers:
                    faults.append(f"{name}/{pin} reaches no register")
                x0, y0, x1, y1 = (round(value * self.units) for value in self.shapes[info["master"]][pin])
                if info["orient"] == "FN":
                    x0, x1 = body[2] - body[0] - x1, body[2] - body[0] - x0
                centre = (body[0] + (x0 + x1) / 2, body[1] + (y0 + y1) / 2)
                for register in registers:
                    box = self.box(register)
                    distance = self.um(abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1]))
                    distances.append(distance)
                    if distance > region["reach"]:
                        faults.append(f"{register} lies {distance:.1f} um from {name}/{pin}, limit {region['reach']}")
                    if self.overlaps(box, keep):
                        faults.append(f"{register} on {name}/{pin} is inside the keep-out")
        detail = (f"{len(distances)} registers on the pins of {', '.join(sorted({r['macro_pins'] for r in regions}))}, "
                  f"{min(distances, default=0):.1f} to {max(distances, default=0):.1f} um from their pins (x plus y), outside the keep-out")
        if not regions:
            faults.append("no region beside the sensor in the settings")
        self.record("sensor_registers", not faults, f"{len(faults)} faults, such as " + "; ".join(faults[:4]) if faults else detail)

    @staticmethod
    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    @staticmethod
    def covers(outer, inner):
        return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]

    # pins

    def check_pins(self):
        die = self.design["die"]
        groups = {}
        for group in self.settings["pins"]:
            for port in group["ports"]:
                groups[port] = group
        planned = {pin["name"]: pin for pin in self.plan["pins"]}
        faults = []
        signal = {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal.items():
            port = name.split("[")[0]
            group = groups.get(port)
            if group is None:
                faults.append(f"{name} has no pin group")
                continue
            if "x" not in pin:
                faults.append(f"{name} is not placed")
                continue
            edges = []
            if pin["x"] <= die[0] + pin["shape"][2]:
                edges.append("west")
            if pin["x"] >= die[2] - pin["shape"][2]:
                edges.append("east")
            if pin["y"] <= die[1] + pin["shape"][3]:
                edges.append("south")
            if pin["y"] >= die[3] - pin["shape"][3]:
                edges.append("north")
            if edges != [group["edge"]]:
                faults.append(f"{name} is on {' '.join(edges) or 'no edge'}, not {group['edge']}")
            if pin["layer"] != group["layer"]:
                faults.append(f"{name} is on {pin['layer']}, not {group['layer']}")
        missing = sorted(set(planned) - set(signal))
        extra = sorted(set(signal) - set(planned))
        if missing or extra:
            faults.append(f"{len(missing)} planned pins missing, {len(extra)} not planned")
        self.record("pin_sides", not faults, "; ".join(faults[:6]) if faults else f"{len(signal)} pins on their interface's edge and layer")

        # pins of the through-bus stand clear of the M7 straps
        straps = [(round(int(coords[0][0])), width) for net in ("VDD", "VSS") for layer, width, coords in self.design["special"].get(net, [])
                  if layer == "M7" and len(coords) == 2 and coords[0][0] == coords[1][0]]
        blocked = []
        for group in self.settings["pins"]:
            if not group.get("between_straps"):
                continue
            for name, pin in signal.items():
                if name.split("[")[0] in group["ports"] and "x" in pin:
                    half = (pin["shape"][2] - pin["shape"][0]) / 2
                    if any(abs(pin["x"] - x) < width / 2 + half for x, width in straps):
                        blocked.append(name)
        self.record("bus_pins_between_straps", bool(straps) and not blocked, f"{len(straps)} M7 straps, {len(blocked)} bus pins under one" + (f", such as {blocked[0]}" if blocked else ""))

    # layers and supplies

    def check_layers(self):
        allowed = self.settings["targets"]["signal_layers"]
        faults = []
        for script in sorted(self.flow_dir.glob("*.tcl")):
            for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
                for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                    if low not in allowed or high not in allowed:
                        faults.append(f"{script.name} routes {kind} nets on {low}-{high}")
        for name, pin in self.design["pins"].items():
            if pin["use"] not in ("POWER", "GROUND") and pin.get("layer") not in allowed:
                faults.append(f"pin {name} on {pin.get('layer')}")
        for net, layer in self.design["wires"]:
            if layer not in allowed:
                faults.append(f"net {net} wired on {layer}")
        self.record("signal_layers", not faults, "; ".join(faults[:6]) if faults else f"signals kept to {allowed[0]}-{allowed[-1]}")

    def check_supplies(self):
        targets = self.settings["targets"]
        faults = []
        for net in ("VDD", "VSS"):
            layers = {layer for layer, _, _ in self.design["special"].get(net, [])}
            missing = [layer for layer in targets["supply_layers"] if layer not in layers]
            if missing:
                faults.append(f"{net} has no shapes on {' '.join(missing)}")
            pin = self.design["pins"].get(net)
            if not pin or pin.get("layer") != targets["supply_pin_layer"]:
                faults.append(f"{net} pin is not on {targets['supply_pin_layer']}")
            straps = sorted({int(coords[0][0]) for layer, _, coords in self.design["special"].get(net, [])
                             if layer == "M7" and len(coords) == 2 and coords[0][0] == coords[1][0]})
            gaps = [b - a for a, b in zip(straps, straps[1:])]
            if not gaps or self.um(max(gaps)) > targets["m7_pair_pitch_max"]:
                faults.append(f"{net} M7 straps {len(straps)}, widest step {self.um(max(gaps)) if gaps else 0:.2f} um")
        self.record("supply_grid", not faults, "; ".join(faults) if faults else f"VDD and VSS on {' '.join(targets['supply_layers'])}, pins on {targets['supply_pin_layer']}, an M7 pair at least every {targets['m7_pair_pitch_max']} um")

    # scan

    def check_scan(self):
        scan = self.settings["scan"]
        chains_expected = [clock for clock, count in scan["chains"] for _ in range(count)]
        # spare flops stay off the chains until an ECO takes them into use
        spares = [name for name in self.design["components"] if self.is_flop(name) and name.startswith("spare_")]
        flops = [name for name in self.design["components"] if self.is_flop(name) and not name.startswith("spare_")]
        scan_flops = {name for name in flops if self.base(name).startswith("SDF")}
        root = {name: self.clock_root(self.pin_net.get((name, "CLK"), "")) for name in flops}

        # plain flops are the reset synchronizers and nothing else
        first = {name for name in flops if name not in scan_flops and self.source(self.pin_net.get((name, "D"), ""))[0] == "port"
                 and self.source(self.pin_net.get((name, "D"), ""))[1] in scan["reset_ports"]}
        second = {name for name in flops if name not in scan_flops and self.source(self.pin_net.get((name, "D"), "")) in [("inst", f) for f in first]}
        stray = sorted(set(flops) - scan_flops - first - second)
        self.record("scan_coverage", not stray, f"{len(scan_flops)} scan flops, {len(first) + len(second)} reset synchronizer flops off the chains, {len(spares)} spare flops, {len(stray)} other plain flops" + (f", such as {stray[0]}" if stray else ""))

        faults = []
        on_chain = defaultdict(int)
        lengths = []
        for index, clock in enumerate(chains_expected):
            port = f"scan_in[{index}]"
            net = self.pin_net.get(("PIN", port))
            chain = []
            end = None
            while net is not None and len(chain) <= len(flops):
                loads = self.loads_through_repeaters(net)
                nexts = [owner for owner, pin in loads if pin == "SI" and owner != "port"]
                outs = [pin for owner, pin in loads if owner == "port" and pin.startswith("scan_out")]
                if len(nexts) + len(outs) != 1:
                    faults.append(f"chain {index} branches or stops after {len(chain)} flops")
                    break
                if outs:
                    end = outs[0]
                    break
                chain.append(nexts[0])
                net = self.pin_net.get((nexts[0], "QN"))
            lengths.append(len(chain))
            for name in chain:
                on_chain[name] += 1
            if end != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {end}")
            if len(chain) > scan["max_length"]:
                faults.append(f"chain {index} has {len(chain)} flops")
            clocks = {root[name] for name in chain}
            if clocks != {clock}:
                faults.append(f"chain {index} runs on {' '.join(sorted(clocks)) or 'nothing'}, not {clock}")
            if chain:
                kind, owner = self.source(self.pin_net.get((chain[-1], "D"), ""))
                if kind == "inst" and owner in root and root[owner] != root[chain[-1]]:
                    faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        missed = sorted(name for name in scan_flops if on_chain[name] != 1)
        if missed:
            faults.append(f"{len(missed)} scan flops on no chain or on several, such as {missed[0]}")
        detail = f"{len(chains_expected)} chains, {min(lengths, default=0)} to {max(lengths, default=0)} flops, limit {scan['max_length']}"
        self.record("scan_chains", not faults, "; ".join(faults[:6]) if faults else detail)

        # scan_en reaches every SE pin through its own buffer tree
        enable_net = self.pin_net.get(("PIN", scan["enable"]))
        direct = len(self.design["nets"].get(enable_net, [])) - 1 if enable_net else 0
        reached = {owner for owner, pin in self.loads_through_repeaters(enable_net) if pin == "SE"} if enable_net else set()
        needing = {name for name in self.design["components"] if (name, "SE") in self.pin_net}
        limit = scan["enable_max_fanout"]
        self.record("scan_enable_tree", enable_net is not None and direct <= limit and needing <= reached,
                    f"the port drives {direct} pins, limit {limit}; {len(needing - reached)} of {len(needing)} SE pins not reached from it")

    def run(self):
        for check in (self.check_outline, self.check_utilization, self.check_macros, self.check_sensor,
                      self.check_sensor_registers, self.check_pins, self.check_layers, self.check_supplies, self.check_scan):
            check()
        return {name for name, passed, _ in self.results if not passed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--expect-fail", help="file listing the checks that must fail, and no others")
    args = parser.parse_args()

    checker = Checker(args)
    failed = checker.run()
    if args.expect_fail:
        expected = {line.split("#")[0].strip() for line in Path(args.expect_fail).read_text().splitlines()} - {""}
        if failed == expected:
            print(f"check_floorplan: the bad case fails exactly {len(expected)} checks, as it must")
            return 0
        print(f"check_floorplan: the bad case should fail {sorted(expected)}, failed {sorted(failed)}")
        return 1
    print(f"check_floorplan: {len(checker.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
