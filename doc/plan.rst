======================
Agadez-TM design plan
======================

Agadez-TM polices the virtual links of an ARINC 664 Part 7 switch, orders the
accepted frames by deadline for each of eight output ports and returns a
transmit grant or a discard for every frame and port. It is built in IHP
SG13G2 with a 100 MHz core clock, about 32,000 cells and seven SRAM macros,
on a 70-pad die. What is seen at the pins and registers is specified in
*Agadez-TM interface specification*, the memory schedule in *Pipeline and
memory phases*, and the board side in *Integration notes*.


Levels
======

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Contents
     - Sign-off configuration
   * - ``agadez_chip``
     - 70 pads, 4 corner cells, the core instance ``u_core``, seal ring and
       fill. No logic beyond pads and tie cells.
     - ``signoff/agadez_chip.toml``
   * - ``agadez_core``
     - All logic and the seven SRAMs, hardened as one block.
     - ``signoff/agadez_core.toml``

The core is implemented first, and the chip then reads its LEF, Liberty and
GDS. The chip testbench tests the core where it stands (``dut.u_core``).
Flat timing of the chip with the core's netlist and parasitics is run by a
script of the project. The derivative Agadez-TM SP has two levels of its own,
``agadez_core_sp`` and ``agadez_chip_sp`` (`Agadez-TM SP`_).


Units
=====

All RTL is in ``rtl/``, one module per file. The instance names are fixed,
because the floorplan and scan scripts find the units by query.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 48 12

   * - Instance
     - Module
     - Domain
     - Job
     - Planned cells
   * - ``u_lnk_rx``
     - ``lnk_rx``
     - link
     - Assembles four beats into a descriptor, drives ``dsc_ready``, holds the
       link during a core reset.
     - 600
   * - ``u_lnk_tx``
     - ``lnk_tx``
     - link
     - Sends return words in four beats, grants before discards, reports the
       flush sent.
     - 600
   * - ``u_ixt``
     - ``ixt``
     - link
     - Interconnect test after ``rst_n``.
     - 800
   * - ``u_dsc_fifo``, ``u_gnt_fifo``, ``u_dis_fifo``
     - ``afifo``
     - both
     - Asynchronous FIFOs of eight 64-bit words with Gray pointers.
     - 3,000
   * - ``u_eng_ctl``
     - ``eng_ctl``
     - core
     - Core reset and initialization sequence, link hold, flush word.
     - in the 2,100 below
   * - ``u_tbase``
     - ``tbase``
     - core
     - Cycle counter, time-base tick (prescaler), current bucket per port.
     - 400
   * - ``u_pol``
     - ``pol``
     - core
     - Conformance check and credit sweep.
     - 2,000
   * - ``u_enq``
     - ``enq``
     - core
     - Deadline, bucket choice, multicast slots, node linking.
     - 2,500
   * - ``u_flst``
     - ``flst``
     - core
     - Free node list with a prefetched node.
     - 500
   * - ``u_dsel``
     - ``dsel``
     - core
     - Bucket bitmaps in flops, origin per port, earliest-bucket search.
     - 6,500
   * - ``u_deq``
     - ``deq``
     - core
     - Head-of-line registers, grant and discard words, unlink and refresh.
     - 3,500
   * - ``u_ptmr``
     - ``ptmr``
     - core
     - Eight port timers.
     - 1,200
   * - ``u_spi``
     - ``spi_if``
     - ``spi_sck``
     - SPI mode 0 shift register.
     - 300
   * - ``u_regs``
     - ``regs``
     - core
     - Register file, interrupt, VL table access.
     - 3,000
   * - ``u_cnt``
     - ``cnt``
     - core
     - Eighteen event counters.
     - 2,000
   * - ``u_mbist``
     - ``mbist``
     - core
     - March C- test of the seven macros through their BIST ports.
     - 3,000
   * -
     -
     -
     - Clocking, resets, SRAM output registers, scan and buffers.
     - 2,100
   * - Total
     -
     -
     -
     - 32,000

Every SRAM macro, clock gate, synchronizer, reset synchronizer and clock mux
stands behind a wrapper: ``ram_1p``, ``ram_2p``, the clock gate around
``sg13g2_slgcp_1``, the two-flop synchronizer, ``rst_sync``, ``spi_rst``,
``clk_mux`` and ``scan_out_mux``. Their core instances are
``u_link_clk_mux``, ``u_spi_clk_mux``, ``u_core_rst_sync``,
``u_link_rst_sync``, ``u_spi_rst`` and ``u_scan_out_mux``. The pads are kit
cells instantiated in ``agadez_chip``.

Every SRAM read goes straight into a register at the macro's pin edge and is
used in the next cycle, because the macros' clock-to-output at the slow
corner (7.1 ns to 7.6 ns) leaves no room for logic. A read therefore costs two
cycles. All memory accesses are scheduled in fixed phases of an 8-cycle frame,
one admission slot per frame, so that no two read-modify-write windows on one
macro or one bucket overlap.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Clock
     - Pad
     - Frequency
     - Loads
   * - ``clk_core``
     - north
     - 100 MHz (func, mbist), 25 MHz (shift)
     - Everything but the two domains below, and the SRAM clock pins.
   * - ``clk_link``
     - west
     - 50 MHz
     - Link receive and transmit, interconnect test, link sides of the FIFOs.
   * - ``spi_sck``
     - east
     - up to 10 MHz, only during a frame
     - SPI shift register.

The clocks are asynchronous, and the setup uncertainty is 3% of each period
(0.3 ns on ``clk_core``, 0.6 ns on ``clk_link``) with 50 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Constraints
   * - func
     - 0
     - 0
     - All three clocks, link and SPI I/O delays, crossings.
   * - shift
     - 1
     - 1
     - ``clk_core`` at 25 MHz alone. The clock muxes at the roots of the
       ``clk_link`` and ``spi_sck`` trees select ``clk_core``.
   * - mbist
     - 0
     - 0
     - ``clk_core`` at 100 MHz through the BIST ports. The BIST mode
       register's output is held by case analysis on its leaf pin.

Scan capture is the shift setting with ``scan_en`` at 0 and can be added as a
fourth mode.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Source
     - Scope
   * - chip reset
     - ``rst_n`` pin
     - All three domains. Asserted asynchronously, released through
       ``u_core_rst_sync`` and ``u_link_rst_sync``. Minimum 80 ns.
   * - core reset
     - ``CTRL.CORE_RESET``, MBIST
     - Admission, queues, bitmaps, head-of-line registers, free list,
       credit and the descriptor FIFO's contents. Ends with memory
       initialization and one flush word.
   * - SPI frame reset
     - ``spi_cs_n`` high
     - SPI shift register.

The link domain has no reset of its own, because a reset of one end alone
would put the two ends of a link out of step on the four-beat framing. The
sequences and minimum lengths are in *Agadez-TM interface specification*,
section "Resets".


Memories
========

The sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 12 18

   * - Instance
     - Macro
     - Size (um)
     - Area (mm²)
     - Contents
   * - ``u_cfg_ram``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 0.2639
     - VL table
   * - ``u_crd_ram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - 0.1402
     - credit and stamp
   * - ``u_nod0_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 0.2642
     - node, first half
   * - ``u_nod1_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 0.2642
     - node, second half
   * - ``u_nxt_ram``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.80 x 336.46
     - 0.0797
     - next pointers
   * - ``u_fre_ram``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.80 x 336.46
     - 0.0797
     - free node FIFO
   * - ``u_bkt_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 0.2642
     - bucket head and tail
   * - Total
     -
     -
     - 1.356
     -

``A_DLY`` and ``B_DLY`` are tied to 1. The 1024 nodes bound the frames queued
in the part. Agadez-TM SP puts ``u_nod0_ram``, ``u_nod1_ram`` and ``u_bkt_ram``
on single-port macros (`Agadez-TM SP`_).


Floorplan
=========

Core size
---------

The core is square at 53% utilization, counting standard cells without fill,
decap and tap cells, and the macros. Before the first synthesis the cell
area was estimated at 0.60 mm², which gave a side of about 1,920 um. The
outline was fixed at RTL freeze (commit 2daf58f) from the measured areas, and
the specification's limit on the block's area (4,228,500 um²) holds it.

