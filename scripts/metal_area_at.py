#!/usr/bin/env python3
"""Area of the merged metal polygon at a point of each placed copy of a block.

Usage: metal_area_at.py GDS CELL X Y [--layer 50/0] [--min 0.144]

For each instance of CELL in the GDS's top cell (or the top cell itself when it is CELL), the
shapes of the layer near the point (X, Y), given in CELL's own coordinates in um, are collected
through the whole hierarchy (via cells included), merged, and the polygon that covers the point
is measured. Each copy passes when that area is at least --min (um2). Defaults: Metal4 (50/0)
and 0.144 um2, the kit's minimum Metal4 area (rule M4.d of its extra rules).

Exit 0 when every copy passes, 1 when one is under the minimum or has no metal at the point,
2 when the cell is not found. Run as: $PYTHON_EXE scripts/metal_area_at.py ...
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("--layer", default="50/0")
    parser.add_argument("--min", type=float, default=0.144)
    parser.add_argument("--window", type=float, default=5.0, help="half size of the search box, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer, datatype = (int(v) for v in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"FAIL {args.gds}: no layer {args.layer}")
        return 1

    if top.name == args.cell:
        placements = [db.DCplxTrans()]
    else:
        placements = [inst.dcplx_trans for inst in top.each_inst()
                      if layout.cell(inst.cell_index).name == args.cell]
    if not placements:
        print(f"ERROR {args.gds}: no instance of {args.cell} in {top.name}")
        return 2

    failed = 0
    for trans in placements:
        point = trans * db.DPoint(args.x, args.y)
        box = db.DBox(point.x - args.window, point.y - args.window,
                      point.x + args.window, point.y + args.window)
        region = db.Region(top.begin_shapes_rec_touching(index, box)).merged()
        probe = db.Point.from_dpoint(point * (1.0 / layout.dbu))
        covering = [poly for poly in region.each() if poly.inside(probe)]
        if not covering:
            print(f"FAIL {args.cell} at {trans.disp}: no {args.layer} metal at ({point.x:.3f}, {point.y:.3f})")
            failed += 1
            continue
        area = covering[0].area() * layout.dbu * layout.dbu
        verdict = "PASS" if area >= args.min else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {args.cell} at {trans.disp}: {args.layer} polygon at ({point.x:.3f}, {point.y:.3f}) "
              f"{area:.4f} um2 (at least {args.min})")
    print(f"{'FAIL' if failed else 'PASS'}: {len(placements) - failed} of {len(placements)} copies")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
