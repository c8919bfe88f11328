"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts (run with KLayout's Python)."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # LEF paths are given in full, since the technology file would look for them beside the DEF
    tech = db.Technology()
    tech.load(options.tech)
    layout_options = tech.load_layout_options
    layout_options.lefdef_config.lef_files = options.lef
    layout_options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, layout_options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"stream: {options.def_file} has no cell {options.top}")

    # the DEF's cells keep only their abstracts: empty them and read the real layouts.
    # Vias and the metal fill come from the DEF itself.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.name == f"{options.top}_DEF_FILL":
            continue
        cell.clear()
    for path in options.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(layout.cell(options.top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != options.top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed in {options.top}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("stream: the layout holds no via cells, so the LEF files were not found")
        errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    result.write(options.out)
    print(f"stream: {options.out} written, {sum(1 for _ in result.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()