Release 1.2's clock gating removed the enable multiplexers, and its gated
trees added buffers, so its outline was derived again from its own netlist at
its RTL freeze (commit 1e49da1). The side for 53% came out above release
1.0's, which the area limit does not allow, and release 1.0's outline gives
53.2% on the routed core, inside the own check's band of 52.5% to 53.5%, so
that outline stays.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Release 1.2
     - Releases 1.0, 1.1
   * - Macro area
     - 1.356 mm²
     - 1.356 mm²
   * - Synthesized cell area with buffers
     - 0.539 mm² (28,048 cells without buffers)
     - 0.583 mm² (33,588)
   * - Growth from synthesis to the routed core
     - 1.43 (run r17)
     - 1.31 (run r02)
   * - Side for 53%, sqrt((1.356 + growth x cells) / 0.53)
     - 2,003.0 um
     - 2,000.2 um
   * - Core side, a whole number of rows (3.78 um) and sites (0.48 um), at
       most the area limit's
     - 1,995.84 um
     - 1,995.84 um
   * - Core area
     - 3.983 mm²
     - 3.983 mm²
   * - Block with its 30.24 um ring margin on each side
     - 2,056.32 um
     - 2,056.32 um
   * - Routed utilization
     - 53.19% (run r19)
     - 53.2% (runs r03 and r05)

The growth covers scan, the clock trees, timing repair, port buffers and the
spare cells. The gated trees raised it from 1.31 to 1.43. The side steps by
one row, which moves the planned utilization by under 0.2%; a side of 1,995.84
um is a whole number of sites too.

Die size
--------

Each pad cell is 80 um wide and 180 um deep, with its 70 um bond pad and the
seal ring outside it. The west edge carries the most pads.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 12 12

   * - Edge
     - Signals
     - Signal pads
     - Supply pads
     - Total
   * - west
     - descriptor link, ``clk_link``
     - 19
     - 6
     - 25
   * - south
     - grant link
     - 18
     - 6
     - 24
   * - north
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
     - 6
     - 10
   * - east
     - SPI, ``irq``
     - 5
     - 6
     - 11

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - West pad row, 25 x 80 um
     - 2,000 um
   * - Core block with its 30.24 um margin, 1,995.84 + 2 x 30.24 um
     - 2,056.32 um
   * - Core block plus ring and channel, 2,056.32 + 2 x 59.32 um
     - 2,174.96 um
   * - Inside of the pad ring, the larger of that and the west row
     - 2,174.96 um
   * - Outer edge of the pad cells, 2,174.96 + 2 x 180 um
     - 2,534.96 um
   * - With bond pads and their exit metal, 2,534.96 + 2 x 77 um
     - 2,688.96 um
   * - Die with the 60 um seal ring margin
     - 2,808.96 um

The core, not the pads, sets the die, and the west row has about 175 um to
spare. The channel of 59.32 um is the planned 60 um rounded down, so that the
core block's origin (60 + 77 + 180 + 59.32 = 376.32 um) is a whole number of
the die's routing pitches, 0.48 um across and 0.42 um along the rows. The
margin and the ring are derived in *Pad ring and die*, Die size. The first
estimate, from a core of 1,920 um, was about 2,550 um, and left out the seal
ring's margin. The
descriptor pads start at the south-west corner with ``clk_link`` first and run
north. The grant pads start at the same corner and run east. The SPI pads face
the channel at the core's east edge. The smaller die of Agadez-TM SP and its
pad rows are derived in `Pads and die`_.

Macros
------

Positions are in um from the core's south-west corner for the 1,920 um
estimate. A turned macro's pins face the edge named in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 18 12

   * - Macro
     - Orientation
     - x
     - y
     - Pins face
   * - ``u_cfg_ram``
     - turned 90 degrees
     - 60 to 396
     - 1,136 to 1,920
     - east
   * - ``u_crd_ram``
     - turned 90 degrees
     - 60 to 396
     - 679 to 1,096
     - east
   * - ``u_nod0_ram``
     - as drawn
     - 510 to 1,195
     - 1,535 to 1,920
     - south
   * - ``u_bkt_ram``
     - as drawn
     - 1,235 to 1,920
     - 1,535 to 1,920
     - south
   * - ``u_nod1_ram``
     - turned 270 degrees
     - 1,535 to 1,920
     - 614 to 1,299
     - west
   * - ``u_nxt_ram``
     - turned 270 degrees
     - 1,584 to 1,920
     - 337 to 574
     - west
   * - ``u_fre_ram``
     - turned 270 degrees
     - 1,584 to 1,920
     - 60 to 297
     - west

The west band (``u_cfg_ram``, ``u_crd_ram``) stops below the north band, and
the east band starts 236 um below ``u_bkt_ram``, so every pin edge faces
logic. Macros stand at least 40 um apart. Each macro has a 10 um halo free of
cells, and a channel of 40 um between two macros is kept free of cells over
its whole width because no pin faces it. Each macro's output registers and
BIST pipeline registers are placed along its pin edge, with the rest of their
wrapper, in a band six rows (22.68 um) deep that starts 5 um from that edge.
At placement every macro output must load its pin with at most 85% of its
Liberty limit (64 fF at the slow corner), because the sign-off extracts about
12% more capacitance than the placement estimate and routing adds detours.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Channel
     - Width
     - Use
   * - ``u_crd_ram`` to ``u_cfg_ram``
     - 40 um
     - routing only
   * - ``u_cfg_ram`` to ``u_nod0_ram``
     - 114 um
     - logic at ``u_cfg_ram``'s pins
   * - ``u_nod0_ram`` to ``u_bkt_ram``
     - 40 um
     - routing only
   * - ``u_nod1_ram`` to ``u_bkt_ram`` (east channel, y 1,299 to 1,535 in
       the estimate, 1,305 to 1,610 in the core as built)
     - 236 um (estimate), 305 um as built
     - ``u_spi`` and ``u_bkt_ram``'s east pins
   * - ``u_nxt_ram`` to ``u_nod1_ram``
     - 40 um
     - routing only
   * - ``u_fre_ram`` to ``u_nxt_ram``
     - 40 um
     - routing only
   * - west strip, x 0 to 60, and south strip, y 0 to 60
     - 60 um
     - link I/O registers at their pins and the ``clk_link`` branches

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Region
     - Units
   * - south-west corner, below ``u_crd_ram``
     - ``u_lnk_rx``, ``u_lnk_tx``, ``u_ixt``, link sides of the FIFOs
   * - beside the west band
     - ``u_pol``
   * - north-east interior, under ``u_bkt_ram`` and beside ``u_nod1_ram``
     - ``u_enq``, ``u_deq``
   * - east channel
     - ``u_spi``, at the SPI pins
   * - centre
     - ``u_dsel``, ``u_ptmr``, ``u_tbase``, ``u_mbist``
   * - centre south
     - ``u_regs``, ``u_cnt``

Pins
----

The core's pins are in Metal3 on the west and east edges and in Metal4 on the
north and south edges. The die's pads on each edge are listed in the pad ring
document (*Pad ring and die*, Ring order).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins, in order from the south-west corner
     - Placement
   * - west
     - ``clk_link``, ``dsc_data[0]`` to ``dsc_data[15]``, ``dsc_valid``,
       ``dsc_ready``
     - one cluster at 20 um pitch from y = 60 um, at the link logic
   * - south
     - ``gnt_data[0]`` to ``gnt_data[15]``, ``gnt_valid``, ``gnt_ready``
     - one cluster at 20 um pitch from x = 60 um, at the link logic
   * - north
     - ``test_mode``, ``scan_en``, ``clk_core``, ``rst_n``
     - spread over the gap between ``u_cfg_ram`` and ``u_nod0_ram``, in the
       order of their pads
   * - east
     - ``spi_miso_oe``, ``spi_miso``, ``spi_sck``, ``spi_mosi``,
       ``spi_cs_n``, ``irq``
     - one slot for each of the five pads over the east channel, with
       ``spi_miso_oe`` 4.2 um below ``spi_miso``, in the order of their pads

Each pin sits in the order of the pad that it faces. On the east edge the
five pin slots stand 66.3 um apart, the most that the 305 um channel between
``u_nod1_ram`` and ``u_bkt_ram`` allows inside its keep-outs, and the die
centres its five SPI pads, 81 um apart, on them. No pin then lies more than
30 um along the edge from its pad, and every SPI wire on the die is under
100 um. The SPI pads are ordered
``spi_miso``, ``spi_sck``, ``spi_mosi``, ``spi_cs_n``, ``irq``, so that the
output and its clock are neighbours. The north pins are spread over the only
gap in the north band. The north pads stand 217 um apart, so ``rst_n`` and
``clk_core`` keep die wires of a few hundred um.

The link pins stay in two clusters at the link logic in the south-west corner.
Both links are timed at the pins against ``clk_link``, with 7 ns left on input
and 12 ns on output for pad, tree and logic. Spread along the edges, each pin
would need up to 1.6 mm of wire inside the core to its register, through the
placement area of the link logic and ``u_pol``, where it would be buffered and
would compete with the core's own routing. On the die the same distance runs
in the empty channel between the pads and the core, as one unbuffered wire
per pin, and the pads' delays into 8 pF dominate. The die's longest pad wire
is therefore unchanged by the pin order:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pad wire (routed length on the die)
     - run r08 (pins clustered)
     - after the pins were spread
   * - longest, ``gnt_ready``
     - 1,676 um
     - 1,676 um
   * - longest SPI, ``spi_miso``
     - 227 um
     - 93 um
   * - ``spi_sck``
     - 70 um
     - 74 um
   * - longest north, ``rst_n``
     - 819 um
     - 818 um

