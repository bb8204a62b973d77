#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in Verilator."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, cell_base, is_signal_pin, platform_lefs, read_lef, read_netlist, read_toml

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
HALF_PERIOD_NS = 5


# chains

class Chains:
    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.masters = lef["masters"]
        self.loads = defaultdict(list)
        self.outputs = defaultdict(dict)
        self.scan_out = _bits(netlist, "scan_out")
        for name, inst in netlist["instances"].items():
            pins = self.masters.get(inst["master"], {}).get("pins", {})
            for pin, net in inst["pins"].items():
                net = netlist["aliases"].get(net, net)
                if pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.outputs[name][pin] = net
                else:
                    self.loads[net].append((name, pin))

    def base(self, name):
        return cell_base(self.netlist["instances"][name]["master"])[0]

    def targets(self, net):
        """Scan inputs and scan_out ports behind a net through repeaters, with the inversions on the way."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                base = self.base(name)
                if pin == "SI" and base.startswith("SDF"):
                    found.append(("flop", name, parity))
                elif REPEATER.match(base):
                    for out in self.outputs[name].values():
                        frontier.append((out, parity ^ bool(INVERTER.match(base))))
        return found

    def trace(self, index, limit):
        net, parity, flops = f"scan_in[{index}]", 0, []
        while len(flops) <= limit:
            found = self.targets(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise ChainError(f"chain {index} reaches {len(found)} scan inputs or outputs after {where}")
            kind, name, step = found[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {name}")
                return flops, parity
            flops.append(name)
            parity ^= 1
            net = self.outputs[name].get("QN")
            if net is None:
                raise ChainError(f"chain {index}: {name} drives nothing from QN")
        raise ChainError(f"chain {index} is longer than {limit} flops or loops")


class ChainError(Exception):
    pass


def _bits(netlist, port):
    info = netlist["ports"].get(port)
    if info is None or info["msb"] is None:
        return set()
    return {f"{port}[{index}]" for index in range(min(info["msb"], info["lsb"]), max(info["msb"], info["lsb"]) + 1)}


# shift netlist

def shift_pins(master, lef):
    """Input pins of a cell that can act while scan_en is high."""
    base = cell_base(master)[0]
    if base.startswith("SDF"):
        return ["SI", "SE", "CLK"]
    if base.startswith("ICG"):
        return ["CLK", "SE"]
    if re.match(r"^(DFF|DHL|DLL|ASYNC)", base):
        return ["CLK"]
    entry = lef["masters"].get(master)
    if entry is None or entry["class"] == "BLOCK":
        return []
    return [pin for pin, info in entry["pins"].items() if is_signal_pin(info) and info["direction"] != "OUTPUT"]


def write_shift_netlist(netlist, lef, path):
    """Writes the scan flops and every cell that drives their SI, SE and clock
    pins or a scan output, with the data pins that shift mode ignores tied low."""
    instances = netlist["instances"]
    aliases = netlist["aliases"]
    drivers = {}
    for name, inst in instances.items():
        pins = lef["masters"].get(inst["master"], {}).get("pins", {})
        for pin, net in inst["pins"].items():
            if pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = name
    keep = {name for name, inst in instances.items() if cell_base(inst["master"])[0].startswith("SDF")}
    frontier = list(keep)
    for bit in _bits(netlist, "scan_out"):
        driver = drivers.get(aliases.get(bit, bit))
        if driver and driver not in keep:
            keep.add(driver)
            frontier.append(driver)
    while frontier:
        inst = instances[frontier.pop()]
        for pin in shift_pins(inst["master"], lef):
            net = inst["pins"].get(pin)
            driver = drivers.get(aliases.get(net, net))
            if driver and driver not in keep:
                keep.add(driver)
                frontier.append(driver)

    port_bits = set()
    for port in netlist["ports"]:
        port_bits |= _bits(netlist, port) | {port}
    nets = set()
    cells = []
    for name in sorted(keep):
        inst = instances[name]
        active = set(shift_pins(inst["master"], lef))
        pins = lef["masters"].get(inst["master"], {}).get("pins", {})
        connections = []
        for pin, net in inst["pins"].items():
            if pins.get(pin, {}).get("direction") != "OUTPUT" and pin not in active:
                net = "1'b0"
            elif not net.startswith("1'b"):
                nets.add(net)
            connections.append(f".{pin}({net} )")
        cells.append(f" {inst['master']} {name} ({', '.join(connections)});")
    for left, right in aliases.items():
        nets |= {left, right}
    lines = [f"module {netlist['top']} ({', '.join(netlist['ports'])});"]
    for port, info in netlist["ports"].items():
        width = "" if info["msb"] is None else f" [{info['msb']}:{info['lsb']}]"
        lines.append(f" {info['direction']}{width} {port};")
    lines += [f" wire {net} ;" for net in sorted(nets - port_bits) if not net.startswith("1'b")]
    lines += cells
    lines += [f" assign {left} = {right} ;" for left, right in aliases.items()]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(keep)


# cell models

def sequential_model(master, pins):
    base = cell_base(master)[0]
    edge = "negedge" if re.match(r"^(DFFL|SDFL)", base) else "posedge"
    if base.startswith("ICG"):
        return (f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule\n")
    if base.startswith("SDF"):
        data = "(SE ? SI : D)"
        inputs = "D, SE, SI, CLK"
    elif base.startswith("DFF") and "RESETN" not in pins and "SETN" not in pins:
        data = "D"
        inputs = "D, CLK"
    else:
        return None
    out = "QN" if "QN" in pins else "Q"
    value = f"~{data}" if out == "QN" else data
    return (f"module {master} ({out}, {inputs});\n  output reg {out};\n  input {inputs};\n"
            f"  always @({edge} CLK)\n    {out} <= {value};\nendmodule\n")


def port_declarations(pins):
    buses = defaultdict(list)
    for pin, info in pins.items():
        if not is_signal_pin(info):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses[name].append((index, info["direction"]))
    lines = []
    for name, bits in buses.items():
        direction = "output" if bits[0][1] == "OUTPUT" else "input"
        width = f" [{max(index for index, _ in bits)}:0]" if bits[0][0] is not None else ""
        lines.append((name, direction, width))
    return lines


def write_models(netlist, lef, kit_modules, path):
    text = []
    for master in sorted({inst["master"] for inst in netlist["instances"].values()}):
        entry = lef["masters"].get(master)
        if entry is None:
            raise Unreadable(f"no LEF view of {master}")
        pins = {pin: info for pin, info in entry["pins"].items() if is_signal_pin(info)}
        base, flavour = cell_base(master)
        if entry["class"] == "BLOCK":
            ports = port_declarations(entry["pins"])
            text.append(f"module {master} ({', '.join(name for name, _, _ in ports)});\n"
                        + "".join(f"  {direction}{width} {name};\n" for name, direction, width in ports)
                        + "".join(f"  assign {name} = '0;\n" for name, direction, _ in ports if direction == "output")
                        + "endmodule\n")
        elif not pins:
            text.append(f"module {master};\nendmodule\n")
        elif re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", base):
            model = sequential_model(master, pins)
            if model is None:
                raise Unreadable(f"no model for the sequential cell {master}")
            text.append(model)
        elif f"{base}_ASAP7_75t_R" in kit_modules:
            if flavour != "R":
                ordered = sorted(pins)
                text.append(f"module {master} ({', '.join(ordered)});\n"
                            + "".join(f"  {'output' if pins[pin]['direction'] == 'OUTPUT' else 'input'} {pin};\n" for pin in ordered)
                            + f"  {base}_ASAP7_75t_R kit_cell ({', '.join(f'.{pin}({pin})' for pin in ordered)});\nendmodule\n")
        else:
            raise Unreadable(f"no model for {master} in the kit's cell models")
    path.write_text("".join(text))


# testbench

def write_testbench(netlist, settings, design, phases, path):
    resets = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in [design["reset"]] + design.get("more_resets", [])}
    enable = settings["scan"]["enable"]
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for port, info in netlist["ports"].items():
        width = "" if info["msb"] is None else f" [{info['msb']}:{info['lsb']}]"
        lines.append(f"  {'logic' if info['direction'] == 'input' else 'wire'}{width} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {netlist['top']} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for port, info in netlist["ports"].items():
        if info["direction"] != "input":
            continue
        if port == enable:
            value = "'1"
        elif port in resets:
            value = "'1" if resets[port] == 0 else "'0"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    for clock, count in phases:
        lines.append(f"    repeat ({count}) begin")
        lines.append("      scan_in = {$urandom, $urandom};")
        lines.append(f"      #{HALF_PERIOD_NS} {clock} = 1;")
        lines.append(f"      #{HALF_PERIOD_NS} {clock} = 0;")
        lines.append(f"      $display(\"SHIFT {clock} %b %b\", scan_in, scan_out);")
        lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# comparison

def compare(samples, chains, width):
    results = {}
    for index, (clock, flops, parity) in chains.items():
        rows = samples.get(clock, [])
        bit = width - 1 - index
        length = len(flops)
        checked = 0
        mismatch = None
        for cycle in range(length - 1, len(rows)):
            expected = int(rows[cycle - length + 1][0][bit]) ^ parity
            seen = rows[cycle][1][bit]
            if seen != str(expected):
                mismatch = (cycle, seen, expected)
                break
            checked += 1
        results[index] = (checked, mismatch)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--window", type=int, default=128, help="cycles checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        settings = read_toml(args.settings)
        design = json.loads(Path(args.design).read_text())
        netlist = read_netlist(args.netlist)
        lef = read_lef(platform_lefs(args.platform, args.sensor_lef))
        stdcell = Path(args.platform) / "verilog" / "stdcell"
        kit_files = [stdcell / name for name in KIT_MODELS]
        kit_modules = set()
        for path in kit_files:
            if not path.is_file():
                raise Unreadable(f"{path} does not exist")
            kit_modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    except (Unreadable, OSError, ValueError) as error:
        print(f"scan_flush: FAIL, {error}")
        return 1

    # chains, in the order of their scan ports
    expected = [clock for clock, count in settings["scan"]["chains"] for _ in range(count)]
    width = len(_bits(netlist, "scan_in"))
    if width != len(expected) or len(_bits(netlist, "scan_out")) != width:
        print(f"scan_flush: FAIL, the netlist has {width} scan inputs, the settings give {len(expected)} chains")
        return 1
    tracer = Chains(netlist, lef)
    chains = {}
    faults = []
    for index, clock in enumerate(expected):
        try:
            flops, parity = tracer.trace(index, 4 * settings["scan"]["max_length"])
            if not flops:
                raise ChainError(f"chain {index} holds no flop")
            chains[index] = (clock, flops, parity)
        except ChainError as error:
            faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"scan_flush: {fault}")
        print(f"scan_flush: FAIL, {len(faults)} chains cannot be traced")
        return 1

    # one phase a clock, long enough to flush its longest chain and then
    # compare a window of random bits
    phases = []
    for clock in dict.fromkeys(expected):
        longest = max(len(flops) for chain_clock, flops, _ in chains.values() if chain_clock == clock)
        phases.append((clock, longest + args.window))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kept = write_shift_netlist(netlist, lef, work / "shift.v")
    print(f"scan_flush: {kept} of {len(netlist['instances'])} cells act in shift mode and are simulated")
    try:
        write_models(read_netlist(work / "shift.v"), lef, kit_modules, work / "cells.v")
    except Unreadable as error:
        print(f"scan_flush: FAIL, {error}")
        return 1
    write_testbench(netlist, settings, design, phases, work / "scan_flush_tb.sv")

    # the kit's flip-flop tables update at once in Verilator, so a zero-delay
    # chain would shift through in one edge; the sequential cells therefore
    # come from cells.v with non-blocking models of the same functions.
    # Tied data pins are constant, which the linter reports and the build ignores.
    build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_flush_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
             "--x-initial", "unique", "--Mdir", str(work / "obj"), "-o", "scan_flush_tb",
             str(work / "scan_flush_tb.sv"), str(work / "cells.v"), str(work / "shift.v")] + [str(path) for path in kit_files]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"scan_flush: FAIL, the simulation did not build, see {work / 'build.log'}")
            return 1
    run = [str(work / "obj" / "scan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(work / "run.log", "w") as log:
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT)
    lines = (work / "run.log").read_text().splitlines()
    if result.returncode or "SHIFT DONE" not in lines:
        print(f"scan_flush: FAIL, the simulation did not finish, see {work / 'run.log'}")
        return 1

    samples = defaultdict(list)
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT":
            samples[words[1]].append((words[2], words[3]))
    results = compare(samples, chains, width)

    failed = 0
    print(f"{'chain':>5} {'clock':<8} {'flops':>5} {'inverts':>7} {'checked':>7}  result")
    for index, (clock, flops, parity) in chains.items():
        checked, mismatch = results[index]
        passed = mismatch is None and checked >= args.window
        failed += not passed
        if mismatch:
            cycle, seen, wanted = mismatch
            verdict = f"FAIL at shift {cycle + 1}: scan_out[{index}] is {seen}, expected {wanted}"
        else:
            verdict = "pass" if passed else f"FAIL, only {checked} bits compared"
        print(f"{index:>5} {clock:<8} {len(flops):>5} {'yes' if parity else 'no':>7} {checked:>7}  {verdict}")
    total = sum(len(flops) for _, flops, _ in chains.values())
    if failed:
        print(f"scan_flush: FAIL, {failed} of {len(chains)} chains")
        return 1
    print(f"scan_flush: PASS, {len(chains)} chains with {total} flops shifted, {args.window} bits or more compared on each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
