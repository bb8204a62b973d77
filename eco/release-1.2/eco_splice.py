#!/usr/bin/env python3
"""Put the changed nets of a routed scratch DEF into a copy of the base DEF."""
import argparse
import re
import sys


def sections(text):
    """Start and end offsets of each top-level section of a DEF."""
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;$", text, re.M):
        name = match.group(1)
        end = text.index(f"\nEND {name}\n", match.end()) + 1
        found[name] = (match.start(), match.end(), end)
    return found


def entries(text, section):
    """The entries of a section by name, each with its own text."""
    _, body_start, body_end = sections(text)[section]
    body = text[body_start:body_end]
    result = {}
    order = []
    for chunk in re.split(r"\n(?=    - )", body.strip("\n")):
        name = chunk.split()[1].replace("\\", "")
        result[name] = chunk
        order.append(name)
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    scratch = open(args.scratch).read()
    changed = {line.strip() for line in open(args.changed) if line.strip()}

    # The scratch design lists the held nets among its nets as well, without
    # wires, since their wires are special there. Only the changed nets may
    # carry ordinary wires.
    routed, _ = entries(scratch, "NETS")
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"eco_splice: changed nets missing from the scratch design: {missing}")
    stray = [name for name in routed if name not in changed and "+ ROUTED" in routed[name]]
    if stray:
        sys.exit(f"eco_splice: {len(stray)} nets outside the changed list have wires, such as {stray[:5]}")

    # cells keep their places
    base_cells, _ = entries(base, "COMPONENTS")
    scratch_cells, _ = entries(scratch, "COMPONENTS")
    moved = [name for name in base_cells if base_cells[name].split() != scratch_cells.get(name, "").split()]
    if moved or len(base_cells) != len(scratch_cells):
        sys.exit(f"eco_splice: {len(moved)} cells differ from the base, such as {moved[:5]}")

    # vias that the new wires use must be defined
    defined, _ = entries(base, "VIAS")
    scratch_vias, _ = entries(scratch, "VIAS")
    missing = sorted(set(scratch_vias) - set(defined))
    if missing:
        sys.exit(f"eco_splice: the new wires use vias that the base does not define: {missing}")

    # changed nets in place, new ones at the end
    nets, order = entries(base, "NETS")
    new_names = sorted(changed - set(nets))
    for name in changed & set(nets):
        nets[name] = routed[name]
    for name in new_names:
        nets[name] = routed[name]
        order.append(name)
    start, body_start, body_end = sections(base)["NETS"]
    body = f"NETS {len(order)} ;\n" + "\n".join(nets[name] for name in order) + "\n"
    with open(args.out, "w") as out:
        out.write(base[:start] + body + base[body_end:])

    print(f"eco_splice: {len(changed)} nets from the scratch design, {len(new_names)} of them new, "
          f"{len(order) - len(changed)} nets as in the base")


if __name__ == "__main__":
    main()
