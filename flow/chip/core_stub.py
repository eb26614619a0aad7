import argparse
import pathlib

import klayout.db as kdb

# planned outline, pins and supply straps of the core
SIZE = 1920.0
PIN_DEPTH = 1.0
PIN_WIDTH = 0.3
STRAP_WIDTH = 4.0
STRAP_PITCH = 100.0

# pins along each edge, in the order of the pads that face them
# (west and east from south to north, south and north from west to east)
EDGES = {
    "west": ["clk_link"] + [f"dsc_data[{i}]" for i in range(16)] + ["dsc_valid", "dsc_ready"],
    "south": [f"gnt_data[{i}]" for i in range(16)] + ["gnt_valid", "gnt_ready"],
    "north": ["test_mode", "scan_en", "clk_core", "rst_n"],
    "east": ["spi_miso", "spi_miso_oe", "spi_mosi", "spi_sck", "spi_cs_n", "irq"],
}

OUTPUTS = {"dsc_ready", "gnt_valid", "spi_miso", "spi_miso_oe", "irq"} | {
    f"gnt_data[{i}]" for i in range(16)
}

# span of each edge that its pins share, in um from the core's origin;
# the east pins sit in the core's SPI channel
SPANS = {
    "west": (40.0, 1880.0),
    "south": (40.0, 1880.0),
    "north": (700.0, 1220.0),
    "east": (1330.0, 1505.0),
}


def pin_rects(edge, names):
    low, high = SPANS[edge]
    step = (high - low) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        grid = 0.42 if edge in ("west", "east") else 0.48
        position = round(round((low + index * step) / grid) * grid, 3)
        half = PIN_WIDTH / 2
        if edge == "west":
            yield name, "Metal3", (0.0, position - half, PIN_DEPTH, position + half)
        elif edge == "east":
            yield name, "Metal3", (SIZE - PIN_DEPTH, position - half, SIZE, position + half)
        elif edge == "south":
            yield name, "Metal2", (position - half, 0.0, position + half, PIN_DEPTH)
        else:
            yield name, "Metal2", (position - half, SIZE - PIN_DEPTH, position + half, SIZE)


def write_lef(path):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO agadez_core",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN agadez_core 0 0 ;",
        f"  SIZE {SIZE:.3f} BY {SIZE:.3f} ;",
    ]

    for edge, names in EDGES.items():
        for name, layer, rect in pin_rects(edge, names):
            direction = "OUTPUT" if name in OUTPUTS else "INPUT"
            use = "CLOCK" if name.startswith("clk_") or name == "spi_sck" else "SIGNAL"
            lines += [
                f"  PIN {name}",
                f"    DIRECTION {direction} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                "    END",
                f"  END {name}",
            ]

    # alternating upright TopMetal1 straps, as the core's own grid brings them out
    for net, use, rects in power_rects():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;"]
        lines += ["        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect) for rect in rects]
        lines += ["    END", f"  END {net}"]

    # the pins reach 1 um into the block, so Metal2 and Metal3 stay open along the edge
    inner = f"{PIN_DEPTH + 0.5:.3f} {PIN_DEPTH + 0.5:.3f} {SIZE - PIN_DEPTH - 0.5:.3f} {SIZE - PIN_DEPTH - 0.5:.3f}"
    full = f"0.000 0.000 {SIZE:.3f} {SIZE:.3f}"
    lines.append("  OBS")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        lines += [f"    LAYER {layer} ;", f"      RECT {inner if layer in ('Metal2', 'Metal3') else full} ;"]
    lines += ["  END", "END agadez_core", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


LAYERS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}


def power_rects():
    count = int((SIZE - STRAP_PITCH / 2) // STRAP_PITCH) + 1
    for net, use, offset in (("VDD", "POWER", 25.0), ("VSS", "GROUND", 75.0)):
        rects = []
        for index in range(count):
            x = offset + index * STRAP_PITCH
            if x + STRAP_WIDTH / 2 <= SIZE:
                rects.append((x - STRAP_WIDTH / 2, 2.0, x + STRAP_WIDTH / 2, SIZE - 2.0))
        yield net, use, rects


def write_gds(path):
    # drawing, pin and label datatypes of the kit's layer map
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("agadez_core")

    def draw(layer, rect, label=None):
        box = kdb.DBox(*rect)
        cell.shapes(layout.layer(LAYERS[layer], 0)).insert(box)
        if label:
            cell.shapes(layout.layer(LAYERS[layer], 2)).insert(box)
            cell.shapes(layout.layer(LAYERS[layer], 25)).insert(kdb.DText(label, box.center().x, box.center().y))

    for edge, names in EDGES.items():
        for name, layer, rect in pin_rects(edge, names):
            draw(layer, rect, name)
    for net, _, rects in power_rects():
        for rect in rects:
            draw("TopMetal1", rect, net)
    layout.write(str(path))


def write_verilog(path):
    ports = []
    for names in EDGES.values():
        for name in names:
            base = name.split("[")[0]
            if base not in [port for port, _ in ports]:
                ports.append((base, "output" if name in OUTPUTS else "input"))
    widths = {"dsc_data": "[15:0] ", "gnt_data": "[15:0] "}
    body = ",\n".join(f"  {direction} {widths.get(name, '')}{name}" for name, direction in ports)
    path.write_text(f"module agadez_core (\n{body}\n);\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "agadez_core.lef")
    write_verilog(out / "agadez_core.v")
    write_gds(out / "agadez_core.gds")


if __name__ == "__main__":
    main()
