r12: release sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit e5ef08a, with ``build/`` an empty folder, synthesized and laid out both levels, ran the sign-off on each and then the project's own checks, in 60 minutes on 15 cores. Both levels passed and every own check passed. The verdict lines are in ``runs/excerpts/r12_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS agadez_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS 9 sessions: func/slow_1p08V_125C: setup 0.369 ns, hold 0.156 ns; ...
   ir_drop: PASS worst rail 0.522% of 1.2 V at 1.25 times the power, within the 2.0% limit, ...

The record check is not applicable because the run renewed ``runs/signoff.csv`` (``--record``). The core's 17 figures equalled those of runs r10 and r11 exactly. The die's moved by less than 0.1% from r10 (wire length 31,014.5 to 31,028.7 um, setup slack +0.384 to +0.382 ns), since the die's router now meets the core's pins end-on. The release bars (``signoff run --release``) were then run on each level in the same checkout; their verdicts are in the README.

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - r07 (core), r08 (die)
     - r12
   * - verdict, core
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - verdict, die
     - SIGNOFF FAIL, 27 passed, slack and drc open
     - SIGNOFF PASS, 30 checks
   * - core setup slack, every mode and corner
     - +0.190 ns
     - +0.803 ns
   * - core hold slack
     - +0.071 ns
     - +0.054 ns (func, fast corner)
   * - setup slack at the die's pins (``spi_miso``)
     - -0.238 ns
     - +0.382 ns
   * - hold slack at the die's pins
     - +0.558 ns
     - +0.434 ns (``spi_cs_n``, fast corner)
   * - flat timing, func setup at the slow corner
     - -0.334 ns
     - +0.369 ns
   * - die DRC markers
     - 1 (M3.b)
     - 0
   * - mutants caught, core (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants caught, die (all, control)
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - core power of the workload
     - 38.4 mW
     - 38.3 mW
   * - IR drop at 1.25 times that power, worst rail (both levels)
     - 0.577%
     - 0.522%
   * - core utilization
     - 53.24%
     - 53.19%
   * - hold buffers, decap, spares
     - 0.92%, 5.65%, 3.18%
     - 1.12%, 5.63%, 3.18%

Nothing was skipped. The die's SRAM-related figures (power, IR drop, current density, fast-corner hold) rest on the kit's SRAM views, as ``doc/handoff.rst`` marks them.
