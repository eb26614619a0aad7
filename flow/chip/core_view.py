import argparse
import re

import klayout.db as kdb

# The block's abstract merges and bloats its wires into obstructions, and where
# such a strip runs over a pin the die's router can't reach the pin without a
# spacing fault that the layout doesn't have. Each obstruction that overlaps a
# signal pin on its layer is cut back around that pin.
CLEARANCE = 0.25
UNITS = 1000


def boxes_of(body):
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match:
            yield layer, kdb.Box(*[int(round(float(value) * UNITS)) for value in match.groups()])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        if "USE SIGNAL" not in match.group(2):
            continue
        for layer, box in boxes_of(match.group(2)):
            pins.setdefault(layer, kdb.Region()).insert(box)

    start = text.index("  OBS\n")
    end = text.index("  END\n", start)
    lines = ["  OBS"]
    layer = None
    cut = 0
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            lines.append(line)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if not match:
            lines.append(line)
            continue
        box = kdb.Box(*[int(round(float(value) * UNITS)) for value in match.groups()])
        region = kdb.Region(box)
        under = pins.get(layer, kdb.Region()) & region
        if under.is_empty():
            lines.append(line)
            continue
        cut += under.count()
        keep = region - pins[layer].interacting(region).sized(int(CLEARANCE * UNITS))
        for piece in keep.decompose_trapezoids_to_region().each():
            piece_box = piece.bbox()
            lines.append("     RECT  %g %g %g %g ;" % tuple(value / UNITS for value in
                         (piece_box.left, piece_box.bottom, piece_box.right, piece_box.top)))
    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"{args.out}: obstructions cut back at {cut} pin shapes")


if __name__ == "__main__":
    main()
