import argparse
import re
import sys


def nets_of(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for body in text[start:end].split(";\n"):
        match = re.search(r"-\s+(\S+)\s+(.*)", body, re.S)
        if match:
            yield match.group(1), match.group(2)


def routed_length(body, units):
    total = 0.0
    for segment in re.split(r"\+ ROUTED|NEW", body)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
        last = None
        for x, y in points:
            if last is None:
                last = (float(x), float(y))
                continue
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", default="u_core")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for name, body in nets_of(text):
        head = body.split("+")[0]
        pads = re.findall(r"\(\s*(u_pad_\S+)\s+\S+\s*\)", head)
        ports = re.findall(r"\(\s*" + re.escape(args.block) + r"\s+(\S+)\s*\)", head)
        if pads and ports:
            rows.append((routed_length(body, units), ports[0], pads[0]))
    if not rows:
        sys.exit(f"{args.def_file}: no net joins a pad to {args.block}")
    rows.sort(reverse=True)
    print(f"# routed length of each pad-to-block net, from {args.def_file}")
    print(f"{'port':<14} {'pad':<26} {'length_um':>10}")
    for length, port, pad in rows:
        print(f"{port:<14} {pad:<26} {length:10.1f}")
    print(f"longest {rows[0][1]} {rows[0][0]:.1f} um, nets {len(rows)}")


if __name__ == "__main__":
    main()
