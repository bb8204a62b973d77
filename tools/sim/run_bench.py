#!/usr/bin/env python3
"""Runs every testbench run of design.json in Poppy, in four states."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

STUB = "macros/thermal_sensor/thermal_sensor_stub.v"
SENSOR_MODEL = "macros/thermal_sensor/thermal_sensor.v"
KIT_SEQ = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
FAULT_BENCH = "tb/chain_fault_tb.sv"


def file_list(design, flow_home):
    files = [SENSOR_MODEL if name == STUB else name for name in design["files"]]
    files += sorted(glob.glob("tb/models/*.sv"))
    files.append(os.path.join(flow_home, KIT_SEQ))
    files += design["bench"]["files"]
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="runs whose plusargs contain this text")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run outside design.json, such as '+test=NAME'; may repeat")
    parser.add_argument("--fault", action="store_true",
                        help="the fault build of tb/chain_fault_tb.sv and its looping_chain run instead")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(arguments.out, exist_ok=True)
    list_path = os.path.join(arguments.out, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(file_list(design, flow_home)) + "\n")

    period = design["clocks"][0]["period_ns"]
    top = design["bench"]["top"]
    runs = arguments.run or design["bench"]["plusargs"]
    if arguments.fault:
        with open(list_path, "a") as handle:
            handle.write(FAULT_BENCH + "\n")
        top = "chain_fault_tb"
        runs = ["+test=looping_chain"]
    failed = 0
    for plusargs in runs:
        if arguments.only not in plusargs:
            continue
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(arguments.out, name + ".log")
        command = ["poppy", "sim", "-f", list_path, "--top", top,
                   "--seed", str(arguments.seed), "-nospecify"]
        command += plusargs.split() + ["+period_ns=%g" % period]
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(log_path) as log:
            lines = [line.rstrip() for line in log if line.strip()]
        verdict = [line for line in lines if "BENCH" in line]
        passed = result.returncode == 0 and verdict and verdict[-1] == "BENCH PASS"
        first_error = next((line for line in lines if "ERROR" in line), "")
        print("%-26s %6.1f s  %s  %s" % (name, seconds, "pass" if passed else "FAIL", first_error[:120]))
        failed += not passed
    print("%d runs failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
