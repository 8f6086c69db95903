# ------------------------------------------------------------------------------
# gds_move_shape.py
# Copy of a GDS with one routing shape moved
# ------------------------------------------------------------------------------
# Run by the Python that carries KLayout's module ($(PYTHON_EXE)).

import argparse
import itertools
import sys

import klayout.db as db

from gds_layers import layer_key


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one shape of one layer moved.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", help="top cell, by default the one top cell of the file")
    parser.add_argument("--layer", type=layer_key, default=(20, 0), metavar="LAYER/DATATYPE",
                        help="layer of the shape, by default M2 drawing (20/0)")
    parser.add_argument("--dx", type=float, default=0.0, help="move in x, um")
    parser.add_argument("--dy", type=float, default=0.036, help="move in y, um, by default one M2 track")
    return parser.parse_args()


def merged_around(top, index, box):
    return db.Region(db.RecursiveShapeIterator(top.layout(), top, index, box, False))


def main():
    args = arguments()
    layout = db.Layout()
    layout.read(args.source)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"no top cell {args.top} in {args.source}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{args.source} has {len(tops)} top cells, so --top must name one")
        top = tops[0]

    index = layout.find_layer(*args.layer)
    if index is None:
        sys.exit(f"no layer {args.layer[0]}/{args.layer[1]} in {args.source}")
    plain = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    shapes = top.shapes(index)
    where = "top cell"
    if not any(True for _ in shapes.each(plain)):
        top.flatten(True)
        shapes = top.shapes(index)
        where = "flattened top cell"

    # A shape that lies wholly under others leaves the merged layer as it was
    # when moved, so the first shape whose move shows is taken.
    move = db.DTrans(args.dx, args.dy).to_itype(layout.dbu)
    for shape in list(itertools.islice(shapes.each(plain), 1000)):
        window = shape.bbox().enlarged(abs(move.disp.x) + 1, abs(move.disp.y) + 1)
        window += shape.bbox().transformed(move)
        before = merged_around(top, index, window) & db.Region(window)
        original = shape.dbbox()
        shape.transform(move)
        after = merged_around(top, index, window) & db.Region(window)
        if not (before ^ after).is_empty():
            break
        shape.transform(move.inverted())
    else:
        sys.exit(f"no shape on {args.layer[0]}/{args.layer[1]} changes the layer when moved")

    layout.write(args.target)
    kind = "box" if shape.is_box() else "path" if shape.is_path() else "polygon"
    print(f"moved {args.layer[0]}/{args.layer[1]} {kind} ({original}) of the {where} {top.name} "
          f"by ({args.dx}, {args.dy}) um into {args.target}")


if __name__ == "__main__":
    main()
