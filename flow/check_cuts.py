"""Every via cut of the GDS, the SRAMs' own cuts included, is a rectangle once merged.

Run with KLayout's Python. Two cuts of one layer that overlap merge into one shape; where
that shape is not a rectangle, the kit's rules ct.1, via.1a, via2.1a, via3.1 and via4.1 are
broken. Sign-off's DRC reads an SRAM's metal near the block's wires but none of its cuts,
so a cut of the route that lands on a cut inside an SRAM is not seen there. This check
reads the whole GDS flat with the SRAMs' layouts, merges each cut layer, takes away the
SRAMs' module area (areaid.mt) as the kit's rules do, and lists every merged shape that is
not a rectangle, with the SRAM whose outline holds it. It exits 1 on any such shape, on a
cut layer with no cut, or on a GDS without the top cell.

--fault PATH writes a copy of the GDS in which a cut of the block overlaps, by 0.06 um in
x and y, a via cut of the first SRAM that lies outside its module area, and checks that
copy instead; the check must then fail there.
"""

import argparse
import sys

import klayout.db as db

CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
MODULE_AREA = (81, 10)


def add_fault(layout, top, path):
    """A via cut of the block that overlaps one of an SRAM's via cuts outside its module area."""
    layer, module = layout.layer(*CUTS["via"]), layout.layer(*MODULE_AREA)
    sram = next((inst for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram_")), None)
    if sram is None:
        sys.exit("check-cuts: the GDS places no SRAM, so the fault cannot be drawn")
    area = db.Region(top.begin_shapes_rec_overlapping(module, sram.bbox()))
    for shape in db.Region(top.begin_shapes_rec_overlapping(layer, sram.bbox())).each():
        box = shape.bbox()
        if area.interacting(db.Region(box)).is_empty():
            step = round(0.06 / layout.dbu)
            added = box.moved(step, step)
            top.shapes(layer).insert(added)
            layout.write(path)
            spot = added.to_dtype(layout.dbu)
            print(f"check-cuts: a via cut added at ({spot.left:.3f}, {spot.bottom:.3f}) um over a cut of {sram.cell.name}, written to {path}")
            return
    sys.exit(f"check-cuts: {sram.cell.name} has no via cut outside its module area, so the fault cannot be drawn")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", help="write a faulty copy of the GDS here and check that copy")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"check-cuts: {options.gds} has no cell {options.top}")
    if options.fault:
        add_fault(layout, top, options.fault)

    srams = [(inst.cell.name, inst.bbox()) for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram_")]
    module = db.Region(top.begin_shapes_rec(layout.layer(*MODULE_AREA)))
    lines, summary, failed = [], [], False
    for name, (number, datatype) in CUTS.items():
        cuts = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
        count = cuts.count()
        if count == 0:
            summary.append(f"{name}: no cut read")
            failed = True
            continue
        bad = (cuts.merged() - module).non_rectangles()
        summary.append(f"{name}: {count} cuts, {bad.count()} merged shapes that are not rectangles")
        for polygon in bad.each():
            box = polygon.bbox()
            where = next((f"in {cell} at ({outline.left * layout.dbu:.2f}, {outline.bottom * layout.dbu:.2f})"
                          for cell, outline in srams if outline.contains(box.center())), "outside the SRAMs")
            spot = box.to_dtype(layout.dbu)
            lines.append(f"{name} at ({spot.left:.3f}, {spot.bottom:.3f}) to ({spot.right:.3f}, {spot.top:.3f}) um, {where}")
        failed = failed or bad.count() > 0
    with open(options.report, "w") as report:
        report.write("\n".join(summary + lines) + "\n")
    print("\n".join(summary + lines[:20]))
    if len(lines) > 20:
        print(f"... {len(lines) - 20} more in {options.report}")
    print(f"check-cuts: {'FAIL' if failed else 'pass'}, {len(lines)} merged cuts that are not rectangles")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