The figures come from ``scripts/die_wire_lengths.py`` on the routed die.


Power grid
==========

The core's grid has Metal1 rails under the cell rows and TopMetal1 straps over
the whole core. Every macro brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` out as
Metal4 stripes along its height.

* Over the two macros as drawn (``u_nod0_ram``, ``u_bkt_ram``) the stripes run
  north and south, so horizontal Metal5 straps cross them and are joined up to
  TopMetal1.
* Over the five turned macros the stripes run east and west, so vertical
  TopMetal1 straps cross them and reach them through stacked vias. At least
  one VDD strap lies inside each macro's narrow ``VDD!`` band at its pin edge.

The core's supply pins are on TopMetal1. At the chip level a core ring on
TopMetal1 and TopMetal2 is fed from the twelve core supply pads (three on each
edge), and TopMetal2 straps join the core's TopMetal1 pins. Every pair of
TopMetal2 lines, in the ring and straps too, keeps 5 um of spacing where one
is wider than 5 um and they run side by side for more than 50 um (TM2.bR).
Signals use Metal1 to Metal5.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - IR drop budget
     - Value
   * - Limit at 1.25 times peak power
     - 2.0%
   * - Same limit at the peak workload's own power, 2.0 / 1.25
     - 1.6%
   * - Inside the core
     - 1.1%
   * - Chip level, pads and ring to the core's pins
     - 0.5%

The drops of the two levels add, so each level is analyzed against its own
share with the workload run's activity. Supply current density stays under
70% of the technology's DC limit at 1.25 times peak power. Strap widths and
pitch are set in the grid script and sized at the first power analysis,
because no power figure exists before synthesis.


Clock trees
===========

The ``clk_core`` tree starts at the north pad and balances the flops. The
SRAM clock pins (functional and BIST) are fed to arrive about 0.5 ns before
their output registers. This adds 0.5 ns to every read path and eases hold at
the macro inputs.

The ``clk_link`` tree starts at the pad near the south-west corner, with one
branch along each I/O strip, and aims at 3.0 ns of insertion from the pad
against the specification's limit of 3.5 ns. The ``spi_sck`` tree is local to
``u_spi`` in the east channel. The clock muxes sit at the roots of the
``clk_link`` and ``spi_sck`` trees.

The ``spi_miso`` launch register takes its clock from the root of the
``spi_sck`` tree, at the mux, and skips the tree's buffers, so it is clocked
about 0.45 ns before the other SPI registers at the slow corner. Its data
comes from registers on the rising edge, half a period away, in functional
mode and in scan shift alike. The sign-off's clocks check allows the SPI port
registers 2% of the 100 ns period around their mean arrival, and passes with
this skew. In scan shift the mux passes ``clk_core`` from a branch of the core
tree.


Clock gating
============

Release 1.2 gates the clock of every register bank that loads under one
enable. In release 1.1 all 6,416 registers took every clock edge, and their
clock pins drew 25.4 of the core's 38.3 mW on the workload, while the banks
holding 17.0 mW of it took a new value in under 5% of their cycles (run r15).

Each gate is an ``sg13g2_slgcp_1`` behind the ``clk_gate`` wrapper. Its latch
takes ``enable`` while the clock is low and passes the next rising edge only
if the enable was high, and its test enable is ``scan_en``, so every gate is
open in scan shift. Synthesis keeps the instantiated gates and infers none of
its own (see ``tools/README.rst``), so all gating is written in the RTL. A
bank is gated if it has at least 8 bits, and it is split into rows with a gate
each where the rows load at different times (per port, per FIFO slot, per
counter).

An enable holds every condition under which its bank takes a value: loads,
counts, and each synchronous clear or preset (the core reset, counter clears,
MBIST and the memory initialization). An assertion beside each gate whose
enable holds a clear fails if the clear comes without the enable. Where the
exact load condition is too late for the gate (a compare of SRAM read data, a
raw pin), the enable is the stage's earlier condition and the register keeps
its hold branch. Elsewhere the hold branch is gone, so the enable multiplexer
leaves the netlist and a wrong enable changes the function. Every gate of a
bank with an asynchronous reset is open while that reset is low, so that a
simulation that starts with the reset already low still resets the bank
(silicon resets it without a clock).

Gated banks that hold data alone need no clear in a core reset, because a
flag on the free clock, or on a gate that the core reset opens, voids them:
``slot``, ``accepted`` and the remaining-word count in ``u_enq``;
``job_active``, the head-of-line state and ``out_valid`` in ``u_deq``; the
request valid of the search in ``u_dsel``. Each of these clears in a core
reset, and the data bank loads again before it is next read.

.. list-table:: Gated banks, with the duty and flip-flop power of release 1.1 (run r15)
   :header-rows: 1
   :widths: 14 30 8 7 41

   * - Unit
     - Bank
     - Bits
     - Gates
     - Enable, duty and power in release 1.1
   * - ``u_dsel``
     - bucket bitmap, one per port
     - 1,024
     - 8
     - Core reset, a set for the port, or the port of the unlink job while its
       bitmap holds a bit. 1.0% (0.13% a row), 4.25 mW.
   * - ``u_dsel``
     - origin, one per port
     - 160
     - 8
     - The origin differs from the current bucket. 1.4%, 0.64 mW.
   * - ``u_dsel``
     - search groups and result
     - 88
     - 2
     - A search in flight, one stage each. About 1%, 0.24 mW.
   * - ``u_cnt``
     - counters, one each
     - 576
     - 18
     - Its event or its clear. 1.4% a counter, 2.38 mW.
   * - ``u_cnt``
     - read data
     - 32
     - 1
     - The select changed, or the selected counter loaded. 0.1%, 0.13 mW.
   * - ``u_dis_fifo``, ``u_gnt_fifo``, ``u_dsc_fifo``
     - storage, one row per slot, on the write clock
     - 1,536
     - 24
     - A write to the slot. 1.4%, 0.08% and 3.0% a slot, 4.63 mW.
   * - ``u_ptmr``
     - port timer, one per port
     - 120
     - 8
     - A start, or a count above 0. 100% on the workload, 0 at rest, 0.54 mW.
   * - ``u_tbase``
     - microsecond count, current bucket
     - 36
     - 2
     - The microsecond tick, and the wrap of its low bits for the bucket.
       100% and 1.6% on the workload, which sets ``PRESCALE`` to 1; 1% and
       under at the reset value of 100. 0.14 mW.
   * - ``u_flst``
     - pointers, count, addresses, write data
     - 77
     - 7
     - Core reset, initialization writes, and the refill and store phases.
       Under 1%, 0.25 mW.
   * - ``u_deq``
     - head-of-line entry and granted copy, per port
     - 632
     - 16
     - A refresh or link for the port; the port is granted. 0.1% a row,
       2.34 mW.
   * - ``u_deq``
     - grant word, grant events, job, addresses and write data of the unlink
       phases
     - 226
     - 9
     - The output stage loads; core reset or a grant; a job starts; its
       phase of the 8-cycle frame. 0.7% to 12.5%, 1.0 mW.
   * - ``u_enq``
     - descriptor, remaining words, route, queue entry, node and bucket
       writes, discard word
     - 352
     - 8
     - A slot starts; its phase of the frame; a flush for the discard word.
       Up to 12.5%, 1.2 mW.
   * - ``u_pol``
     - admission, sweep, VL read data, configuration and credit addresses and
       write data
     - 281
     - 8
     - Admission start, initialization writes, and the phases of the frame
       that use each. 12.5% to 50%, 1.2 mW.
   * - ``u_regs``
     - command, VL index and data, read data
     - 155
     - 4
     - A new SPI request, a VL access, a read completing, or the reset.
       Host accesses only, 0.7 mW.
   * - ``u_mbist``
     - the whole controller
     - 195
     - 1
     - MBIST started or running, or the reset. 0 outside MBIST, 0.84 mW.
   * - ``u_eng_ctl``
     - gap counter
     - 10
     - 1
     - Core reset, or the engine between runs. 0 while running.
   * - ``u_ixt``
     - count, samples, results
     - 117
     - 3
     - The reset, or the interconnect test running. 0 after the test, 0.26 mW.
   * - ``u_lnk_rx``, ``u_lnk_tx``
     - receive beat registers, one per beat; transmit rest of word
     - 96
     - 4
     - The reset, or a beat for that row; a word started. Up to 25%,
       0.20 mW.
   * - ``u_spi``
     - request address and write data
     - 48
     - 2
     - The address or data complete in a frame. Host accesses only.

These are 134 gates ahead of 5,544 of the core's registers (runs r18 and r19). The rest
stay on the free clock: the synchronizer stages and the FIFOs' Gray and binary
pointers, which the floorplan check holds free of gates; registers under 8
bits; the SRAM wrappers' read and BIST registers (gating them let a register
without reset reach a reader after reset from a random start, see run r16);
the link's port registers (``gnt_data``, ``dsc_data`` and their valids), which
load in nearly every cycle and must keep the skew of the port registers; the
prescaler,
which the time base reads in the cycle it loads; and the SPI shift registers,
whose clock runs only during a frame.

In release 1.2 the 242 spare flip-flops hang on one more gate,
``spare_clock_gate``, which ``spare_clock_enable``, a register that loads a
tie-low, holds shut. A register drives the gate because a gate shut by a
constant stops the clock in the timer, which then leaves the spares
unclocked. An ECO that uses a spare flop joins that register's D to a
tie-high. Release 1.3 splits them among regional gates (Spare
regions).

The tree builder is given each gated net, so every gate gets a tree of its
own. The placer puts a gate near the logic of its enable, which can be a
millimetre from its bank (the SRAM write data sits at the macro's pins), so
before the tree is built each gate moves to the middle of its registers.
On the routed core of run r16 the registers of a gate then lie on average
179 um from it, and their clock comes 0.58 ns after the gate's at the slow
corner, so an enable has the period less that latency, the uncertainty and
the derates. The sign-off times every enable as a clock-gating setup check at
both corners.

The tree builder balances each gate's clock pin, not the registers behind it,
with the free registers, so the gated registers are clocked the gate and its
branch after the free ones, and the mean arrival of ``clk_core`` moves with
them. The free registers at the link ports then came 0.73 ns before that mean
at the slow corner (run r18), over the 0.5 ns allowed for the skew at the port
registers. After the tree, each free ``clk_core`` register at the link ports
that comes early gets a chain of ``sg13g2_buf_2`` cells ahead of its clock pin,
one for each 0.13 ns that it lacks, and timing repair follows. In run r19
seven registers took 21 buffers and lie within 0.19 ns of the mean. The link
clock's port registers have few gated neighbours and take none. In
shift every gate is open, and capture tests the enables. The gated clocks belong to their master clocks, so the
crossings are those of release 1.1. A gate's latch is unknown after power-up
until the clock has been low once with a known enable; the four-state check
runs from there.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Path
     - Derivation
     - Budget
   * - SRAM read
     - 10 ns less 0.3 ns uncertainty, less 7.6 ns x 1.05 derate (7.98 ns),
       less about 0.4 ns setup of the output register on the macro's slow
       edge
     - about 1.3 ns for wire and skew, plus the 0.5 ns early SRAM clock
   * - Link input
     - 20 ns less the 13 ns input delay
     - 7 ns at the pins for pad, tree and logic
   * - Link input hold
     - Data can arrive 2 ns after the edge, the capture clock up to 3.5 ns
       after it, so delay is added on the inputs
     - taken from the 7 ns
   * - Link output
     - 20 ns less the 8 ns output delay, less 3.0 ns insertion, less 4.36 ns
       pad into 8 pF, less 0.6 ns uncertainty
     - 12 ns at the pins, 4.04 ns for clock-to-output and wire
   * - SPI
     - 40% of the period each way, on half-cycle paths, less the 3% setup
       uncertainty
     - 7% of the period, 7 ns at 10 MHz
   * - ``spi_miso`` output
     - The 7 ns from the falling edge at the ``spi_sck`` pin hold the input
       pad (0.81 ns at the slow corner), the clock mux and the launch
       register's inverter (0.58 ns at the register), clock-to-output and the
       port buffer (0.70 ns), and the tri-state pad into the 8 pF board load
       (4.29 ns), which the constraints give every output pin.
     - 6.62 ns used, 0.38 ns left (run r09)
   * - Crossings
     - ``set_max_delay`` of one ``clk_core`` period with
       ``-ignore_clock_latency`` and no hold check
     - 10 ns

The crossings carry Gray pointers, toggles and synchronized levels only. The
10 ns bound keeps the skew among the bits of one pointer under a capture
period, so a synchronizer never sees two bits of it change at once.

The link outputs use ``sg13g2_IOPadOut30mA``, which drives 8 pF in 4.36 ns at
the slow corner with a 0.64 ns input slew and the 5% derate, as measured for
*Timing constraints*. Its Liberty capacitance limit (2.6 pF) lies below the board
load, so its pad pins are listed as macro pins held to the range of their
tables.


Test
====

Scan replaces every flop. The chains are stitched by location after the first
global placement into eight balanced chains, chain *i* from ``dsc_data[i]`` to
``gnt_data[i]``, shifting at 25 MHz. Lockup latches are inserted where a chain
crosses between branches of the clock tree, and ``scan_en`` gets a buffer
tree. No chain ends on the first stage of a synchronizer.

Spare-cell groups (NAND2, NOR2, inverter, MUX2, buffer and flop, about ten
cells) are placed on a square grid of 200 um over the standard-cell area. No
point of that area is farther than half the grid's diagonal (141 um) from a
grid point, so every flop has a group within 150 um. About 60 grid points
fall outside the macros, so the groups' size is raised until the spare cells
make up at least 2% of instances. A grid point that lands on a macro or its
halo moves to the nearest free row, so the distance to every flop is measured
on the placed design. Decap fills at least 5% of standard-cell
area and is placed before detailed routing. Fill cells carry no decap. Hold
buffers stay under 8% of cell area.


Verification
============

The interface specification and a reference model come before the RTL. The
chip testbench is self-checking and written from the interface specification
independently of the RTL. It compares every return word with the reference
model and checks that every descriptor is answered once for each destination
port, or flushed. Its runs together take less than 40 s in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``test=workload``
     - Both links saturated and all eight ports granting back to back. Prints
       ``FIGURE dsc_cycles`` (core cycles per descriptor accepted) and
       ``FIGURE gnt_cycles`` (core cycles per word sent on the grant link,
       whether grant, discard or flush), both over whole words, and gives the
       activity for power. A saturated grant link carries one word every 8
       cycles, most of them discards, because the port timers bound the
       grants. Keeps the reset value of ``PRESCALE``.
   * - ``test=conformance``
     - Credit, BAG, jitter cap, length limits, the sweep under saturation,
       frames exactly one BAG apart across sweep visits, never-written VLs,
       with ``PRESCALE`` lowered.
   * - ``test=order``
     - Deadline order, late frames, the horizon, arrival order within a
       bucket, enqueue against refresh on one port, frames of length 0 at the
       shortest port time.
   * - ``test=reset``
     - Each reset alone and together, in mid-traffic, at its minimum length,
       from a random start state, in each cycle of a crossing, and with an
       access in the first cycle after it ends. Core reset in each multicast
       slot, with descriptors waiting, with a descriptor word paused in
       mid-transfer, with words waiting behind a stopped grant link, during
       the power-up initialization, and two core resets back to back.
   * - ``test=ixt``
     - Interconnect test with a board model injecting faults, on RTL and on
       the final netlist.
   * - ``test=mbist``
     - MBIST followed by traffic, on RTL and on the final netlist.

The RTL carries assertions on the admission bound (12 cycles), the grant bound
(10 cycles), node conservation, one word per slot and the memory enables
around every change of the BIST enable. Scripts of the project add a scan
shift simulation through every chain and a four-state simulation in which no
control output is unknown after reset.

The project measures these targets itself: utilization, link clock insertion,
skew at port registers, current density and IR drop at 1.25 times peak power
(summed over the levels), hold-buffer area, decap, spare cells and their
distance to flops, TopMetal2 spacing, clock-tree slew where the constraints
limit it, flat timing across the levels, and the MBIST and interconnect-test
simulations on the final netlist.


Agadez-TM SP
============

Agadez-TM SP is a cost-down derivative of release 1.2. The node and bucket
memories (``u_nod0_ram``, ``u_nod1_ram``, ``u_bkt_ram``) sit on single-port
macros, and the part is built on a smaller die. With ``test_mode`` low it has
release 1.2's function at its pins and in its registers cycle for cycle, with
the same pads, clocks, modes and targets, and its own ``ID``, 0x41475A53
("AGZS"). Release 1.2 stays as it is.

The RTL was frozen at commit 743d16f and the outline fixed from its netlist.
Figures marked "freeze" come from the build of both levels at the freeze, and
those of the first run from the build before it, kept where they explain a
decision. The figures that count come from run r21, the sign-off of the release
(``runs/r21_sp_release.rst``).

Part and levels
---------------

The package ``agadez_part`` (``rtl/part/agadez_part_base.sv`` or
``agadez_part_sp.sv``, exactly one in each design file) gives
``SINGLE_PORT_RAMS`` and ``ID_VALUE``. ``make PART=sp`` builds the derivative
in ``build/core_sp`` and ``build/chip_sp`` from the levels' configurations,
which include the base's locked limits and hold the derivative's own goals.
Every other target of release 1.2 applies unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Level
     - Design file
     - Configuration
     - Goals
   * - ``agadez_core_sp``
     - ``designs/agadez_core_sp.json``
     - ``signoff/agadez_core_sp.toml``
     - ``power_mw`` at most 12.28 (release 1.2, run r19), ``die_area_um2``
       at most 3,515,176, the block fixed at the RTL freeze
   * - ``agadez_chip_sp``
     - ``designs/agadez_chip_sp.json``
     - ``signoff/agadez_chip_sp.toml``
     - ``die_area_um2`` at most 7,101,000, 10% below release 1.2's
       2,808.96 um square (7,890,256 um²)

The kit's ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um,
140,183 um²), which ``u_crd_ram`` already uses, takes the place of each
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 x 385.37 um, 264,167 um²). The
three swaps take 371,952 um² off the macros, 27% of release 1.2's
1,355,978 um², and leave 984,024 um².

Single-port wrapper
-------------------

``ram_2p`` keeps its ports, its BIST pipeline stage, its enable guard and its
read latency. With ``SINGLE_PORT_RAMS`` set it instantiates ``ram_sp`` in
place of the two-port macro. ``ram_sp`` puts the request of the logical port
that asks, after the guard, on the macro's one port (B where B asks, else A),
and does the same with the two BIST ports on the macro's BIST port. Both
logical ports share the macro's output. Two registered flags, ``a_load`` and
``b_load``, are high in the cycle after a read by their own port, functional
or BIST and with or without a write. Each flag opens the ``clk_gate`` of its
port's 32-bit output bank, with ``scan_en`` as test enable, so ``a_q`` and
``b_q`` are clocked only when they load and each holds its own port's last
read, as the outputs of a two-port macro do. The two-port form keeps release
1.2's output registers on the free clock.

A read requested in cycle *n* is taken by the macro at the end of *n*, stands
on ``A_DOUT`` with its port's load flag in *n* + 1 and is in ``a_q`` or
``b_q`` in *n* + 2. A BIST read issued in cycle *n* reaches them in *n* + 3,
as before.

The memory phases keep the two logical ports of each memory in different
cycles (*Pipeline and memory phases*, Memory phases). Port A (admission)
writes the node memories in phase 5 and port B (unlink and refresh) reads
them in phase 4. ``u_bkt_ram`` is read by A in phase 5 and by B in phase 1,
and written by B in phase 4 and by A in phase 7. Every functional enable of these ports is loaded from a decode of the frame
phase, which a counter in ``u_tbase`` gives and only ``rst_n`` resets. A core
reset clears the enables and leaves the phase running, so a reset in
mid-slot, an unlink, a refresh that runs into the next frame and an enqueue
in the same frame all keep to their phases. The initialization writes reach
only ``u_cfg_ram``, ``u_crd_ram`` and ``u_fre_ram``. Around MBIST the guard
shuts the functional side while ``bist_en`` is high at the wrapper or in
either of its stages, and the controller enables the A and the B ports in
separate passes, six idle cycles apart.

The equality with release 1.2 therefore holds with ``test_mode`` low, in the
func and mbist modes. In scan capture the enable registers hold what the
chains loaded, so both logical ports of a memory can be requested in one
cycle. The macro then takes B's request, and ``a_q`` loads the macro's
output after B's access instead of A's read, so the derivative's capture
response differs from release 1.2's in that cycle. This is a known
difference, written out for Agadez-TM SP 1.1 (Single-port wrapper in scan
capture), where the assertion in ``ram_sp`` is judged with ``test_mode`` low
and ``tests/sp_capture`` simulates the case. The unknown enables of the BIST
stage before its first clock after power-up are not judged, since a
four-state simulation would read them as both sides at once. The wrapper
proof against the two-port form assumes that both sides are never requested
together and that ``scan_en`` is low.

Memory test
-----------

The BIST controller is release 1.2's. Its first pass tests the single ports
and the A ports, its second the B ports, each with March C- (10,240 cycles).
Both passes reach the three single-port macros through their one BIST port at
100 MHz, so each is tested twice, once through each logical port's
multiplexer, load flag and output bank. ``MBIST_FAIL[2]``, ``[3]`` and ``[6]``
and ``MBIST_ADDR_2``, ``_3`` and ``_6`` keep the first failure over both
passes. The test keeps release 1.2's 20,497 core cycles (1 of entry, two
passes, two drains of 6 and 4 to leave), so that ``MBIST_BUSY`` and
``MBIST_DONE`` change in the same cycles. The BIST path now runs through the
guard and the port multiplexer to the macro. The first run's routed core had
+0.908 ns of setup slack in the mbist mode at the slow corner, by the flow's
own timing.

Core outline
------------

The core is a square at 53% utilization of the frozen netlist. Its side is
derived with the derivative's own growth from synthesis to the routed core,
1.404 in the first run (765,586 um² of routed cells over 545,247 um²
synthesized). The first run still used release 1.2's growth of 1.43 (run
r17), and its 1,825.44 x 1,825.74 um core routed at 52.50%, at the lower edge
of the own check's band of 52.5% to 53.5%. The side is fixed in
``flow/core/part_sp.tcl``, and its block is the core level's goal on
``die_area_um2``.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Quantity
     - Agadez-TM SP, freeze
     - Release 1.2
   * - Macro area
     - 0.984 mm²
     - 1.356 mm²
   * - Synthesized cell area with buffers (slow corner)
     - 0.542 mm² (28,278 cells and 2,320 buffers, 6,431 registers)
     - 0.539 mm² (28,048 cells and 2,240 buffers, 6,425 registers)
   * - Growth from synthesis to the routed core
     - 1.404 (first run)
     - 1.43 (run r17)
   * - Side for 53%, sqrt((macros + growth x cells) / 0.53)
     - 1,814.70 um
     - 2,003.0 um
   * - Core
     - 1,814.40 um square, 480 rows of 3.78 um and 3,780 sites of 0.48 um
     - 1,995.84 um square, held by the area limit
   * - Utilization
     - 53.02% planned, 53.01% by the own check on the freeze's layout
     - 53.19% routed (run r19)
   * - Block with its 30.24 um margin on each side
     - 1,874.88 um square (3,515,175 um²)
     - 2,056.32 um square

The side is 60 times 30.24 um, a whole number of both rows and sites, so the
core is an exact square. It no longer follows the netlist, so a netlist
change after the freeze moves neither the core nor the die, only the
utilization. The own check's band then holds while the routed cells stay
between about 744,300 and 777,200 um², 2.2% below and 2.1% above the
760,990 um² of the freeze's layout.

Macro placement
---------------

.. image:: images/core_routed_sp.png
   :width: 360
   :alt: routed core of Agadez-TM SP 1.2 (run r31), 1,874.88 um square, with the seven SRAM macros along its edges

The data flow is release 1.2's, and so are the bands. The credit loop
(``u_cfg_ram`` and ``u_crd_ram`` read in phase 1, the credit written in phase
4) runs between ``u_pol`` and the west band, whose pin edges face east. The
grant loop runs through ``u_bkt_ram``: an unlink reads ``u_bkt_ram`` and
``u_nxt_ram`` in phase 1, writes the head and reads the next node from
``u_nod0_ram`` and ``u_nod1_ram`` in phase 4, and offers it to the
head-of-line register in phase 6. ``u_deq`` and ``u_enq`` hold the registers
between these memories in the north-east interior, where the south pin edges
of the north band meet the west pin edges of the east band.

The floorplan places the bands by rule from the macros' sizes, as in release
1.2. The west band is turned 90 degrees with its pins east. ``u_nod0_ram``
and ``u_bkt_ram`` stand as drawn with their pins south, ``u_bkt_ram`` in the
north-east corner. ``u_fre_ram``, ``u_nxt_ram`` and ``u_nod1_ram`` are turned
270 degrees with their pins west and stacked from the south. Positions at the
freeze, in um from the core's south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - x
     - y
     - Pins face
   * - ``u_cfg_ram``
     - 60.00 to 396.46
     - 1,028.16 to 1,812.64
     - east
   * - ``u_crd_ram``
     - 60.00 to 396.46
     - 570.78 to 987.42
     - east
   * - ``u_nod0_ram``
     - 940.80 to 1,357.44
     - 1,474.20 to 1,810.66
     - south
   * - ``u_bkt_ram``
     - 1,397.76 to 1,814.40
     - 1,474.20 to 1,810.66
     - south
   * - ``u_nod1_ram``
     - 1,477.92 to 1,814.38
     - 619.92 to 1,036.56
     - west
   * - ``u_nxt_ram``
     - 1,477.92 to 1,814.38
     - 340.20 to 577.00
     - west
   * - ``u_fre_ram``
     - 1,477.92 to 1,814.38
     - 60.48 to 297.28
     - west

Neighbours within a band stand 40.3 to 42.9 um apart, in channels kept free
of cells. The gap in the north band between ``u_cfg_ram`` and ``u_nod0_ram``
widens to 544 um (188 um in release 1.2), and the east channel between
``u_nod1_ram`` and ``u_bkt_ram``, which holds ``u_spi``, to 438 um (305 um).
The smaller macros shorten most paths of the grant loop. Between the centres
of the pin edges, along x and y:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pin edges
     - Agadez-TM SP, freeze
     - Release 1.2
   * - ``u_nxt_ram`` to ``u_nod1_ram``
     - 370 um
     - 553 um
   * - ``u_nxt_ram`` to ``u_nod0_ram``
     - 1,344 um
     - 1,884 um
   * - ``u_nxt_ram`` to ``u_bkt_ram``
     - 1,144 um
     - 1,158 um
   * - ``u_bkt_ram`` to ``u_nod0_ram``
     - 457 um
     - 726 um
   * - ``u_bkt_ram`` to ``u_nod1_ram``
     - 774 um
     - 690 um

The port multiplexers make the three single-port wrappers larger
(``u_nod0_ram`` 6,292 um², ``u_nod1_ram`` 6,281 um² and ``u_bkt_ram``
7,190 um² at placement at the freeze, against about 5,500 um² each in release
1.2). A wrapper's band along its pin edge is six rows deep, or as many rows as
keep its cells under 45% of the band, ceil(area / (0.45 x edge length x
3.78 um)). ``u_nod0_ram`` and ``u_nod1_ram`` take 9 rows (34.02 um) and
``u_bkt_ram`` 11 rows (41.58 um), from 7,190 / (0.45 x 416.64 x 3.78) = 10.1.

Grid over the new macros
------------------------

The grid follows release 1.2's rules. ``u_nod0_ram`` and ``u_bkt_ram``, as
drawn, take Metal5 straps 4 um wide at a 40 um pitch, the first VDD strap
centred in the 38.8 um ``VDD!`` band at the pin edge, joined up to
TopMetal1. The turned ``u_nod1_ram`` takes the core's TopMetal1 straps
through stacked vias. At the freeze no core strap falls inside the ``VDD!``
band of the east band's three macros (x 1,508.16 to 1,546.99 um in the
block), so the grid adds a VDD strap of their own at x 1,533.06 um. A
single-port macro draws per access what one port of the two-port macro drew,
so the grid's sizing stands.

Pads and die
------------

.. image:: images/die_routed_sp.png
   :width: 360
   :alt: filled die of Agadez-TM SP 1.2 (run r31), 2,627.52 um square, 70 pads

The die is the core block plus 376.32 um on each side, floor((60 + 77 + 180
+ 60) / 3.36) x 3.36 um, which holds the seal ring margin, the bond pad, the
pad cell and a channel of about 60 um, with the core's origin on the die's
routing grid (*Pad ring and die*, Die size). The pads of each row are spread
on the 1 um site grid between 317 um (60 + 77 + 180) from the two corners, at
a pitch of floor(row length / *n*). The pitch must be at least 81 um (an
80 um pad and a 1 um filler), so a row of *n* pads needs a die of at least
2 x 317 + 81 *n* um.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Freeze
   * - Die, 1,874.88 um block plus 2 x 376.32 um
     - 2,627.52 um square
   * - Die area, against the goal of 7,101,000 um²
     - 6,903,861 um², 2.8% to spare
   * - Pad row, from 317 um to int(2,627.52 - 317) = 2,310 um
     - 1,993 um
   * - Release 1.2's west row of 25 pads, floor(1,993 / 25)
     - 79 um, too close
   * - Die that 25 west pads need, 2 x 317 + 25 x 81
     - 2,659 um
   * - West and south rows of 24 pads, floor(1,993 / 24)
     - 83 um
   * - North row of 10 pads, floor(1,993 / 10)
     - 199 um

With release 1.2's 25 west pads the row, not the core, would set the die.
The west row's first IOVDD pad, between ``dsc_data[2]`` and ``dsc_data[3]``,
therefore moves to the south end of the east row. Of the two west IOVDD pads
it renumbers the fewest pads, 29 against 45. The core supply pads keep their
edges, three on each edge and six for each rail, and the IR drop must still
hold from them alone. Every edge keeps an IOVDD and an IOVSS pad, and every
signal pad keeps its edge and its place in the bonding order. On the east
edge the SPI pads and ``irq`` stand at 81 um, centred on their pins, and the
supply pads share the rest. The two edges that change
(``flow/chip/part_sp.tcl``), from south to north:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads
   * - west
     - ``clk_link``, VDD, ``dsc_data[0..5]``, VSS, ``dsc_data[6..8]``, IOVSS,
       ``dsc_data[9..11]``, VDD, ``dsc_data[12..14]``, IOVDD,
       ``dsc_data[15]``, ``dsc_valid``, ``dsc_ready``
   * - east
     - IOVDD, VSS, IOVSS, VDD, ``spi_miso``, ``spi_sck``, ``spi_mosi``,
       ``spi_cs_n``, ``irq``, IOVDD, VSS, IOVSS

Counted counterclockwise from the north end of the west edge, as before,
pads 1 to 19 keep their numbers. The west pads from ``dsc_data[2]`` to
``clk_link`` and every south pad take a number one lower than in release 1.2
(20 to 24 and 25 to 48), the moved IOVDD pad is 49, and the east and north
pads keep 50 to 70. A supply slot takes a pad of its kind named for its edge
first, so the east row's second IOVDD is the west's left-over
``u_pad_w_21_iovdd``, the only pad whose instance name does not name its
edge.

Link clock
----------

Release 1.2's link port registers lie 0.578 ns from their clock's mean
arrival at the slow corner, against the 0.600 ns allowed (run r19). The
derivative keeps the link pins and the shape of the link tree, and its first
layout put them 0.625 ns from the mean at its sign-off. The tree stage
therefore brings them to the mean, as release 1.2 does for the port registers
of ``clk_core``. With ``link_port_balance`` set in ``flow/core/part_sp.tcl``,
``flow/core/cts.tcl`` gives the port registers of each leaf net of the link
tree one shared chain of ``sg13g2_buf_2`` cells ahead of their clock pins, a
buffer for each 0.13 ns that they lie before the mean arrival of all the link
clock's registers, before timing repair. At the freeze the tree stage put 75
buffers ahead of the 42 port registers on 15 leaf nets and left the worst
0.031 ns from the mean of the 614 link registers, by the placement's estimates
(``cts_link_port_clock.txt``). With the chains the own port skew check passed
on the layout before the freeze. In run r21 the routed port registers of
``clk_link`` sit 0.045 ns from the mean at the slow corner, against 0.600 ns
(own check).

Power estimate
--------------

The core drew 12.28 mW on the workload at the typical corner in run r19
(clock trees 4.60 mW, flip-flops 5.74 mW, other logic 0.56 mW, SRAMs
1.38 mW). The derivative's power is estimated from its changes against that
run. Run r21 measured 11.25 mW (clock trees 4.27 mW, flip-flops 5.02 mW,
other logic 0.57 mW, SRAMs 1.39 mW), within the goal of 12.28 mW.

In the kit's typical Liberty (1.20 V, 25 C) a read costs 48.27 pJ and a write
58.92 pJ, for a port of the two-port macro and for the single-port macro
alike, and an idle cycle nothing. Leakage is 637.8 nW for the two-port macro
and 396.0 nW for the single-port one. On the workload (run r15) ``u_bkt_ram``
reads in 2.01% of the cycles and each node memory in 0.65%, and the accesses
of the three memories take 0.32 mW in either part. A register on the free
clock costs about 4 uW (0.032 pJ a cycle at the clock pin, and the leaf net).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change against run r19
     - Estimate
   * - Macro accesses, the same number at the same energy
     - 0
   * - Macro leakage, 3 x (637.8 - 396.0) nW
     - -0.001 mW
   * - Macro clock pins, six fewer of 3.8 fF at 1.2 V and 100 MHz
     - -0.003 mW
   * - Output banks, 192 registers that release 1.2 clocks in every cycle,
       behind six gates that cost about 0.01 mW and open in at most 2.01% of
       cycles
     - about -0.75 mW
   * - Load flags, six registers on the free clock
     - +0.024 mW
   * - Port multiplexers, about 300 cells that switch only in the 1% to 3%
       of cycles in which these memories are accessed
     - under +0.01 mW
   * - Sum
     - about -0.72 mW
   * - Core power before the shorter wires are counted
     - about 11.6 mW

The Liberty does not give what the smaller core saves in wire. Its side is
9.1% shorter, and in run r15 the trunk of the ``clk_core`` tree took 29% of
the tree's power. If release 1.2's tree kept that share and its trunk scaled
with the side, the saving would be about 4.60 x 0.29 x 0.091 = 0.12 mW, and
the core would draw about 11.4 mW, 7% under the goal.

Release 1.4 and Agadez-TM SP 1.2
================================

Both products take two mends at the link ends in the RTL that they share, and
are laid out again on every layer. The levels, outlines, floorplans, pads, pad
order, clocks, modes and limits are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where
   * - ``dsc_ready`` opens after a flush word only once the core has
       answered the receiver's report that the last flush word has left
       (``flush_left``, ``flush_seen``, *Pipeline and memory phases*)
     - ``lnk_rx``, ``eng_ctl``; two more synchronizers, with their
       constraints and crossing entries
   * - Grants in turn, from the port after the one granted last
     - ``deq``
   * - New ``ID``
     - 0x41475A35 ("AGZ5") in release 1.4, 0x41475A55 ("AGZU") in Agadez-TM
       SP 1.2, in the part packages
   * - Clock tree leaves of ``sg13g2_buf_2`` or ``sg13g2_buf_4``, sized by
       load, in place of the builder's own choice (mostly ``sg13g2_buf_8``)
     - The tree stage, release 1.4
   * - Link port registers brought to the link clock's mean by delay chains
       in the tree stage, with hold repaired after them, as in Agadez-TM SP
     - The tree stage, release 1.4 (the change stage's chains go)
   * - The spare regions never tap the root net of the ``clk_core`` tree, an
       early root buffer takes at most four flops, and a spare flop whose
       clock edge is slower than 0.17 ns at the slow corner gets a larger
       driver
     - The change stage
   * - A ``clk_core`` port register more than 0.25 ns after its clock's mean
       gets a tap buffer on the buffer output net of its own branch nearest
       the mean
     - The tree stage, both products (acts in Agadez-TM SP 1.2)
   * - Metal fill squares 0.46 um apart and 0.47 um from the layer's metal
     - The core's fill, both products

The flow lays out the present RTL with the present part package, so the
routed core (``7_eco``) already reads the new ``ID``, and the change stage
finds no bit to patch. The change stage still makes the regional spare gates,
as below.

The new layout of the base core drew 12.57 mW on the workload in development,
over release 1.3's goal of 12.52 mW, which release 1.4 keeps. 950 of its
2,045 leaf buffers were ``sg13g2_buf_8``, and the leaves drew 2.58 mW. With
the leaf cells chosen from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` by load they
drew 2.15 mW. The smaller leaves moved the registers' clocks, and release
1.3's link chains, added after routing with no hold repair behind them, then
left a shift-mode hold path at -0.008 ns, so the tree stage now builds the
chains for both products and hold is repaired after them. In the derivative
the smaller leaves gave spare flops on an early root of six beside a distant
tap 181 ps edges at the typical corner (limit 150 ps), and 29 spares missed
their trial connections' hold at the fast corner against 15 with the
builder's leaves. Its power goal is met with those (11.40 of 11.47 mW in
development), so the derivative keeps them, and early roots take four flops. The released part packages of
release 1.2 and Agadez-TM SP 1.0 stay in ``rtl/part/released/``, outside the
build: at commit 5649d4b they rebuild those layouts byte for byte for release
1.3's change.

