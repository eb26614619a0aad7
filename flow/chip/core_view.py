import argparse
import re

import klayout.db as kdb

# The die's router sees the block as covered on every signal layer, with a hole only where a
# signal pin lies, so it meets each pin end-on at the block's edge on the pin's own layer. The
# block's abstract merges and bloats its wires into strips that ran over pins, and with those
# strips cut back the router dropped vias onto pins inside the block, whose landings stood a
# notch away from the block's own metal (M3.b in run r08, M4.b in the next run).
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# the pin's own layer keeps its minimum spacing free around the pin, as the block's layout does
CLEARANCE = 0.21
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
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise SystemExit(f"{args.lef}: no SIZE")
    outline = kdb.Box(0, 0, int(round(float(size.group(1)) * UNITS)), int(round(float(size.group(2)) * UNITS)))

    pins = {layer: kdb.Region() for layer in SIGNAL_LAYERS}
    count = 0
    for match in re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        if "USE SIGNAL" not in match.group(2):
            continue
        for layer, box in boxes_of(match.group(2)):
            if layer in pins:
                pins[layer].insert(box)
                count += 1

    start = text.index("  OBS\n")
    end = text.index("  END\n", start)
    lines = ["  OBS"]
    layer = None
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        if layer not in SIGNAL_LAYERS:
            lines.append(line)
    for name in SIGNAL_LAYERS:
        lines.append(f"    LAYER {name} ;")
        cover = kdb.Region(outline) - pins[name].sized(int(round(CLEARANCE * UNITS)))
        for piece in cover.decompose_trapezoids_to_region().each():
            box = piece.bbox()
            lines.append("     RECT  %g %g %g %g ;" % tuple(value / UNITS for value in
                         (box.left, box.bottom, box.right, box.top)))
    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"{args.out}: signal layers covered but for {count} pin shapes")


if __name__ == "__main__":
    main()
