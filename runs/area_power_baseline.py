#!/usr/bin/env python3
"""Cells, repair roots, clock gates and power of a finished layout build, by cause."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "signoff" / "scripts"))
from repair_cells import REPEATER, SYNTHESIZED, TREE, Netlist, bus_pins
from views import Unreadable, cell_base, platform_lefs, read_lef, read_netlist

STAGES = ("1_floorplan", "2_pdn", "3_scan", "4_gpl", "5_stitch", "6_resize", "7_dpl", "8_cts", "8_order",
          "9_repair", "10_grt", "11_route", "12_fill", "13_final")
PREFIXES = ("clkbuf_leaf", "clkbuf", "hold", "rebuffer", "remap", "load_slew", "input", "output")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_PORTS = ("clk", "hclk", "sns_clk")
SINK_BINS = ((1, "1"), (4, "2 to 4"), (16, "5 to 16"), (64, "17 to 64"), (256, "65 to 256"), (None, "over 256"))


def cause(name, master):
    """The group of a standard cell, by its master and the name that its step gave it."""
    if PHYSICAL.match(master):
        return "physical"
    if master.startswith("TIE"):
        return "tie"
    if REGISTER.match(master):
        return "register"
    if master.startswith("ICG"):
        return "gate" if name.endswith("u_icg") else "gate copy"
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix
    return "synthesized"


def stage_lists(build, lists, layout_tool):
    """One list of cells a stage database, written by stage_cells.tcl unless already there."""
    lists.mkdir(parents=True, exist_ok=True)
    found = {}
    for stage in STAGES:
        database = build / "pnr" / f"{stage}.odb"
        target = lists / f"{stage}.tsv"
        if not target.exists() or target.stat().st_mtime < database.stat().st_mtime:
            if not layout_tool:
                raise Unreadable(f"{target} is missing, and no --layout-tool was given to write it")
            environment = {"STAGE_DB": str(database), "STAGE_CELLS": str(target)}
            command = layout_tool.split() + ["-threads", "4", "-exit", str(HERE / "stage_cells.tcl")]
            result = subprocess.run(command, env={**os.environ, **environment},
                                    capture_output=True, text=True)
            if result.returncode or not target.exists():
                raise Unreadable(f"{database} could not be listed: {result.stdout[-400:]}")
        cells = {}
        for line in target.read_text().splitlines():
            name, master, area = line.split("\t")
            cells[name] = (master, float(area), cause(name, master))
        found[stage] = cells
    return found


def stage_table(stages):
    rows = defaultdict(lambda: {"added": Counter(), "removed": Counter()})
    previous = None
    for stage, cells in stages.items():
        if previous is not None:
            for name in cells.keys() - previous.keys():
                rows[cells[name][2]]["added"][stage] += 1
            for name in previous.keys() - cells.keys():
                rows[previous[name][2]]["removed"][stage] += 1
        previous = cells
    final = stages[STAGES[-1]]
    first = stages[STAGES[0]]
    print("cells by cause, final database against the floorplan's (physical cells aside)")
    print(f"{'cause':<12} {'first':>7} {'area':>9} {'final':>7} {'area':>9}  added (removed) by stage")
    totals = Counter()
    for group in sorted({cell[2] for cell in final.values()} | {cell[2] for cell in first.values()}):
        if group == "physical":
            continue
        start = [cell[1] for cell in first.values() if cell[2] == group]
        end = [cell[1] for cell in final.values() if cell[2] == group]
        totals.update({"start": len(start), "start_area": sum(start), "end": len(end), "end_area": sum(end)})
        steps = ", ".join(f"{stage} +{rows[group]['added'][stage]}"
                          + (f" ({rows[group]['removed'][stage]})" if rows[group]["removed"][stage] else "")
                          for stage in STAGES if rows[group]["added"][stage] or rows[group]["removed"][stage])
        print(f"{group:<12} {len(start):>7} {sum(start):>9.1f} {len(end):>7} {sum(end):>9.1f}  {steps}")
    print(f"{'all':<12} {totals['start']:>7} {totals['start_area']:>9.1f} {totals['end']:>7} {totals['end_area']:>9.1f}")

    origin = {}
    for stage, cells in stages.items():
        for name in cells:
            origin.setdefault(name, stage)
    print("final cells by the stage that added them: cause, stage count area, ...")
    for group in sorted({cell[2] for cell in final.values()}):
        if group == "physical":
            continue
        born = defaultdict(lambda: [0, 0.0])
        for name, cell in final.items():
            if cell[2] == group:
                born[origin[name]][0] += 1
                born[origin[name]][1] += cell[1]
        print(f"  {group:<12} " + ", ".join(f"{stage} {born[stage][0]} {born[stage][1]:.1f}" for stage in STAGES if stage in born))

    swapped = sum(1 for name, cell in final.items() if cell[2] == "register" and cell[0].startswith("SDF"))
    before = sum(cell[1] for cell in stages["2_pdn"].values() if cell[2] == "register")
    after = sum(cell[1] for cell in stages["3_scan"].values() if cell[2] == "register")
    print(f"scan swap: {swapped} scan flops of {sum(1 for cell in final.values() if cell[2] == 'register')} registers,"
          f" register area {before:.1f} to {after:.1f} um2 at 3_scan")
    print("cells and area by stage (physical cells aside): " + ", ".join(
        f"{stage} {sum(1 for cell in cells.values() if cell[2] != 'physical')}"
        f" {sum(cell[1] for cell in cells.values() if cell[2] != 'physical'):.1f}" for stage, cells in stages.items()))


class Design(Netlist):
    def __init__(self, path, masters):
        super().__init__(read_netlist(path), masters, bus_pins(path))
        self.driver = {}
        for name, nets in self.outputs.items():
            for net in nets:
                self.driver[net] = name

    def master(self, name):
        return self.instances[name]["master"]

    def is_repair(self, name):
        return self.is_repeater(name) and not SYNTHESIZED.match(name) and not TREE.match(name.lstrip("\\"))

    def root(self, name):
        """The net above a repeater, through every buffer and inverter, and the cell that drives it."""
        seen = set()
        while name is not None and self.is_repeater(name) and name not in seen:
            seen.add(name)
            net = self.net(self.instances[name]["pins"]["A"])
            name = self.driver.get(net)
        return net, name


def sink_bin(count):
    for limit, label in SINK_BINS:
        if limit is None or count <= limit:
            return label


def enable_roots(design):
    """The load enable of each ungated enable register: the root, among the inputs of the cell at its D pin,
    that the most such registers share, resets aside."""
    registers = []
    for name, inst in design.instances.items():
        if "$_DFFE_" in name and REGISTER.match(cell_base(inst["master"])[0]):
            if clock_source(design, design.net(inst["pins"]["CLK"]))[0] != "gate":
                registers.append(name)
    candidates = {}
    shared = Counter()
    for name in registers:
        driver = design.driver.get(design.net(design.instances[name]["pins"]["D"]))
        if driver is not None and design.is_repeater(driver):
            driver = design.root(driver)[1]
        roots = set()
        if driver is not None:
            for pin, net in design.instances[driver]["pins"].items():
                net = design.net(net)
                if net in design.outputs[driver]:
                    continue
                above = design.driver.get(net)
                root = design.root(above) if above is not None and design.is_repeater(above) else (net, above)
                if not is_reset(root[1]):
                    roots.add(root)
        candidates[name] = roots
        shared.update(roots)
    enables = defaultdict(list)
    for name, roots in candidates.items():
        if roots:
            enables[max(sorted(roots, key=str), key=lambda root: shared[root])].append(name)
    return registers, enables


def is_reset(driver):
    return driver is not None and re.match(r"^\\?u_\w+_reset\.", driver) is not None


def root_kind(design, net, driver, sinks, enables):
    if net == "scan_en":
        return "scan_en"
    if is_reset(driver):
        return "reset " + driver.lstrip("\\").split(".")[0]
    if net in CLOCK_PORTS or (driver and (TREE.match(driver.lstrip("\\")) or design.master(driver).startswith("ICG"))):
        return "clock"
    if (net, driver) in enables:
        return "load enable, over 64 sinks" if sinks > 64 else "load enable, 64 sinks or fewer"
    return f"other, {sink_bin(sinks)} sinks"


def repair_roots(design, masters, top):
    per_root = defaultdict(Counter)
    area = Counter()
    for name in design.instances:
        if design.is_repair(name):
            prefix = re.sub(r"\d+$", "", name.lstrip("\\"))
            root = design.root(name)
            per_root[root][prefix] += 1
            width, height = masters[design.master(name)]["size"]
            area[root] += width * height
    registers, enables = enable_roots(design)
    rows = []
    for (net, driver), counts in per_root.items():
        ends = design.ends(net)
        pins = Counter(pin if owner not in ("port", "output") else owner for owner, pin in ends)
        kind = root_kind(design, net, driver, len(ends), enables)
        rows.append((sum(counts.values()), net, driver, counts, len(ends), pins, kind, area[(net, driver)]))
    rows.sort(key=lambda row: -row[0])
    print(f"repair cells {sum(row[0] for row in rows)} ({sum(row[7] for row in rows):.1f} um2) on {len(rows)} root nets")
    print("top root nets: cells, area, net, driver, cells by name, sinks, sink pins, kind")
    for count, net, driver, counts, sinks, pins, kind, cells_area in rows[:top]:
        where = f"{driver} ({cell_base(design.master(driver))[0]})" if driver else "port"
        print(f"  {count:>5} {cells_area:>6.1f} {net} {where} {dict(counts)} sinks {sinks} {dict(pins.most_common(3))} [{kind}]")
    print("repair cells by the sink count of their root net: bin, nets, cells, area, rebuffer, hold")
    bins = defaultdict(Counter)
    for count, net, driver, counts, sinks, pins, kind, cells_area in rows:
        bins[sink_bin(sinks)].update({"nets": 1, "cells": count, "area": cells_area,
                                      "rebuffer": counts["rebuffer"], "hold": counts["hold"]})
    for limit, label in SINK_BINS:
        row = bins[label]
        print(f"  {label:<10} {row['nets']:>6} {row['cells']:>6} {row['area']:>7.1f} {row['rebuffer']:>6} {row['hold']:>6}")
    print("repair cells by the kind of their root net: kind, nets, cells, area, rebuffer, hold")
    kinds = defaultdict(Counter)
    for count, net, driver, counts, sinks, pins, kind, cells_area in rows:
        kinds[kind].update({"nets": 1, "cells": count, "area": cells_area,
                            "rebuffer": counts["rebuffer"], "hold": counts["hold"]})
    for kind, row in sorted(kinds.items(), key=lambda item: -item[1]["cells"]):
        print(f"  {kind:<32} {row['nets']:>6} {row['cells']:>6} {row['area']:>7.1f} {row['rebuffer']:>6} {row['hold']:>6}")
    sizes = sorted(len(members) for members in enables.values())
    wide = [root for root, members in enables.items() if len(design.ends(root[0])) > 64]
    print(f"load enables: {len(registers)} ungated enable registers, {sum(sizes)} with an enable found,"
          f" on {len(enables)} enable nets; {len(wide)} nets over 64 sinks hold"
          f" {sum(len(enables[root]) for root in wide)} registers, sinks"
          f" {min(len(design.ends(root[0])) for root in wide)} to {max(len(design.ends(root[0])) for root in wide)}")
    for low, high in ((1, 64), (65, 127), (128, 256), (257, 10 ** 6)):
        members = [root for root in enables if low <= len(design.ends(root[0])) <= high]
        print(f"  enable nets of {low} to {high} sinks: {len(members)} nets,"
              f" {sum(len(enables[root]) for root in members)} registers")
    return enables


def clock_source(design, net):
    """The gate or port that a clock net comes from, through the tree's buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return "port", net
        base = cell_base(design.master(driver))[0]
        if base.startswith("ICG"):
            return "gate", driver
        if not design.is_repeater(driver):
            return "logic", driver
        net = design.net(design.instances[driver]["pins"]["A"])
    return "loop", net


