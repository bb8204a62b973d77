#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, cell_base, read_netlist, read_toml

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", default=str(Path(__file__).with_name("limits.toml")))
    args = parser.parse_args()

    try:
        limit = read_toml(args.limits)["slvt_share_max"]
        netlist = read_netlist(args.netlist)
    except (Unreadable, KeyError) as error:
        print(f"slvt_share: FAIL, {error}")
        return 1

    counts = Counter()
    for inst in netlist["instances"].values():
        base, flavour = cell_base(inst["master"])
        if flavour is None or base.startswith(PHYSICAL):
            continue
        counts[FLAVOURS.get(flavour, flavour)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL, {args.netlist} has no standard cells")
        return 1

    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:<5} {counts[flavour]:>7} {100 * counts[flavour] / total:6.2f}%")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"slvt_share: {verdict}, {100 * share:.2f}% SLVT of {total} cells, limit {100 * limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
