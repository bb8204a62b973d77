#!/usr/bin/env python3
"""Copy the RTL and testbench, apply the patches and write the copy's design file."""
import argparse
import json
import shutil
import subprocess
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy, below the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    for patch in args.patches:
        subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                        str(Path(patch).resolve())], check=True)

    # files under rtl/ and tb/ come from the copy, the rest from the project
    design = json.loads(Path("design.json").read_text())

    def moved(path):
        return str(out / path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: {len(args.patches)} patches applied to a copy in {out}")


if __name__ == "__main__":
    main()
