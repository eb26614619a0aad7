import math
import sys

from own_png import Canvas

data, picture = sys.argv[1:3]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
core = None
macros, groups, flops = [], [], []
with open(data) as stream:
    for line in stream:
        kind, *values = line.split()
        if kind == "core":
            core = [float(value) for value in values]
        elif kind == "macro":
            macros.append([float(value) for value in values])
        elif kind == "group":
            groups.append((float(values[0]), float(values[1])))
        elif kind == "flop":
            flops.append((float(values[0]), float(values[1])))
if core is None or not groups or not flops:
    sys.exit(f"{data}: no core outline, spare group or flop")

reach = []
for flop in flops:
    near, centre = min((math.dist(flop, centre), centre) for centre in groups)
    reach.append((near, flop, centre))
distance, farthest, group = max(reach)

canvas = Canvas(core, pixels)
for box in macros:
    canvas.rectangle(box, (200, 200, 200))
for near, (x, y), _ in reach:
    canvas.dot(x, y, (120, 160, 230) if near <= 150.0 else (0, 0, 0), 0)
for x, y in groups:
    canvas.circle(x, y, 150.0, (240, 170, 170))
    canvas.dot(x, y, (210, 0, 0), 2)

# the farthest flop, ringed in black and joined to its group
canvas.line(farthest[0], farthest[1], group[0], group[1], (0, 0, 0))
for radius in (14.0, 16.0, 18.0):
    canvas.circle(farthest[0], farthest[1], radius / canvas.scale, (0, 0, 0))
canvas.dot(farthest[0], farthest[1], (0, 0, 0), 2)
canvas.rectangle(core, (0, 0, 0), filled=False)
canvas.save(picture)
print(f"{picture}: {len(groups)} spare groups, {len(flops)} flops, farthest flop at "
      f"{farthest[0]:.1f} {farthest[1]:.1f} um, {distance:.1f} um from the group at {group[0]:.1f} {group[1]:.1f} um")
