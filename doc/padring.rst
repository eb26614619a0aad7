=================
Pad ring and die
=================

The die ``agadez_chip`` holds the hardened core ``u_core`` in its centre,
a core ring and a routing channel around it, and a ring of 70 IHP SG13G2 pad
cells with four ``sg13g2_Corner`` cells. A 70 um bond pad (``bondpad_70x70``)
abuts the outer edge of every pad cell, and the kit's seal ring runs along
the die edge. The chip level holds no logic, so its layout consists of the
pad ring, the supply wiring and 47 short signal nets from the pads to the
core's pins on Metal2 to Metal5.

.. figure:: images/die_routed.png
   :width: 500
   :alt: the routed and filled die, 2,808.96 um square, with the core in its centre

   The routed die of run r29 (release 1.4) on its metal and pad layers, drawn by
   ``flow/chip/die_picture.py`` from ``build/chip/final.gds`` and reduced by
   ``make doc-pictures``. Fill and front-end layers are hidden.

The layout is built by ``flow/chip/chip.mk``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``chip-floorplan``
     - die, pad ring, core placement, core ring and straps
       (``build/chip/results/2_pdn.odb``, picture ``floorplan.png``)
   * - ``chip-route``
     - pad-to-core routing, antenna check, ``build/chip/final.def`` and the
       pad list ``build/chip/reports/padlist.txt``
   * - ``chip-gds``
     - layouts of the pad, bond pad and core cells merged under the routed
       die, seal ring, TopMetal2 spacing check
   * - ``chip-fill``
     - metal fill, Activ and GatPoly fill, ``build/chip/final.gds``, picture
       ``die.png`` and the spacing check on the filled layout

While the core's own views are missing, ``flow/chip/core_stub.py`` writes an
abstract, a layout and a Verilog stub of a 1,920 um block with the core's
ports into ``build/chip/stub``. It has the pins on their planned edges and
TopMetal1 supply straps every 50 um. ``chip.mk`` takes the core's abstract
and slow Liberty view from ``build/core/views`` and its layout from
``build/core/final.gds`` as soon as they exist.


Die size
========

The die grows outwards from the core. Every figure below is per side.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Layer of the die, from the core edge outwards
     - Width
   * - Channel: 8 um gap, VSS ring 15 um, 6 um gap, VDD ring 15 um, 16 um to
       the pads
     - 60 um
   * - Pad cell
     - 180 um
   * - Bond pad: 7 um of TopMetal2 exit from the pad cell, then the 70 um pad
     - 77 um
   * - Margin: seal ring 36.4 um, 25 um from the seal ring to the bond pad
       opening (Pad.dR), less the opening's 2.1 um inset
     - 60 um
   * - Total
     - 377 um, less 0.68 um to put the core on the die's routing grid

With the core at its planned 1,920 um the die is 1,920 + 2 x 377 = 2,674 um
square. The pad rows between the corner cells are then 2,674 - 2 x 137 -
2 x 180 = 2,040 um long. The west row, the fullest, needs 25 x 80 = 2,000 um,
so the core and channel set the die and the west row has 40 um for fillers.
The scripts take the core's size from its abstract, so a core that grows by
2d moves every pad row outwards by d. The hardened core's abstract is
2,056.32 um square. The core's origin is rounded down to 376.32 um, a whole
number of the die's routing pitches in both directions (0.48 um across and
0.42 um along the rows), so that the core's pins lie on the die's tracks.
That gives a die of 2,808.96 um.

The bond pad ``agadez_bondpad`` is drawn by ``flow/chip/bondpad.py``. It
holds TopMetal2 alone, so no TopVia2 lies under its opening (Pad.kR). Its
7 um exit (Pad.fR) puts the opening 6.0 + 7 + 2.1 = 15.1 um from the Activ
guard ring that every pad cell has 6 um inside its outer edge, against the
11.2 um of Pad.d1R. With the flow platform's ``bondpad_70x70`` abutting the
pad cell that distance was 8.1 um, and the die was 14 um smaller.

