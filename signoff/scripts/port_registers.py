#!/usr/bin/env python3
"""Distance of each port's first or last register from its pin, against a bound from its budget."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, cell_base, component_box, platform_lefs, read_def, read_lef, read_toml

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


class Graph:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pin_net = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    continue
                if self.direction(owner, pin) == "OUTPUT":
                    self.drivers[net].append((owner, pin))
                else:
                    self.loads[net].append((owner, pin))

    def master(self, owner):
        return self.lef["masters"][self.design["components"][owner]["master"]]

    def direction(self, owner, pin):
        return self.master(owner)["pins"].get(pin, {}).get("direction", "INPUT")

    def sequential(self, owner):
        master = self.design["components"][owner]["master"]
        return self.master(owner)["class"] == "BLOCK" or bool(SEQUENTIAL.match(cell_base(master)[0]))

    def pins_of(self, owner, direction):
        return [pin for pin, info in self.master(owner)["pins"].items()
                if info["direction"] == direction and (owner, pin) in self.pin_net]

    def registers_after(self, net):
        found, frontier, seen = set(), [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if self.sequential(owner):
                    found.add(owner)
                else:
                    frontier += [self.pin_net[(owner, out)] for out in self.pins_of(owner, "OUTPUT")]
        return found

    def registers_before(self, net):
        found, frontier, seen = set(), [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.drivers.get(net, []):
                if self.sequential(owner):
                    found.add(owner)
                else:
                    frontier += [self.pin_net[(owner, source)] for source in self.pins_of(owner, "INPUT")]
        return found

    def clock_port(self, owner):
        """The port behind a register's clock pin, through repeaters and clock gates."""
        pins = self.master(owner)["pins"]
        clock_pin = "CLK" if "CLK" in pins else next((pin for pin in pins if pin.lower() == "clk"), None)
        net = self.pin_net.get((owner, clock_pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for kind, pin in self.design["nets"][net] if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            cell, _ = drivers[0]
            base = cell_base(self.design["components"][cell]["master"])[0]
            if base.startswith("ICG"):
                net = self.pin_net.get((cell, "CLK"))
            elif REPEATER.match(base):
                net = self.pin_net.get((cell, self.pins_of(cell, "INPUT")[0]))
            else:
                return None
        return None


def read_periods(path):
    try:
        clocks = json.loads(Path(path).read_text())["clocks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} gives no clock list: {error}")
    if not isinstance(clocks, list) or not clocks:
        raise Unreadable(f"{path} lists no clocks")
    periods = {}
    for clock in clocks:
        port = clock.get("port") if isinstance(clock, dict) else None
        period = clock.get("period_ns") if isinstance(clock, dict) else None
        if not port or isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
            raise Unreadable(f"{path} gives clock {port or clock} no period")
        periods[port] = float(period)
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True, help="design file whose clock list gives the periods")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--spec", default="signoff/hie.limits.toml")
    parser.add_argument("--limits", default=str(Path(__file__).with_name("limits.toml")))
    args = parser.parse_args()

    try:
        own = read_toml(args.limits)["port_registers"]
        spec = read_toml(args.spec)
        periods = read_periods(args.design)
        uncertainties = {entry["name"]: entry["uncertainty_ns"][1] for entry in spec["timing"]["clock"]
                         if "func" in entry.get("modes", ["func"])}
        unknown = sorted(set(uncertainties) - set(periods))
        if unknown:
            raise Unreadable(f"{args.design} gives no period for {' '.join(unknown)}")
        budgets = [entry for entry in spec["timing"]["port"] if "func" in entry.get("modes", ["func"])]
        lef = read_lef(platform_lefs(args.platform, args.sensor_lef))
        design = read_def(args.def_file)
    except (Unreadable, KeyError) as error:
        print(f"port_registers: FAIL, {error}")
        return 1

    graph = Graph(design, lef)
    units = design["units"]
    groups = defaultdict(lambda: {"ports": 0, "registers": 0, "worst": None, "misses": 0})
    misses = []
    faults = []
    unread = []
    for port, info in sorted(design["pins"].items()):
        if info["use"] != "SIGNAL" or any(fnmatch.fnmatchcase(port, pattern) for pattern in own["skip"]):
            continue
        entry = next((entry for entry in budgets if fnmatch.fnmatchcase(port, entry["name"])), None)
        if entry is None:
            faults.append(f"{port} has no budget in {args.spec}")
            continue
        if "x" not in info or info.get("net") not in design["nets"]:
            faults.append(f"{port} is not placed or not on a net")
            continue
        is_input = info["direction"] == "INPUT"
        budget = entry["input_ns" if is_input else "output_ns"][1]
        registers = graph.registers_after(info["net"]) if is_input else graph.registers_before(info["net"])
        if not registers:
            unread.append(port)
            continue
        group = groups[port.split("_")[0]]
        group["ports"] += 1
        for register in registers:
            clock_port = graph.clock_port(register)
            if clock_port not in periods or clock_port not in uncertainties:
                faults.append(f"{port}: register {register} is clocked by {clock_port}, "
                              f"which has no period in {args.design} or no uncertainty in {args.spec}")
                continue
            inside_ps = 1000 * (periods[clock_port] - budget - uncertainties[clock_port]) - own["fixed_ps"]
            bound = max(0.0, own["wire_share"] * inside_ps / own["wire_ps_per_um"])
            box = component_box(design, lef, register)
            distance = (abs((box[0] + box[2]) / 2 - info["x"]) + abs((box[1] + box[3]) / 2 - info["y"])) / units
            group["registers"] += 1
            if group["worst"] is None or distance - bound > group["worst"][0] - group["worst"][1]:
                group["worst"] = (distance, bound, port, register)
            if distance > bound:
                group["misses"] += 1
                misses.append((distance - bound, port, register, distance, bound))

    used = ", ".join(f"{clock} {period:g} ns" for clock, period in periods.items())
    print(f"port_registers: periods from {args.design}")
    print(f"{'group':<7}{'ports':>6}{'pairs':>7}{'worst um':>10}{'bound um':>10}{'misses':>8}  worst port, register")
    for name, group in sorted(groups.items()):
        if group["worst"] is None:
            print(f"{name:<7}{group['ports']:>6}{group['registers']:>7}{'-':>10}{'-':>10}{group['misses']:>8}")
            continue
        distance, bound, port, register = group["worst"]
        print(f"{name:<7}{group['ports']:>6}{group['registers']:>7}{distance:10.1f}{bound:10.1f}{group['misses']:>8}  {port}, {register}")
    if unread:
        print(f"port_registers: not measured, no register behind {len(unread)} ports: {' '.join(unread)}")
    for _, port, register, distance, bound in sorted(misses, reverse=True)[:8]:
        print(f"port_registers: {port}: {register} lies {distance:.1f} um from the pin, bound {bound:.1f} um")
    for fault in faults[:8]:
        print(f"port_registers: {fault}")
    if faults or misses:
        print(f"port_registers: FAIL at {used}, {len(misses)} port and register pairs beyond their bound, "
              f"{len(faults)} ports not measurable")
        return 1
    if not groups:
        print("port_registers: FAIL, no port was measured")
        return 1
    print(f"port_registers: PASS at {used}, {sum(group['registers'] for group in groups.values())} "
          "port and register pairs within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
