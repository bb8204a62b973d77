#!/usr/bin/env python3
"""Sorts the endpoints of runs/speed_grade.tcl sessions into classes and writes their tables."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

RESETS = {"rst_n", "hresetn", "sns_rst_n"}
INTERFACES = {
    "cmd_": "commands",
    "rsp_": "responses",
    "prb_": "probe",
    "rec_": "record",
    "spl_": "spill",
    "fil_": "fill",
    "tbus_": "through-bus",
    "ahb_": "AHB",
    "scan_": "scan",
}
MACRO_KINDS = {
    "fakeram_256x128": "bucket rows (256x128)",
    "fakeram7_2048x39": "pointer slots (2048x39)",
    "fakeram7_256x256": "key buffer (256x256)",
    "thermal_sensor": "sensor",
}
COLUMNS = [
    "endpoint", "startpoint", "launch_clock", "capture_clock", "path_group", "slack_ps", "required_ps",
    "arrival_ps", "data_path_ps", "logic_cells", "cell_delay_ps", "wire_delay_ps", "launch_arc_ps",
    "sram_access_ps", "launch_latency_ps", "capture_latency_ps", "crpr_ps", "skew_ps", "exception", "class", "detail",
    "registers", "fix", "cells",
]

# report lines
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v ]) (.*)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:VIOLATED|MET)\))$")
PIN = re.compile(r"^(\S+) \(([^()]*)\)$")
CLOCKED = re.compile(r"clocked by (\S+)\)")

# where a path points, see advise()
WIRE_SHARE = 0.40
DEEP_LOGIC = 12
LATENCY_GAP_PS = 10.0


def read_summary(session):
    path = session / "summary.tsv"
    if not path.exists():
        sys.exit(f"{path} is missing: the session did not finish")
    summary = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t", 1)
        summary[key] = value
    for key in ("mode", "corner", "check", "slack_max_ps", "worst_slack_ps", "tns_ps", "period_clk_ps"):
        if key not in summary:
            sys.exit(f"{path} has no {key}")
    return summary


def read_blocks(session):
    path = session / "paths.rpt"
    if not path.exists():
        sys.exit(f"{path} is missing: the session did not finish")
    block = []
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        if line.startswith("Startpoint:") or block:
            block.append(line)
    if block:
        yield block


def header(lines, key):
    for index, line in enumerate(lines):
        if line.startswith(key):
            text = line[len(key):].strip()
            if index + 1 < len(lines) and lines[index + 1].startswith(" ") and "(" in lines[index + 1]:
                text += " " + lines[index + 1].strip()
            name = text.split(" ", 1)[0]
            clock = CLOCKED.search(text)
            return name, clock.group(1) if clock else ""
    raise ValueError(f"no {key}")


def steps(lines):
    found = []
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        delay, time, _, text = match.groups()
        text = text.strip()
        pin = PIN.match(text)
        found.append({
            "delay": float(delay),
            "time": float(time),
            "text": text,
            "pin": pin.group(1) if pin else None,
            "cell": pin.group(2) if pin else None,
        })
    return found


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def edge_time(items):
    for item in items:
        if item["pin"] is None and item["text"].startswith("clock ") and item["text"].endswith(" edge)"):
            return item["time"]
    return None


def make_up(lines):
    totals = {}
    arrival_at = required_at = None
    for index, line in enumerate(lines):
        match = TOTAL.match(line)
        if match:
            word = match.group(2).split(" (")[0]
            totals.setdefault(word, float(match.group(1)))
            if word == "data arrival time" and arrival_at is None:
                arrival_at = index
            if word == "data required time" and required_at is None:
                required_at = index
    if arrival_at is None or required_at is None or "slack" not in totals:
        raise ValueError("path without arrival, required time or slack")
    launch = steps(lines[:arrival_at])
    capture = steps(lines[arrival_at + 1:required_at])

    startpoint, launch_clock = header(lines, "Startpoint:")
    endpoint, capture_clock = header(lines, "Endpoint:")
    group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
    row = {
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "path_group": group,
        "slack_ps": totals["slack"],
        "required_ps": totals["data required time"],
        "arrival_ps": totals["data arrival time"],
        "exception": "",
        "launch_latency_ps": None,
        "capture_latency_ps": None,
        "crpr_ps": 0.0,
        "skew_ps": None,
    }

    # launch side: clock, then the data path from the register's clock pin or the port
    launch_edge = edge_time(launch)
    external = [index for index, item in enumerate(launch) if item["text"] == "input external delay"]
    if external:
        first = external[0] + 1
        before = launch[external[0] - 1] if external[0] else None
        if launch_edge is not None and before and before["pin"]:
            row["launch_latency_ps"] = before["time"] - launch_edge
        elif launch_edge is not None:
            row["launch_latency_ps"] = 0.0
    else:
        first = next((index for index, item in enumerate(launch)
                      if item["pin"] and instance_of(item["pin"]) == startpoint), None)
        if first is None:
            raise ValueError(f"no clock pin of {startpoint} on the path")
        if launch_edge is not None:
            row["launch_latency_ps"] = launch[first]["time"] - launch_edge
    data = [item for item in launch[first:] if item["pin"]]
    row["start_port"] = data[0]["pin"] if data[0]["cell"] == "in" else ""
    row["start_cell"] = "" if row["start_port"] else data[0]["cell"]
    row["startpoint"] = data[0]["pin"] if row["start_port"] else (data[1]["pin"] if len(data) > 1 else data[0]["pin"])
    end = data[-1]
    row["endpoint"] = end["pin"]
    row["end_port"] = end["pin"] if end["cell"] == "out" else ""
    row["end_cell"] = "" if row["end_port"] else end["cell"]
    row["end_pin"] = end["pin"].rsplit("/", 1)[-1]

    cell_delay = wire_delay = launch_arc = 0.0
    cells = []
    for index, item in enumerate(data):
        if index == 0:
            if row["start_port"]:
                cell_delay += item["delay"]
                cells.append((item["pin"], "driver", item["delay"]))
            continue
        same = instance_of(item["pin"]) and instance_of(item["pin"]) == instance_of(data[index - 1]["pin"])
        if same and index == 1 and not row["start_port"]:
            launch_arc = item["delay"]
            cell_delay += item["delay"]
        elif same:
            cell_delay += item["delay"]
            instance = instance_of(item["pin"])
            # an arc between two outputs of one cell (a full adder's CON to SN) stays one cell
            if cells and cells[-1][0] == instance:
                cells[-1] = (instance, item["cell"], cells[-1][2] + item["delay"])
            else:
                cells.append((instance, item["cell"], item["delay"]))
        else:
            wire_delay += item["delay"]
    row["launch_arc_ps"] = launch_arc
    row["launch_macro"] = row["start_cell"] in MACRO_KINDS
    row["sram_access_ps"] = launch_arc if row["launch_macro"] else None
    row["cell_delay_ps"] = cell_delay
    row["wire_delay_ps"] = wire_delay
    row["data_path_ps"] = cell_delay + wire_delay
    row["cell_list"] = cells
    row["logic_cells"] = sum(1 for _, cell, _ in cells if cell != "driver")

    # capture side: bound, clock latency at the capture register or the reference register
    for item in capture:
        if item["pin"] is None and item["text"] in ("max_delay", "min_delay"):
            row["exception"] = f"{item['text']} {item['delay']:.1f}"
        if item["pin"] is None and item["text"].startswith("clock network delay"):
            row["capture_latency_ps"] = item["delay"]
        if item["pin"] is None and item["text"] == "clock reconvergence pessimism":
            row["crpr_ps"] = item["delay"]
    capture_edge = edge_time(capture)
    pins = [item for item in capture if item["pin"]]
    if capture_edge is not None and pins:
        row["capture_latency_ps"] = pins[-1]["time"] - capture_edge
    if row["launch_latency_ps"] is not None and row["capture_latency_ps"] is not None:
        row["skew_ps"] = row["capture_latency_ps"] + row["crpr_ps"] - row["launch_latency_ps"]
    return row


def unit_of(instance):
    for part in instance.split("."):
        if part.startswith("u_"):
            return part
    if instance.startswith("clockgate$"):
        return "synthesis gates"
    return "top"


def group_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(u_icg)_\d+$", r"\1", name)


def port_interface(port):
    for prefix, name in INTERFACES.items():
        if port.startswith(prefix):
            return name
    return None


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["start_port"] in RESETS:
        return "reset input", row["start_port"], row["start_port"]
    if row["exception"] and row["launch_clock"] != row["capture_clock"]:
        detail = f"{row['launch_clock']} to {row['capture_clock']}"
        return "crossing bound", detail, f"{group_of(instance_of(start))} -> {group_of(instance_of(end))}"
    if row["launch_macro"]:
        klass = "sensor read" if row["start_cell"] == "thermal_sensor" else "SRAM read"
        return klass, MACRO_KINDS[row["start_cell"]], group_of(instance_of(start))
    if row["end_cell"] in MACRO_KINDS:
        klass = "sensor write" if row["end_cell"] == "thermal_sensor" else "SRAM write"
        return klass, MACRO_KINDS[row["end_cell"]], f"{group_of(instance_of(end))}/{row['end_pin']}"
    if row["start_port"]:
        interface = port_interface(row["start_port"])
        if interface:
            return "port input", interface, re.sub(r"\[\d+\]$", "", row["start_port"])
    if row["end_port"]:
        interface = port_interface(row["end_port"])
        if interface:
            return "port output", interface, re.sub(r"\[\d+\]$", "", row["end_port"])
    if row["end_cell"].startswith("ICG") and row["end_pin"] in ("ENA", "SE"):
        gate = instance_of(end)
        return "clock gate enable", unit_of(gate), f"{group_of(instance_of(start))} -> {group_of(gate)}/{row['end_pin']}"
    if row["start_port"] or row["end_port"]:
        return "other", "port of no interface", start
    if row["end_pin"] == "SI":
        return "scan chain", unit_of(instance_of(end)), f"{group_of(instance_of(start))} -> {group_of(instance_of(end))}"
    if row["launch_clock"] == row["capture_clock"] and not row["exception"]:
        start_unit, end_unit = unit_of(instance_of(start)), unit_of(instance_of(end))
        detail = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        return "own logic", detail, f"{group_of(instance_of(start))} -> {group_of(instance_of(end))}"
    return "other", f"{row['path_group']} from {row['launch_clock']} to {row['capture_clock']}", start


def weak(cell):
    return bool(re.search(r"(xp\d+|x1)_ASAP7", cell))


def vt(cell):
    return cell.rsplit("_", 1)[-1]


def advise(row, check):
    # skew is the capture clock less the launch clock, after the reconvergence
    # credit. Port budgets count from the reference register's clock, and
    # between it and a port register the timer gives no credit.
    reasons = []
    slack = row["slack_ps"]
    skew = row["skew_ps"]
    if check == "hold":
        if skew is not None and skew >= LATENCY_GAP_PS:
            reasons.append(f"clock skew ({skew:.1f} ps later at capture)")
        reasons.append(f"hold delay on the data path ({row['data_path_ps']:.1f} ps now)")
        return "; ".join(reasons)
    if skew is not None and -skew >= LATENCY_GAP_PS and -skew >= -slack:
        if row["klass"] == "port input":
            reasons.append(f"clock of the port register ({-skew:.1f} ps before the reference)")
        elif row["klass"] == "port output":
            reasons.append(f"clock of the port register ({-skew:.1f} ps after the reference)")
        else:
            reasons.append(f"clock skew ({-skew:.1f} ps earlier at capture)")
    if row["data_path_ps"] > 0 and row["wire_delay_ps"] >= WIRE_SHARE * row["data_path_ps"]:
        reasons.append(f"placement (wires {row['wire_delay_ps']:.1f} ps of {row['data_path_ps']:.1f})")
    if row["logic_cells"] >= DEEP_LOGIC:
        flavours = [vt(cell) for _, cell, _ in row["cell_list"]]
        reasons.append(f"RTL ({row['logic_cells']} cells deep, {flavours.count('R')} RVT and "
                       f"{flavours.count('L')} LVT)")
    hold_cells = [delay for _, cell, delay in row["cell_list"] if cell.startswith("HB")]
    if hold_cells:
        reasons.append(f"{len(hold_cells)} hold buffers ({sum(hold_cells):.1f} ps)")
    if not reasons:
        slow = [cell for _, cell, _ in row["cell_list"] if weak(cell) or vt(cell) == "R"]
        reasons.append(f"sizing or Vt ({len(slow)} of {row['logic_cells']} cells weak or RVT)")
    return "; ".join(reasons)


def session_rows(session, summary):
    worst = {}
    for index, block in enumerate(read_blocks(session), 1):
        try:
            row = make_up(block)
        except (ValueError, IndexError, StopIteration) as error:
            sys.exit(f"{session}/paths.rpt, path {index}: cannot read it ({error})")
        previous = worst.get(row["endpoint"])
        if previous is None or row["slack_ps"] < previous["slack_ps"]:
            worst[row["endpoint"]] = row
    rows = sorted(worst.values(), key=lambda row: row["slack_ps"])
    for row in rows:
        row["klass"], row["detail"], row["registers"] = classify(row)
        row["fix"] = advise(row, summary["check"])

    # the rows must account for the session's own figures
    failing = [row for row in rows if row["slack_ps"] < 0]
    tns = sum(row["slack_ps"] for row in failing)
    if abs(tns - float(summary["tns_ps"])) > 0.5:
        sys.exit(f"{session}: failing endpoints add up to {tns:.3f} ps, the session's TNS is {summary['tns_ps']} ps")
    session_worst = float(summary["worst_slack_ps"])
    if session_worst <= float(summary["slack_max_ps"]):
        if not rows or abs(rows[0]["slack_ps"] - session_worst) > 0.05:
            found = f"{rows[0]['slack_ps']:.3f}" if rows else "none"
            sys.exit(f"{session}: worst endpoint read is {found} ps, the session's worst slack is {session_worst} ps")
    return rows


def number(value):
    return "" if value is None else f"{value:.1f}"


def write_paths(session, rows):
    with open(session / "paths.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            cells = " ".join(f"{instance}:{cell}:{delay:.1f}" for instance, cell, delay in row["cell_list"])
            values = dict(row, cells=cells)
            values["class"] = row["klass"]
            writer.writerow([number(values[key]) if isinstance(values[key], float) or values[key] is None
                             else values[key] for key in COLUMNS])


def class_table(rows):
    classes = defaultdict(list)
    for row in rows:
        classes[(row["klass"], row["detail"])].append(row)
    table = []
    for (klass, detail), members in classes.items():
        failing = [row for row in members if row["slack_ps"] < 0]
        table.append({
            "class": klass,
            "detail": detail,
            "failing": len(failing),
            "tns_ps": sum(row["slack_ps"] for row in failing),
            "listed": len(members),
            "worst_ps": min(row["slack_ps"] for row in members),
            "rows": sorted(members, key=lambda row: row["slack_ps"]),
        })
    return sorted(table, key=lambda entry: entry["worst_ps"])


def write_classes(session, table):
    with open(session / "classes.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["class", "detail", "failing", "worst_ps", "tns_ps", "listed"])
        for entry in table:
            writer.writerow([entry["class"], entry["detail"], entry["failing"], f"{entry['worst_ps']:.1f}",
                             f"{entry['tns_ps']:.1f}", entry["listed"]])


def rst_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def escape(text):
    return str(text).replace("*", "\\*")


def report(summary, rows, table, worst_count):
    title = f"{summary['mode']} {summary['corner']} {summary['check']}, clk {float(summary['period_clk_ps']):g} ps"
    print(title)
    print("-" * len(title))
    print()
    failing = [row for row in rows if row["slack_ps"] < 0]
    print(f"worst {float(summary['worst_slack_ps']):.1f} ps, TNS {float(summary['tns_ps']):.1f} ps, "
          f"{len(failing)} failing endpoints, {len(rows)} listed under {summary['slack_max_ps']} ps, "
          f"peak memory {summary.get('peak_memory_mb', '?')} MB")
    print()
    if not rows:
        return
    print(rst_table(
        ["class", "detail", "failing", "worst (ps)", "TNS (ps)", f"under {summary['slack_max_ps']} ps"],
        [[entry["class"], escape(entry["detail"]), entry["failing"], f"{entry['worst_ps']:.1f}",
          f"{entry['tns_ps']:.1f}", entry["listed"]] for entry in table]))
    body = []
    for entry in table:
        for row in entry["rows"][:worst_count]:
            cells = ", ".join(f"{cell.replace('_ASAP7_75t', '')} {delay:.0f}" for _, cell, delay in row["cell_list"])
            body.append([
                escape(entry["class"]),
                escape(f"{row['startpoint']} to {row['endpoint']}"),
                f"{row['slack_ps']:.1f}",
                f"{row['logic_cells']}, {row['cell_delay_ps']:.0f} + {row['wire_delay_ps']:.0f} wire",
                number(row["sram_access_ps"]) or "-",
                f"{number(row['launch_latency_ps']) or '-'} / {number(row['capture_latency_ps']) or '-'}"
                f" / {row['crpr_ps']:.1f}",
                escape(row["exception"]) or "-",
                escape(cells),
                escape(row["fix"]),
            ])
    print(rst_table(["class", "path", "slack (ps)", "cells, cell + wire (ps)", "SRAM access (ps)",
                     "latency launch / capture / CRPR (ps)", "exception", "cells on the path (ps)", "points to"], body))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--worst", type=int, default=3, help="worst paths shown for each class")
    parser.add_argument("sessions", nargs="+", type=Path)
    args = parser.parse_args()

    for session in args.sessions:
        summary = read_summary(session)
        rows = session_rows(session, summary)
        table = class_table(rows)
        write_paths(session, rows)
        write_classes(session, table)
        report(summary, rows, table, args.worst)


if __name__ == "__main__":
    main()
