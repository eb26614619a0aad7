import argparse
import multiprocessing
import time

import klayout.db as kdb

# Activ and GatPoly side by side in each tile, every shape 0.5 um in from the
# tile's edges, so fill keeps 1 um to fill across tiles (AFil.b, GFil.c). The
# smaller tiles take what the larger ones leave.
FRONT_PASSES = [
    ((16.0, 5.5), {(1, 22): [(0.5, 0.5, 5.0, 5.0), (6.0, 0.5, 10.5, 5.0)], (5, 22): [(11.5, 0.5, 15.5, 5.0)]}),
    ((6.0, 3.0), {(1, 22): [(0.5, 0.5, 2.5, 2.5)], (5, 22): [(3.5, 0.5, 5.5, 2.5)]}),
    ((2.4, 2.4), {(1, 22): [(0.5, 0.5, 1.9, 1.9)]}),
]
# instance outlines hold the cells' wells and implants, which need 1.1 um
# to fill (AFil.d, GFil.d, GFil.e)
CELL_CLEARANCE = 1.2
FRONT_MARGIN = 1.0

# Metal squares of falling size, each pass in what the last one left; each square keeps half its
# gap from its tile's edges. The gaps of the smaller squares and the clearance are as tight as the
# rules allow with a margin (MFil.b and MFil.c ask 0.42 um to fill and to metal of the layer: fill
# keeps 0.46 um to fill and 0.47 um to metal), since an 800 um window over the standard cells
# otherwise holds only 24% of Metal2 with its fill, under MFil.h's 25%.
METAL_LAYERS = [8, 10, 30, 50, 67]
METAL_PASSES = [(2.6, 0.8), (1.4, 0.46), (1.0, 0.46)]
METAL_FILL = 22
METAL_CLEARANCE = 0.24
# the memories are dense enough below Metal5 and stay as the kit drew them
MACRO_CLEARANCE = 1.0
MACRO_LAYERS = [8, 10, 30, 50]
# the die's wires reach the pins across this band along the outline, and its
# router keeps out of the rest
METAL_MARGIN = 8.0
STRIPS = 4

layout = None
top = None


def um(value):
    return int(round(value / layout.dbu))


def mm2(region):
    return region.area() * layout.dbu ** 2 / 1e6


def fill_passes(region, passes, name):
    boxes = []
    scratch = layout.create_cell(name)
    for number, (pitch, shapes) in enumerate(passes):
        pattern = layout.create_cell(f"{name}_{number}")
        for layer, rects in shapes.items():
            for rect in rects:
                pattern.shapes(layout.layer(*layer)).insert(kdb.DBox(*rect))
        # polygons that take no tile at all come back apart from the rest
        parts = kdb.Region()
        untouched = kdb.Region()
        scratch.fill_region(region, pattern.cell_index(), kdb.Box(0, 0, um(pitch[0]), um(pitch[1])),
                            None, parts, kdb.Vector(0, 0), untouched)
        region = parts + untouched
    scratch.flatten(True)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in scratch.shapes(index).each():
            box = shape.bbox()
            boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    return boxes


def instances():
    cells = kdb.Region()
    macros = kdb.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.upper().startswith("VIA"):
            continue
        cells.insert(inst.bbox())
        if name.startswith("RM_IHPSG13"):
            macros.insert(inst.bbox())
    cells.merge()
    return cells, macros


# front end only where no cell stands: the top cell's device layers may not
# reach over a cell
def front_task(_):
    cells, _ = instances()
    region = kdb.Region(top.bbox().enlarged(-um(FRONT_MARGIN), -um(FRONT_MARGIN)))
    region -= cells.sized(um(CELL_CLEARANCE))
    return "front", mm2(region), fill_passes(region, FRONT_PASSES, "front")


def metal_task(task):
    layer, strip = task
    outline = top.bbox().enlarged(-um(METAL_MARGIN), -um(METAL_MARGIN))
    width = outline.width() // STRIPS
    window = kdb.Box(outline.left + strip * width, outline.bottom,
                     outline.right if strip == STRIPS - 1 else outline.left + (strip + 1) * width, outline.top)
    reach = window.enlarged(um(METAL_CLEARANCE) + 1, um(METAL_CLEARANCE) + 1)
    metal = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype != METAL_FILL:
            metal.insert(top.begin_shapes_rec_overlapping(index, reach))
    region = kdb.Region(window) - metal.sized(um(METAL_CLEARANCE))
    if layer in MACRO_LAYERS:
        _, macros = instances()
        region -= macros.sized(um(MACRO_CLEARANCE))
    passes = []
    for size, gap in METAL_PASSES:
        inset = gap / 2
        passes.append(((size + gap, size + gap), {(layer, METAL_FILL): [(inset, inset, inset + size, inset + size)]}))
    return f"Metal {layer} strip {strip}", mm2(region), fill_passes(region, passes, f"metal{layer}_{strip}")


def run(task):
    return front_task(task) if task == "front" else metal_task(task)


def main():
    global layout, top
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)

    # workers are forked, so each sees the layout as read
    tasks = ["front"] + [(layer, strip) for layer in METAL_LAYERS for strip in range(STRIPS)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(run, tasks, chunksize=1)

    for name, area, boxes in results:
        for layer, datatype, left, bottom, right, upper in boxes:
            top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(left, bottom, right, upper))
        print(f"{name}: free {area:.3f} mm2, {len(boxes)} shapes")

    for layer in [(1, 22), (5, 22)] + [(number, METAL_FILL) for number in METAL_LAYERS]:
        shapes = kdb.Region(top.shapes(layout.layer(*layer)))
        print(f"fill {layer[0]}/{layer[1]}: {mm2(shapes):.3f} mm2, "
              f"{100 * shapes.area() / top.bbox().area():.1f}% of the outline")
    layout.write(args.out)
    print(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