No signal may lie above Metal5, so each signal port of the die is a
60 x 4 um Metal5 strip in the bond pad's exit, joined to the pad's
TopMetal2 through TopMetal1 by TopVia1 and TopVia2 arrays outside the
opening. ``flow/chip/floorplan.tcl`` moves every signal port there from the
TopMetal2 pad. The die's flow reads the flow platform's technology LEF, as
the core's does, because the sign-off reads the layout with it and the
grid's generated vias must name its via rules. ``make chip-route`` also
writes ``build/chip/final.odb``, the routed DEF read with every LEF of the
die in the open tool, so that the sign-off finds the views of the pad,
corner, filler and bond pad cells in the database.


Ring order
==========

West and east rows are listed from south to north, south and north rows from
west to east. The order is given once, in ``flow/chip/padring.tcl``. The
scripts find each signal pad by the port on its ``pad`` pin, and take supply
pads of each kind in name order, those named for the row's edge first.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads
   * - west
     - ``clk_link``, VDD, ``dsc_data[0..2]``, IOVDD, ``dsc_data[3..5]``, VSS,
       ``dsc_data[6..8]``, IOVSS, ``dsc_data[9..11]``, VDD,
       ``dsc_data[12..14]``, IOVDD, ``dsc_data[15]``, ``dsc_valid``,
       ``dsc_ready``
   * - south
     - IOVSS, ``gnt_data[0..2]``, VSS, ``gnt_data[3..5]``, IOVDD,
       ``gnt_data[6..8]``, VDD, ``gnt_data[9..11]``, IOVSS,
       ``gnt_data[12..14]``, VSS, ``gnt_data[15]``, ``gnt_valid``,
       ``gnt_ready``
   * - north
     - VDD, IOVDD, ``test_mode``, ``scan_en``, ``clk_core``, VSS, ``rst_n``,
       IOVSS, VDD, IOVDD
   * - east
     - VSS, IOVSS, VDD, ``spi_miso``, ``spi_sck``, ``spi_mosi``,
       ``spi_cs_n``, ``irq``, IOVDD, VSS, IOVSS

The pads of each row are spread evenly on the 1 um pad site grid, which
leaves 1 um between west pads, 5 um between south pads and 124 um between
north pads. On the east edge the five SPI and interrupt pads stand 1 um
apart, centred on the core's SPI and ``irq`` pins in the core's east
channel, and the six supply pads share the rest of the row. Every gap holds
an I/O filler (``sg13g2_Filler200`` to ``sg13g2_Filler10000``), so no pad
abuts another. This matters because some of the kit's supply pads break its
rules where they abut a neighbour.

Each edge has three core supply pads and three I/O supply pads, so each core
rail has six pads and is fed from all four sides. On the south edge an I/O
supply pad stands beside every group of three switching outputs. Agadez-TM SP
moves the west row's IOVDD pad between ``dsc_data[2]`` and ``dsc_data[3]`` to
the south end of the east row, and numbers its pads accordingly (*Agadez-TM
design plan*, Agadez-TM SP).

