"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts (run with KLayout's Python)."""

import argparse
import os
import sys

import klayout.db as db

# the kit's GDS layer of each metal's fill
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}


def die_area(def_file):
    """The DIEAREA rectangle of a DEF, in microns."""
    units = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    sys.exit(f"stream: cannot read the DIEAREA of {def_file}")
                return db.DBox(*(number / units for number in numbers))
    sys.exit(f"stream: {def_file} has no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # LEF paths are made absolute: the reader looks for relative ones beside the DEF, and an
    # SRAM LEF that it does not find leaves a mirrored macro one outline off its place
    tech = db.Technology()
    tech.load(options.tech)
    layout_options = tech.load_layout_options
    layout_options.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    layout_options.lefdef_config.read_lef_with_def = False
    # the platform's layer map has no fill layers; the kit draws metal fill on datatype 28
    text = layout_options.lefdef_config.layer_map.to_string()
    text += "".join(f"\n{layer}.FILL : {number}/28" for layer, number in FILL_LAYERS.items())
    layout_options.lefdef_config.layer_map = db.LayerMap.from_string(text)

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
    fill = result.cell(f"{options.top}_DEF_FILL")
    if fill is not None:
        for index in result.layer_indexes():
            info = result.get_info(index)
            if fill.shapes(index).size() and not (info.datatype == 28 and info.layer in FILL_LAYERS.values()):
                print(f"stream: fill shapes on layer {info}, which is no fill layer of the kit")
                errors += 1
    # a macro whose LEF was not read is placed one outline off; every cell must lie in the die
    die = die_area(options.def_file)
    outside = [inst for inst in result.cell(options.top).each_inst() if not inst.dbbox().inside(die)]
    for inst in outside[:10]:
        print(f"stream: {inst.cell.name} at {inst.dbbox()} lies outside the die {die}")
    errors += len(outside)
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
