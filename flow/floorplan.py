#!/usr/bin/env python3
"""Writes the floorplan of hie from its synthesized netlist and flow/floorplan.toml."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "east", "north", "south")


class FloorplanError(Exception):
    pass


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, step, origin=0.0):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def um(value):
    return f"{value:.3f}"


# views

def read_lef(paths):
    sizes, directions, shapes = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
                shapes[macro] = {}
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and len(words) >= 5 and words[0] == "RECT" and pin not in shapes[macro]:
                shapes[macro][pin] = tuple(float(value) for value in words[1:5])
            elif macro and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, directions, shapes


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        tracks.setdefault(words[1], {
            "x_offset": float(options["-x_offset"]),
            "x_pitch": float(options["-x_pitch"]),
            "y_offset": float(options["-y_offset"]),
            "y_pitch": float(options["-y_pitch"]),
        })
    return tracks


def read_stripe(path, layer):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["add_pdn_stripe"] and f"-layer {layer}" in line:
            options = dict(zip(words[1::2], words[2::2]))
            return {key: float(options[f"-{key}"]) for key in ("width", "spacing", "pitch", "offset")}
    raise FloorplanError(f"no {layer} stripe in {path}")


# netlist

def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise FloorplanError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = (direction, None)
            else:
                ports[name] = (direction, (int(msb), int(lsb)))

    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # a bus concatenation lists its bits from the top one down
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net.lstrip("\\").strip()
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


def port_bits(ports, name):
    if name not in ports:
        raise FloorplanError(f"port {name} is not in the netlist")
    bounds = ports[name][1]
    if bounds is None:
        return [name]
    low, high = min(bounds), max(bounds)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# geometry

class Plan:
    def __init__(self, settings, sizes, instances, directions, shapes):
        self.settings = settings
        self.sizes = sizes
        self.instances = instances
        self.directions = directions
        self.shapes = shapes
        self.regions = []
        self.macros = []
        self.blockages = []
        self.pins = []

    def find_macros(self):
        macro_settings = self.settings["macros"]
        bank_path = re.compile(macro_settings["bank_path"])
        pool_path = re.compile(macro_settings["pool_path"])
        found = {}
        for role in ("pointer", "bucket", "key"):
            master = macro_settings[role]
            for inst_master, name, _ in self.instances:
                if inst_master != master:
                    continue
                if role == "key":
                    key = ("key", None)
                elif pool_path.search(name):
                    key = (role, "pool")
                else:
                    match = bank_path.search(name)
                    if not match:
                        raise FloorplanError(f"{name} ({master}) names neither a bank nor the pool")
                    key = (role, int(match.group(1)))
                if key in found:
                    raise FloorplanError(f"{name} and {found[key]} both claim {key}")
                found[key] = name
        banks = [bank for pair in macro_settings["west_pairs"] + macro_settings["east_pairs"] for bank in pair]
        expected = [(role, bank) for role in ("pointer", "bucket") for bank in banks + ["pool"]] + [("key", None)]
        missing = [key for key in expected if key not in found]
        extra = [key for key in found if key not in expected]
        if missing or extra:
            raise FloorplanError(f"macros missing {missing}, unexpected {extra}")
        sensor = self.settings["sensor"]
        sensors = [name for master, name, _ in self.instances if master == sensor["master"]]
        if sensors != [sensor["instance"]]:
            raise FloorplanError(f"expected one {sensor['master']} named {sensor['instance']}, found {sensors}")
        return found

    def derive(self, cell_area):
        outline = self.settings["outline"]
        bands = self.settings["bands"]
        macro_settings = self.settings["macros"]
        grid_x, grid_y = outline["grid_x"], outline["grid_y"]
        margin = outline["core_margin"]

        pointer_w, pointer_h = self.sizes[macro_settings["pointer"]]
        bucket_w, bucket_h = self.sizes[macro_settings["bucket"]]
        column_w = max(pointer_w, bucket_w)

        # each pair is two columns across one channel, pins inward
        channel = snap_up(bands["channel"], grid_x)
        pair_w = snap_up(column_w, grid_x) + channel + column_w
        bank_band = 2 * snap_up(pair_w + macro_settings["back_gap"], grid_x)
        west_strip = snap_up(bands["west_strip"], grid_x)
        fixed_w = west_strip + 2 * bank_band + bands["east_strip"]

        macro_area = 0.0
        for master, _, _ in self.instances:
            if master in self.sizes and master in self.macro_masters():
                w, h = self.sizes[master]
                macro_area += w * h
        needed = (macro_area + cell_area) / outline["utilization"]
        stack_gap = snap_up(pointer_h, grid_y) - pointer_h
        stack_h = pointer_h + stack_gap + bucket_h
        least_h = outline["south_strip"] + stack_h + outline["north_strip"]

        if "die" in outline:
            # frozen outline: the strips share what the stack leaves
            core_w = outline["die"][0] - 2 * margin
            core_h = outline["die"][1] - 2 * margin
            if core_w < fixed_w + bands["centre"] or core_h < least_h:
                raise FloorplanError(f"frozen die {um(outline['die'][0])} x {um(outline['die'][1])} is too small for the bands and the stack")
            south = snap_up(outline["south_strip"] + (core_h - least_h) / 2, grid_y)
            north = core_h - south - stack_h
        else:
            # the column stack and the least strips set the height; where the
            # area then makes the die wider than the aimed aspect, both strips grow
            aim = outline["aspect_target"]
            wanted_h = (-(2 * margin * aim - 2 * margin) + math.sqrt((2 * margin * aim - 2 * margin) ** 2 + 4 * aim * needed)) / (2 * aim)
            strip_growth = max(0.0, wanted_h - least_h) / 2
            south = snap_up(outline["south_strip"] + strip_growth, grid_y)
            north = snap_up(south + stack_h + outline["north_strip"] + strip_growth, grid_y) - south - stack_h
            core_h = south + stack_h + north

            # the centre band takes the rest of the width
            core_w = max(fixed_w + bands["centre"], needed / core_h)
            core_w = snap_up(core_w, grid_x * 4)
        centre_w = core_w - fixed_w

        die_w = core_w + 2 * margin
        die_h = core_h + 2 * margin
        aspect = die_w / die_h
        low, high = outline["aspect"]
        if not low <= aspect <= high:
            raise FloorplanError(f"die {um(die_w)} x {um(die_h)} has width over height {aspect:.3f}, outside {low} to {high}")

        self.die = (0.0, 0.0, die_w, die_h)
        self.core = (margin, margin, margin + core_w, margin + core_h)
        x0, y0 = margin, margin
        self.stack_bottom = y0 + south
        self.stack_top = self.stack_bottom + stack_h
        self.bucket_bottom = self.stack_bottom + pointer_h + stack_gap
        self.bands = {
            "west_strip": (x0, x0 + west_strip),
            "west_banks": (x0 + west_strip, x0 + west_strip + bank_band),
        }
        centre_x0 = self.bands["west_banks"][1]
        self.bands["centre"] = (centre_x0, centre_x0 + centre_w)
        self.bands["east_banks"] = (centre_x0 + centre_w, centre_x0 + centre_w + bank_band)
        self.bands["east_strip"] = (self.bands["east_banks"][1], self.core[2])
        self.figures = {
            "macro_area_um2": round(macro_area, 1),
            "cell_area_um2": round(cell_area, 1),
            "core_width_um": round(core_w, 3),
            "core_height_um": round(core_h, 3),
            "die_width_um": round(die_w, 3),
            "die_height_um": round(die_h, 3),
            "aspect": round(aspect, 4),
            "start_utilization": round((macro_area + cell_area) / (core_w * core_h), 4),
            "south_strip_um": round(south, 3),
            "north_strip_um": round(north, 3),
            "stack_gap_um": round(stack_gap, 3),
            "channel_um": round(channel, 3),
            "bank_band_um": round(bank_band, 3),
            "centre_band_um": round(centre_w, 3),
            "west_strip_um": round(west_strip, 3),
            "east_strip_um": round(self.bands["east_strip"][1] - self.bands["east_strip"][0], 3),
        }
        self.column_w = column_w
        self.channel = channel

    def macro_masters(self):
        macro_settings = self.settings["macros"]
        return {macro_settings["pointer"], macro_settings["bucket"], macro_settings["key"], self.settings["sensor"]["master"]}

    def place_column(self, names, x, pins_east):
        # pins are on the west edge in R0, so MY turns them east
        macro_settings = self.settings["macros"]
        grid_x = self.settings["outline"]["grid_x"]
        orient = "MY" if pins_east else "R0"
        for role, y in (("pointer", self.stack_bottom), ("bucket", self.bucket_bottom)):
            width = self.sizes[macro_settings[role]][0]
            if pins_east:
                left = snap_down(x + self.column_w - width, grid_x, self.core[0])
            else:
                left = x
            self.macros.append({"name": names[role], "master": macro_settings[role], "x": left, "y": y, "orient": orient})

    def place_macros(self, found):
        macro_settings = self.settings["macros"]
        grid_x = self.settings["outline"]["grid_x"]
        grid_y = self.settings["outline"]["grid_y"]

        def names(bank):
            return {"pointer": found[("pointer", bank)], "bucket": found[("bucket", bank)]}

        for band, pairs in (("west_banks", macro_settings["west_pairs"]), ("east_banks", macro_settings["east_pairs"])):
            x = self.bands[band][0]
            for left_bank, right_bank in pairs:
                self.place_column(names(left_bank), x, pins_east=True)
                right_x = snap_up(x + self.column_w + self.channel, grid_x, self.core[0])
                self.place_column(names(right_bank), right_x, pins_east=False)
                x = snap_up(right_x + self.column_w + macro_settings["back_gap"], grid_x, self.core[0])

        # pool column backs onto the west banks, key buffer onto the east banks
        centre_x0, centre_x1 = self.bands["centre"]
        self.place_column(names("pool"), centre_x0, pins_east=True)
        key_w = self.sizes[macro_settings["key"]][0]
        key_x = snap_down(centre_x1 - key_w - macro_settings["key_gap"], grid_x, self.core[0])
        self.macros.append({"name": found[("key", None)], "master": macro_settings["key"], "x": key_x, "y": self.stack_bottom, "orient": "R0"})

        # sensor at the centre of the bank array
        sensor = self.settings["sensor"]
        sensor_w, sensor_h = self.sizes[sensor["master"]]
        pool_path = re.compile(macro_settings["pool_path"])
        banks = [m for m in self.macros if m["master"] in (macro_settings["pointer"], macro_settings["bucket"]) and not pool_path.search(m["name"])]
        array_x0 = min(m["x"] for m in banks)
        array_x1 = max(m["x"] + self.sizes[m["master"]][0] for m in banks)
        self.array_centre = ((array_x0 + array_x1) / 2, (self.stack_bottom + self.stack_top) / 2)
        sensor_x = snap_down(self.array_centre[0] - sensor_w / 2, grid_x, self.core[0])
        sensor_y = snap_down(self.array_centre[1] - sensor_h / 2, grid_y, self.core[1])
        self.sensor = {"name": sensor["instance"], "master": sensor["master"], "x": sensor_x, "y": sensor_y, "orient": "R0"}
        self.macros.append(self.sensor)
        offset = math.dist(self.array_centre, (sensor_x + sensor_w / 2, sensor_y + sensor_h / 2))
        if offset > sensor["max_offset"]:
            raise FloorplanError(f"sensor centre is {offset:.2f} um from the array centre")
        self.figures["sensor_offset_um"] = round(offset, 3)
        self.figures["array_centre_um"] = [round(v, 3) for v in self.array_centre]

        halo = sensor["halo"]
        self.blockages.append({"kind": "placement", "box": (sensor_x - halo, sensor_y - halo, sensor_x + sensor_w + halo, sensor_y + sensor_h + halo)})
        # the signal pins sit on the west edge, which stays open on their layer
        for layer in sensor["blockage_layers"]:
            x0 = sensor_x + sensor["pin_depth"] if layer == sensor["pin_layer"] else sensor_x
            self.blockages.append({"kind": "routing", "layer": layer, "box": (x0, sensor_y, sensor_x + sensor_w, sensor_y + sensor_h)})
        self.check_overlaps()

    def check_overlaps(self):
        boxes = []
        for macro in self.macros:
            w, h = self.sizes[macro["master"]]
            box = (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h)
            if box[0] < self.core[0] - 1e-6 or box[1] < self.core[1] - 1e-6 or box[2] > self.core[2] + 1e-6 or box[3] > self.core[3] + 1e-6:
                raise FloorplanError(f"{macro['name']} leaves the core")
            for other, other_box in boxes:
                if box[0] < other_box[2] - 1e-6 and other_box[0] < box[2] - 1e-6 and box[1] < other_box[3] - 1e-6 and other_box[1] < box[3] - 1e-6:
                    raise FloorplanError(f"{macro['name']} overlaps {other}")
            boxes.append((macro["name"], box))

    # registers held to their band: port units by path, the through-bus
    # stages by what their D pins and outputs reach, the sensor's registers
    # by the sensor pins that they drive or load
    def place_regions(self):
        flops = [(master, name, pins) for master, name, pins in self.instances if re.match(r"(DFF|SDF)", master)]
        loads, drivers = defaultdict(list), {}
        for master, name, pins in self.instances:
            for pin, net in pins.items():
                if self.directions.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = (master, name, pins)
                else:
                    loads[net].append((master, name, pins))
        for region in self.settings["regions"]:
            if "beside_port" in region:
                x0, y0, x1, y1 = self.beside_pin(region)
            elif "beside_macro" in region:
                x0, y0, x1, y1 = self.beside_macro(region)
            else:
                x0, x1 = self.bands[region["band"]]
                y0, y1 = self.core[1], self.core[3]
            if region.get("strip") == "south":
                y1 = self.stack_bottom
            elif region.get("strip") == "north":
                y0 = self.stack_top
            if "near" in region:
                span = [pin["position"] for pin in self.pins if pin["group"] == region["near"]]
                if not span:
                    raise FloorplanError(f"region {region['name']} is near pin group {region['near']}, which has no pins")
                y0 = max(self.core[1], snap_down(min(span) - region["margin"], 0.27, self.core[1]))
                y1 = min(self.core[3], snap_up(max(span) + region["margin"], 0.27, self.core[1]))
            members = []
            if "instances" in region:
                pattern = re.compile(region["instances"])
                members = [name for _, name, _ in flops if pattern.search(name)]
            elif "from_port" in region:
                port = region["from_port"]
                members = [name for master, name, pins in flops if self.behind_repeaters(pins.get("D"), drivers, port)]
            elif "to_port" in region:
                port = region["to_port"]
                members = [name for master, name, pins in flops if self.ahead_of_repeaters(pins, loads, port)]
            elif "beside_macro" in region:
                members = self.macro_registers(region, drivers, loads)
            if not members:
                raise FloorplanError(f"region {region['name']} finds no registers")
            self.regions.append({"name": region["name"], "box": (x0, y0, x1, y1), "instances": members})
        self.figures["region_registers"] = {region["name"]: len(region["instances"]) for region in self.regions}
        self.check_macro_regions()

    # a box on the core's edge, centred on one pin, rows deep
    def beside_pin(self, region):
        pins = [pin for pin in self.pins if pin["name"] == region["beside_port"]]
        if not pins:
            raise FloorplanError(f"region {region['name']} is beside port {region['beside_port']}, which has no pin")
        edge, position = pins[0]["edge"], pins[0]["position"]
        left, bottom, right, top = self.core
        half, depth = region["margin"], region["depth"]
        if edge in ("north", "south"):
            x0 = max(left, snap_down(position - half, 0.054, left))
            x1 = min(right, snap_up(position + half, 0.054, left))
            if edge == "south":
                return x0, bottom, x1, snap_up(bottom + depth, 0.27, bottom)
            return x0, snap_down(top - depth, 0.27, bottom), x1, top
        y0 = max(bottom, snap_down(position - half, 0.27, bottom))
        y1 = min(top, snap_up(position + half, 0.27, bottom))
        if edge == "west":
            return left, y0, snap_up(left + depth, 0.054, left), y1
        return snap_down(right - depth, 0.054, left), y0, right, y1

    # a box along the pins of one bus of a macro, just outside its keep-out
    def beside_macro(self, region):
        macro = self.macro_pins(region)
        pins = macro["pins"]
        keep = macro["keepout"]
        left, bottom, right, top = self.core
        depth, margin = region["depth"], region["margin"]
        low_x = min(box[0] for box in pins.values())
        high_x = max(box[2] for box in pins.values())
        low_y = min(box[1] for box in pins.values())
        high_y = max(box[3] for box in pins.values())
        body = macro["box"]
        if abs(low_x - body[0]) < 1e-6:
            x1 = snap_down(keep[0], 0.054, left)
            box = (snap_down(x1 - depth, 0.054, left), snap_down(low_y - margin, 0.27, bottom), x1, snap_up(high_y + margin, 0.27, bottom))
        elif abs(high_x - body[2]) < 1e-6:
            x0 = snap_up(keep[2], 0.054, left)
            box = (x0, snap_down(low_y - margin, 0.27, bottom), snap_up(x0 + depth, 0.054, left), snap_up(high_y + margin, 0.27, bottom))
        elif abs(low_y - body[1]) < 1e-6:
            y1 = snap_down(keep[1], 0.27, bottom)
            box = (snap_down(low_x - margin, 0.054, left), snap_down(y1 - depth, 0.27, bottom), snap_up(high_x + margin, 0.054, left), y1)
        elif abs(high_y - body[3]) < 1e-6:
            y0 = snap_up(keep[3], 0.27, bottom)
            box = (snap_down(low_x - margin, 0.054, left), y0, snap_up(high_x + margin, 0.054, left), snap_up(y0 + depth, 0.27, bottom))
        else:
            raise FloorplanError(f"region {region['name']}: pins {region['macro_pins']} of {macro['name']} are not on one edge")
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top:
            raise FloorplanError(f"region {region['name']} leaves the core")

        # every register in the box is within reach of its pin, measured in x plus y
        for pin, pin_box in pins.items():
            centre = ((pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2)
            farthest = max(abs(x - centre[0]) + abs(y - centre[1]) for x in (box[0], box[2]) for y in (box[1], box[3]))
            if farthest > region["reach"]:
                raise FloorplanError(f"region {region['name']} reaches {farthest:.2f} um from {macro['name']}/{pin}, limit {region['reach']}")
        return box

    # the placed macro, its keep-out and the shapes of the pins of one bus
    def macro_pins(self, region):
        name = region["beside_macro"]
        macro = next((m for m in self.macros if m["name"] == name), None)
        if macro is None:
            raise FloorplanError(f"region {region['name']} is beside macro {name}, which is not placed")
        width, height = self.sizes[macro["master"]]
        body = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if name == self.settings["sensor"]["instance"]:
            keepout = self.blockages[0]["box"]
        else:
            halo = self.settings["macros"]["halo"]
            keepout = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
        pattern = re.compile(rf"{re.escape(region['macro_pins'])}(\[\d+\])?")
        pins = {}
        for pin, (x0, y0, x1, y1) in self.shapes.get(macro["master"], {}).items():
            if not pattern.fullmatch(pin):
                continue
            if macro["orient"] == "MY":
                x0, x1 = width - x1, width - x0
            elif macro["orient"] != "R0":
                raise FloorplanError(f"macro {name} is turned {macro['orient']}")
            pins[pin] = (macro["x"] + x0, macro["y"] + y0, macro["x"] + x1, macro["y"] + y1)
        if not pins:
            raise FloorplanError(f"region {region['name']}: {macro['master']} has no pin {region['macro_pins']}")
        return {"name": name, "box": body, "keepout": keepout, "pins": pins}

    # registers whose output drives one of the pins, or whose D pin one of
    # them drives, through buffers and inverters
    def macro_registers(self, region, drivers, loads):
        name = region["beside_macro"]
        master, _, connections = next(item for item in self.instances if item[1] == name)
        members = []
        for pin in sorted(self.macro_pins(region)["pins"], key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)]):
            net = connections.get(pin)
            found = []
            if net is None:
                raise FloorplanError(f"region {region['name']}: {name}/{pin} is not connected")
            if self.directions[master].get(pin) == "INPUT":
                for _ in range(4):
                    driver = drivers.get(net)
                    if driver is None:
                        break
                    if re.match(r"(DFF|SDF)", driver[0]):
                        found.append(driver[1])
                        break
                    if not self.is_repeater(driver[0]):
                        break
                    net = driver[2].get("A")
            else:
                nets = [net]
                for _ in range(4):
                    found += [load[1] for net in nets for load in loads.get(net, []) if re.match(r"(DFF|SDF)", load[0]) and load[2].get("D") == net]
                    nets = [load[2].get("Y") for net in nets for load in loads.get(net, []) if self.is_repeater(load[0])]
                    nets = [net for net in nets if net]
            if not found:
                raise FloorplanError(f"region {region['name']}: {name}/{pin} reaches no register")
            members += [member for member in found if member not in members]
        return members

    # boxes beside a macro stay clear of every macro's halo, the blockages and the other regions
    def check_macro_regions(self):
        halo = self.settings["macros"]["halo"]
        obstacles = [(macro["name"], (macro["x"] - halo, macro["y"] - halo, macro["x"] + self.sizes[macro["master"]][0] + halo,
                                      macro["y"] + self.sizes[macro["master"]][1] + halo))
                     for macro in self.macros if macro["name"] != self.settings["sensor"]["instance"]]
        obstacles += [("a placement blockage", blockage["box"]) for blockage in self.blockages if blockage["kind"] == "placement"]
        obstacles += [(f"region {region['name']}", region["box"]) for region in self.regions]
        for region, settings in zip(self.regions, self.settings["regions"]):
            if "beside_macro" not in settings:
                continue
            box = region["box"]
            for name, other in obstacles:
                if other is box:
                    continue
                if box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6:
                    raise FloorplanError(f"region {region['name']} overlaps {name}")

    def is_repeater(self, master):
        return re.match(r"(BUF|INV|HB)", master) is not None

    def behind_repeaters(self, net, drivers, port):
        for _ in range(4):
            if net is None:
                return False
            if re.fullmatch(rf"{re.escape(port)}\[\d+\]|{re.escape(port)}", net):
                return True
            driver = drivers.get(net)
            if driver is None or not self.is_repeater(driver[0]):
                return False
            net = driver[2].get("A")
        return False

    def ahead_of_repeaters(self, pins, loads, port):
        nets = [net for pin, net in pins.items() if pin in ("Q", "QN")]
        for _ in range(4):
            if any(re.fullmatch(rf"{re.escape(port)}\[\d+\]|{re.escape(port)}", net) for net in nets):
                return True
            nets = [load[2].get("Y") for net in nets for load in loads.get(net, []) if self.is_repeater(load[0])]
            nets = [net for net in nets if net]
        return False

    def landmark(self, edge, name):
        if edge in ("west", "east") and name == "stack":
            return (self.stack_bottom + self.stack_top) / 2
        if edge in ("north", "south") and name in self.bands:
            low, high = self.bands[name]
            return (low + high) / 2
        raise FloorplanError(f"no landmark {name} on the {edge} edge")

    def place_pins(self, ports, tracks, straps):
        placed = {}
        spans = {edge: [] for edge in EDGES}
        for group in self.settings["pins"]:
            bits = [bit for port in group["ports"] for bit in port_bits(ports, port)]
            edge, layer, pitch = group["edge"], group["layer"], group["pitch"]
            track = tracks[layer]
            vertical_edge = edge in ("west", "east")
            offset, step = (track["y_offset"], track["y_pitch"]) if vertical_edge else (track["x_offset"], track["x_pitch"])
            centre = self.landmark(edge, group["at"]) + group["offset"]
            limit = self.die[3] if vertical_edge else self.die[2]

            if group.get("between_straps"):
                positions = self.between_straps(centre, len(bits), pitch, offset, step, straps)
            else:
                first = snap_down(centre - pitch * (len(bits) - 1) / 2, step, offset)
                positions = [first + index * snap_up(pitch, step) for index in range(len(bits))]
            if positions[0] < self.core[0] or positions[-1] > limit - self.core[0]:
                raise FloorplanError(f"pin group {group['name']} runs off the {edge} edge")
            for low, high, other in spans[edge]:
                if positions[0] <= high and low <= positions[-1]:
                    raise FloorplanError(f"pin groups {group['name']} and {other} overlap on the {edge} edge")
            spans[edge].append((positions[0], positions[-1], group["name"]))

            for bit, position in zip(bits, positions):
                if bit in placed:
                    raise FloorplanError(f"{bit} is in groups {placed[bit]} and {group['name']}")
                placed[bit] = group["name"]
                self.pins.append({"name": bit, "group": group["name"], "edge": edge, "layer": layer, "position": position})

        every = [bit for port in ports for bit in port_bits(ports, port)]
        unplaced = [bit for bit in every if bit not in placed]
        if unplaced:
            raise FloorplanError(f"ports with no pin group: {' '.join(unplaced[:10])}")

    def between_straps(self, centre, count, pitch, offset, step, straps):
        # tracks clear of the strap pairs by one pitch on each side
        pitch = snap_up(pitch, step)
        span_low = self.core[0] + straps["offset"]
        pair_width = 2 * straps["width"] + straps["spacing"]
        candidates = []
        position = snap_up(self.core[0], step, offset)
        while position < self.core[2]:
            phase = (position - span_low) % straps["pitch"]
            if pitch <= phase - pair_width and phase <= straps["pitch"] - pitch:
                candidates.append(position)
            position += pitch
        if len(candidates) < count:
            raise FloorplanError("too few tracks between the straps")
        nearest = min(range(len(candidates)), key=lambda index: abs(candidates[index] - centre))
        first = max(0, min(nearest - count // 2, len(candidates) - count))
        return candidates[first:first + count]

    def tcl(self):
        lines = [
            f"set die_area {{{' '.join(um(v) for v in self.die)}}}",
            f"set core_area {{{' '.join(um(v) for v in self.core)}}}",
            f"set row_halo {um(self.settings['macros']['halo'])}",
            f"set sensor_keepout {{{' '.join(um(v) for v in self.blockages[0]['box'])}}}",
            "",
            "proc place_floorplan_macros {} {",
        ]
        for macro in self.macros:
            lines.append(f"    place_macro -macro_name {{{macro['name']}}} -location {{{um(macro['x'])} {um(macro['y'])}}} -orientation {macro['orient']} -exact")
        lines += ["}", "", "proc place_floorplan_blockages {} {", "    set block [ord::get_db_block]", "    set tech [ord::get_db_tech]"]
        for blockage in self.blockages:
            box = " ".join(f"[ord::microns_to_dbu {um(v)}]" for v in blockage["box"])
            if blockage["kind"] == "placement":
                lines.append(f"    odb::dbBlockage_create $block {box}")
            else:
                lines.append(f"    odb::dbObstruction_create $block [$tech findLayer {blockage['layer']}] {box}")
        lines += ["}", "", "proc place_floorplan_pins {} {"]
        for pin in self.pins:
            die_w, die_h = self.die[2], self.die[3]
            vertical_layer = pin["edge"] in ("north", "south")
            if pin["edge"] == "west":
                location, size = (0.25, pin["position"]), "0.5 0.024"
            elif pin["edge"] == "east":
                location, size = (die_w - 0.25, pin["position"]), "0.5 0.024"
            elif pin["edge"] == "south":
                location, size = (pin["position"], 0.25), None
            else:
                location, size = (pin["position"], die_h - 0.25), None
            if vertical_layer:
                width = "0.032" if pin["layer"] == "M7" else "0.024"
                size = f"{width} 0.5"
            lines.append(f"    place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{um(location[0])} {um(location[1])}}} -pin_size {{{size}}}")
        lines += ["}", "", "proc place_floorplan_regions {} {", "    set block [ord::get_db_block]"]
        for region in self.regions:
            box = " ".join(f"[ord::microns_to_dbu {um(v)}]" for v in region["box"])
            lines += [
                f"    set region [odb::dbRegion_create $block {region['name']}]",
                "    $region setRegionType INCLUSIVE",
                f"    odb::dbBox_create $region {box}",
                "    foreach name {",
            ]
            lines += [f"        {{{name}}}" for name in region["instances"]]
            lines += ["    } {", "        $region addInst [$block findInst $name]", "    }"]
        lines += ["}", ""]
        return "\n".join(lines)

    def scan_tcl(self):
        scan = self.settings["scan"]
        swap = " ".join(f"{flop} {scan_flop}" for flop, scan_flop in scan["swap"].items())
        chains = " ".join(f"{{{clock} {count}}}" for clock, count in scan["chains"])
        return "\n".join([
            f"set scan_swap {{{swap}}}",
            f"set scan_chains {{{chains}}}",
            f"set scan_max_length {scan['max_length']}",
            f"set scan_reset_ports {{{' '.join(scan['reset_ports'])}}}",
            f"set scan_enable {scan['enable']}",
            "",
        ])

    def summary(self):
        return {
            "figures": self.figures,
            "die": self.die,
            "core": self.core,
            "bands": self.bands,
            "stack": [self.stack_bottom, self.bucket_bottom, self.stack_top],
            "macros": self.macros,
            "blockages": self.blockages,
            "pins": self.pins,
            "regions": [{"name": region["name"], "box": region["box"], "registers": len(region["instances"])} for region in self.regions],
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hie")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--settings", default=str(Path(__file__).with_name("floorplan.toml")))
    parser.add_argument("--pdn", default=str(Path(__file__).with_name("pdn.tcl")))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    platform = Path(args.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((platform / "lef").glob("fakeram*.lef")) + [Path(args.sensor_lef)]
    sizes, directions, shapes = read_lef(lefs)
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")

    try:
        straps = read_stripe(args.pdn, "M7")
        ports, instances = read_netlist(args.netlist, args.top)
        plan = Plan(settings, sizes, instances, directions, shapes)
        found = plan.find_macros()
        unknown = sorted({master for master, _, _ in instances if master not in sizes})
        if unknown:
            raise FloorplanError(f"cells with no LEF size: {' '.join(unknown[:10])}")
        cell_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in instances if master not in plan.macro_masters())
        plan.derive(cell_area)
        plan.place_macros(found)
        plan.place_pins(ports, tracks, straps)
        plan.place_regions()
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan_generated.tcl").write_text("# generated by flow/floorplan.py from flow/floorplan.toml and the netlist\n" + plan.tcl())
    (out / "scan_settings.tcl").write_text("# generated by flow/floorplan.py from flow/floorplan.toml\n" + plan.scan_tcl())
    (out / "floorplan.json").write_text(json.dumps(plan.summary(), indent=1) + "\n")
    for key, value in plan.figures.items():
        print(f"{key:20} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
