# ------------------------------------------------------------------------------
# gds_layers.py
# Layer-by-layer XOR of two GDS files
# ------------------------------------------------------------------------------
# Run by the Python that carries KLayout's module ($(PYTHON_EXE)). Exit 0 is
# the only pass, 1 a difference and 2 a comparison that could not run.

import argparse
import collections
import dataclasses
import math
import sys
import time

import klayout.db as db

PASS = 0
DIFFERENT = 1
BROKEN = 2


class CompareError(Exception):
    pass


@dataclasses.dataclass
class Row:
    name: str
    start_shapes: int
    grade_shapes: int
    start_labels: int
    grade_labels: int
    xor_area: float
    result: str
    note: str


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def layer_key(text):
    layer, _, datatype = text.partition("/")
    try:
        return int(layer), int(datatype or 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a LAYER/DATATYPE pair: {text}")


def layer_group(text):
    return tuple(layer_key(part) for part in text.split("+"))


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def group_name(group):
    return "+".join(layer_name(key) for key in group)


def arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("start", help="GDS of the reference layout")
    parser.add_argument("grade", help="GDS of the layout to check against it")
    parser.add_argument("--top", help="top cell, by default the one top cell of each file")
    parser.add_argument("--ignore", action="append", type=layer_key, default=[], metavar="LAYER/DATATYPE",
                        help="layer allowed to differ, given once a layer")
    parser.add_argument("--union", action="append", type=layer_group, default=[], metavar="LAYER+LAYER",
                        help="layers whose merged sum must not differ, such as the two implants of a swap")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--report", help="file for a copy of the table and verdict")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"no top cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


# Number of flat placements of every cell below the top
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


def flat_shape_counts(layout, counts):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell_index, count in counts.items():
            shapes[key] += count * layout.cell(cell_index).shapes(index).size()
    return shapes


def flat_labels(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# ------------------------------------------------------------------------------
# Tiled XOR
# ------------------------------------------------------------------------------

# A layer that one file lacks is added to its layout in memory, empty. A
# layout within one tile is run untiled, and its scripts then see no _tile.
def tiling(layouts, tops, keys, args):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    for n, key in enumerate(keys):
        for side, layout, top in zip("ab", layouts, tops):
            processor.input(f"{side}{n}", top.begin_shapes_rec(layout.layer(*key)))
    return processor


def xor_areas(layouts, tops, keys, groups, args):
    processor = tiling(layouts, tops, keys, args)
    sums = {}
    for n, key in enumerate(keys):
        sums[key] = AreaSum()
        processor.output(f"x{n}", sums[key])
        processor.queue(f"var x = a{n} ^ b{n}; _output(x{n}, _tile ? x.area(_tile.bbox) : x.area);")
    for m, group in enumerate(groups):
        members = [keys.index(key) for key in group if key in keys]
        sums[group] = AreaSum()
        if not members:
            continue
        start = " + ".join(f"a{n}" for n in members)
        grade = " + ".join(f"b{n}" for n in members)
        processor.output(f"u{m}", sums[group])
        processor.queue(f"var x = ({start}) ^ ({grade}); _output(u{m}, _tile ? x.area(_tile.bbox) : x.area);")
    processor.execute("XOR of every layer")
    return {key: total.area for key, total in sums.items()}


def xor_places(layouts, tops, keys, args, limit=3):
    processor = tiling(layouts, tops, keys, args)
    regions = []
    for n in range(len(keys)):
        regions.append(db.Region())
        processor.output(f"x{n}", regions[-1])
        processor.queue(f"_output(x{n}, a{n} ^ b{n});")
    processor.execute("XOR of the differing layers")
    places = {}
    for key, region in zip(keys, regions):
        boxes = sorted((polygon.bbox() for polygon in region.merged().each()), key=lambda box: (box.left, box.bottom))
        places[key] = [box.to_dtype(layouts[0].dbu) for box in boxes[:limit]]
    return places


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(args, out):
    failures = []
    started = time.time()

    start, start_top = read_layout(args.start, args.top)
    grade, grade_top = read_layout(args.grade, args.top)
    out(f"start    {args.start} ({start_top.name})")
    out(f"grade    {args.grade} ({grade_top.name})")

    if not math.isclose(start.dbu, grade.dbu, rel_tol=1e-9):
        failures.append(f"database units differ ({start.dbu} and {grade.dbu} um)")
        return failures, []
    out(f"dbu      {start.dbu} um")

    start_box = start_top.dbbox()
    grade_box = grade_top.dbbox()
    out(f"bbox     {start_box} um")
    if start_box != grade_box:
        out(f"bbox     {grade_box} um in grade")
        failures.append(f"top-cell bounding box differs ({start_box} and {grade_box})")

    start_shapes = flat_shape_counts(start, placements(start, start_top))
    grade_shapes = flat_shape_counts(grade, placements(grade, grade_top))
    keys = sorted(key for key in set(start_shapes) | set(grade_shapes) if start_shapes[key] or grade_shapes[key])
    ignored = set(args.ignore)

    areas = xor_areas([start, grade], [start_top, grade_top], keys, args.union, args)
    unit = start.dbu ** 2

    rows = []
    for key in keys:
        start_labels = flat_labels(start, start_top, key)
        grade_labels = flat_labels(grade, grade_top, key)
        row = Row(layer_name(key), start_shapes[key], grade_shapes[key], sum(start_labels.values()),
                  sum(grade_labels.values()), areas[key] * unit, "same", "")
        if start_labels != grade_labels:
            extra = (grade_labels - start_labels) or (start_labels - grade_labels)
            row.note = "label {} at {},{} dbu".format(*next(iter(extra)))
        if not row.start_shapes or not row.grade_shapes:
            row.note = "only in " + ("grade" if row.grade_shapes else "start")
        if key in ignored:
            row.result = "ignored"
        elif row.xor_area or row.note:
            row.result = "DIFF"
        rows.append(row)

    # Table
    out("")
    out(f"{'layer':<8} {'shapes start':>13} {'shapes grade':>13} {'labels start':>13} {'labels grade':>13} "
        f"{'xor um2':>14}  result")
    for row in rows:
        out(f"{row.name:<8} {row.start_shapes:>13} {row.grade_shapes:>13} {row.start_labels:>13} "
            f"{row.grade_labels:>13} {row.xor_area:>14.6f}  {row.result}")

    # Ignored layers
    out("")
    changed = []
    for key in sorted(ignored):
        row = next((row for row in rows if row.name == layer_name(key)), None)
        if row is None:
            out(f"ignored  {layer_name(key):<8} absent from both files")
            continue
        out(f"ignored  {row.name:<8} xor {row.xor_area:.6f} um2, shapes {row.start_shapes} to {row.grade_shapes}, "
            f"labels {row.start_labels} to {row.grade_labels}")
        if row.xor_area or row.note:
            changed.append(row.name)

    # Unions
    for group in args.union:
        area = areas[group] * unit
        result = "DIFF" if area else "same"
        out(f"union    {group_name(group):<17} xor {area:.6f} um2  {result}")
        if area:
            failures.append(f"union {group_name(group)} differs")

    # Places of the differences
    differing = [(key, row) for key, row in zip(keys, rows) if row.result == "DIFF"]
    if differing:
        places = xor_places([start, grade], [start_top, grade_top], [key for key, _ in differing], args)
        out("")
        for key, row in differing:
            where = ", ".join(f"({box})" for box in places[key])
            where = f"at {where} um" if where else "with no XOR area"
            note = f", {row.note}" if row.note else ""
            out(f"differs  {row.name:<8} {where}{note}")
            failures.append(f"{row.name} differs")

    out("")
    out(f"compared {len(keys)} layers in {time.time() - started:.0f} s with {args.threads} threads")
    return failures, changed


def main():
    args = arguments()
    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    status = PASS
    try:
        failures, changed = compare(args, out)
        if failures:
            status = DIFFERENT
            verdict = "GDS LAYERS FAIL: " + "; ".join(failures)
        elif changed:
            verdict = "GDS LAYERS PASS: only " + " ".join(changed) + " differ"
        else:
            verdict = "GDS LAYERS PASS: no layer differs"
    except CompareError as error:
        status = BROKEN
        verdict = f"GDS LAYERS FAIL: {error}"
    except Exception as error:
        status = BROKEN
        verdict = f"GDS LAYERS FAIL: {type(error).__name__}: {error}"
    out(verdict)

    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"GDS LAYERS FAIL: cannot write {args.report}: {error}")
            return BROKEN
    return status


if __name__ == "__main__":
    sys.exit(main())
