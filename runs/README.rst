Runs
====

One row for each run of the core or the die that decided something. WNS and TNS are setup figures at the slow corner (1.08 V, 125 C) with 5% derates, in func mode; overflow is the global router's total; area is the standard-cell area without buffers unless the row says otherwise. The record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router DRC
     - cell area (mm²)
   * - ``r01_first_placement``
     - 31bc7e0
     - global placement, trial global route
     - +0.52 (ideal clocks, scan data pins left out)
     - 0
     - not run
     - 78
     - not run
     - 0.553 (32,572 cells)
   * - ``r02_first_gds``
     - 64ece0e
     - routed, ECO round, GDS and views
     - +1.708 on clk_core (extracted, propagated clocks); -79.85 on the ``spi_cs_n`` to ``spi_miso_oe`` bound alone
     - -79.85 (that path alone)
     - +0.058 (fast corner, clk_core)
     - 861 (router's total congestion; no overflow stopped it)
     - 0
     - 0.766 (46,252 instances, buffers, tree, hold cells and spares included)
   * - ``r03_first_signoff``
     - 8ea4907
     - routed, ECO round, GDS and views; first whole sign-off
     - +0.171 (``spi_miso`` output); +1.130 on clk_core
     - 0
     - +0.051 (fast corner)
     - not read: the layout was rebuilt from the floorplan for the wrapper bands, and its route log is gone
     - 0
     - 0.762 (sign-off's placed cell area, no fill or decap)
   * - ``r03_first_signoff``, wrapper bands
     - d78190a
     - rebuilt from the floorplan; ``--only`` runs
     - +0.086 (``spi_miso`` output); +1.821 on clk_core
     - 0
     - +0.052 (fast corner)
     - not read: the core was rebuilt from synthesis at RTL freeze, and the route log of this layout is gone
     - 0
     - not read
   * - ``r04_bench_signoff``
     - d78190a
     - whole sign-off with the testbench passing
     - +0.086 (``spi_miso`` output, slow corner); +1.27 at the fast corner
     - 0
     - +0.052 (fast corner)
     - not read: the layout of the wrapper bands row, whose route log is gone
     - 0
     - 0.762
   * - ``r06_freeze_signoff``
     - e0382cc
     - RTL freeze, fill in the core's GDS; whole sign-off, 28 checks passed
     - +0.190 (all modes and corners)
     - 0
     - +0.071
     - 44 tracks on 43 edges after the global router's extra passes, 23 after the repair's reroute (the layout of r07, same route log)
     - 0
     - 0.765
   * - ``r07_core_pass``
     - ea9514a
     - whole sign-off of the core: SIGNOFF PASS, 29 checks
     - +0.190 (all modes and corners)
     - 0
     - +0.071
     - 44 tracks on 43 edges after the global router's extra passes, 23 after the repair's reroute (route log of the layout that r07 read)
     - 0
     - 0.765
   * - die's first whole run (``r08_chip_signoff``, first run)
     - not recorded (a run of 04:30, before the die-closure commit ac9dd20)
     - whole sign-off of the die: slack, drc, mutants, levels and record failed or open
     - -0.237 (``spi_miso`` at the pin, slow corner)
     - not recorded
     - not recorded
     - not read: the die was rebuilt before r08, and the route log of this layout is gone
     - not recorded
     - not recorded
   * - ``r08_chip_signoff``
     - 1fc59bf
     - whole sign-off of the die: 27 checks passed, drc and slack open
     - -0.238 (``spi_miso`` at the pin, slow corner)
     - -0.238 (one endpoint, in func and in mbist)
     - +0.558
     - not reported: the die's global route writes no overflow figure to its log; the core's is that of r07
     - 0
     - pads and 18 diodes
   * - ``r09_spi_channel``
     - d34d392
     - core and die rebuilt; ``--only`` runs of slack, clocks, electrical (both levels) and flat timing
     - +0.783 (core, flow's final report); +0.380 at the die's pins (``spi_miso``)
     - 0
     - +0.056 (core, fast corner, flow's report)
     - not read for this layout
     - not run (the die's DRC run was stopped once the die was rebuilt)
     - not read
   * - ``r10_whole_signoff``
     - 61f20f7
     - whole sign-off of both levels and own checks: core SIGNOFF PASS, die open on one M4.b marker
     - +0.803 (core); +0.384 at the die's pins
     - 0
     - +0.054 (core, fast corner); +0.434 at the die's pins
     - 238 tracks on 222 gcell edges after the router's sixth extra pass, 5 after the repair's reroute; detailed routing clean
     - core 0; die 1 (M4.b), 0 after commit b022039
     - 0.763 (core, placed cells without fill or decap)
   * - ``r11_clean_checkout``
     - 5c84739
     - whole run from a clean checkout: core SIGNOFF PASS, die failed for want of its synthesized netlist
     - +0.803 (core); +0.382 at the die's pins
     - 0
     - +0.054 (core); +0.434 at the die's pins
     - as r10 (the same core layout)
     - 0 at both levels
     - 0.763
   * - ``r12_release_signoff``
     - e5ef08a
     - release run from a clean checkout: SIGNOFF PASS at both levels, every own check passed
     - +0.803 (core); +0.382 at the die's pins
     - 0
     - +0.054 (core); +0.434 at the die's pins
     - as r10 (the same core layout)
     - 0 at both levels
     - 0.763
   * - ``r13_reset_sweep``
     - bf37850 (release 1.0's RTL), then 285febd to cd63593 (the patch)
     - the reset sweep on release 1.0's RTL (fails, F1 and F2 reproduced); the metal-only patch on release 1.0's routed core, two whole sign-offs of the patched core and one stopped run of the die
     - +0.803 (patched core)
     - 0
     - +0.054 (patched core, fast corner)
     - not run again: the patch reroutes 41 nets on release 1.0's routing
     - 0 (the patch's router), core DRC clean in the sign-off
     - 0.763 (core, the same cells as release 1.0)
   * - ``r14_release_1p1``
     - fa4cb5b
     - release 1.1: make signoff in a checkout built from empty; SIGNOFF PASS at both levels, every own check passed, the core's frozen check among them
     - +0.803 (patched core); +0.382 at the die's pins
     - 0
     - +0.054 (patched core); +0.434 at the die's pins
     - as r13 (the same patched layout)
     - 0 at both levels
     - 0.763
   * - ``r15_power_baseline``
     - cc09364
     - measurement only: release 1.1's power by group and unit from r14's power run, register and SRAM duty from an RTL run of the workload
     - as r14
     - as r14
     - as r14
     - not run
     - not run
     - as r14
   * - ``r16_clock_gating``
     - 85e4d2e to 1758322
     - the gated RTL in steps, each through synthesis, layout and the sign-off's power check; 38.29 -> 12.85 mW
     - +0.794 (layout's own report, last step)
     - 0
     - +0.075 (fast corner, layout's own report)
     - 0 (87 tracks over the adjusted capacity on 84 edges, all with free tracks)
     - 0
     - 0.518 (synthesis, 28,048 cells without buffers)
   * - ``r17_release_attempt``
     - ef41d7e
     - make signoff from empty; core SIGNOFF PASS at 12.84 mW, stopped in the die's sign-off: the core at 54.72% utilization
     - +0.980 (core)
     - 0
     - +0.080 (core, fast corner)
     - not read
     - 0
     - 0.774 (core, routed, no fill or decap)
   * - ``r18_release_1p2``
     - 978f880
     - release 1.2: make signoff from empty; SIGNOFF PASS at both levels and the core's power goal (12.24 mW); own check port_skew failed (0.732 ns); release bars passed on the core
     - +0.764 (core); +0.336 at the die's pins
     - 0
     - +0.074 (core); +0.350 at the die's pins
     - as in the layout's own run of 978f880 (0 real overflow)
     - 0 at both levels
     - 0.764 (core, routed, no fill or decap)
   * - ``r19_release_1p2``
     - 4ab00ec
     - release 1.2: the port registers' clock delays; make signoff from empty; SIGNOFF PASS at both levels and the core's power goal (12.28 mW); every own check passed (port skew 0.187 ns)
     - +0.765 (core); +0.336 at the die's pins
     - 0
     - +0.082 (core); +0.288 at the die's pins
     - 77 tracks on 75 gcell edges after the router's last pass, 0 edges short of tracks
     - 0 at both levels
     - 0.763 (core, routed, no fill or decap)
   * - ``r21_sp_release`` (r20 at ddf40d4 within it)
     - 3be4eee
     - Agadez-TM SP beside release 1.2: make signoff of four levels from empty; SIGNOFF PASS at all four, the derivative's goals met (11.25 mW, block 3,515,175 um², die 6,903,861 um²); release 1.2's DEFs equal r19's; clk_link port skew 0.045 ns; r20 had failed the derivative's four-state check on its assertion
     - +0.866 (derivative's core); +0.414 at its die's pins; release 1.2 as r19
     - 0
     - +0.089 (derivative's core); +0.448 at its die's pins
     - 42 tracks on 39 gcell edges after the router's last pass, 0 edges short of tracks (derivative's core)
     - 0 at all four levels
     - 0.761 (derivative's core, routed, no fill or decap)
   * - ``r25_release_1p3`` (r23 at 88eab67 and r24 at 3477356 within it)
     - f3299ee
     - release 1.3 and Agadez-TM SP 1.1, the change stage on both released cores: make signoff of four levels from empty; SIGNOFF PASS at all four, goals met (12.43 and 11.37 mW); released cores and dies rebuilt byte for byte; clk_link port skew 0.289 ns (target 0.300); spare readiness missed (158 of 242, 171 of 200); r23 had stopped on a net and a cell of one name and on the spare gates' clock edges
     - +0.765 (release 1.3's core); +0.869 (SP 1.1's core); dies' pins +0.336 and +0.417
     - 0
     - +0.070 and +0.068 (cores, shift, fast); +0.288 and +0.449 at the dies' pins
     - incremental routes of the changed nets only
     - 0 at all four levels
     - 0.764 and 0.763 (cores, routed, no fill or decap)
   * - ``r28_release_1p3`` (r26 at 9c95792 and r27 at df529f5 within it)
     - 5649d4b
     - release 1.3 and Agadez-TM SP 1.1 with spare regions tapped high in the tree: make signoff of four levels from empty; SIGNOFF PASS at all four, goals met (12.51 and 11.39 mW); clk_link port skew 0.290 ns (target 0.300); spares ready 238 of 242 and 197 of 200 (missed by up to 0.027 ns at the fast corner); every region opened alone adds at most 0.189 and 0.246 mW; r26 had failed the cores' clock-pin slew (245 and 185 ps), r27 was stopped for a region over 0.25 mW in development
     - +0.736 (release 1.3's core, shift); +0.870 (SP 1.1's core); dies' pins +0.336 and +0.418
     - 0
     - +0.054 and +0.093 (cores, func, fast); +0.289 and +0.450 at the dies' pins
     - incremental routes of the changed nets only
     - 0 at all four levels
     - 0.767 and 0.763 (cores, routed, no fill or decap)
   * - ``r29_release_1p4``
     - 9a732bd
     - release 1.4 and Agadez-TM SP 1.2, the link-end mends laid out again on every layer: make signoff of four levels from empty (the derivative's core and die again with --record); SIGNOFF PASS at agadez_core, agadez_core_sp and agadez_chip, SIGNOFF FAIL at agadez_chip_sp (DRC, one Metal2 density window, M2Fil.h); goals met (12.15 and 11.38 mW); clk_link port skew 0.148 ns; spares ready 222 of 242 and 180 of 200; every region opened alone adds at most 0.177 and 0.227 mW; the die's control mutants of release 1.4 16 of 20 (target 17)
     - +0.830 (release 1.4's core); +0.711 (SP 1.2's core); dies' pins +0.411 and +0.297
     - 0
     - +0.088 and +0.077 (cores); +0.596 and +0.386 at the dies' pins
     - not recorded
     - 0 at all four levels
     - 0.766 and 0.763 (cores, routed, no fill or decap)
   * - ``r30_r31_fill_and_port_taps``
     - 6db1429 (r30), dcb299c and f5cf634 (r31)
     - denser core fill and taps for late clk_core port registers: r30 make signoff of both products from empty, release 1.4 rebuilt byte for byte and SIGNOFF PASS at agadez_core and agadez_chip (its derivative runs stopped); r31 the derivative laid out from empty, SIGNOFF PASS at agadez_core_sp and agadez_chip_sp (its first die run failed only on a pending row that nothing failed under, removed at f5cf634); goals met (12.15 and 11.40 mW); clk_core port skew of the derivative 0.260 ns (was 0.947); spares ready 222 of 242 and 183 of 200; the die's control mutants of release 1.4 17 of 20
     - +0.830 (release 1.4's core); +0.698 (SP 1.2's core)
     - 0
     - +0.088 and +0.077 (cores); +0.596 and +0.494 at the dies' pins
     - not recorded
     - 0 at all four levels
     - 0.766 and 0.771 (cores, routed, no fill or decap)
