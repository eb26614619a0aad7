"""XOR of two filled GDS files, layer by layer, in tiles on several threads.

Prints one row for each GDS layer and datatype found in either file, with the XOR area, and a
summary by mask (GDS layer number). Exits 1 if either file lacks the top cell, or if a mask named
by --frozen differs.
"""

import argparse
import re
import sys

import klayout.db as db


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += obj


def layer_names(lyp_path):
    names = {}
    if not lyp_path:
        return names
    text = open(lyp_path).read()
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", default="")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile-um", type=float, default=400.0)
    parser.add_argument("--frozen", default="", help="GDS layer numbers that must not change, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            print(f"mask_xor: no cell {args.top} in {path}", file=sys.stderr)
            return 1
        layouts.append(layout)
    before, after = layouts

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    processor = db.TilingProcessor()
    processor.tile_size(args.tile_um, args.tile_um)
    processor.threads = args.threads
    processor.dbu = before.dbu
    receivers = {}
    script = []
    for number, key in enumerate(keys):
        for name, layout in (("a", before), ("b", after)):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                index = layout.layer(key[0], key[1])
            processor.input(f"{name}{number}", layout.cell(args.top).begin_shapes_rec(index))
        receivers[key] = AreaSum()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, (_tile ? ((a{number} ^ b{number}) & _tile) : (a{number} ^ b{number})).area)")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")

    names = layer_names(args.lyp)
    unit = before.dbu * before.dbu
    rows = []
    masks = {}
    for key in keys:
        area = receivers[key].area * unit
        rows.append((key, names.get(key, ""), area))
        masks[key[0]] = masks.get(key[0], 0.0) + area
    with open(args.out, "w") as report:
        report.write(f"before {args.before}\nafter {args.after}\n")
        report.write(f"{'layer':>9}  {'name':<22} {'xor_um2':>12}\n")
        for key, name, area in rows:
            report.write(f"{key[0]:>5}/{key[1]:<3}  {name:<22} {area:12.3f}\n")
        changed = [number for number, area in sorted(masks.items()) if area > 0]
        same = [number for number, area in sorted(masks.items()) if area == 0]
        changed_names = [names.get((number, 0), str(number)).split(".")[0] for number in changed]
        report.write(f"masks_changed {len(changed)}: {' '.join(changed_names)}\n")
        report.write(f"masks_unchanged {len(same)}\n")
        frozen = [int(number) for number in args.frozen.split(",") if number]
        broken = [number for number in frozen if masks.get(number, 0.0) > 0]
        if broken:
            report.write(f"FAIL frozen masks changed: {' '.join(str(number) for number in broken)}\n")
            return 1
        if frozen:
            report.write(f"PASS the {len(frozen)} frozen masks are unchanged: {' '.join(str(n) for n in frozen)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
