import sys

from own_png import Canvas

data, picture = sys.argv[1:3]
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
            groups.append([float(value) for value in values[:2]])
        elif kind == "flop":
            flops.append((float(values[0]), float(values[1]), values[2] == "1"))
if core is None:
    sys.exit(f"{data}: no core outline")

canvas = Canvas(core, 1200)
for box in macros:
    canvas.rectangle(box, (200, 200, 200))
for x, y, covered in flops:
    canvas.dot(x, y, (120, 160, 230) if covered else (0, 0, 0), 0)
for x, y in groups:
    canvas.circle(x, y, 150.0, (240, 170, 170))
for x, y in groups:
    canvas.dot(x, y, (210, 0, 0), 3)
canvas.rectangle(core, (0, 0, 0), filled=False)
canvas.save(picture)
print(f"{picture}: {len(groups)} spare groups with their 150 um reach, {len(flops)} flops "
      f"({sum(not covered for _, _, covered in flops)} out of reach, in black)")
