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
   * - Bond pad
     - 70 um
   * - Margin: seal ring 36.4 um, 25 um from the seal ring to the bond pad
       opening (Pad.dR), less the opening's 2.1 um inset
     - 60 um
   * - Total
     - 370 um

With the core at its planned 1,920 um the die is 1,920 + 2 x 370 = 2,660 um
square. The pad rows between the corner cells are then 2,660 - 2 x 130 -
2 x 180 = 2,040 um long. The west row, the fullest, needs 25 x 80 = 2,000 um,
so the core and channel set the die and the west row has 40 um for fillers.
The scripts take the core's size from its abstract, so a core that grows by
2d moves every pad row outwards by d. The hardened core's first abstract is
2,056.32 um square, which gives a die of 2,796.32 um.


Ring order
==========

West and east rows are listed from south to north, south and north rows from
west to east. The order is given once, in ``flow/chip/padring.tcl``. The
scripts find each signal pad by the port on its ``pad`` pin, and take supply
pads of each kind in name order.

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
     - VSS, IOVSS, VDD, ``spi_miso``, ``spi_mosi``, ``spi_sck``,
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
supply pad stands beside every group of three switching outputs.

The bonding order runs counterclockwise, as a package numbers its pins,
starting at the north end of the west edge (pad 1 is ``dsc_ready``, pad 25
``clk_link``, pad 26 the south edge's first IOVSS). ``scripts/padlist.tcl``
writes the pad list from the routed layout, with each bond pad's centre.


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
The chip level has no standard-cell rows, because the core covers the
core area and the channel holds the ring, so antenna diodes would need rows
added in the channel.

Metal fill comes from the kit's ``filler.py`` on Metal1 to TopMetal2, over
the whole die inside the seal ring. Activ and GatPoly fill is placed by
``flow/chip/fill.py`` in tiles of two 3.4 um Activ squares and one
5 x 1.4 um GatPoly bar, outside every cell, 12 um clear of the bond pads
(Pad.d1R) and inside the seal ring. All fill is flattened into the top cell.


Results
=======

Figures of ``make chip-fill`` with the core's stand-in abstract and with the
hardened core's first abstract and layout:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - Stand-in core
     - Hardened core
   * - Die
     - 2,660 um
     - 2,796.32 um
   * - Signal wire
     - 5,441 um
     - 31,641 um
   * - Router violations
     - 0
     - 1 (Metal4 spacing at ``u_core/gnt_data[0]``)
   * - Antenna violations (technology LEF rules)
     - 0
     - 12
   * - TopMetal2 wide-line spacing violations, filled layout
     - 0
     - 0

The hardened core brings its 19 west pins within 76 um of each other near
its south-west corner, so the west nets run up to 1.9 mm along the channel.
The 12 antenna violations are all on nets from an input pad's ``p2c`` pin to
a core input. The pad's LEF gives that pin no diffusion area, so the check
does not count the pad's own driver, which joins the net on Metal2.

The kit's DRC deck (main and extra rules, density included) on the
stand-in's filled layout flagged the rules below and no others.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Rule
     - Markers
     - Cause
   * - Pad.fR
     - 974
     - exit metal of ``bondpad_70x70`` abutting its pad cell
   * - Pad.kR
     - 576
     - TopVia2 under the opening inside ``bondpad_70x70``
   * - Pad.d1R
     - 108
     - bond pad opening within 11.2 um of Activ in the pad cells
   * - metal1_pin_Offgrid
     - 216
     - Metal1 pin shapes inside ``sg13g2_IOPadOut30mA``
   * - AFil.g, AFil.g2, GFil.g
     - 35
     - Activ (17.1%) and GatPoly (1.3%) density, since the stand-in holds no
       devices
