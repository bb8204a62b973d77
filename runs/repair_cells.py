#!/usr/bin/env python3
"""Counts the buffers and inverters that the layout's repair added to a netlist, by the paths they lie on."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff" / "scripts"))
from views import Unreadable, cell_base, platform_lefs, port_bits, read_lef, read_netlist

REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNTHESIZED = re.compile(r"^\\?_\d+_$")
TREE = re.compile(r"^clk")
CLASSES = ("shift", "shared", "functional")


def bits(netlist, port):
    info = netlist["ports"].get(port)
    if info is None or info["msb"] is None:
        return []
    return [f"{port}[{index}]" for index in range(min(info["msb"], info["lsb"]), max(info["msb"], info["lsb"]) + 1)]


def bus_pins(path):
    """Pins on a bus concatenation, which only macros have, as (instance, pin, nets)."""
    text = Path(path).read_text()
    found = []
    for statement in text.split(";"):
        if "{" not in statement:
            continue
        head = re.match(r"\s*(\S+)\s+(\S+)\s*\(", statement)
        if not head:
            continue
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", statement):
            nets = [net.strip() for net in nets.split(",") if net.strip() and "'" not in net]
            found.append((head.group(2), pin, nets))
    return found


class Netlist:
    def __init__(self, netlist, masters, buses):
        self.instances = netlist["instances"]
        self.aliases = netlist["aliases"]
        self.scan_in = bits(netlist, "scan_in")
        self.scan_out = {self.net(bit): bit for bit in bits(netlist, "scan_out")}
        self.output_ports = {self.net(bit): bit for bit, direction in port_bits(netlist).items() if direction == "output"}
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            pins = masters.get(inst["master"], {}).get("pins")
            if pins is None:
                raise Unreadable(f"{name} is a {inst['master']}, which no LEF holds")
            for pin, net in inst["pins"].items():
                if pins.get(pin, {}).get("use") in ("POWER", "GROUND"):
                    continue
                net = self.net(net)
                if pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        for name, pin, nets in buses:
            pins = masters[self.instances[name]["master"]]["pins"]
            directions = {info["direction"] for bit, info in pins.items() if bit.startswith(f"{pin}[")}
            if len(directions) != 1:
                raise Unreadable(f"{name} has no bus pin {pin}")
            for net in map(self.net, nets):
                if directions == {"OUTPUT"}:
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        return self.aliases.get(name, name)

    def base(self, name):
        return cell_base(self.instances[name]["master"])[0]

    def is_repeater(self, name):
        return bool(REPEATER.match(self.base(name)))

    def is_scan_flop(self, name):
        return self.base(name).startswith("SDF")

    def ends(self, net):
        """Pins and output ports that a net reaches through repeaters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                found.append(("port", self.scan_out[net]))
            elif net in self.output_ports:
                found.append(("output", self.output_ports[net]))
            for name, pin in self.loads.get(net, []):
                if self.is_repeater(name):
                    frontier.extend(self.outputs[name])
                else:
                    found.append((name, pin))
        return found

    def trace_chains(self):
        """Each chain from its scan_in through the SI pins to its scan_out."""
        faults = []
        visited = Counter()
        for index, start in enumerate(self.scan_in):
            net, flops, end = self.net(start), 0, None
            while True:
                targets = [(name, pin) for name, pin in self.ends(net) if name == "port" or pin == "SI"]
                if len(targets) != 1:
                    end = f"{len(targets)} scan loads on {net}"
                    break
                name, pin = targets[0]
                if name == "port":
                    end = pin
                    break
                if visited[name]:
                    end = f"{name} a second time"
                    break
                visited[name] += 1
                flops += 1
                net = self.outputs[name][0]
            if end != f"scan_out[{index}]":
                faults.append(f"chain {index} from {start} ends at {end} after {flops} flops")
        missed = [name for name in self.instances if self.is_scan_flop(name) and not visited[name]]
        if missed:
            faults.append(f"{len(missed)} scan flops on no chain, such as {missed[0]}")
        return faults, sum(visited.values())


def classify(netlist):
    """Each repair cell by the ends that its output reaches: scan inputs and scan_out only, both, or neither."""
    counts = {kind: Counter() for kind in CLASSES}
    prefixes = Counter()
    unloaded = []
    for name in netlist.instances:
        if not netlist.is_repeater(name) or SYNTHESIZED.match(name) or TREE.match(name.lstrip("\\")):
            continue
        kind = "inverters" if INVERTER.match(netlist.base(name)) else "buffers"
        prefixes[(re.sub(r"\d+$", "", name.lstrip("\\")), kind)] += 1
        ends = [end for net in netlist.outputs[name] for end in netlist.ends(net)]
        if not ends:
            unloaded.append(name)
            continue
        shift = sum(1 for owner, pin in ends if owner == "port" or pin == "SI")
        path = "shift" if shift == len(ends) else "shared" if shift else "functional"
        counts[path][kind] += 1
        if name.lstrip("\\").startswith("hold"):
            counts[path]["hold"] += 1
    return counts, prefixes, unloaded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--expect", help="file of 'CLASS BUFFERS INVERTERS HOLD' lines that the counts must match")
    args = parser.parse_args()

    try:
        masters = read_lef(platform_lefs(args.platform, args.sensor_lef))["masters"]
        netlist = Netlist(read_netlist(args.netlist), masters, bus_pins(args.netlist))
    except Unreadable as error:
        print(f"repair cells: cannot count, {error}")
        return 1

    faults, chained = netlist.trace_chains()
    for fault in faults:
        print(f"repair cells: {fault}")
    if faults:
        print("repair cells: FAIL, the chains do not trace, so shift paths cannot be told apart")
        return 1

    counts, prefixes, unloaded = classify(netlist)
    print(f"repair cells in {args.netlist}: {len(netlist.scan_in)} chains, {chained} scan flops")
    print(f"{'path':<11} {'buffers':>8} {'inverters':>10} {'hold':>7} {'all':>7}")
    lines = []
    for path in CLASSES:
        count = counts[path]
        lines.append(f"{path} {count['buffers']} {count['inverters']} {count['hold']}")
        print(f"{path:<11} {count['buffers']:>8} {count['inverters']:>10} {count['hold']:>7} {count['buffers'] + count['inverters']:>7}")
    total = Counter()
    for path in CLASSES:
        total.update(counts[path])
    print(f"{'all':<11} {total['buffers']:>8} {total['inverters']:>10} {total['hold']:>7} {total['buffers'] + total['inverters']:>7}")
    print("by name: " + ", ".join(f"{prefix} {count} {kind}" for (prefix, kind), count in sorted(prefixes.items())))
    if unloaded:
        print(f"repair cells: {len(unloaded)} drive nothing, such as {unloaded[0]}")

    if args.expect:
        expected = [line.split() for line in Path(args.expect).read_text().splitlines() if line.strip() and not line.startswith("#")]
        found = [line.split() for line in lines]
        if expected != found:
            for want, got in zip(expected, found):
                if want != got:
                    print(f"repair cells: expected '{' '.join(want)}', counted '{' '.join(got)}'")
            print("repair cells: FAIL, the counts differ from the expected ones")
            return 1
        print("repair cells: counts as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
