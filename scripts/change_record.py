#!/usr/bin/env python3
"""Compares a routed DEF with the one that a change started from.

    change_record.py BEFORE.def AFTER.def RECORD.txt PICTURE.png

The record gives the cells added, removed, moved and resized, fill apart, and the nets whose
routing differs, with their shares of the layout. The picture shows the core outline, the wires of
the nets routed again (orange), added cells (red) and the places of removed cells (blue).
"""
import re
import sys

from own_png import Canvas

FILL = re.compile(r"^sg13g2_fill_")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        cells[name] = (master, location)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split("\n    - ")[1:] if "\n    - " in section else section.split("\n- ")[1:]:
        name = entry.split(None, 1)[0]
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = " ".join(routing.split())
    return units, die, cells, nets


def segments(routing, units):
    lines = []
    for statement in re.split(r"\bNEW\b", routing):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            lines.append((start[0] / units, start[1] / units, end[0] / units, end[1] / units))
    return lines


def length(lines):
    return sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in lines)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_path, after_path, record_path, picture_path = sys.argv[1:]
    units, die, before_cells, before_nets = read_def(before_path)
    _, _, after_cells, after_nets = read_def(after_path)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    old, new = logic(before_cells), logic(after_cells)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = set(old) & set(new)
    moved = sorted(name for name in kept if old[name][1] != new[name][1])
    resized = sorted(name for name in kept if old[name][0] != new[name][0])
    fill_before = len(before_cells) - len(old)
    fill_after = len(after_cells) - len(new)
    fill_moved = sum(1 for name, value in before_cells.items()
                     if FILL.match(value[0]) and after_cells.get(name) != value)

    changed = sorted(name for name in after_nets if before_nets.get(name) != after_nets[name])
    new_nets = [name for name in changed if name not in before_nets]
    gone_nets = sorted(set(before_nets) - set(after_nets))
    total_length = sum(length(segments(routing, units)) for routing in after_nets.values())
    changed_lines = {name: segments(after_nets[name], units) for name in changed}
    changed_length = sum(length(lines) for lines in changed_lines.values())

    with open(record_path, "w") as record:
        record.write(f"before {before_path}\nafter {after_path}\n")
        record.write(f"cells_before {len(old)}\ncells_after {len(new)}\n")
        record.write(f"cells_added {len(added)} ({100.0 * len(added) / len(new):.2f}% of the cells after)\n")
        record.write(f"cells_removed {len(removed)} ({100.0 * len(removed) / len(old):.2f}% of the cells before)\n")
        record.write(f"cells_moved {len(moved)}\ncells_resized {len(resized)}\n")
        record.write(f"fill_before {fill_before}\nfill_after {fill_after}\nfill_changed {fill_moved}\n")
        record.write(f"nets_after {len(after_nets)}\n")
        record.write(f"nets_routed_again {len(changed)} ({100.0 * len(changed) / len(after_nets):.2f}% of the nets), "
                     f"{len(new_nets)} of them new\n")
        record.write(f"nets_removed {len(gone_nets)}\n")
        record.write(f"wire_um {total_length:.0f}\nwire_routed_again_um {changed_length:.0f} "
                     f"({100.0 * changed_length / total_length:.2f}% of the wire)\n")
        masters = {}
        for name in added:
            masters[new[name][0]] = masters.get(new[name][0], 0) + 1
        for master, count in sorted(masters.items()):
            record.write(f"added_master {master} {count}\n")
        for name in added:
            record.write(f"added {name} {new[name][0]}\n")
        for name in removed:
            record.write(f"removed {name} {old[name][0]}\n")
        for name in moved + resized:
            record.write(f"changed {name} {old[name]} {new[name]}\n")
        for name in changed:
            record.write(f"net {name} {length(changed_lines[name]):.1f}\n")

    canvas = Canvas(die, 1400)
    for lines in changed_lines.values():
        for x0, y0, x1, y1 in lines:
            canvas.line(x0, y0, x1, y1, (240, 150, 40))
    for name in removed:
        if old[name][1]:
            canvas.dot(old[name][1][0] / units, old[name][1][1] / units, (40, 90, 220), 2)
    for name in added:
        if new[name][1]:
            canvas.dot(new[name][1][0] / units, new[name][1][1] / units, (220, 0, 0), 2)
    canvas.rectangle(die, (0, 0, 0), filled=False)
    canvas.save(picture_path)
    print(f"change: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized, "
          f"{len(changed)} nets routed again ({100.0 * changed_length / total_length:.2f}% of the wire)")


if __name__ == "__main__":
    main()
