#!/usr/bin/env python3
"""Four-state run of the RTL in Poppy: no control output unknown once the resets have acted."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_bench import file_list

BENCH = "signoff/scripts/xprop_reset_tb.sv"
RESETS = ["rst_n", "hresetn", "sns_rst_n"]
CLOCKS = ["clk", "hclk", "sns_clk"]


def clock_periods(design):
    periods = {clock.get("port"): clock.get("period_ns") for clock in design.get("clocks") or []}
    for port in CLOCKS:
        period = periods.get(port)
        if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
            raise ValueError(f"the design file gives {port} no period")
    return {port: float(periods[port]) for port in CLOCKS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/xprop_reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL first")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        periods = clock_periods(design)
        files = file_list(design, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"xprop_reset: FAIL, {args.design}: {error}")
        return 1
    period_text = ", ".join(f"{port} {period:g} ns" for port, period in periods.items())
    files = files[:len(files) - len(design["bench"]["files"])] + [BENCH]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"xprop_reset: FAIL, missing {' '.join(missing)}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # a patched copy of the design files, for a bad case
    if args.patch:
        copy = out / "source"
        shutil.rmtree(copy, ignore_errors=True)
        for name in design["files"]:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(name, copy / name)
        with open(args.patch) as patch:
            if subprocess.run(["patch", "-p1", "-d", str(copy)], stdin=patch).returncode:
                print(f"xprop_reset: FAIL, {args.patch} does not apply")
                return 1
        files = [str(copy / name) if name in design["files"] else name for name in files]

    (out / "files.f").write_text("\n".join(files) + "\n")

    # one run for each reset taken first; the other two follow it alone
    failed = 0
    for first, reset in enumerate(RESETS):
        log_path = out / f"first_{reset}.log"
        command = ["poppy", "sim", "-f", str(out / "files.f"), "--top", "xprop_reset_tb", "--seed", str(args.seed),
                   "-nospecify", f"+first={first}"]
        command += [f"+period_{port}_ns={period!r}" for port, period in periods.items()]
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        lines = log_path.read_text().splitlines()
        verdict = next((line for line in lines if line.startswith("XPROP ")), "no verdict line")
        passed = result.returncode == 0 and verdict.startswith(f"XPROP PASS at {period_text}:")
        failed += not passed
        errors = [line for line in lines if line.startswith(("unknown ", "FATAL")) or "Error" in line or "error:" in line][:6]
        print(f"{reset + ' first':<18} {'pass' if passed else 'FAIL'}  {verdict}")
        for line in ([] if passed else errors):
            print(f"    {line}")
    if failed:
        print(f"xprop_reset: FAIL, {failed} of {len(RESETS)} runs at {period_text}, logs in {out}")
        return 1
    print(f"xprop_reset: PASS, {len(RESETS)} runs at {period_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
