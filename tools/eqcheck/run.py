#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import string
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNKNOWN_KINDS = {"x", "undriven", "full_case", "parallel_case"}

parser = argparse.ArgumentParser(description="prove a netlist of hie equal to its RTL")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--depth", default="")
parser.add_argument("--scan", action="store_true", help="the netlist has stitched chains")
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="1800")
args = parser.parse_args()

libs = [os.path.abspath(path) for path in args.libs.split()]
rtl = [os.path.abspath(path) for path in args.rtl.split()]
for path in libs + rtl + [args.netlist, args.stages]:
    if not os.path.exists(path):
        sys.exit(f"eqcheck: {path} is missing")

# the checker refuses paths through links and inputs in its own folder
work = os.path.realpath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "ref"))
os.makedirs(os.path.join(work, "net"))
shutil.copytree(os.path.realpath(args.stages), os.path.join(work, "stages"), copy_function=os.link)

reference = ["gatesyn", "ref", "--top", "hie", "-o", "ref/hie_ref.v", "--findings", "ref/findings.txt"]
for lib in libs:
    reference += ["--lib", lib]
if args.depth:
    reference += ["-G", f"TRACKER_DEPTH={args.depth}"]
if args.scan:
    reference += ["--remove-port", "scan_out"]
subprocess.run(reference + rtl, cwd=work, check=True)

# stitched chains drive scan_out, which the RTL ties low, so the port leaves both sides
with open(args.netlist) as source:
    netlist = source.read()
if args.scan:
    header = re.search(r"module\s+hie\s*\((.*?)\);", netlist, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    netlist = netlist[:header.start(1)] + ", ".join(ports) + netlist[header.end(1):]
    netlist, count = re.subn(r"^(\s*)output(\s+\[39:0\]\s+scan_out\s*;)", r"\1wire\2", netlist, count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck: no scan_out declaration in the netlist")
with open(os.path.join(work, "net", "hie.v"), "w") as target:
    target.write(netlist)

unknowns = []
with open(os.path.join(work, "ref", "findings.txt")) as findings:
    for line in findings:
        if line.split()[:1] and line.split()[0] in UNKNOWN_KINDS:
            unknowns.append(line.strip())
if unknowns:
    print("eqcheck: the RTL leaves these values open; the netlist must agree whatever they hold:")
    print("\n".join("  " + line for line in unknowns))

with open(os.path.join(HERE, "job.yaml")) as template:
    job = string.Template(template.read()).substitute(
        libs=", ".join(f"'{lib}'" for lib in libs),
        threads=args.threads,
        budget=args.budget,
    )
with open(os.path.join(work, "job.yaml"), "w") as target:
    target.write(job)

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
with open(os.path.join(work, "eqcheck.out"), "w") as log:
    log.write(result.stdout + result.stderr)
verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
print(verdicts[-1] if verdicts else (result.stdout + result.stderr)[-3000:])
if result.returncode != 0:
    print(f"eqcheck: exit {result.returncode}, not proved; see {work}")
sys.exit(result.returncode)
