import argparse
import csv
import os
import re
import sys
import tomllib

from own_png import Canvas, heat

SCALE = 1.25


def verdict(status, text):
    with open(os.environ["OWN_VERDICT"], "w") as stream:
        stream.write(f"{status} {text}\n")
    print(status, text)
    sys.exit(0 if status == "PASS" else 1)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            verdict("FAIL", f"missing input: {path}")


def typical_volts(limits_file):
    """The supply of the typical corner, at which the sign-off analyses power."""
    with open(limits_file, "rb") as stream:
        corners = tomllib.load(stream).get("corner", [])
    for corner in corners:
        if corner.get("role") == "typical":
            found = re.search(r"(\d+)p(\d+)V", corner["name"])
            if not found:
                verdict("FAIL", f"no supply in the corner name {corner['name']} of {limits_file}")
            return float(f"{found.group(1)}.{found.group(2)}")
    verdict("FAIL", f"no typical corner in {limits_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "IR_DIR"), required=True)
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--maps", required=True)
    options = parser.parse_args()

    need(options.limits)
    volts = typical_volts(options.limits)
    rails = [(rail, volts) for rail in options.power] + [(rail, 0.0) for rail in options.ground]
    findings, worst = [], 0.0
    for rail, nominal in rails:
        total = 0.0
        parts = []
        for level, ir_dir in options.level:
            path = os.path.join(ir_dir, f"{rail}.voltage.csv")
            need(path)
            points = []
            with open(path) as stream:
                reader = csv.DictReader(stream)
                wanted = {"Instance", "X location", "Y location", "Voltage"}
                if not reader.fieldnames or not wanted <= set(reader.fieldnames):
                    verdict("FAIL", f"unparsed header in {path}: {reader.fieldnames}")
                for row in reader:
                    try:
                        points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - nominal)))
                    except ValueError:
                        verdict("FAIL", f"unparsed row in {path}: {row}")
            if not points:
                verdict("FAIL", f"no voltages in {path}")
            drop = max(points, key=lambda point: point[2])
            share = 100 * SCALE * drop[2] / volts
            total += share
            parts.append(f"{level} {share:.3f}% ({1e3 * SCALE * drop[2]:.2f} mV at {drop[0]:.0f} {drop[1]:.0f})")
            draw(points, SCALE / volts * 100 / options.limit_pct, os.path.join(options.maps, f"ir_drop_{level}_{rail}.png"))
        worst = max(worst, total)
        findings.append(f"{rail} {total:.3f}% = " + " + ".join(parts))
    text = (f"worst rail {worst:.3f}% of {volts} V at 1.25 times the power, "
            f"{'within' if worst <= options.limit_pct else 'over'} the {options.limit_pct}% limit, levels added: " + "; ".join(findings))
    verdict("PASS" if worst <= options.limit_pct else "FAIL", text)


def draw(points, share_per_volt, picture):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    canvas = Canvas((min(xs), min(ys), max(xs), max(ys)), 1000)
    for x, y, drop in sorted(points, key=lambda point: point[2]):
        canvas.dot(x, y, heat(drop * share_per_volt), 1)
    canvas.save(picture)


main()