The bonding order runs counterclockwise, as a package numbers its pins,
starting at the north end of the west edge (pad 1 is ``dsc_ready``, pad 25
``clk_link``, pad 26 the south edge's first IOVSS). ``scripts/padlist.tcl``
writes the pad list from the routed layout, with each bond pad's centre.


Pad list
========

.. begin of the generated pad list

The table is generated by ``scripts/padlist_table.py`` from ``build/chip/reports/padlist.txt``, which
``scripts/padlist.tcl`` writes from the routed die, and ``make padlist-table``
regenerates it. The die is 2809.0 x 2809.0 um, and x and y give each bond
pad's centre from the die's lower left corner.

.. list-table:: Pad list in bonding order
   :header-rows: 1
   :widths: 8 10 10 22 30 10 10

   * - Pin
     - Edge
     - Position
     - Port or rail
     - Pad cell
     - x (um)
     - y (um)
   * - 1
     - west
     - 24
     - ``dsc_ready``
     - ``sg13g2_IOPadOut30mA``
     - 98.5
     - 2436.0
   * - 2
     - west
     - 23
     - ``dsc_valid``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 2350.0
   * - 3
     - west
     - 22
     - ``dsc_data[15]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 2264.0
   * - 4
     - west
     - 21
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 98.5
     - 2178.0
   * - 5
     - west
     - 20
     - ``dsc_data[14]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 2092.0
   * - 6
     - west
     - 19
     - ``dsc_data[13]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 2006.0
   * - 7
     - west
     - 18
     - ``dsc_data[12]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1920.0
   * - 8
     - west
     - 17
     - VDD
     - ``sg13g2_IOPadVdd``
     - 98.5
     - 1834.0
   * - 9
     - west
     - 16
     - ``dsc_data[11]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1748.0
   * - 10
     - west
     - 15
     - ``dsc_data[10]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1662.0
   * - 11
     - west
     - 14
     - ``dsc_data[9]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1576.0
   * - 12
     - west
     - 13
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 98.5
     - 1490.0
   * - 13
     - west
     - 12
     - ``dsc_data[8]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1404.0
   * - 14
     - west
     - 11
     - ``dsc_data[7]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1318.0
   * - 15
     - west
     - 10
     - ``dsc_data[6]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1232.0
   * - 16
     - west
     - 09
     - VSS
     - ``sg13g2_IOPadVss``
     - 98.5
     - 1146.0
   * - 17
     - west
     - 08
     - ``dsc_data[5]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 1060.0
   * - 18
     - west
     - 07
     - ``dsc_data[4]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 974.0
   * - 19
     - west
     - 06
     - ``dsc_data[3]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 888.0
   * - 20
     - west
     - 05
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 98.5
     - 802.0
   * - 21
     - west
     - 04
     - ``dsc_data[2]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 716.0
   * - 22
     - west
     - 03
     - ``dsc_data[1]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 630.0
   * - 23
     - west
     - 02
     - ``dsc_data[0]``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 544.0
   * - 24
     - west
     - 01
     - VDD
     - ``sg13g2_IOPadVdd``
     - 98.5
     - 458.0
   * - 25
     - west
     - 00
     - ``clk_link``
     - ``sg13g2_IOPadIn``
     - 98.5
     - 372.0
   * - 26
     - south
     - 00
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 369.0
     - 98.5
   * - 27
     - south
     - 01
     - ``gnt_data[0]``
     - ``sg13g2_IOPadOut30mA``
     - 459.0
     - 98.5
   * - 28
     - south
     - 02
     - ``gnt_data[1]``
     - ``sg13g2_IOPadOut30mA``
     - 549.0
     - 98.5
   * - 29
     - south
     - 03
     - ``gnt_data[2]``
     - ``sg13g2_IOPadOut30mA``
     - 639.0
     - 98.5
   * - 30
     - south
     - 04
     - VSS
     - ``sg13g2_IOPadVss``
     - 729.0
     - 98.5
   * - 31
     - south
     - 05
     - ``gnt_data[3]``
     - ``sg13g2_IOPadOut30mA``
     - 819.0
     - 98.5
   * - 32
     - south
     - 06
     - ``gnt_data[4]``
     - ``sg13g2_IOPadOut30mA``
     - 909.0
     - 98.5
   * - 33
     - south
     - 07
     - ``gnt_data[5]``
     - ``sg13g2_IOPadOut30mA``
     - 999.0
     - 98.5
   * - 34
     - south
     - 08
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 1089.0
     - 98.5
   * - 35
     - south
     - 09
     - ``gnt_data[6]``
     - ``sg13g2_IOPadOut30mA``
     - 1179.0
     - 98.5
   * - 36
     - south
     - 10
     - ``gnt_data[7]``
     - ``sg13g2_IOPadOut30mA``
     - 1269.0
     - 98.5
   * - 37
     - south
     - 11
     - ``gnt_data[8]``
     - ``sg13g2_IOPadOut30mA``
     - 1359.0
     - 98.5
   * - 38
     - south
     - 12
     - VDD
     - ``sg13g2_IOPadVdd``
     - 1449.0
     - 98.5
   * - 39
     - south
     - 13
     - ``gnt_data[9]``
     - ``sg13g2_IOPadOut30mA``
     - 1539.0
     - 98.5
   * - 40
     - south
     - 14
     - ``gnt_data[10]``
     - ``sg13g2_IOPadOut30mA``
     - 1629.0
     - 98.5
   * - 41
     - south
     - 15
     - ``gnt_data[11]``
     - ``sg13g2_IOPadOut30mA``
     - 1719.0
     - 98.5
   * - 42
     - south
     - 16
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 1809.0
     - 98.5
   * - 43
     - south
     - 17
     - ``gnt_data[12]``
     - ``sg13g2_IOPadOut30mA``
     - 1899.0
     - 98.5
   * - 44
     - south
     - 18
     - ``gnt_data[13]``
     - ``sg13g2_IOPadOut30mA``
     - 1989.0
     - 98.5
   * - 45
     - south
     - 19
     - ``gnt_data[14]``
     - ``sg13g2_IOPadOut30mA``
     - 2079.0
     - 98.5
   * - 46
     - south
     - 20
     - VSS
     - ``sg13g2_IOPadVss``
     - 2169.0
     - 98.5
   * - 47
     - south
     - 21
     - ``gnt_data[15]``
     - ``sg13g2_IOPadOut30mA``
     - 2259.0
     - 98.5
   * - 48
     - south
     - 22
     - ``gnt_valid``
     - ``sg13g2_IOPadOut30mA``
     - 2349.0
     - 98.5
   * - 49
     - south
     - 23
     - ``gnt_ready``
     - ``sg13g2_IOPadIn``
     - 2439.0
     - 98.5
   * - 50
     - east
     - 00
     - VSS
     - ``sg13g2_IOPadVss``
     - 2709.5
     - 541.0
   * - 51
     - east
     - 01
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2709.5
     - 989.0
   * - 52
     - east
     - 02
     - VDD
     - ``sg13g2_IOPadVdd``
     - 2709.5
     - 1437.0
   * - 53
     - east
     - 03
     - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 2709.5
     - 1702.0
   * - 54
     - east
     - 05
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - 2709.5
     - 1783.0
   * - 55
     - east
     - 04
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 2709.5
     - 1864.0
   * - 56
     - east
     - 06
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 2709.5
     - 1945.0
   * - 57
     - east
     - 07
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - 2709.5
     - 2026.0
   * - 58
     - east
     - 08
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 2709.5
     - 2138.0
   * - 59
     - east
     - 09
     - VSS
     - ``sg13g2_IOPadVss``
     - 2709.5
     - 2279.0
   * - 60
     - east
     - 10
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2709.5
     - 2420.0
   * - 61
     - north
     - 09
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 2380.0
     - 2709.5
   * - 62
     - north
     - 08
     - VDD
     - ``sg13g2_IOPadVdd``
     - 2163.0
     - 2709.5
   * - 63
     - north
     - 07
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 1946.0
     - 2709.5
   * - 64
     - north
     - 06
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 1729.0
     - 2709.5
   * - 65
     - north
     - 05
     - VSS
     - ``sg13g2_IOPadVss``
     - 1512.0
     - 2709.5
   * - 66
     - north
     - 04
     - ``clk_core``
     - ``sg13g2_IOPadIn``
     - 1295.0
     - 2709.5
   * - 67
     - north
     - 03
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1078.0
     - 2709.5
   * - 68
     - north
     - 02
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 861.0
     - 2709.5
   * - 69
     - north
     - 01
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 644.0
     - 2709.5
   * - 70
     - north
     - 00
     - VDD
     - ``sg13g2_IOPadVdd``
     - 427.0
     - 2709.5

.. end of the generated pad list


Core supply
===========

The core ring lies in the channel. Its vertical sides are on TopMetal1 and
its horizontal sides on TopMetal2, VSS inside and VDD outside. Each of the
twelve core supply pads has two straps of its own, 28 um wide and 9 um
apart, from its rail to its ring. A single strap over the 65 um of the pad's
pin would need slits (Slt.c, above 30 um).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Pad
     - Edges
     - Strap
   * - VDD
     - all
     - TopMetal2, on the pad's TopMetal2 pin 23.5 to 38.5 um deep in the
       pad, to the outer ring
   * - VSS
     - west, east
     - TopMetal2, with TopVia2 cuts onto the pad's TopMetal1 VSS rail (2 to
       20 um deep), across the VDD ring to the inner ring
   * - VSS
     - south, north
     - TopMetal1, onto the pad's VSS rail and under the VDD ring's TopMetal2
       side, with TopVia2 cuts to the inner ring