In the derivative's new tree the root net spans less than the 800 um limit
below, and five regions took it in development, each with a delay chain of
up to 1.5 ns behind its gate. Such a chain scales across corners unlike the
tree, and the gates' load reaches every register's clock, so the stage
never takes the root net.

Port registers of ``clk_core`` can also come late: the scan chains end at the
link ports and are stitched by location, so a chain can end on a register
behind a clock gate with a deep branch (in the derivative, two end on MBIST
registers, ``u_mbist/bist_wen[9]`` and ``mismatch_q[5]``, behind a branch of
nine buffers), and delay chains cannot bring such a register earlier. The
own port skew check traces the link ports without case analysis, so those
chain ends count. The tree stage therefore gives each port register that
lies more than 0.25 ns after the mean a tap buffer (``sg13g2_buf_4``) of its
own beside it, tries the tap's input on every buffer output net of the
register's branch, between its gate and its leaf, with that net's driver at
``sg13g2_buf_8`` for the long wire, by the placement's estimates, and leaves
it on the one nearest the mean, with at most eight sinks a net
(``cts_port_clock_late.txt``). The tap keeps the register's clock edge short
on the long wire from the upper net. The base's port registers all lie
within 0.25 ns after balancing, so its tree gets no tap.

The core's metal fill keeps 0.46 um between its smaller squares and 0.47 um
to the layer's metal, so that every 800 um window over the standard cells
holds well over the 25% of Metal2 and its fill that rule M2Fil.h asks
(*Pad ring and die*, Fill).

