import csv
import sys

output, regions, *tables = sys.argv[1:]
checks = ["in_setup", "in_hold", "out_setup", "out_hold"]

corners = {}
for path in tables:
    corner = path.rsplit("spare_trial_", 1)[1].removesuffix(".tsv")
    with open(path) as stream:
        corners[corner] = {row["spare"]: row for row in csv.DictReader(stream, delimiter="\t")}
if not corners or not all(corners.values()):
    sys.exit(f"{output}: no trial rows in {' '.join(tables)}")
first = next(iter(corners.values()))
for corner, rows in corners.items():
    if rows.keys() != first.keys():
        sys.exit(f"{output}: the spares of {corner} differ from those of {next(iter(corners))}")


def value(text):
    return float("inf") if text == "none" else float(text)


lines = []
with open(regions) as stream:
    lines += ["Regions", ""] + stream.read().rstrip("\n").split("\n") + [""]

header = ["spare", "region", "neighbour", "um"]
for corner in corners:
    header += [f"{corner[:4]} {check.replace('_', ' ')}" for check in checks]
rows = []
for spare, row in first.items():
    cells = [spare, row["region"], row["neighbour"], row["distance_um"]]
    for corner in corners:
        cells += [corners[corner][spare][check] for check in checks]
    rows.append(cells)
worst = ["worst", "", "", ""]
for corner, corner_rows in corners.items():
    for check in checks:
        texts = [row[check] for row in corner_rows.values()]
        worst.append("none" if "none" in texts else min(texts, key=value))
widths = [max(len(str(cells[index])) for cells in [header, worst] + rows) for index in range(len(header))]
lines += ["Trial connections, slack in ns (in: neighbour Q to spare D, out: spare Q to neighbour D)", ""]
for cells in [header] + rows + [worst]:
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())

others = [row for row in first.values() if row["nearest_clock"] != "clk_core"]
lines += ["", f"Spares nearest a register of another clock: {len(others)}", ""]
for row in others:
    lines.append(f"{row['spare']}  {row['nearest']} ({row['nearest_clock']}) at {row['nearest_um']} um, "
                 f"clk_core neighbour {row['neighbour']} at {row['distance_um']} um")

with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{output}: {len(rows)} spares at {len(corners)} corners, {len(others)} nearest another clock")