The VDD ring is outside because the VDD rail of the pad cell lies behind its
VSS rail on TopMetal1, so a VDD strap must reach it on TopMetal2 and can
never cross a VSS ring. The straps are drawn by the script, since the grid
generator's own pad connection joins every pad and misses the VDD pad's
TopMetal2 pin. While the grid is built, its straps are held clear of the
west and east pad straps by routing blockages, which are removed afterwards.

Across the core, TopMetal2 straps 10 um wide run east to west, a VDD and a
VSS strap every 100 um, from ring to ring. Where they cross the core's
TopMetal1 supply pins they get TopVia2 cuts through a macro grid of the core
instance that holds only the TopMetal1 to TopMetal2 connection.

Every TopMetal2 line wider than 5 um keeps 5 um from its neighbours wherever
they run side by side for more than 50 um (TM2.bR). The ring sides stand
6 um apart, the straps 40 um, and a pad strap meets other TopMetal2 over at
most 36 um. ``scripts/check_tm2_spacing.py`` measures this on the layout,
fill included.


Signals, antennas and fill
==========================

The 47 pad-to-core nets are routed on Metal2 to Metal5 under the ring.
While they are routed, blockages on Metal1 to Metal5 keep them out of the
core except for an 8 um band along its edge, where the core has no fill.

