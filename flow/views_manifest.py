#!/usr/bin/env python3
"""Manifest of the hand-off views: commit, files, sizes and checksums."""

import argparse
import hashlib
import json
import re
import subprocess
from pathlib import Path

MACRO = re.compile(r"^\s*(fakeram\S*|thermal_sensor)\s+(\S+)\s*\(")

KINDS = (
    (r"^hie\.gds$", "gds", "layout of the block; SRAMs and sensor are empty cells"),
    (r"^hie\.lef$", "lef", "abstract: outline, pins, supply pins, obstructions"),
    (r"^hie_(ss|tt|ff)\.lib$", "liberty", "timing model of the functional mode"),
    (r"^hie\.v$", "netlist", "final netlist without fill and taps"),
    (r"^hie_physical\.v$", "netlist", "final netlist with fill, taps and supply connections"),
    (r"^hie_(ss|tt|ff)\.spef$", "spef", "extracted parasitics; the kit has one set of rules, so every corner has the same"),
    (r"^hie_(func|shift)_(ss|tt|ff)\.sdc$", "sdc", "constraints as plain SDC, budgets resolved at this corner"),
    (r"^sensor/thermal_sensor\.lef$", "sensor", "sensor abstract, as committed"),
    (r"^sensor/thermal_sensor_(ss|tt|ff)\.lib$", "sensor", "sensor timing, as committed"),
    (r"^sensor/thermal_sensor_stub\.v$", "sensor", "sensor stub model, as committed"),
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--netlist", required=True, help="final netlist, for the macros that the GDS leaves empty")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="views, as paths under --views")
    args = parser.parse_args()

    root = Path(args.views)
    views = []
    for name in args.files:
        relative = Path(name).resolve().relative_to(root.resolve()).as_posix()
        for pattern, kind, contents in KINDS:
            match = re.match(pattern, relative)
            if match:
                break
        else:
            raise SystemExit(f"manifest: {relative} is no known view")
        entry = {"file": relative, "kind": kind, "contents": contents,
                 "bytes": (root / relative).stat().st_size, "sha256": sha256(root / relative)}
        if kind in ("liberty", "spef", "sdc") or relative.endswith(".lib"):
            entry["corner"] = relative.split("_")[-1].split(".")[0]
        if kind == "sdc":
            entry["mode"] = relative.split("_")[1]
        views.append(entry)

    empty = {}
    with open(args.netlist) as stream:
        for line in stream:
            found = MACRO.match(line)
            if found:
                empty.setdefault(found.group(1), []).append(found.group(2).lstrip("\\"))

    changes = git("status", "--porcelain", "--untracked-files=no")
    manifest = {
        "design": "hie",
        "commit": git("rev-parse", "HEAD"),
        "tree": "with uncommitted changes" if changes else "clean",
        "views": views,
        "empty_cells": [{"cell": cell, "instances": sorted(names)} for cell, names in sorted(empty.items())],
    }
    Path(args.out).write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"manifest: {len(views)} views from {manifest['commit'][:12]} ({manifest['tree']})")
    for view in views:
        print(f"  {view['file']:32} {view['bytes']:>12} {view['sha256'][:16]}")
    for cell in manifest["empty_cells"]:
        print(f"  empty cell {cell['cell']}: {len(cell['instances'])} instances")


if __name__ == "__main__":
    main()
