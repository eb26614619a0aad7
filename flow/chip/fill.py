import argparse

import klayout.db as kdb

# Activ and GatPoly filler datatypes of the kit's layer map
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
ACTIV = (1, 0)
EDGE_SEAL = (39, 0)

# the block's own tiles (scripts/fill.py), the larger first
FRONT_PASSES = [
    ((16.0, 5.5), {ACTIV_FILL: [(0.5, 0.5, 5.0, 5.0), (6.0, 0.5, 10.5, 5.0)], POLY_FILL: [(11.5, 0.5, 15.5, 5.0)]}),
    ((6.0, 3.0), {ACTIV_FILL: [(0.5, 0.5, 2.5, 2.5)], POLY_FILL: [(3.5, 0.5, 5.5, 2.5)]}),
    ((2.4, 2.4), {ACTIV_FILL: [(0.5, 0.5, 1.9, 1.9)]}),
]

# the seal ring reaches 36.4 um in from the die edge
SEAL_BAND = 40.0
CELL_CLEARANCE = 2.0
# bond pad openings keep 11.2 um from Activ (Pad.d1R)
BONDPAD_CLEARANCE = 12.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--before", required=True, help="the layout before metal fill, whose cells stay cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)

    def um(value):
        return int(round(value / layout.dbu))

    # free area: inside the seal ring and outside every cell, so only the
    # channel and the margins get front-end fill; the block fills itself
    design_cells = set()
    before = kdb.Layout()
    before.read(args.before)
    for cell in before.each_cell():
        design_cells.add(cell.name)

    die = top.bbox()
    free = kdb.Region(die.enlarged(-um(SEAL_BAND), -um(SEAL_BAND)))
    cells = kdb.Region()
    bondpads = kdb.Region()
    for inst in top.each_inst():
        if inst.cell.name not in design_cells:
            continue
        if inst.cell.name.startswith("bondpad"):
            bondpads.insert(inst.bbox())
        else:
            cells.insert(inst.bbox())
    free -= cells.sized(um(CELL_CLEARANCE))

    # the seal ring's stepped corners reach past the band
    for layer in (ACTIV, EDGE_SEAL):
        index = layout.find_layer(*layer)
        if index is not None:
            free -= kdb.Region(top.shapes(index)).sized(um(CELL_CLEARANCE))
    free -= bondpads.sized(um(BONDPAD_CLEARANCE))

    free_area = free.area() * layout.dbu ** 2 / 1e6
    for number, (pitch, shapes) in enumerate(FRONT_PASSES):
        tile = layout.create_cell(f"agadez_chip_front_fill{number}")
        for layer, boxes in shapes.items():
            for box in boxes:
                tile.shapes(layout.layer(*layer)).insert(kdb.DBox(*box))
        # polygons that take no tile at all come back apart from the rest
        parts = kdb.Region()
        untouched = kdb.Region()
        top.fill_region(free, tile.cell_index(), kdb.Box(0, 0, um(pitch[0]), um(pitch[1])),
                        None, parts, kdb.Vector(0, 0), untouched)
        free = parts + untouched

    # fill belongs in the top cell as plain shapes, the metal fill's cells too;
    # without the change bracket every flatten updates the whole layout
    layout.start_changes()
    for inst in list(top.each_inst()):
        if inst.cell.name not in design_cells:
            inst.flatten()
    layout.end_changes()
    layout.cleanup()

    layout.write(args.out)
    activ = kdb.Region(top.shapes(layout.layer(*ACTIV_FILL)))
    poly = kdb.Region(top.shapes(layout.layer(*POLY_FILL)))
    print(f"free area {free_area:.3f} mm2")
    print(f"Activ fill {activ.area() * layout.dbu ** 2 / 1e6:.3f} mm2, GatPoly fill {poly.area() * layout.dbu ** 2 / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