The router reads the core through ``build/chip/core/agadez_core.lef``,
which ``flow/chip/core_view.py`` writes from the core's abstract. The copy
covers Metal1 to Metal5 over the whole block but for each signal pin and its
0.21 um spacing on the pin's own layer, so the router meets every pin end-on
at the block's edge, on the pin's layer and on track. The core's own wire
leaves each pin inward, so no die wire comes near the core's metal.

The abstract as written merges and bloats the core's wires into obstruction
strips, and where a strip ran over a pin the router could not reach the pin
without a spacing fault (one on Metal4 at ``u_core/gnt_data[0]``). Cutting the
strips back by 0.5 um around the pins let the router come within 0.21 um of
the core's own wires at four pins (M3.b and M4.b in the sign-off's DRC), and
a cut of 0.25 um still left one marker on Metal3 at ``spi_sck`` (run r08, at
2433.0, 1722.5 um), where the die's wire ran on a track 0.26 um off the pin,
because the core's origin was off the die's grid, and joined it with a jog.
With the core on the grid, the next run left one marker on Metal4 at
``rst_n`` (run r10, at 969.9, 2432.0 um), where the router dropped a via from
Metal5 onto the pin inside the core and the via's landing stood a notch from
the core's own wire. The covering copy removed both, and the die's DRC has
been clean since (runs r11 and r12).

Antenna diodes
--------------

The pad's LEF gives its ``p2c`` pin no diffusion area, so the antenna check
counts only the core's gate area on the nets from input pads to core
inputs, and the long west nets break the cumulative ratio of 200. Every
core input on the west edge (18 pins) therefore has an ``sg13g2_antennanp``
in the channel, in the row nearest its pin. The rows are placed by
``flow/chip/floorplan.tcl`` only where the west pins are, from 1 um to 44 um
west of the core, so that they cross both ring sides. Their Metal1 rails
are drawn by the grid generator and take via stacks up to the rings'
TopMetal1 sides where they cross them, VSS on the inner ring and VDD on the
outer one.

Fill
----

