#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]

CLOCK_NAME = re.compile(r"(clkbuf|clkload|clkinv|clknet|sram_clock)_")
FILL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tielo|tiehi)")
FLOP_CELL = re.compile(r"sg13g2_s?dfr\w*")
LATCH_CELL = re.compile(r"sg13g2_dl[lh]\w*")
SRAM_CELL = re.compile(r"RM_IHPSG13_")
TOP_BUFFER = re.compile(r"(rebuffer|hold|fanout|port_buffer|load_slew)\d+$")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                power = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], *power))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def unit_of(instance, cell):
    if "/" in instance:
        if FILL_CELL.match(cell):
            return "fill, decap, tie, antenna"
        return instance.split("/")[0]
    if instance.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(instance):
        return "clock tree"
    if FILL_CELL.match(cell):
        return "fill, decap, tie, antenna"
    if TOP_BUFFER.match(instance):
        return "top level: buffers"
    return "top level: other"


def kind_of(instance, cell):
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if LATCH_CELL.match(cell):
        return "latches"
    if "/" not in instance and CLOCK_NAME.match(instance):
        return "clock buffers/inverters"
    if FILL_CELL.match(cell):
        return "fill, decap, tie, antenna"
    return "combinational"


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"no cell instance parsed in {path}")
    return cells


def clock_loads(cells):
    sinks = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "GATE_N", "GATE"):
                sinks[net].append((name, cell, pin))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off level folder")
    parser.add_argument("--netlist", help="final netlist, for the loads of the clock cells")
    parser.add_argument("--top", type=int, default=20, help="clock cells to list")
    args = parser.parse_args()

    report_path = os.path.join(args.folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    absent = [name for name in GROUPS if name not in figures]
    if absent:
        fail(f"{report_path} lacks {' '.join(absent)}")
    rows = read_instances(os.path.join(args.folder, "power", "instances.tsv"))

    # groups
    print("group\treport mW\tinstances.tsv mW")
    sums = {"internal_power_mw": 2, "switching_power_mw": 3, "leakage_power_mw": 4, "power_mw": 5}
    for name in GROUPS:
        column = sums.get(name)
        summed = f"{sum(row[column] for row in rows) * 1e3:.4f}" if column else "-"
        print(f"{name}\t{figures[name]:.4f}\t{summed}")
    print(f"workload_ns\t{figures.get('workload_ns', '-')}\t-")
    total_w = sum(row[5] for row in rows)

    # units
    units = defaultdict(lambda: {"cells": 0, "registers": 0, "power": 0.0, "register_power": 0.0})
    for instance, cell, internal, switching, leakage, total in rows:
        unit = units[unit_of(instance, cell)]
        unit["cells"] += 1
        unit["power"] += total
        if FLOP_CELL.match(cell):
            unit["registers"] += 1
            unit["register_power"] += total
    print()
    print("unit\tcells\tregisters\ttotal mW\tshare of core\tregisters mW\tregisters' share")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["power"]):
        share = unit["register_power"] / unit["power"] if unit["power"] > 0 else 0.0
        print(f"{name}\t{unit['cells']}\t{unit['registers']}\t{unit['power'] * 1e3:.4f}\t"
              f"{unit['power'] / total_w:.4f}\t{unit['register_power'] * 1e3:.4f}\t{share:.3f}")

    # cell kinds
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, cell, internal, switching, leakage, total in rows:
        kind = kinds[kind_of(instance, cell)]
        kind[0] += 1
        kind[1] += internal
        kind[2] += switching
        kind[3] += leakage
        kind[4] += total
    print()
    print("cell kind\tcells\tinternal mW\tswitching mW\tleakage mW\ttotal mW")
    for name, kind in sorted(kinds.items(), key=lambda item: -item[1][4]):
        print(f"{name}\t{kind[0]}\t{kind[1] * 1e3:.4f}\t{kind[2] * 1e3:.4f}\t{kind[3] * 1e3:.4f}\t{kind[4] * 1e3:.4f}")

    spares = [row for row in rows if row[0].startswith("spare_") and FLOP_CELL.match(row[1])]
    print()
    print(f"spare flip-flops\t{len(spares)}\t{sum(row[5] for row in spares) * 1e3:.4f} mW")

    if not args.netlist:
        return

    # clock cells and their loads
    cells = read_netlist(args.netlist)
    sinks = clock_loads(cells)
    clock_rows = [row for row in rows if "/" not in row[0] and CLOCK_NAME.match(row[0])]
    for instance, *_ in clock_rows:
        if instance not in cells:
            fail(f"clock cell {instance} is not in {args.netlist}")
    print()
    print("clock cell\tcell\ttotal mW\tloads\tdriven")
    for instance, cell, internal, switching, leakage, total in sorted(clock_rows, key=lambda row: -row[5])[:args.top]:
        loads = sinks.get(cells[instance][1].get("X") or cells[instance][1].get("Y"), [])
        driven = defaultdict(int)
        for name, load_cell, pin in loads:
            if CLOCK_NAME.match(name):
                driven["clock cells"] += 1
            elif name.startswith("spare_"):
                driven["spare " + ("flops" if FLOP_CELL.match(load_cell) else "cells")] += 1
            elif SRAM_CELL.match(load_cell):
                driven[name.split("/")[0] + " SRAM"] += 1
            else:
                driven[name.split("/")[0] + (" flops" if FLOP_CELL.match(load_cell) else " " + load_cell)] += 1
        text = ", ".join(f"{count} {what}" for what, count in sorted(driven.items(), key=lambda item: -item[1]))
        print(f"{instance}\t{cell}\t{total * 1e3:.4f}\t{len(loads)}\t{text}")

    # leaf clock cells that reach spare flops alone
    spare_leaves = []
    for instance, cell, internal, switching, leakage, total in clock_rows:
        loads = sinks.get(cells[instance][1].get("X"), [])
        if loads and all(name.startswith("spare_") for name, *_ in loads):
            spare_leaves.append(total)
    print()
    print(f"clock cells driving spare cells alone\t{len(spare_leaves)}\t{sum(spare_leaves) * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
