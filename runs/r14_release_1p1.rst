r14: release 1.1 signed off, a metal-only change of release 1.0
================================================================

A fresh clone of commit cd63593 with ``build/`` an empty folder built release 1.0 and then release 1.1 with ``make signoff``. Two fixes to the ECO's make rules followed (a missing log folder, commit 9adecec), and the last form of the testbench patch (commit fa4cb5b); the same checkout was brought to fa4cb5b each time and ``make signoff SIGNOFF_ARGS=--record`` was run again, which redid only the patched copy, its synthesis and the sign-off (55 minutes on 15 cores). The layouts are those built from empty in that checkout: release 1.0's core and die DEF equal run r12's byte for byte, and the patch changed no input of them since. Both levels passed and every own check passed (``runs/excerpts/r14_signoff.txt``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 186 s
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS agadez_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS agadez_chip_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   masks_changed 8: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   PASS the 10 frozen masks are unchanged: 1 5 6 7 14 28 31 32 44 46

The core's frozen check compares the patched core with release 1.0's routed core (``build/core/final.def``) and finds no change to the base layers, the placement, the clock tree, the ports, the pins, their order or the outline, with 0 cells added, removed, resized or moved and 43 nets rerouted. ``equiv`` proves the patched netlist equal to the synthesis of the patched RTL. The die's configuration has no frozen table (its database equals release 1.0's byte for byte), and the XOR of the two filled dies (``make eco-masks``) finds eight masks changed, all metal and via, and no change on the ten base masks. The record check is not applicable because the run wrote ``runs/signoff.csv`` for the two new configurations.

The patch (``build/eco/core/reports/metal_eco.txt``) took 12 spares, each the nearest free one of its kind to the flop it joins, from 30 to 164 um away: a buffer, a flop, six two-input multiplexers, two NOR2 and two NAND2 gates. Routing was limited to the touched nets and the neighbours that the router moved, on Metal2 to Metal5 like the rest of the core; lowering the top layer for the patch alone was tried in r13 and broke every existing upper-layer wire, which is what kept Metal4, Metal5 and their vias in the changed set.

.. list-table:: release 1.0 (r12) against release 1.1 (r14)
   :header-rows: 1

   * - figure
     - r12
     - r14
   * - verdicts
     - SIGNOFF PASS at both levels, 29 and 30 checks
     - SIGNOFF PASS at both levels, 30 and 30 checks (the core's frozen check added)
   * - core setup slack, every mode and corner
     - +0.803 ns
     - +0.803 ns
   * - core hold slack
     - +0.054 ns
     - +0.054 ns
   * - setup and hold at the die's pins
     - +0.382 ns, +0.434 ns
     - +0.382 ns, +0.434 ns
   * - flat timing, func setup (slow) and hold (fast)
     - +0.369 ns, +0.036 ns
     - +0.369 ns, +0.036 ns
   * - core power of the workload (typical corner)
     - 38.290 mW
     - 38.292 mW
   * - die power with the pads
     - 59.133 mW
     - 59.135 mW
   * - IR drop at 1.25 times that power, worst rail, both levels
     - 0.522%
     - 0.522%
   * - current density, worst
     - 31.3% of the allowed
     - 31.3% of the allowed
   * - core wire length, vias
     - 2,861,338 um, 362,490
     - 2,864,388 um, 362,564
   * - spare cells (own check)
     - 3.18%, 101 groups, farthest flop 139 um
     - 3.16% (1,443 of 45,689), 105 groups, farthest flop 139 um
   * - spare cells (the flow's groups)
     - 1,452 in 121 groups, farthest flop 136.6 um
     - 1,440 free in 121 groups, farthest flop 136.6 um
   * - mutants caught, core (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants caught, die (all, control)
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - utilization, hold buffers, decap
     - 53.19%, 1.12%, 5.63%
     - 53.19%, 1.12%, 5.63%

The own spare check counts a cell as spare when its outputs drive nothing, so the gates that the patch left without a load count too, and its chained groups differ from the flow's by name. The own check ``clock_slew`` now measures the chip constraints' 0.595 ns clock-path limit: the worst pin is the board's edge at the ``spi_sck`` and ``clk_core`` pads, 0.531 ns at the slow corner, and 0 of 10,735 pins are over it.

``make handoff`` then wrote the release 1.1 package (51 files) with two uncommitted fixes to its own scripts in the checkout, committed next as the hand-off fix; *Hand-off* lists the files that differ from release 1.0's package of r12. The release bars (``signoff run --release``) ran on both levels afterwards in the same checkout: SIGNOFF PASS for the core with 31 checks (the record compared, and the kit's extra DRC rules left out at a release of over 10,000 cells, which r14 had run) and SIGNOFF PASS for the die with 31 checks (``runs/excerpts/r14_release_bars.txt``).

Not run in r14: the long runs of ``tb/bench.mk`` on the patched copy (r13 ran them), and the sign-off of release 1.0 alone (``make signoff-1.0``), whose layouts are r12's.
