#!/usr/bin/env python3
"""Writes doc/integration_tables.rst, the generated tables of doc/integration.rst.

The tables come from one layout and its runs: pins by edge from the final
DEF, clock arrivals, slack, power and drop from the sign-off report.json, the
spread of clock arrivals from the own clock-tree check, chain lengths from the
scan stitch, and the read-back and model figures from the view checks. Run it
again on the closing run to refresh every figure:

    python3 doc/integration_tables.py --def build/pnr/hie_final.def \\
        --signoff build/signoff-full --own build/own-checks \\
        --chains build/pnr/scan_chains.txt --checks build/pnr/views_check \\
        --run "closing run" --out doc/integration_tables.rst
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff" / "scripts"))
from view_checks import edge_of, read_def_outline

EDGES = ("west", "south", "east", "north")
CORNERS = ("SS", "TT", "FF")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pin_rows(design):
    units = design["units"]
    die = design["die"]
    buses = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        base, bit = bus_of(name)
        entry = buses.setdefault((edge, base), {"bits": [], "layers": set(), "along": [],
                                                "direction": pin["direction"]})
        entry["bits"].append(bit)
        entry["layers"].add(layer)
        entry["along"].append(along / units)
    rows = []
    counts = {}
    for (edge, base), entry in sorted(buses.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["along"]))):
        bits = [bit for bit in entry["bits"] if bit is not None]
        name = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(entry["direction"], entry["direction"].lower())
        span = f"{min(entry['along']):.3f}" if len(entry["along"]) == 1 else \
            f"{min(entry['along']):.3f} to {max(entry['along']):.3f}"
        rows.append([edge, name, direction, " ".join(sorted(entry["layers"])), span])
        counts[edge] = counts.get(edge, 0) + len(entry["along"])
    return rows, counts


def supply_rows(design):
    units = design["units"]
    rows = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = [box for _, box in pin["shapes"]]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        centres = sorted((box[0] + box[2]) / 2 / units for box in boxes)
        width = (boxes[0][2] - boxes[0][0]) / units
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        rows.append([f"``{name}``", pin["use"].lower(), " ".join(layers), str(len(boxes)), f"{width:.3f}",
                     f"{pitch:.2f}", f"{centres[0]:.3f} to {centres[-1]:.3f}",
                     f"{boxes[0][1] / units:.3f} to {boxes[0][3] / units:.3f}"])
    return rows


def read_clock_spread(path):
    spread = {}
    if path is None or not Path(path).is_file():
        return spread
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] in CORNERS and re.match(r"^\d", words[2]):
            spread[(words[0], words[1])] = (float(words[3]), float(words[4]), float(words[5]))
    return spread


def reference_rows(folder):
    """Each budget's reference register and its clock arrivals, from the functional read-back."""
    rows = []
    for corner in ("ss", "tt", "ff"):
        log = Path(folder) / f"timing_func_{corner}.log" if folder else None
        if log is None or not log.is_file():
            continue
        for line in log.read_text().splitlines():
            found = re.match(r"^views: (\S+) counts from (\S+), late (\S+) ps, early (\S+) ps", line)
            if found:
                clock, register, late, early = found.groups()
                rows.append([corner.upper(), f"``{clock}``", f"``{register}``", late, early])
    order = {"clk": 0, "hclk": 1, "sns_clk": 2}
    rows.sort(key=lambda row: (CORNERS.index(row[0]), order.get(row[1].strip("`"), 3)))
    return rows or [["all", "", "not read on this layout", "", ""]]