def unit(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def clock_gates(design):
    registers = Counter()
    under = Counter()
    sources = Counter()
    ungated_units = Counter()
    enable_flops = Counter()
    for name, inst in design.instances.items():
        base = cell_base(inst["master"])[0]
        clock = inst["pins"].get("CLK") or inst["pins"].get("clk")
        if clock is None or not (REGISTER.match(base) or base.startswith("ICG") or base.startswith("fakeram")):
            continue
        kind, source = clock_source(design, design.net(clock))
        if REGISTER.match(base):
            if kind == "gate":
                registers[source] += 1
                sources["registers behind a gate"] += 1
                enable_flops["gated, " + ("enable" if "$_DFFE_" in name else "plain")] += 1
            else:
                sources[f"registers from {kind} {source}"] += 1
                ungated_units[unit(name)] += 1
                enable_flops["ungated, " + ("enable" if "$_DFFE_" in name else "plain")] += 1
        elif base.startswith("ICG"):
            if kind == "gate":
                under[source] += 1
            sources[f"gates from {kind} {source if kind != 'gate' else 'a gate'}"] += 1
        else:
            sources[f"macros from {kind} {source if kind != 'gate' else 'a gate'}"] += 1
    gates = [name for name, inst in design.instances.items() if cell_base(inst["master"])[0].startswith("ICG")]
    print(f"clock gates {len(gates)}; clock pins by source: {dict(sources)}")
    print(f"registers by enable mapping: {dict(enable_flops)}")
    histogram = Counter(registers[name] for name in gates)
    print("gates by registers driven: " + ", ".join(f"{count}: {histogram[count]}" for count in sorted(histogram)))
    print(f"gates that clock other gates: {len(under)}, with {sum(under.values())} gates under them")
    print("ungated registers by unit: " + ", ".join(f"{name} {count}" for name, count in ungated_units.most_common()))


def print_clock_power(design, build):
    """Registers and tree buffers split by whether a gate sits above or below them."""
    watts = {}
    with open(build / "signoff-full" / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"]) * 1e3
    groups = defaultdict(lambda: [0, 0.0])
    for name, inst in design.instances.items():
        base = cell_base(inst["master"])[0]
        plain = name.lstrip("\\")
        if REGISTER.match(base):
            kind = clock_source(design, design.net(inst["pins"]["CLK"]))[0]
            group = "registers behind a gate" if kind == "gate" else "registers from the tree"
        elif TREE.match(plain) and design.is_repeater(name):
            kind = clock_source(design, design.net(inst["pins"]["A"]))[0]
            loads = Counter()
            for owner, pin in design.ends(design.outputs[name][0]):
                loads["gate" if owner not in ("port", "output") and design.master(owner).startswith("ICG") else
                      "register" if owner not in ("port", "output") and REGISTER.match(design.master(owner)) else "other"] += 1
            if kind == "gate":
                group = "tree buffers behind a gate"
            else:
                group = "tree buffers to " + " and ".join(sorted(key for key in loads))
        else:
            continue
        groups[group][0] += 1
        groups[group][1] += watts[plain]
    for group, (count, total) in sorted(groups.items()):
        print(f"  {group:<40} {count:>6} {total:>8.3f} mW")


def power(build, design):
    report = json.loads((build / "signoff-full" / "report.json").read_text())
    figures = report["figures"]
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(build / "signoff-full" / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            if master.startswith("fakeram") or master == "thermal_sensor":
                group = master
            else:
                group = cause(name, master)
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            entry = groups[group]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    total = sum(entry[4] for entry in groups.values())
    print("power at TT on the workload by group (mW): group, instances, internal, switching, leakage, total, per instance")
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"  {group:<18} {entry[0]:>7} {entry[1]:>8.3f} {entry[2]:>8.3f} {entry[3]:>8.3f} {entry[4]:>8.3f}"
              f" {entry[4] / entry[0]:>8.4f}")
    print(f"  {'all instances':<18} {sum(e[0] for e in groups.values()):>7} {sum(e[1] for e in groups.values()):>8.3f}"
          f" {sum(e[2] for e in groups.values()):>8.3f} {sum(e[3] for e in groups.values()):>8.3f} {total:>8.3f}")
    limits = {}
    for line in (HERE.parent / "signoff" / "hie.limits.toml").read_text().splitlines():
        match = re.match(r"^macro_mw\.(\w+)\s*=\s*([\d.]+)", line)
        if match:
            limits[match.group(1)] = float(match.group(2))
    locked = sum(limits[name] * groups[name][0] for name in limits)
    print(f"report power_mw {figures['power_mw']:.3f}, instances {total:.3f}, locked macro figures {locked:.3f}"
          f" ({', '.join(f'{groups[name][0]} x {value}' for name, value in limits.items())}),"
          f" difference {figures['power_mw'] - total - locked:+.6f}")
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  report {key} {figures[key]:.3f}")
    print(f"  report clock_latency_ns {figures['clock_latency_ns']:.4f}, clock_skew_ns {figures['clock_skew_ns']:.4f},"
          f" clock_slew_ps {figures['clock_slew_ps']:.1f}, port_skew_ns {figures['port_skew_ns']:.4f}")

    rates = {}
    activity = build / "signoff-full" / "activity" / "activity.tcl"
    for line in activity.read_text().splitlines():
        match = re.match(r'^set "::so::activity\((.+\.u_macro)\.ce_in\)" \{(\S+) (\S+)\}', line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(3))
    kinds = defaultdict(list)
    with open(build / "signoff-full" / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                kinds[row["cell"]].append((row["instance"], float(row["total_w"]) * 1e3))
    print("SRAMs: kind, count, mW an instance (least to most), locked mW, ce_in high (least, mean, most)")
    for kind, members in sorted(kinds.items()):
        share = [rates[name] * 100 for name, _ in members]
        print(f"  {kind:<18} {len(members)} {min(w for _, w in members):.3f} to {max(w for _, w in members):.3f}"
              f" +{limits[kind]} ce_in {min(share):.2f}% {sum(share) / len(share):.2f}% {max(share):.2f}%")
    for name, share in sorted(rates.items()):
        print(f"    {name} {share * 100:.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="a build folder with pnr/, synth/ and signoff-full/")
    parser.add_argument("--lists", type=Path, required=True, help="folder for the stage lists")
    parser.add_argument("--layout-tool", help="command that runs stage_cells.tcl, where a list is missing")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--top", type=int, default=25, help="root nets to list")
    args = parser.parse_args()

    try:
        stage_table(stage_lists(args.build, args.lists, args.layout_tool))
        masters = read_lef(platform_lefs(args.platform, args.sensor_lef))["masters"]
        design = Design(args.build / "pnr" / "hie_final.v", masters)
        repair_roots(design, masters, args.top)
        clock_gates(design)
        power(args.build, design)
    except Unreadable as error:
        print(f"area and power: cannot count, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
