import re
import sys

import pya


def merge(def_path, out_path, top_name, tech_path, lef_paths, cell_paths, empty_pattern):
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

    # the DEF brings the placement, the wiring and the vias; each cell's own
    # shapes come from the cell libraries, so the abstracts from LEF are cleared
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: no cell {top_name} in {def_path}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_paths:
        layout.read(path)

    # only the design's own tree goes out
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    faults = 0
    allowed = re.compile(empty_pattern)
    black_boxes = set()
    for cell in result.each_cell():
        if cell.name == top_name:
            continue
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                black_boxes.add(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                faults += 1
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            faults += 1
    print(f"gds: {result.cells()} cells, black boxes without layout: {' '.join(sorted(black_boxes)) or 'none'}")

    save_options = pya.SaveLayoutOptions()
    save_options.format = "GDS2"
    result.write(out_path, save_options)
    print(f"gds: wrote {out_path}")
    return 1 if faults else 0


sys.exit(merge(def_path, out_path, top_name, tech_path, lef_paths.split(), cell_paths.split(), empty_pattern))  # noqa: F821
