import argparse
import os

import klayout.db as kdb

NAME = "agadez_bondpad"
SIZE = 70.0
# TopMetal2 runs on for 7 um between the opening's pad and the pad cell (Pad.fR);
# the gap also keeps the opening 11.2 um from the pad cell's Activ (Pad.d1R)
EXIT = 7.0
# the opening's inset in the pad, as in the flow platform's bond pad
OPENING_INSET = 2.135
# The die's port is a Metal5 strip in the exit, tied to TopMetal2 through
# TopMetal1, because no signal may lie above Metal5 and no TopVia2 under
# the opening. It keeps 1 um from the opening's pad and 2 um from the pad cell.
STRIP = (5.0, 71.0, 65.0, 75.0)
TOP_VIA1 = (0.42, 0.84, 0.42)
TOP_VIA2 = (0.9, 1.96, 0.5)

METAL5 = (67, 0)
METAL5_PIN = (67, 2)
TOP_VIA1_LAYER = (125, 0)
TOP_METAL1 = (126, 0)
TOP_VIA2_LAYER = (133, 0)
TOP_METAL2 = (134, 0)
TOP_METAL2_PIN = (134, 2)
TOP_METAL2_LABEL = (134, 25)
DFPAD = (41, 0)
PASSIV = (9, 0)

LEF = """VERSION 5.8 ;

MACRO {name}
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN {name} 0 0 ;
  SIZE {width:g} BY {height:g} ;
  SYMMETRY X Y R90 ;
  SITE sg13g2_ioSite ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 0 {width:g} {height:g} ;
      LAYER Metal5 ;
        RECT {strip} ;
    END
  END pad
END {name}

END LIBRARY
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(NAME)
    height = SIZE + EXIT

    # opening side at y = 0, the exit towards the pad cell at the top
    for layer in (TOP_METAL2, TOP_METAL2_PIN):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(0, 0, SIZE, height))
    cell.shapes(layout.layer(*TOP_METAL2_LABEL)).insert(kdb.DText("pad", SIZE / 2, SIZE / 2))
    cell.shapes(layout.layer(*DFPAD)).insert(kdb.DBox(0, 0, SIZE, SIZE))
    cell.shapes(layout.layer(*PASSIV)).insert(
        kdb.DBox(OPENING_INSET, OPENING_INSET, SIZE - OPENING_INSET, SIZE - OPENING_INSET))

    for layer in (METAL5, METAL5_PIN, TOP_METAL1):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(*STRIP))
    for layer, (cut, pitch, enclosure) in ((TOP_VIA1_LAYER, TOP_VIA1), (TOP_VIA2_LAYER, TOP_VIA2)):
        left, bottom, right, top = STRIP
        y = bottom + enclosure
        while y + cut <= top - enclosure + 1e-6:
            x = left + enclosure
            while x + cut <= right - enclosure + 1e-6:
                cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x, y, x + cut, y + cut))
                x = round(x + pitch, 3)
            y = round(y + pitch, 3)
    layout.write(os.path.join(args.out, f"{NAME}.gds"))

    with open(os.path.join(args.out, f"{NAME}.lef"), "w") as lef:
        lef.write(LEF.format(name=NAME, width=SIZE, height=height, strip=" ".join(f"{value:g}" for value in STRIP)))
    print(f"{NAME}: {SIZE:g} x {height:g} um in {args.out}")


if __name__ == "__main__":
    main()