Runs r30 and r31 gave SIGNOFF PASS at every level of both products with these
mends. Release 1.4's layout came out byte for byte as before and passed the
sign-off command again with the new fill.
In the derivative's routed core, ``bist_wen[9]`` and ``mismatch_q[5]`` are
clocked 0.037 ns after the mean of 3.107 ns at the slow corner (flat timing
of run r31, traced by hand), ``clk_core``'s worst port register
(``u_gnt_fifo/store_q[7][31]``) lies 0.260 ns from it in func and mbist (own
check), and its die passed every density window
(``runs/r30_r31_fill_and_port_taps.rst``).

Release 1.3 and Agadez-TM SP 1.1
================================

Both products take one change set on their released layouts, as a late change
is made on a closed block. At commit 5649d4b, release 1.2 (commit 4ab00ec) and
Agadez-TM SP 1.0 (commit 3be4eee) are laid out again from ``rtl/`` with their
released part packages (``rtl/part/released/``), which differ from the
present ones in ``ID_VALUE`` alone, so the flow rebuilds their routed cores
(``7_eco``) byte for byte. The change stage, ``flow/core/change.tcl``, then
patches each routed database and writes the final one. The levels, outlines,
pads, pad order, clocks, modes and limits stay as released.

Change set
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where
   * - Regional gates for the spare flip-flops
     - Both products, in place of ``spare_clock_gate``
   * - Delay chains ahead of the link port registers
     - Release 1.3 (the derivative's tree stage has them)
   * - New ``ID``
     - 0x41475A34 ("AGZ4") in release 1.3, 0x41475A54 ("AGZT") in Agadez-TM SP 1.1
   * - Written capture behaviour of the single-port wrapper, and its
       assertion's scope
     - Agadez-TM SP 1.1, RTL only (the netlist does not change)
   * - A test for core mutant 17 of the derivative
     - ``tests/mbist_flip``

Spare regions
-------------

Release 1.2 opens all 242 spare flops with its one gate, about 1.5 mW, or
6.2 uW a flop with its share of the branch. Opening one region may add at most
0.25 mW, so a region holds at most 40 flops and the core needs at least seven
regions. A shut region still costs its gate's clock pin and its enable
register on the free clock (about 2 and 4 uW, Power estimate) and the short
stub to its gate, which sits at its tap's nearest pin. The core's power may
grow by 2% (0.25 mW in release 1.3, 0.22 mW in Agadez-TM SP 1.1), and the link
chains take their share of that (Link chains), so the count must stay well
under 40. The spares' branches need delay buffers and wires from taps high in
the tree (below), which toggle once a region is opened: on a development copy
of the released core a region of 24 flops added 0.27 mW. So the regions are a
grid of four columns by three rows of the core, and a grid cell of more than
20 flops is halved along its longer side. Release 1.3 has 18 regions of 11 to
18 flops (242 in all), Agadez-TM SP 1.1 13 of 10 to 20 (200); one half keeps the cell's number and the other takes
the next number after the grid's (``spare_gate_12`` and on).

A spare is ready when a trial connection from its neighbour (the nearest
functional register on ``clk_core``) to the spare and back meets setup and hold
at both corners with OCV. Hold binds, at the fast corner: there the window
between the two hold checks is 0.06 to 0.15 ns wide, so each spare's clock
must come within a few tens of picoseconds of its neighbour's. The neighbours'
clocks arrive from 1.85 ns (the registers at the memories' pins, on short leaf
nets) to 3.3 ns (the gated banks) at the slow corner, often both within one
region, and a gate tapped low in the tree cannot reach the early ones: in run
r25, with gates on leaf nets, 84 of release 1.3's spares missed hold.

Each region's gate, ``spare_gate_<r>`` (``sg13g2_slgcp_1``), therefore takes
its clock from a net high in the free ``clk_core`` tree that the tree builder
made (``clknet_*``; never the delay chains at the macros' and port registers'
clocks). Every such net within 1000 um of the region competes, by how far its
arrival misses the region's earliest neighbour less 0.7 ns (ten times as much
when it comes after), by its distance (0.2 ns a millimetre) and by the share of
the region's neighbours that it clocks. A tap must have room for one more pin
under the fanout limit of 8, pins that span at most 800 um and, as released,
edges under 0.17 ns at the slow corner, since the sign-off holds clock edges to
0.15 ns at the typical corner. The regions with the earliest neighbours choose
first. Up to six gates share a net; where the slowest gate's routed edge on a
net exceeds 0.2 ns, that gate leaves for another net and the net takes one gate
fewer. A region whose latest flop stays 0.08 ns late at the slow corner is
tapped again, onto an earlier net only. The gate sits at the tap's nearest
existing pin, so only a short stub toggles while the region is shut. Its test
enable comes from the nearest net of the ``scan_en`` buffer tree with room, so
every region is open in shift.

