r09: SPI channel, pins facing their pads, core on the die's grid
=================================================================

Run r08 left ``spi_miso`` 0.238 ns short of its 40% output budget at the die's pin (slow corner) and one M3.b marker where a die wire meets the core's ``spi_sck`` pin. Both came from the layout, not from the RTL.

The SPI unit sits in a placement group over the east channel, but the cells that the tools add later (port buffers, the SPI clock tree, antenna diodes) were outside the group. The legalizer keeps such cells out of a group's region, so all of them stood on the channel's west edge at x = 1,620 um, about 400 um from the pins that they serve. The SPI clock went from the pin 440 um west to its port buffer, back east to the clock mux, west again to the tree and east to the launch register, and ``spi_miso`` made the same trip through its port buffer. The cells now join the group and start at the middle of the pins that they connect, leaves before their drivers. The launch register's clock inverter hangs on the SPI tree's root net: its data comes from registers on the other edge, half a period away, so the earlier clock costs nothing there.

The M3.b marker lay where the die's wire, on a track 0.26 um below the pin, joined the pin with a jog whose end stood 0.035 um from the core's own wire. The core's origin was 377 um, off the die's 0.48 x 0.42 um grid. It is now 376.32 um, so every core pin lies on a die track.

The core's north and east pins are spread in the order of the pads that they face (*Floorplan and clocking*, Pins), and the die's SPI pads are ordered ``spi_miso``, ``spi_sck``, ``spi_mosi``, ``spi_cs_n``, ``irq``.

.. list-table:: ``spi_miso`` at the slow corner (func)
   :header-rows: 1

   * - figure
     - r08
     - r09 (commit d34d392, ``--only`` runs)
   * - SPI clock at the launch register, core
     - 1.04 ns
     - 0.58 ns
   * - core arc ``spi_sck`` to ``spi_miso``
     - 1.82 ns
     - 1.28 ns
   * - ``spi_sck`` input pad (load)
     - 0.88 ns (61.5 fF)
     - 0.81 ns (17.4 fF)
   * - slack at the core's pin (core sign-off)
     - +0.190 ns
     - +0.783 ns (flow's final report)
   * - slack at the die's pin (die sign-off)
     - -0.238 ns
     - +0.380 ns
   * - flat timing, both levels, func / shift
     - -0.334 / -0.205 ns
     - +0.366 / +0.458 ns
   * - longest die wire to an SPI pad
     - 227 um
     - 93 um

The die figures come from ``signoff run signoff/agadez_chip.toml --only slack,clocks,electrical,drc`` on the layouts of commit d34d392 (slack, clocks and electrical passed), and the flat figures from ``make own-flat_timing`` on the same run's output. The core's slack, clocks and electrical checks passed in ``--only`` runs on the same layout.
