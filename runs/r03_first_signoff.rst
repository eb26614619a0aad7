r03: first whole sign-off of the core
=====================================

The core of r02, rebuilt from synthesis with ``make gds views``, went through the whole sign-off
(``signoff run signoff/agadez_core.toml``) for the first time. Seventeen checks passed: lock,
design, size, placement, antenna, grid, crossings, parasitics, macros, slack, corners, clocks,
sdc, exceptions, routing, lvs and drc. The testbench was not ready, so bench, coverage, mutants,
gatesim, power and ir could not run, and record had no row yet. Electrical, constrained,
structure, equiv and rtl failed. The fixes below were checked with ``--only`` runs, each in its
own output folder, on a layout rebuilt from the floorplan on.

Macro outputs
-------------

Electrical failed on one pin at the slow corner in every mode::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bkt_ram/g_macro.u_macro/B_DOUT[31] 69.47 fF (at most 64)

Timing-driven placement had pulled the wrapper registers toward the logic that reads them. The
register behind ``B_DOUT[31]`` stood about 400 um west of its pin, and some BIST pipeline
registers more than 500 um from their macro. The placement script now puts all cells of each
memory wrapper (the macro aside) in a band 22.68 um (six rows) deep along its macro's pin edge,
just outside the 5 um halo. The SPI region in the east channel ends below the band of
``u_bkt_ram``. The bands are filled to 29% to 39%.

The placement stage also writes ``reports/place_macro_outputs.txt`` with the load on every macro
output and stops if one exceeds 85% of its Liberty limit, since the sign-off extracts about a
tenth more capacitance than the placement estimate. On the r03 placement it stopped on 20 pins,
the worst ``u_bkt_ram/g_macro.u_macro/A_DOUT[31]`` at 99.08 fF. On the banded placement with the
register of ``B_DOUT[31]`` moved back to its r03 place, it stopped on that pin at 77.36 fF. The
check runs before the placement is saved.

.. list-table:: macro outputs and read paths
   :header-rows: 1

   * - figure
     - r03
     - bands
   * - worst macro output load at placement (estimate)
     - 99.08 fF, 20 pins over 54.4 fF
     - 22.53 fF
   * - worst macro output load, sign-off, slow corner
     - 69.47 fF
     - 20.55 fF (``u_bkt_ram`` ``A_DOUT[16]``)
   * - WNS after placement, ideal clocks
     - +1.114 ns
     - +1.521 ns
   * - worst SRAM read in sign-off, func, slow corner
     - +1.130 ns (``u_bkt_ram`` to ``b_q[25]``)
     - over +1.82 ns (no longer the worst ``clk_core`` path)

Scan data pins and crossings
----------------------------

Constrained failed in func and mbist::

  fail crossings/func: clk_core to clk_link: no bound on the paths to u_lnk_tx/rest_q[13]$_DFFE_PN0P_/SCD; ...

The false path on every SCD pin had also removed the bound on the chain steps that cross clock
domains. The constraints now disable the scan flops' CLK to SCD check arcs in func and mbist
instead, so those steps are no timed paths at all there, and shift mode still times them. With
the flow rebuilt on these constraints, constrained passed 26 of 26 items and the endpoints under
an exception fell from 14,505 to 1,674.

Equivalence and RTL
-------------------

Equiv and rtl had compared the scan chains against a netlist and RTL without them, so 6,400
registers and the eight scan outputs differed. Structure failed on the two lockup latches. The
configuration now lists the scan as inserted in layout with ``scan_en`` and ``test_mode`` held
at 0, and allows the latches. On the rebuilt layout equiv passed 6 of 6 items and rtl 7 of 7.
The register names of unpacked arrays paired once scan was held, so no ``[[retimed]]`` entry and
no change to synthesis was needed.

Two notes of the rtl check remain. In that check twelve bits of ``u_pol.crd_din`` rest on
20,000 random cycles. The equivalence tool (``EQUIV_STAGE=final make equivalence``, a later name of the same setting) proved the
final netlist equal to the RTL with ``scan_en`` and ``test_mode`` at 0 (exit 0), and that proof
covers those bits. ``now_us[15]`` has no partner because synthesis removes it, since no logic
reads that bit.

Scan chains after the clock tree
--------------------------------

The chains are stitched before the tree, so a lockup latch goes only where the stitcher sees a
different clock source (the ``clk_core`` port, ``u_link_clk_mux`` or ``u_spi_clk_mux``). After
the tree 3,820 of the 6,406 flop-to-flop steps cross leaf buffers of one tree. Shift mode times
every step at both corners. ``make scan-steps`` reports each step's clock arrivals and hold
slack on the final layout, with the flow's own extraction:

.. list-table:: chain steps in shift mode, final layout
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - steps (two lockup latches in chain 7)
     - 6,410
     - 6,410
   * - latest capture clock on a step across leaf buffers
     - +0.095 ns
     - +0.061 ns
   * - worst hold on a step
     - +0.396 ns
     - +0.123 ns
   * - capture clock after ``scan_lockup_7_0`` (``clk_core`` to the link tree)
     - +0.853 ns
     - +0.364 ns

The skew between leaf buffers stays within the tree's 0.2 ns bound and hold repair covers it, so
no further latch is needed. The link tree clocks 0.85 ns after ``clk_core`` in shift mode at the
slow corner, and the latch in front of it is what keeps that step's hold at 20 ns.

Figures
-------

.. list-table:: ``--only`` runs
   :header-rows: 1

   * - run
     - layout
     - checks
     - result
   * - ``core-logic``
     - r03
     - equiv, rtl, structure
     - all passed
   * - ``core-timing``
     - bands
     - constrained, exceptions, sdc, slack, electrical
     - every item passed but the stale pending row of electrical
   * - ``core-logic-band``
     - bands
     - equiv, rtl, structure
     - every item passed but the stale pending rows of equiv and rtl
   * - ``core-timing-final``
     - bands, rebuilt with the final scripts
     - constrained, exceptions, sdc, slack, electrical
     - all passed
   * - ``core-logic-final``
     - bands, rebuilt with the final scripts
     - equiv, rtl, structure
     - all passed

The three stale rows were taken off the pending list. The last rebuild gave a DEF identical to the
earlier one of the bands.

.. list-table:: sign-off timing (ns)
   :header-rows: 1

   * - figure
     - r03
     - bands
   * - worst setup, func, slow (``spi_miso`` output)
     - +0.171
     - +0.086
   * - worst hold, fast
     - +0.051
     - +0.052
   * - worst hold, shift, fast
     - +0.059
     - +0.120

The flow's own figures of the rebuilt layout: 586 hold cells (0.94% of the cell area), decap
5.99%, 1,452 spares in 121 groups with the farthest flop 135.9 um from one, and no router
violation after routing or after the ECO round.

Open
----

``spi_miso`` keeps the least setup margin (+0.086 ns at the slow corner). Its port buffer stayed
a ``sg13g2_buf_4`` in this build, where r03's was upsized to ``buf_8``, and the ECO repairs setup
to no margin. The whole sign-off has not been rerun on the rebuilt layout. Bench, coverage,
mutants, gatesim, power and ir still wait on the testbench. The equivalence proof leaves test
mode out.