A register, not a tie, holds each gate shut, because the timer takes a gate
shut by a constant as no clock and would leave the spares untimed.
``spare_enable_<r>`` (``sg13g2_dfrbpq_1``) loads its tie-low
``spare_enable_<r>_lo`` and has its reset on the tie-high
``spare_enable_<r>_hi``, both beside the gate. The enable registers of the
regions on one tap take their clock from one ``sg13g2_buf_4`` on that tap,
``spare_enable_clock_<k>``, beside the first of their gates, and sit beside
it: the tap gives one pin to them all, their clock pins see a sharp edge, and
their clock comes a buffer after the gates', so the clock-gating hold check at
each gate is met. (Enable registers hung on the nearest leaf nets, in run r26,
slowed those leaves' edges to 245 ps at the typical corner.) An ECO opens one
region by moving the gate's ``GATE`` pin from the register's output to the
tie-high net beside it, in metal and vias alone.

Behind the gate, which drives only buffers beside it since its own output is
weak, the spares whose neighbours come within 0.25 ns of the region's earliest
hang straight on up to two early root buffers (``sg13g2_buf_8``) of at most six
flops each, two stages from the tap; an early root drives a long wire from the
tap, and with eight flops its edges reached 185 ps at the typical corner in run
r26. The rest hang on cluster buffers (``sg13g2_buf_4``) of at most
eight flops whose neighbours' clocks arrive close together (within 0.12 ns,
widened until the root buffer, a ``sg13g2_buf_4``, has room), split by halving
the longer side while their flops lie more than 400 um apart. Delay cells
(``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1``) and small buffers
(``sg13g2_buf_1``) ahead of clusters and single flops set each spare's
latency; a delay cell stands in for several small buffers, since they toggle
once the region is opened. They cost no dynamic
power while the region is shut. The stage adds them first by the placement's
estimates, routes, and then trims on the extracted wires in up to eight
rounds. The stage's session reads both corners in functional mode. Each round
makes every spare's trial connection as the spare check makes it (the
neighbour's Q into the spare's D and the spare's Q into the neighbour's D, on
estimated wires, in batches that use each neighbour once, undone after), reads
both hold slacks at the fast corner and moves the flop toward the middle of
its window: a delay cell where it is more than 0.12 ns early (the larger one
beyond 0.3 ns), a small buffer for each 0.045 ns, within half a step its own
buffer resized between
``sg13g2_buf_1`` and the slightly faster ``sg13g2_buf_2``, and where it is late
its own buffer taken out or the flop moved up one stage, onto a large buffer
within 200 um or a delay buffer with one other load, so that its edge stays
sharp; a cluster whose flops are all late gives up the buffer ahead of it, and
one whose flops are all early takes one delay ahead of its own buffer. The own spare check times the
result with the sign-off's extraction (*Own sign-off checks*, Spare cells).
Spares whose nearest register is on ``clk_link`` or ``spi_sck`` are listed
there with the distance to the nearest ``clk_core`` register, because an ECO
there must move the spare to that clock.