def view_rows(folder):
    """Read-back slack and the model's largest differences, from the check logs."""
    rows = []
    folder = Path(folder) if folder else None
    if folder is None or not (folder / "sdc_slack.log").is_file():
        return [["all", "not run on this layout"]]
    for line in (folder / "sdc_slack.log").read_text().splitlines():
        found = re.match(r"^sdc (\w+) (\w+): (\d+) endpoints without a check", line)
        if found:
            rows.append([f"SDC read back, {found.group(1)} {found.group(2)} endpoints untimed", found.group(3)])
        found = re.match(r"^sdc (\w+) (\w+) (setup|hold): (\S+) ps read back, (\S+) ps at sign-off, (\S+) ps$", line)
        if found:
            mode, corner, check, got, signoff, difference = found.groups()
            rows.append([f"SDC read back, {mode} {corner} {check}", f"{float(got):+.2f} ps, sign-off "
                         f"{float(signoff):+.2f} ps, {difference} ps"])
    for corner in ("ss", "tt", "ff"):
        log = folder / f"liberty_{corner}.log"
        if not log.is_file():
            continue
        for line in log.read_text().splitlines():
            found = re.match(r"^liberty \w+: (\d+) port checks compared", line)
            if found:
                rows.append([f"model {corner.upper()}, ports compared", found.group(1)])
            found = re.match(r"^liberty \w+: largest (setup|hold) difference (\S+) ps \(model minus flat\), at (\S+)", line)
            if found:
                check, difference, port = found.groups()
                rows.append([f"model {corner.upper()}, largest {check} difference", f"{difference} ps at ``{port}``"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run, with report.json")
    parser.add_argument("--own", help="folder of the own checks on the same layout, with clock_tree.log")
    parser.add_argument("--chains", required=True, help="scan chains as the stitch wrote them")
    parser.add_argument("--checks", help="folder of the view checks on the same layout (make views-check)")
    parser.add_argument("--run", required=True, help="name of the run, as the tables cite it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def_outline(args.def_path)
    figures = json.loads((Path(args.signoff) / "report.json").read_text())["figures"]
    spread = read_clock_spread(Path(args.own) / "clock_tree.log" if args.own else None)
    units = design["units"]
    die = design["die"]
    out = [".. Generated by doc/integration_tables.py from the final DEF, the sign-off report,",
           f".. the own checks and the view checks of the {args.run}.",
           ".. Edit the generator, not this file.", ""]

    out += [".. table: outline", ""]
    pins, counts = pin_rows(design)
    out += table(["figure", "value"], [
        ["die", f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, origin (0, 0)"],
        ["core", f"{figures['core_width_um']:.3f} x {figures['core_height_um']:.3f} um"],
        ["signal pins", ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in EDGES)],
        ["run", args.run],
    ])

    out += [".. table: pins", ""]
    out += table(["edge", "port", "dir", "layer", "position along the edge (um)"], pins, widths=[10, 30, 8, 10, 30])

    out += [".. table: supply", ""]
    out += table(["pin", "use", "layer", "straps", "width (um)", "pitch (um)", "x of centres (um)", "y (um)"],
                 supply_rows(design))

    out += [".. table: clocks", ""]
    rows = []
    for clock in ("clk", "hclk", "sns_clk"):
        row = [f"``{clock}``"]
        for corner in CORNERS:
            value = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            row.append("" if value is None else f"{value * 1000:.1f}")
        for corner in ("SS", "FF"):
            low, high, skew = spread.get((corner, clock), (None, None, None))
            row.append("" if low is None else f"{low:.1f} to {high:.1f}")
        rows.append(row)
    out += table(["clock", "mean SS (ps)", "mean TT (ps)", "mean FF (ps)", "range SS (ps)", "range FF (ps)"], rows)

    out += [".. table: slack", ""]
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            rows.append([mode, corner, f"{figures[f'setup_slack_{mode}_{corner}_ns'] * 1000:+.1f}",
                         f"{figures[f'hold_slack_{mode}_{corner}_ns'] * 1000:+.1f}"])
    out += table(["mode", "corner", "setup slack (ps)", "hold slack (ps)"], rows)

    out += [".. table: power", ""]
    out += table(["figure", "value"], [
        ["power, TT", f"{figures['power_mw']:.1f} mW over a workload of {figures['workload_ns']:.0f} ns"],
        ["of it SRAM and sensor views", f"{figures['macro_power_mw']:.1f} mW"],
        ["of it clock network", f"{figures['clock_power_mw']:.1f} mW"],
        ["leakage, TT", f"{figures['leakage_power_mw']:.1f} mW"],
        ["worst static drop", f"{figures['ir_drop_mv']:.1f} mV, {figures['ir_drop_pct']:.2f}% of the supply"],
    ])

    chains = [line.split() for line in Path(args.chains).read_text().splitlines() if line.strip()]
    out += [".. table: chains", ""]
    rows = []
    for clock in ("clk", "hclk", "sns_clk"):
        own = [chain for chain in chains if chain[1] == clock]
        if not own:
            continue
        indices = [int(chain[0]) for chain in own]
        lengths = [int(chain[2]) for chain in own]
        ports = f"{min(indices)} to {max(indices)}" if len(own) > 1 else str(indices[0])
        rows.append([f"``{clock}``", str(len(own)), ports, f"{min(lengths)} to {max(lengths)}" if len(own) > 1 else str(lengths[0]),
                     str(sum(lengths))])
    out += table(["clock", "chains", "bits of scan_in and scan_out", "flops a chain", "flops"], rows)

    out += [".. table: references", ""]
    out += table(["corner", "clock", "reference register", "late (ps)", "early (ps)"], reference_rows(args.checks))

    out += [".. table: views", ""]
    out += table(["view check", "figure"], view_rows(args.checks))

    out += [".. table: end"]
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"integration tables: {len(pins)} port rows, {len(chains)} chains, from {args.run}")


if __name__ == "__main__":
    main()