The core brings Activ, GatPoly and Metal1 to Metal5 fill in its own top
cell (``scripts/fill.py``, in the core's GDS step), because the die may put
no device layer over a cell. The tiles of every fill script are shown below.
Each front-end shape keeps 0.5 um from its tile's edges, so fill keeps 1 um
to fill across tiles, and the smaller tiles fill what the larger ones leave.
Metal squares keep half their gap from their tile's edges and 0.24 um more
from the layer's metal. On both cores' routed layouts every 800 um window,
counted on a 100 um grid over the core, holds at least 29.3% of each metal
layer with its fill and at most 52% (``scripts/fill.py`` run on run r29's
unfilled core GDS; release 1.4's layout is the same in run r30, and the
derivative's in run r31 differs by two tap buffers); the rules ask at least
25% (MFil.h) and at most 75%.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Tile
     - Shapes
   * - 16 x 5.5 um
     - two 4.5 um Activ squares, one 4 x 4.5 um GatPoly square
   * - 6 x 3 um
     - one 2 um Activ square, one 2 um GatPoly square
   * - 2.4 um
     - one 1.4 um Activ square
   * - metal
     - squares of 2.6, 1.4 and 1 um at 0.8, 0.46 and 0.46 um spacing, at
       least 0.47 um from any metal of the layer

Front-end fill keeps 1.2 um from every cell and macro outline in the core
(AFil.d, GFil.d and GFil.e ask 1.1 um from wells and implants) and 2 um at
the die. Metal fill stays 8 um inside the core's outline and leaves the
memories' area free below Metal5. At the die, the kit's ``filler.py`` adds
metal fill on Metal1 to TopMetal2 inside the seal ring wherever room is
left, and ``flow/chip/fill.py`` places front-end fill outside every cell,
12 um clear of the bond pads (Pad.d1R) and inside the seal ring. Die fill
is flattened into the top cell.


Results
=======

In runs r12, r18 and r19 the sign-off's DRC (the kit's main and extra rules), LVS,
antenna, density and routing checks of the filled die with its seal ring
passed, with no marker. The die is 2,808.96 um square, and its signal wire is
31,029 um.

Figures of ``make chip-fill`` with the hardened core, before and after the
bond pad, the core's own fill, the diodes and the cut-back abstract. The
router and antenna figures are from the flow's log, the density figures
from the kit's deck in density-only mode (``run_drc.py --density_only``) on
``build/chip/final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - Before
     - After
   * - Die
     - 2,796.32 um
     - 2,810.32 um
   * - Signal wire
     - 31,641 um
     - 31,640 um
   * - Router violations
     - 1 (Metal4 spacing at ``u_core/gnt_data[0]``)
     - 0
   * - Antenna violations (technology LEF rules)
     - 12
     - 0
   * - TopMetal2 wide-line spacing violations, filled layout
     - 0
     - 0
   * - Activ, global (AFil.g, at least 35%)
     - 33.6%
     - 37.3%
   * - GatPoly, global (GFil.g, at least 15%)
     - 14.1%
     - 16.2%
   * - Metal1 to Metal5 windows of 800 um under 25% (M1Fil.h to M5Fil.h)
     - 4, 5, 5, 6 and 5
     - 0
   * - Metal1 to Metal5, global
     - 39.6, 39.0, 44.8, 45.2 and 44.3%
     - 45.1, 41.0, 47.9, 49.4 and 51.9%

The hardened core brings its 19 west pins within 76 um of each other near
its south-west corner, so the west nets run up to 1.9 mm along the channel.
Without the diodes, the check of the routed DEF in OpenROAD still flagged 3
of those nets (``clk_link``, ``dsc_data[4]`` and ``dsc_data[5]``, a
cumulative ratio of up to 293 on Metal4).

The kit's DRC deck on the filled die with the flow platform's bond pad
flagged Pad.fR, Pad.kR, Pad.d1R and metal1_pin_Offgrid besides the density
rules. The own bond pad removes the cause of the first three. The last one
lies inside the kit's ``sg13g2_IOPadOut30mA``, of which three Metal1 pin
shapes are off the 5 nm grid (the first at 2.427, 13.781 um in the cell).
The kit's deck flags it in that cell alone, read from the kit's own GDS
(12 markers), so it is a fault of the kit's files and not of the layout.
