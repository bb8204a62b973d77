#!/usr/bin/env python3
"""Checks of the hand-off views against the final layout and the sign-off run."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, open_text

MACRO_MASTERS = re.compile(r"^(fakeram.*|thermal_sensor)$")

# A model's slack at a port may differ from flat timing by this much either
# way. The model holds each pin's own wire as a lumped capacitance, which the
# parent's driver sees without the wire's resistance, so ports behind long
# wires differ by a few picoseconds. A model built with the clock port's
# driving cell, or timed without the block's derates on its clock-to-output
# arcs, is 20 to 40 ps off.
LIBERTY_TOLERANCE_PS = 5.0

# The plain SDC read back against the sign-off run's own reading. Both time
# the same netlist and extraction, and the SDC is written from the same DEF,
# libraries and timer, so each budget takes the same reference register. The
# remaining difference is the rounding of the written values and of the
# timer's arrivals between the DEF and the Verilog netlist.
SDC_TOLERANCE_PS = 1.0

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "set_operating_conditions",
    "set_wire_load_mode", "set_wire_load_model", "set_ideal_network", "set_clock_sense",
    "set_sense", "set_data_check", "set_min_pulse_width", "group_path", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_max_area", "set_fanout_load", "set_port_fanout_number",
    "set_resistance", "set_drive", "set_max_time_borrow", "set_max_dynamic_power",
    "set_max_leakage_power", "set_propagated_clock", "set_input_delay", "set_hierarchy_separator",
}


class Failed(Exception):
    pass


def report(name, problems, lines, total=None):
    for line in lines:
        print(line)
    if problems:
        for problem in problems:
            print(f"{name}: {problem}")
        print(f"{name}: FAIL, {total or len(problems)} problem(s)")
        return 1
    print(f"{name}: pass")
    return 0


# final DEF: die, pins, macro instances and the layers that wires use

def read_def_outline(path, want_layers=False, want_macros=False):
    design = {"units": None, "die": None, "pins": {}, "macros": {}, "layers": set()}
    section = None
    statement = []
    layer_word = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+|Pad)\b")
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    design["complete"] = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    _def_pin(design, " ".join(statement))
                    statement = []
            elif section == "COMPONENTS" and want_macros and words[0] == "-":
                if MACRO_MASTERS.match(words[2]):
                    design["macros"].setdefault(words[2], []).append(words[1])
            elif section in ("NETS", "SPECIALNETS") and want_layers:
                for found in layer_word.finditer(stripped):
                    design["layers"].add(found.group(1))
    if design["units"] is None or design["die"] is None or not design["pins"] or not design.get("complete"):
        raise Unreadable(f"{path} has no UNITS, DIEAREA, PINS or END DESIGN")
    return design


def _def_pin(design, text):
    name = text.split()[1]
    use = re.search(r"\+ USE (\S+)", text)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not place:
        raise Unreadable(f"pin {name} is not placed")
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient != "N":
        raise Unreadable(f"pin {name} has orientation {orient}, which this check does not turn")
    shapes = []
    for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x0, y0, x1, y1 = (int(value) for value in box)
        shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    design["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                            "direction": direction.group(1) if direction else "INPUT", "shapes": shapes}


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


# LEF abstract, as the layout tool placed it in an empty top

def check_lef(args):
    design = read_def_outline(args.def_path, want_layers=True)
    units = design["units"]
    die = design["die"]
    size = None
    offset = (0, 0)
    shapes = {}
    kinds = {}
    obstructions = {}
    with open(args.dump) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "offset":
                offset = (int(row[1]), int(row[2]))
            elif row[0] == "size":
                size = (int(row[1]), int(row[2]))
            elif row[0] == "pin":
                name, use, direction, layer = row[1:5]
                box = tuple(int(value) for value in row[5:9])
                shapes.setdefault(name, set()).add((layer, (box[0] - offset[0], box[1] - offset[1],
                                                            box[2] - offset[0], box[3] - offset[1])))
                kinds[name] = (use, direction)
            elif row[0] == "obs":
                box = tuple(int(value) for value in row[2:6])
                obstructions.setdefault(row[1], []).append((box[0] - offset[0], box[1] - offset[1],
                                                            box[2] - offset[0], box[3] - offset[1]))
    problems = []
    lines = []
    if size is None:
        raise Unreadable(f"{args.dump} holds no size of the block")
    die_size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"lef: size {size[0] / units:.3f} x {size[1] / units:.3f} um, "
                 f"final DEF die {die_size[0] / units:.3f} x {die_size[1] / units:.3f} um")
    if size != die_size:
        problems.append("the abstract's size is not the die's")

    # every pin of the final layout, at its position and layer
    missing = [name for name in design["pins"] if name not in shapes]
    extra = [name for name in shapes if name not in design["pins"]]
    if missing:
        problems.append(f"{len(missing)} pins of the DEF are not in the abstract, such as {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} pins of the abstract are not in the DEF, such as {extra[:3]}")
    moved = []
    first_by_edge = {}
    for name, pin in sorted(design["pins"].items()):
        if name not in shapes:
            continue
        expected = set(pin["shapes"])
        if expected != shapes[name]:
            moved.append(name)
        want_use = {"POWER": "POWER", "GROUND": "GROUND"}.get(pin["use"], "SIGNAL")
        if kinds[name][0] != want_use:
            problems.append(f"{name} is {kinds[name][0]} in the abstract and {pin['use']} in the DEF")
        if want_use == "SIGNAL":
            layer, box = pin["shapes"][0]
            edge = edge_of(box, die)
            if edge not in first_by_edge or name in args.show:
                first_by_edge[edge] = name
    if moved:
        problems.append(f"{len(moved)} pins differ in layer or position, such as {moved[:3]}")
    for edge in ("west", "south", "east", "north"):
        name = first_by_edge.get(edge)
        if name is None:
            problems.append(f"no signal pin on the {edge} edge")
            continue
        layer, box = design["pins"][name]["shapes"][0]
        got = sorted(shapes[name])[0]
        verdict = "same" if set(design["pins"][name]["shapes"]) == shapes[name] else "DIFFERENT"
        lines.append(f"lef: {edge:5} {name}: DEF {layer} ({box[0] / units:.3f}, {box[1] / units:.3f}) "
                     f"({box[2] / units:.3f}, {box[3] / units:.3f}), abstract {got[0]} "
                     f"({got[1][0] / units:.3f}, {got[1][1] / units:.3f}) ({got[1][2] / units:.3f}, "
                     f"{got[1][3] / units:.3f}): {verdict}")
    supplies = sorted(name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if not supplies:
        problems.append("the DEF has no supply pins")
    for name in supplies:
        count = len(shapes.get(name, ()))
        lines.append(f"lef: supply {name} {kinds.get(name, ('absent',))[0]}, {count} shapes on "
                     f"{', '.join(sorted({layer for layer, _ in shapes.get(name, ())}))}")

    # every metal that the block uses is closed over the whole die
    used = sorted(design["layers"], key=lambda layer: (len(layer), layer))
    lines.append(f"lef: layers with wires in the DEF: {' '.join(used)}")
    for layer in used:
        if not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]
                   for box in obstructions.get(layer, [])):
            problems.append(f"{layer} carries wires of the block but the abstract does not obstruct it over the die")
    return report("lef", problems, lines)


# GDS: the block's top and the macros that integration fills in

def check_gds(args):
    import klayout.db as kdb
    design = read_def_outline(args.def_path, want_macros=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    problems = []
    lines = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells are {tops}, not {args.top} alone")
        return report("gds", problems, lines)
    top = layout.cell(args.top)
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    lines.append(f"gds: top {args.top}, {layout.cells()} cells, drawn outline ({outline[0]:.3f}, {outline[1]:.3f}) "
                 f"({outline[2]:.3f}, {outline[3]:.3f}) um, die ({die[0]:.3f}, {die[1]:.3f}) ({die[2]:.3f}, {die[3]:.3f}) um")
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        problems.append("the drawn outline of the top is not the die of the DEF")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    expected = sorted(design["macros"])
    lines.append(f"gds: empty cells {' '.join(empty)}")
    if empty != expected:
        problems.append(f"empty cells {empty} are not the macros of the DEF {expected}")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in design["macros"]:
            counts[name] = counts.get(name, 0) + instance.size()
    for master, names in sorted(design["macros"].items()):
        got = counts.get(master, 0)
        lines.append(f"gds: {master}: {got} placed in the GDS, {len(names)} in the DEF")
        if got != len(names):
            problems.append(f"{master} is placed {got} times in the GDS and {len(names)} in the DEF")
    return report("gds", problems, lines)


# Liberty: a wrapper timed with the model against the flat layout

def read_port_table(path):
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            table[row["port"]] = row
    if not table:
        raise Unreadable(f"{path} has no ports")
    return table


def slack(row, key):
    value = row.get(key, "")
    return None if value in ("", "none", "inf") else float(value)


def check_liberty(args):
    flat = read_port_table(args.flat)
    model = read_port_table(args.model)
    problems = []
    lines = []
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    for port, row in sorted(flat.items()):
        if row["direction"] == "clock":
            continue
        other = model.get(port)
        if other is None:
            problems.append(f"{port} is not a port of the wrapper")
            continue
        for check in ("setup", "hold"):
            a, b = slack(row, check), slack(other, check)
            if a is None and b is None:
                continue
            if a is None or b is None:
                problems.append(f"{port} {check}: timed in only one of flat ({a}) and model ({b})")
                continue
            compared += 1
            difference = b - a
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > args.tolerance:
                problems.append(f"{port} {check}: model {b:.1f} ps, flat {a:.1f} ps, {difference:+.1f} ps")
    lines.append(f"liberty {args.corner}: {compared} port checks compared, model within {args.tolerance:.1f} ps "
                 f"of flat slack either way")
    for check, (difference, port) in worst.items():
        lines.append(f"liberty {args.corner}: largest {check} difference {difference:+.1f} ps (model minus flat), at {port}")
    if compared == 0:
        problems.append("no port was timed in both")
    total = len(problems)
    if total > 20:
        problems = problems[:20] + [f"and {total - 20} more"]
    return report(f"liberty {args.corner}", problems, lines, total)


# SDC: plain text that any timer reads, and the slack it gives

def check_sdc_plain(args):
    problems = []
    lines = []
    for path in args.sdc:
        text = Path(path).read_text()
        commands = 0
        statement = ""
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#") and not statement:
                continue
            statement += line.rstrip("\\") + " "
            if line.endswith("\\"):
                continue
            words = statement.split()
            statement = ""
            if not words:
                continue
            commands += 1
            if words[0] not in SDC_COMMANDS:
                problems.append(f"{path}:{number}: '{words[0]}' is not an SDC command")
            body = " ".join(words)
            if "$" in re.sub(r"\{[^{}]*\}", "", body):
                problems.append(f"{path}:{number}: a Tcl variable outside braces")
            for word in ("expr", "source", "proc", "at_mean_arrival", "mean_clock_arrival"):
                if re.search(rf"\[\s*{word}\b|^{word}\b", body):
                    problems.append(f"{path}:{number}: '{word}' is not plain SDC")
        ports = len(re.findall(r"^set_(?:input|output)_delay\s+-?\d", text, re.M))
        lines.append(f"sdc: {path}: {commands} commands, {ports} port delays with numbers")
        if ports == 0:
            problems.append(f"{path} sets no port delay as a number")
    return report("sdc plain", problems, lines)


def check_sdc_slack(args):
    figures = json.loads(Path(args.signoff).read_text())["figures"]
    problems = []
    lines = []
    for path in args.figures:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if not rows:
            raise Unreadable(f"{path} is empty")
        for row in rows:
            mode, corner = row["mode"], row["corner"].upper()
            untimed = int(row.get("untimed", 0))
            lines.append(f"sdc {mode} {corner}: {untimed} endpoints without a check in the timer alone")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    problems.append(f"the sign-off report has no {key}")
                    continue
                signoff = figures[key] * 1000.0
                got = float(row[check])
                difference = got - signoff
                lines.append(f"sdc {mode} {corner} {check}: {got:.2f} ps read back, {signoff:.2f} ps at sign-off, "
                             f"{difference:+.2f} ps")
                if abs(difference) > args.tolerance:
                    problems.append(f"{mode} {corner} {check} is {difference:+.2f} ps off the sign-off figure, "
                                    f"with {untimed} endpoints untimed")
    return report("sdc slack", problems, lines)


def write_wrapper(args):
    text = Path(args.netlist).read_text()
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", text, re.M)
    if not ports:
        raise Unreadable(f"{args.netlist} declares no ports")
    names = [name for _, _, name in ports]
    lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_{args.top} (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"wrapper: {len(ports)} ports of {args.top}")
    return 0


# manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(args):
    manifest = json.loads(Path(args.manifest).read_text())
    root = Path(args.manifest).parent
    problems = []
    lines = [f"manifest: {len(manifest['views'])} views from commit {manifest['commit']}"]
    for view in manifest["views"]:
        path = root / view["file"]
        if not path.is_file():
            problems.append(f"{view['file']} is missing")
            continue
        if path.stat().st_size != view["bytes"] or sha256(path) != view["sha256"]:
            problems.append(f"{view['file']} is not the file that the manifest lists")
    for kind in args.require:
        if not any(view["kind"] == kind for view in manifest["views"]):
            problems.append(f"no view of kind {kind}")
    return report("manifest", problems, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the final DEF")
    lef.add_argument("--dump", required=True, help="pins and obstructions that the layout tool read")
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--show", nargs="*", default=[], help="pins to show for their edge")

    gds = commands.add_parser("gds", help="top cell and empty macro cells against the final DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_path", required=True)
    gds.add_argument("--top", default="hie")

    liberty = commands.add_parser("liberty", help="wrapper timed on the model against flat timing")
    liberty.add_argument("--flat", required=True)
    liberty.add_argument("--model", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--tolerance", type=float, default=LIBERTY_TOLERANCE_PS)

    plain = commands.add_parser("sdc-plain", help="SDC commands only, with numbers")
    plain.add_argument("sdc", nargs="+")

    sdc = commands.add_parser("sdc-slack", help="slack of the plain SDC against sign-off")
    sdc.add_argument("--figures", nargs="+", required=True)
    sdc.add_argument("--signoff", required=True)
    sdc.add_argument("--tolerance", type=float, default=SDC_TOLERANCE_PS)

    manifest = commands.add_parser("manifest", help="files, sizes and checksums")
    manifest.add_argument("--manifest", required=True)
    manifest.add_argument("--require", nargs="*", default=[])

    wrapper = commands.add_parser("wrapper", help="write a top that holds the block alone")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("--top", default="hie")

    args = parser.parse_args()
    check = {"wrapper": write_wrapper, "lef": check_lef, "gds": check_gds, "liberty": check_liberty, "sdc-plain": check_sdc_plain,
             "sdc-slack": check_sdc_slack, "manifest": check_manifest}[args.command]
    try:
        return check(args)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"{args.command}: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
