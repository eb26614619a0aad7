import argparse
import sys

import klayout.db as kdb

# TopMetal2 drawing and fill in the kit's layer map
LAYERS = [(134, 0), (134, 22)]
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def violations(layout, cell):
    metal = kdb.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += kdb.Region(cell.begin_shapes_rec(index))
    metal.merge()

    # the parts of a line wider than 5 um survive shrinking by half of that
    half = int(round(WIDE / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)

    # facing edges closer than 5 um whose projections overlap by more than 50 um;
    # unshielded, because every wide edge also lies on an edge of the metal itself
    space = int(round(SPACE / layout.dbu))
    run = int(round(RUN / layout.dbu)) + 1
    pairs = metal.separation_check(wide, space, False, kdb.Metrics.Projection, None, run, None, False)
    notches = wide.notch_check(space, False, kdb.Metrics.Projection, None, run, None, False)
    found = {}
    for pair in list(pairs.each()) + list(notches.each()):
        found.setdefault(pair.bbox().to_s(), pair)
    return metal, wide, list(found.values())


def check(layout, cell, limit):
    metal, wide, found = violations(layout, cell)
    print(f"TopMetal2: {metal.count()} shapes, {wide.count()} with parts wider than {WIDE} um")
    for pair in found[:limit]:
        box = pair.bbox()
        print(
            "violation: {:.3f} um at ({:.2f}, {:.2f}) - ({:.2f}, {:.2f})".format(
                pair.distance() * layout.dbu,
                box.left * layout.dbu,
                box.bottom * layout.dbu,
                box.right * layout.dbu,
                box.top * layout.dbu,
            )
        )
    print(f"tm2_wide_spacing_violations {len(found)}")
    return len(found)


def sample(gap):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sample")
    shapes = cell.shapes(layout.layer(134, 0))
    shapes.insert(kdb.DBox(0, 0, 100, 10))
    shapes.insert(kdb.DBox(0, 10 + gap, 100, 12 + gap))
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--sample", type=float, help="check two parallel lines this far apart instead of a GDS")
    args = parser.parse_args()

    if args.sample is not None:
        layout, cell = sample(args.sample)
    else:
        if not args.gds:
            parser.error("a GDS file or --sample is needed")
        layout = kdb.Layout()
        layout.read(args.gds)
        cell = layout.cell(args.top) if args.top else layout.top_cell()
        if cell is None:
            print(f"no cell {args.top} in {args.gds}", file=sys.stderr)
            return 2
        if layout.find_layer(*LAYERS[0]) is None:
            print(f"no TopMetal2 in {args.gds}", file=sys.stderr)
            return 2

    count = check(layout, cell, args.limit)
    print("TM2 wide-line spacing: " + ("FAIL" if count else "PASS"))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