Link chains
-----------

Release 1.2's link port registers lie 0.578 ns from the link clock's mean
arrival at the slow corner, against 0.600 ns allowed (run r19). The change
stage gives release 1.3's port registers of each leaf net of the link tree one
shared chain of ``sg13g2_buf_2`` cells ahead of their clock pins, as the
derivative's tree stage does (Link clock), a buffer for each 0.13 ns by which
they lie before the mean, less 0.12 ns. The chains stop short of the mean
because in shift mode the same registers take ``clk_core`` and each buffer
comes off the hold margin of the scan paths into them, which was 0.089 ns at
the fast corner in release 1.2's flow. The target is half the limit, 0.300 ns,
held by the own port skew check. The die's link budgets are judged again at the
die with the core's new timing views.

Identification
--------------

``ID`` reads 0x41475A34 in release 1.3 and 0x41475A54 in Agadez-TM SP 1.1. In
both the three low bits change (0x33 to 0x34, 0x53 to 0x54). Synthesis folded
the old value into the read multiplexer, so the stage puts a ``sg13g2_mux2_1``
ahead of the D pin of each changed bit of ``u_regs/rdata``, whose other input
is a tie cell of the new value (``id_tie_<bit>``). It selects the tie when
``cmd_addr`` is 0 (``ADDR_ID``) and a read completes (``cmd_done`` high,
``cmd_write`` low), from four ``nor4`` gates, an ``and4``, a ``nor2b`` and an
``and2`` on those registers' outputs. A ``sg13g2_dlygate4sd3_1`` delays the
select, because ``rdata`` is clocked behind its gate and later than
``cmd_done``. A later ``ID`` that changes only bits 0 to 2 needs only the tie
cells' connections to change; any other bit needs a multiplexer of its own.

