import argparse
import collections
import csv
import math
import os
import re
import sys

from own_png import Canvas, heat

SCALE = 1.25
SHARE = 0.70
BIN = 10.0
SLACK = 0.01
NEAR = 1.0


def verdict(status, text):
    with open(os.environ["OWN_VERDICT"], "w") as stream:
        stream.write(f"{status} {text}\n")
    print(status, text)
    sys.exit(0 if status == "PASS" else 1)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            verdict("FAIL", f"missing input: {path}")


def lef_limits(path):
    """mA per um of width for routing layers, mA per cut for cut layers, and the layer order."""
    limits, kinds, order = {}, {}, []
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                order.append(layer)
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "DCCURRENTDENSITY" and layer:
                if words[1] != "AVERAGE" or len(words) < 3 or not re.match(r"^[0-9.]+$", words[2]):
                    verdict("FAIL", f"unparsed DCCURRENTDENSITY of {layer} in {path}: {line.strip()}")
                limits[layer] = float(words[2])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return limits, kinds, order


class Shapes:
    def __init__(self):
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)

    @staticmethod
    def bins(box):
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                yield column, row

    def add_wire(self, net, layer, box):
        for key in self.bins(box):
            self.wires[net, layer, key].append(box)

    def add_via(self, net, cut, cuts, box):
        entry = (box, cuts)
        for key in self.bins(box):
            self.vias[net, cut, key].append(entry)

    def wires_at(self, net, layer, x, y):
        key = (int(x // BIN), int(y // BIN))
        return [box for box in self.wires.get((net, layer, key), ()) if inside(box, x, y)]

    def vias_near(self, net, cut, x0, y0, x1, y1):
        reach = (min(x0, x1) - NEAR, min(y0, y1) - NEAR, max(x0, x1) + NEAR, max(y0, y1) + NEAR)
        found = set()
        for key in self.bins(reach):
            for entry in self.vias.get((net, cut, key), ()):
                box = entry[0]
                if box[0] <= reach[2] and box[2] >= reach[0] and box[1] <= reach[3] and box[3] >= reach[1]:
                    found.add(entry)
        return list(found)


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def read_shapes(path, between):
    shapes = Shapes()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "wire":
                shapes.add_wire(words[1], words[2], tuple(map(float, words[3:7])))
            elif words[0] == "via":
                box = tuple(map(float, words[4:8]))
                shapes.add_via(words[1], words[2], int(words[3]), box)
                # the via's own metal carries the short segments between its nodes
                for layer in between.get(words[2], ()):
                    shapes.add_wire(words[1], layer, box)
    return shapes


def check_net(level, net, rows, shapes, limits, cut_between):
    """Each segment's share of its allowed density, the worst first."""
    results, unmatched, unmatched_current = [], 0, 0.0
    via_groups = collections.defaultdict(list)
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        milliamps = abs(amps) * 1e3 * SCALE
        if layer0 == layer1:
            # A segment from a cell's pin to a rail has an end in each shape, so it takes the
            # narrower of the two.
            ends = [shapes.wires_at(net, layer0, x0, y0), shapes.wires_at(net, layer0, x1, y1)]
            if not ends[0] or not ends[1]:
                unmatched += 1
                unmatched_current = max(unmatched_current, milliamps)
                continue
            if x0 != x1 and y0 != y1 or x0 == x1 and y0 == y1:
                across = lambda box: min(box[2] - box[0], box[3] - box[1])
            elif y0 == y1:
                across = lambda box: box[3] - box[1]
            else:
                across = lambda box: box[2] - box[0]
            width = min(max(across(box) for box in boxes) for boxes in ends)
            allowed = SHARE * limits[layer0]
            results.append((milliamps / width / allowed, milliamps / width, allowed, "mA/um", layer0, (x0, y0, x1, y1)))
        else:
            cut = cut_between.get(frozenset((layer0, layer1)))
            entries = shapes.vias_near(net, cut, x0, y0, x1, y1) if cut else []
            if not entries:
                unmatched += 1
                unmatched_current = max(unmatched_current, milliamps)
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            box, cuts = min(entries, key=lambda entry: math.dist(middle, ((entry[0][0] + entry[0][2]) / 2, (entry[0][1] + entry[0][3]) / 2)))
            via_groups[cut, box, cuts].append((milliamps, (x0, y0, x1, y1)))
    # The solver splits a via array into several resistors, so each one's current is spread over
    # its share of the cuts.
    for (cut, box, cuts), members in via_groups.items():
        milliamps, where = max(members)
        per_cut = milliamps * len(members) / cuts
        allowed = SHARE * limits[cut]
        results.append((per_cut / allowed, per_cut, allowed, "mA/cut", cut, where))
    results.sort(reverse=True)
    return results, unmatched, unmatched_current


def draw(results, picture):
    if not results:
        return
    xs = [value for result in results for value in (result[5][0], result[5][2])]
    ys = [value for result in results for value in (result[5][1], result[5][3])]
    canvas = Canvas((min(xs), min(ys), max(xs), max(ys)), 1200)
    # the lowest first, so the worst segments lie on top, and those past half the limit are marked
    for share, _, _, unit, _, (x0, y0, x1, y1) in reversed(results):
        colour = heat(share)
        if unit == "mA/cut" or share > 0.5:
            canvas.dot((x0 + x1) / 2, (y0 + y1) / 2, colour, 1 if share < 0.5 else 3)
        else:
            canvas.line(x0, y0, x1, y1, colour)
    canvas.save(picture)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "IR_DIR", "SHAPES"), required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--maps", required=True)
    options = parser.parse_args()

    need(options.tech_lef)
    limits, kinds, order = lef_limits(options.tech_lef)
    routing = [layer for layer in order if kinds.get(layer) == "ROUTING"]
    cut_between, between = {}, {}
    for index, layer in enumerate(order):
        if kinds.get(layer) == "CUT" and 0 < index < len(order) - 1:
            below = next((name for name in reversed(order[:index]) if kinds.get(name) == "ROUTING"), None)
            above = next((name for name in order[index + 1:] if kinds.get(name) == "ROUTING"), None)
            if below and above:
                cut_between[frozenset((below, above))] = layer
                between[layer] = (below, above)

    findings, worst = [], None
    for level, ir_dir, shapes_path in options.level:
        need(shapes_path, *(os.path.join(ir_dir, f"{rail}.current.csv") for rail in options.rails))
        shapes = read_shapes(shapes_path, between)
        for rail in options.rails:
            path = os.path.join(ir_dir, f"{rail}.current.csv")
            with open(path) as stream:
                reader = csv.reader(stream)
                header = next(reader, None)
                if not header or len(header) < 7 or "Current" not in header[6]:
                    verdict("FAIL", f"unparsed header in {path}: {header}")
                rows = list(reader)
            if not rows:
                verdict("FAIL", f"no segments in {path}")
            missing = {row[0] for row in rows} | {row[3] for row in rows}
            missing = sorted(layer for layer in missing if layer not in limits)
            if missing:
                verdict("FAIL", f"no DCCURRENTDENSITY for {', '.join(missing)} in {options.tech_lef}")
            results, unmatched, unmatched_current = check_net(level, rail, rows, shapes, limits, cut_between)
            if unmatched and unmatched_current > 0:
                verdict("FAIL", f"{unmatched} segments of {level} {rail} lie on no supply shape, up to {unmatched_current:.4f} mA")
            draw(results, os.path.join(options.maps, f"current_density_{level}_{rail}.png"))
            share, value, allowed, unit, layer, (x0, y0, _, _) = results[0]
            over = sum(1 for result in results if result[0] > 1.0)
            findings.append(f"{level} {rail} {100 * share:.1f}% of the allowed ({value:.4f} {unit} on {layer} at {x0:.1f} {y0:.1f}, "
                            f"allowed {allowed:.3f}), {over} of {len(results)} over")
            if worst is None or share > worst:
                worst = share
            print(f"{level} {rail}: {len(rows)} segments, {unmatched} without current on no shape")
    text = (f"worst {100 * worst:.1f}% of the allowed density (70% of the DC limit) at 1.25 times the power, "
            f"{'within' if worst <= 1.0 else 'over'} the allowed density: " + "; ".join(findings))
    verdict("PASS" if worst <= 1.0 else "FAIL", text)


main()
