"""Readers for the LEF, DEF and Verilog netlist files that the own checks measure."""

import gzip
import re
from pathlib import Path


class Unreadable(Exception):
    """A file or a section that a check needs is missing or cannot be read."""


def platform_lefs(platform, sensor_lef):
    lef = Path(platform) / "lef"
    paths = [lef / "asap7_tech_1x_201209.lef"]
    paths += sorted(lef.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += sorted(lef.glob("fakeram*.lef"))
    paths.append(Path(sensor_lef))
    return paths


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# LEF

def read_lef(paths):
    """Masters with size, class and pins; layers in stack order with their widths; via layers."""
    masters = {}
    layers = []
    widths = {}
    vias = {}
    for path in paths:
        master = pin = layer = via = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = words[1]
                    masters[master] = {"size": None, "class": None, "pins": {}}
                elif master is None and key == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                elif master is None and key == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via is not None and key == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif layer is not None and key == "TYPE":
                    if words[1] in ("ROUTING", "CUT"):
                        layers.append(layer)
                elif layer is not None and key == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif key == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
                    elif master is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
                elif master is not None:
                    entry = masters[master]
                    if key == "SIZE":
                        entry["size"] = (float(words[1]), float(words[3]))
                    elif key == "CLASS" and pin is None:
                        entry["class"] = words[1]
                    elif key == "PIN":
                        pin = words[1]
                        entry["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif pin is not None and key == "DIRECTION":
                        entry["pins"][pin]["direction"] = words[1]
                    elif pin is not None and key == "USE":
                        entry["pins"][pin]["use"] = words[1]
    if not masters:
        raise Unreadable("the LEF files hold no macros")
    return {"masters": masters, "layers": layers, "widths": widths, "vias": vias}


def is_signal_pin(info):
    return info["use"] not in ("POWER", "GROUND")


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path, routes=None):
    """Die, rows, components, pins, blockages, vias and net connections of a DEF.

    With routes, a function of (net, layer, box) is called for every routed
    wire and via of a signal net, with the box in database units."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "vias": {}, "nets": {}, "sections": set()}
    section = None
    statement = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[:2] == ["END", "DESIGN"]:
                    design["sections"].add("END DESIGN")
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "VIAS", "SPECIALNETS"):
                    section = words[0]
                    design["sections"].add(section)
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                statement = []
                continue
            if section == "SPECIALNETS":
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                _component(design, text)
            elif section == "PINS":
                _pin(design, text)
            elif section == "BLOCKAGES":
                _blockage(design, text)
            elif section == "VIAS":
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                design["vias"][text.split()[1]] = list(layers.groups()) if layers else \
                    sorted(set(re.findall(r"\+ RECT (\S+)", text)))
            elif section == "NETS":
                _net(design, text, routes)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design["sections"]:
            raise Unreadable(f"{path} has no {needed} section")
    if "END DESIGN" not in design["sections"]:
        raise Unreadable(f"{path} is cut short, with no END DESIGN")
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return design


def _component(design, text):
    words = text.split()
    name, master = words[1], words[2]
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if place:
        status, x, y, orient = place.groups()
        design["components"][name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
    else:
        design["components"][name] = {"master": master, "status": "UNPLACED"}


def _pin(design, text):
    name = text.split()[1]
    pin = {"direction": "INPUT", "use": "SIGNAL", "net": None}
    for key, pattern in (("net", r"\+ NET (\S+)"), ("direction", r"\+ DIRECTION (\S+)"), ("use", r"\+ USE (\S+)")):
        found = re.search(pattern, text)
        if found:
            pin[key] = found.group(1)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    if layer and place:
        x, y = int(place.group(2)), int(place.group(3))
        shape = [int(value) for value in layer.groups()[1:]]
        pin["layer"] = layer.group(1)
        pin["x"], pin["y"] = x, y
        pin["box"] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
    design["pins"][name] = pin


def _blockage(design, text):
    layer = re.search(r"- LAYER (\S+)", text)
    kind = "routing" if layer else ("placement" if "PLACEMENT" in text else "other")
    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        values = [int(value) for value in box]
        design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None,
                                    "box": (min(values[0], values[2]), min(values[1], values[3]),
                                            max(values[0], values[2]), max(values[1], values[3]))})


def _net(design, text, routes):
    head, _, rest = text.partition(" + ")
    name = head.split()[1]
    design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if routes is None or "ROUTED" not in rest:
        return
    use = re.search(r"\+ USE (\S+)", text)
    if use and use.group(1) in ("POWER", "GROUND"):
        return
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", rest)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        tail = part
        for match in POINT.finditer(part):
            x, y = match.groups()
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            tail = part[match.end():]
        if not points:
            continue
        if len(points) >= 2:
            for start, end in zip(points, points[1:]):
                routes(name, layer, (min(start[0], end[0]), min(start[1], end[1]),
                                     max(start[0], end[0]), max(start[1], end[1])))
        else:
            routes(name, layer, (points[0][0], points[0][1], points[0][0], points[0][1]))
        via = tail.split()[0] if tail.split() else None
        if via and via not in ("+", ";") and not via.startswith("("):
            routes(name, "via:" + via, (points[-1][0], points[-1][1], points[-1][0], points[-1][1]))


def component_box(design, lef, name):
    info = design["components"][name]
    width, height = lef["masters"][info["master"]]["size"]
    width, height = round(width * design["units"]), round(height * design["units"])
    if info["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (info["x"], info["y"], info["x"] + width, info["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Verilog netlist

def _identifier(text, start):
    if text[start] == "\\":
        end = start
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[start:end], end
    match = re.compile(r"[A-Za-z_][\w$]*(?:\s*\[\d+\])?").match(text, start)
    if not match:
        return None, start
    return re.sub(r"\s+", "", match.group(0)), match.end()


def read_netlist(path):
    """Ports with directions and widths, and each instance's master and pin nets.

    Escaped names keep their backslash. A pin tied to a constant has the net
    1'b0 or 1'b1; a pin on a bus concatenation is left out, which only macros
    have."""
    with open_text(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module or not re.search(r"\bendmodule\b", text):
        raise Unreadable(f"{path} holds no whole module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\b\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if port:
                msb, lsb = (int(value) for value in re.findall(r"\d+", width)) if width else (None, None)
                ports[port] = {"direction": direction, "msb": msb, "lsb": lsb}
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        aliases[left.strip()] = right.strip()
    instances = {}
    body = text[module.end():]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule", "reg"):
            continue
        master, position = _identifier(statement, 0)
        if master is None:
            continue
        while position < len(statement) and statement[position].isspace():
            position += 1
        name, position = _identifier(statement, position)
        if name is None or "(" not in statement[position:]:
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^(){},])*?)\s*\)", statement):
            value = value.strip()
            if value:
                pins[pin] = value
        instances[name] = {"master": master, "pins": pins}
    if not instances:
        raise Unreadable(f"{path} has no instances")
    return {"top": module.group(1), "ports": ports, "instances": instances, "aliases": aliases}


def port_bits(netlist):
    bits = {}
    for port, info in netlist["ports"].items():
        if info["msb"] is None:
            bits[port] = info["direction"]
        else:
            for index in range(min(info["msb"], info["lsb"]), max(info["msb"], info["lsb"]) + 1):
                bits[f"{port}[{index}]"] = info["direction"]
    return bits


def cell_base(master):
    match = re.match(r"^(.+)_ASAP7_75t_([A-Z]+)$", master)
    return (match.group(1), match.group(2)) if match else (master, None)


def read_toml(path):
    import tomllib
    if not Path(path).is_file():
        raise Unreadable(f"{path} does not exist")
    return tomllib.loads(Path(path).read_text())