Single-port wrapper in scan capture
-----------------------------------

In a capture cycle the enable registers hold what the chains loaded. The guard
of ``ram_2p`` passes functional requests only when ``bist_en`` and its two
stages are low, and BIST requests only when all three are high, so the two
sides that reach ``ram_sp`` are both functional or both BIST. Where both
logical ports ask, the macro takes B's request: ``A_MEN`` is the OR of both,
and the write enable, read enable, address, data and bit mask come from B. A's
write is lost and its read is not made. The load flags ``a_load`` and
``b_load`` each follow their own port's read request, so ``a_load`` is set by
A's read although the macro served B. With a second capture pulse ``a_q``
and ``b_q`` load the macro's output if their flags are set: B's word after a B
read, or the macro's earlier output after a B write. With one capture pulse the
next edge is a shift edge, at which both banks' gates are open through
``scan_en`` and, in the netlist, the banks' scan flops take their chains'
data. On the node memories A only writes and B only reads, so A's write is
lost and ``b_q`` takes B's word on a second pulse.

The one-port rule holds with ``test_mode`` low, in the func and mbist modes,
and the assertion in ``ram_sp`` is judged there: it is disabled while the
core's ``test_mode`` is high. The netlist does not change.
``tests/sp_capture`` checks this behaviour at RTL.

Changing a routed core
----------------------

The stage reads the released core and its extraction at the slow corner in
functional mode, takes the fill out and locks every released cell. New cells
are placed beside their logic and legalized into the places of fill; the nets
whose pins changed lose their wires and are routed again, with the rest of the
routing kept. Fill goes back and decap stays (at least 5%). The removed cells
are the old gate, its enable register with its ties and hold buffer, and its
branch. ``change_report.tcl`` times the result in every mode at both corners.
``scripts/change_record.py`` compares the final DEF with the released one (cells
added, removed and moved, nets routed again, their shares, and a picture of
where the layout changed), and the sign-off's [frozen] table keeps the
placement, ports, pins, pin order and outline with those removals excepted.
The synthesis of the present RTL is the sign-off's reference for the final
netlist, and ``make change-equivalence`` proves the patched netlist equal to
the present RTL with the flow's own prover.

.. figure:: images/change_core.png
   :width: 500
   :alt: release 1.4's core with the cells that the change stage added in red, the places of removed cells in blue and the wires routed again in orange

   Where the change stage changed release 1.4's core in run r29: added cells in red, the places
   of the removed spare branch in blue, wires routed again in orange (``scripts/change_record.py``,
   ``make doc-pictures``). The branches run from the gates at their taps, on the upper nets of
   the tree near the core's middle, out to the spare groups on their 180 um grid. Agadez-TM
   SP 1.2's, from run r31, is ``images/change_core_sp.png``.

``make change-trial`` opens the largest region of a copy of the changed core
as an ECO would, routes the one net again, times it, measures the power that
the region adds at the typical corner with every shut region's branch held
still, and compares its GDS with the core's layer by layer: Activ, GatPoly,
Cont, the implants, the wells, thick oxide and salicide block must not differ.
