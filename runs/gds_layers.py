#!/usr/bin/env python3
"""Compare two GDS files layer by layer: the top cell's own shapes by XOR,
and its instances. Vias are instances of via cells, so an instance that
differs counts on every layer of its cell. Exits 1 if a layer outside
--allowed differs, or if an instance of a cell other than a via differs."""
import argparse
import sys

import klayout.db as db


def layer_names(lyp):
    """layer/datatype to name, from a KLayout layer properties file"""
    names = {}
    if not lyp:
        return names
    import re
    text = open(lyp).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>", text):
        words = name.split()
        names[source] = " ".join(words[3:]) if len(words) > 3 else name
    return names


def instances(top):
    return {(inst.cell.name, str(inst.trans)) for inst in top.each_inst()}


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add(f"{info.layer}/{info.datatype}")
    return found


def is_via(name):
    return name.upper().startswith("VIA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", default="hie")
    parser.add_argument("--lyp", help="layer names")
    parser.add_argument("--allowed", nargs="*", default=None,
                        help="layer/datatype pairs that may differ; by default any difference is reported only")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        sys.exit(f"gds_layers: no cell {args.top}")

    base_instances = instances(tops[0])
    changed_instances = instances(tops[1])
    differ = base_instances ^ changed_instances
    by_cell = {}
    for name, _ in differ:
        by_cell[name] = by_cell.get(name, 0) + 1
    print(f"instances: {len(base_instances)} and {len(changed_instances)}, {len(differ)} differ")
    instance_layers = {}
    cells_differ = []
    for name, count in sorted(by_cell.items()):
        layers = set()
        for layout in layouts:
            if layout.cell(name) is not None:
                layers |= cell_layers(layout, name)
        print(f"  {name}: {count} placements differ, on {' '.join(sorted(layers))}")
        if not is_via(name):
            cells_differ.append(name)
        for key in layers:
            instance_layers[key] = instance_layers.get(key, 0) + count

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    differing = []
    print(f"{'layer':>8} {'name':<16} {'base':>9} {'changed':>9} {'xor':>7} {'xor_um2':>10} {'vias':>6}")
    for layer, datatype in sorted(keys):
        regions = []
        counts = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(top.shapes(index))
            counts.append(region.count())
            regions.append(region)
        xor = regions[0] ^ regions[1]
        area = xor.area() * layouts[0].dbu ** 2
        key = f"{layer}/{datatype}"
        if not xor.is_empty() or key in instance_layers:
            differing.append(key)
        print(f"{key:>8} {names.get(key, ''):<16} {counts[0]:>9} {counts[1]:>9} {xor.count():>7} {area:>10.4f} "
              f"{instance_layers.get(key, 0):>6}")

    print(f"layers that differ: {' '.join(f'{key} ({names.get(key, key)})' for key in differing) or 'none'}")
    failed = bool(cells_differ)
    if args.allowed is not None:
        outside = [key for key in differing if key not in args.allowed]
        if outside:
            print(f"gds_layers: FAIL, layers outside the allowed set differ: {' '.join(outside)}")
            failed = True
    if cells_differ:
        print(f"gds_layers: FAIL, instances of cells other than vias differ: {' '.join(cells_differ)}")
    print("gds_layers: FAIL" if failed else "gds_layers: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
