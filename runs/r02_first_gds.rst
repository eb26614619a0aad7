r02: clock trees, routing and the first GDS
===========================================

The core was taken from the placed database through clock trees, routing, an ECO round and GDS in one ``make gds views`` from synthesis on (about 2 minutes of wall time on 8 threads, synthesis included). The flow reads every mode (func, shift, mbist) at the slow and fast corners from the clock trees on, so hold is repaired at the fast corner and in shift mode too.

Scan data pins
--------------

In r01 the func and mbist modes timed the scan data pins (SCD) of the scan flops, because the kit's Liberty puts no scan-enable condition on them, and ``dsc_data[i]`` into the first flop of each chain missed by up to 7.2 ns. The control constraints now put a false path on the SCD pins in func and mbist only, since ``scan_en`` is held at 0 there by case analysis. In one session per mode on the r01 placement, func and mbist find no timed path to any of the 6,416 SCD pins, and shift still times them (worst +7.63 ns setup into ``u_spi/spi_miso``, +0.48 ns hold). The second report in the placement script that filtered these pins by hand was dropped.

Placement of the SPI port
-------------------------

Timing-driven placement had put ``u_spi`` at about x = 580 um, next to ``u_regs`` and 1.3 mm from its pins in the east channel, because the crossings into ``u_regs`` pull on it. ``spi_miso`` leaves a falling-edge flop over half a period and had +0.52 ns with ideal clocks, which the SPI tree and the wire back east would have used up. A region over the east channel (between ``u_nod1_ram`` and ``u_bkt_ram``) now holds the 398 cells of ``u_spi``, ``u_spi_rst`` and ``u_spi_clk_mux``. After routing ``spi_miso`` had +0.69 ns with its propagated clock, and +0.25 ns once the ECO round had put a buffer on the spi_sck port. No other unit got a region: the link, SRAM read and core paths kept 1.8 ns or more, and the trial route had no hot spot above 107%.

Clock trees
-----------

A first build of the trees followed clk_core through the test inputs of both clock muxes, so the link and SPI flops became leaves of the clk_core tree and got its 2.0 ns latency (clk_link 1 sink, spi_sck 1 sink in the builder's report). The trees are now built from three nets, the clk_core port and the outputs of ``u_link_clk_mux`` and ``u_spi_clk_mux``, with leaves of 8 and a skew bound of 0.2 ns.

The SRAM clock pins are taken off the net while the trees are built and then hang on a buf_8 at each macro, driven from the tree net whose arrival is closest to 0.5 ns before the wrapper's registers.

.. list-table:: final layout, extracted, func mode, latency from the core's port (ns)
   :header-rows: 1

   * - clock
     - slow min
     - slow max
     - fast min
     - fast max
   * - clk_core (SRAM pins to flops)
     - 0.498
     - 1.693
     - 0.270
     - 0.772
   * - clk_link
     - 1.039
     - 1.212
     - 0.446
     - 0.523
   * - spi_sck
     - 0.991
     - 1.167
     - 0.418
     - 0.494

The SRAM pins lead their wrappers' registers by 0.50 to 0.73 ns at the slow corner (``cts_sram_clock.txt``). With the input pad's 0.47 ns, clk_link reaches its flops about 1.7 ns after the pad at the slow corner, inside the 3.5 ns limit and below the planned 3.0 ns. The link tree is the builder's own and has no separate branch along each I/O strip.

Technology LEF
--------------

The first sign-off slack run stopped before timing: the sign-off reads the DEF with the flow platform's technology LEF, which names its generated via rules ``viagen56`` and ``viagen67``, and the kit's LEF calls them ``viaTop1Array`` and ``viaTop2Array`` (DEF parser error ODB-0421). The flow now reads the platform's technology LEF from synthesis on. The two differ also in the TopMetal1 pitch and a wide-metal spacing table on TopMetal1. No DRC has been run on the grid since.

ECO round
---------

The second sign-off slack and electrical run (on the layout after the first ECO version) failed electrical on two pins and one rule. ``u_bkt_ram`` drove 66.3 fF from ``B_DOUT[31]`` and 66.05 fF from ``A_DOUT[29]`` against the macro's 64 fF, because the sign-off extracts with the slow corner's maximum RC, about a tenth above the flow's rules, and the flow's own check found nothing. Fourteen ports met logic with no buffer (``dsc_data[1]`` drove its chain's first SCD pin and a hold delay cell directly). The ECO stage now buffers every port that does not reach exactly one buffer (34 on this layout, clock ports included) and runs the design-rule repair with 10% slew and 15% capacitance margin, in one incremental routing session. The sign-off's electrical check then passed all 28 items.

Figures
-------

The flow was rebuilt from synthesis for the final layout, after the constraints of the SPI port changed in the meantime, so the rows below are of that last build (slack in ns, func mode, clk_link and clk_core at the slow corner, hold at the fast one).

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup
     - clk_link setup
     - hold
     - notes
   * - placement (ideal clocks)
     - 1.57
     - 3.72
     - not repaired
     - r01
   * - clock trees, repaired
     - 1.85
     - 2.23
     - +0.100
     - 592 hold cells, 1.00% of cell area
   * - routed, extracted
     - 1.885
     - 2.232
     - +0.041
     - 0 router violations
   * - after the ECO round
     - 1.708
     - 2.217
     - +0.058
     - 0 router violations

.. list-table:: sign-off, ``--only slack,electrical``
   :header-rows: 1

   * - layout
     - slack
     - electrical
     - worst hold
   * - before the ECO round
     - 51 of 57, only the SPI feedthrough fails
     - 24 of 28
     - +0.026
   * - after the ECO round
     - 51 of 57, only the SPI feedthrough fails
     - 28 of 28
     - +0.065

Decap is 6.01% of cell area (``sg13g2_decap_8`` and ``_4``, placed before detailed routing). Spares are 1,452 cells in 121 groups on a 180 um grid, 3.14% of the 46,252 instances, and the farthest flop is 127.1 um from a group. Detailed routing reached 0 violations in the routing stage and again after the ECO round. Stage times on 8 threads: placement 16 s, clock trees 38 s, routing 22 s, ECO 12 s, GDS merge under 2 minutes, views 3 to 4 s a corner.

Open
----

The func and mbist worst slack is on ``spi_cs_n`` to ``spi_miso_oe``, a feedthrough of one inverter and its buffers. With the SPI inputs counted from the falling edge of spi_sck it failed by 38.8 ns. The constraints now bound it by ``set_max_delay 10.0``, but that bound still counts the input delay (40.8 ns) and the output delay (44.9 ns), so it fails by 79.9 ns at the slow corner. This is a conflict in the constraints, not a layout fault, and every layout figure above leaves that one path out.

Global routing of the last build reported a total congestion of 861 (128 on the first build of this run), with no overflow that stopped it, and detailed routing cleared it. The ECO's port buffers sit in front of the three clock ports as well and add about 0.3 ns to the spi_sck latency. Not run: DRC, LVS, antennas by the sign-off, IR drop, the project's own checks of the targets, and a second seed.
