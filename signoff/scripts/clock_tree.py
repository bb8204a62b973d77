#!/usr/bin/env python3
"""Clock skew and insertion delay from the sign-off timing reports."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import Unreadable, read_toml


def read_arrivals(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    periods = {}
    arrivals = defaultdict(list)
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock" and len(words) >= 3:
            periods[words[1]] = float(words[2])
        elif words[0] == "sink" and len(words) >= 4:
            arrivals[words[1]].append((float(words[3]), words[2]))
    if not periods or not arrivals:
        raise Unreadable(f"{path} has no clock or sink lines")
    return periods, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limits", default=str(Path(__file__).with_name("limits.toml")))
    args = parser.parse_args()

    try:
        limits = read_toml(args.limits)["clock_tree"]
        corners = {corner: read_arrivals(Path(args.signoff) / "timing" / args.mode / corner / "sta.tsv")
                   for corner in limits["corners"]}
    except (Unreadable, KeyError) as error:
        print(f"clock_tree: FAIL, {error}")
        return 1

    faults = []
    print(f"{'corner':<7}{'clock':<9}{'sinks':>7}{'min ps':>9}{'max ps':>9}{'skew ps':>9}{'skew max':>10}{'max max':>9}")
    for corner, (periods, arrivals) in corners.items():
        for clock, period in periods.items():
            sinks = arrivals.get(clock)
            if not sinks:
                faults.append(f"{clock} reaches no sink at {corner}")
                continue
            early, late = min(sinks), max(sinks)
            skew = late[0] - early[0]
            skew_limit = limits["skew_share_max"] * period
            insertion_limit = limits["insertion_share_max"] * period
            print(f"{corner:<7}{clock:<9}{len(sinks):>7}{1000 * early[0]:9.1f}{1000 * late[0]:9.1f}"
                  f"{1000 * skew:9.1f}{1000 * skew_limit:10.1f}{1000 * insertion_limit:9.1f}")
            if late[0] == 0.0:
                faults.append(f"{clock} is ideal at {corner}: no tree in these reports")
                continue
            if skew > skew_limit:
                faults.append(f"{clock} skew {1000 * skew:.1f} ps at {corner}, from {early[1]} to {late[1]}")
            if late[0] > insertion_limit:
                faults.append(f"{clock} insertion delay {1000 * late[0]:.1f} ps at {corner}, at {late[1]}")
    for fault in faults:
        print(f"clock_tree: {fault}")
    if faults:
        print(f"clock_tree: FAIL, {len(faults)} misses in {args.signoff}")
        return 1
    print(f"clock_tree: PASS, skew within {100 * limits['skew_share_max']:.0f}% and insertion delay within "
          f"{100 * limits['insertion_share_max']:.0f}% of each period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
