r30 and r31: denser core fill, and taps for late port registers
================================================================

Run r29 left Agadez-TM SP 1.2 with two failures, both traced here:

- The derivative's die failed rule M2Fil.h: one 800 um window, (800, 800) to (1600, 1600), held
  24.495% of Metal2 and its fill, under the 25% that the rule asks (``signoff`` density deck).
  Counted again on r29's layouts, the windows over both cores' standard cells held 24.3% (the
  derivative's core) and 24.8% (the base's core) of Metal2 with fill, and Metal3 25.4% and 26.1%,
  so the base's die passed only because its windows fall elsewhere. The core's fill kept 0.5 um
  to the layer's metal, and the half-gap of its squares came on top.
- The derivative's own port skew check failed: two scan chains end on registers of the MBIST
  engine (``u_mbist/bist_wen[9]``, ``u_mbist/mismatch_q[5]``), behind its clock gate, whose branch
  the tree builder made nine buffers deep (the gate's output at 2.60 ns, the registers at 4.09 ns
  at the slow corner, in a trace of r29's flat timing). The check traces the link ports without
  case analysis, so the chain ends are ``clk_core`` port registers, and ``bist_wen[9]`` sat
  0.947 ns after the clock's mean. The tree stage's delay chains only serve registers that come
  early (``cts_port_clock.txt`` of r29: 0.852 ns late by the placement's estimates).

The mends:

- 4dec3a4: the core's metal fill keeps 0.46 um between its smaller squares and 0.47 um to the
  layer's metal (the rules ask 0.42 um each). ``scripts/fill.py`` run again on r29's unfilled core
  GDS gave at least 29.3% on Metal1 to Metal5 in every 800 um window counted on a 100 um grid over
  each core, and at most 52%.
- 6db1429, dcb299c: a ``clk_core`` port register more than 0.25 ns after the clock's mean gets a
  tap buffer (``sg13g2_buf_4``) beside it, whose input is tried on every buffer output net of the
  register's branch between its gate and its leaf, with that net's driver at ``sg13g2_buf_8``; it
  stays on the net nearest the mean. The first form (6db1429) wired the register straight to the
  upper net: in a development sign-off of that layout the two registers' clock edges took
  215.35 ps at the typical corner, over the 150 ps limit (``clocks`` check), so dcb299c adds the
  tap and the larger driver. Both registers moved to the branch's third net, 0.025 ns after the
  mean by the estimates (``cts_port_clock_late.txt``). The derivative's change stage then removes
  ``hold10523`` (the name in the frozen list). The base has no port register over 0.25 ns late, so
  its tree is unchanged.

In development, the die of the first form, with the new fill, was run through the kit's density
deck alone (``density.drc``, 1,414 s): no item.

Runs
----

- r30: ``make signoff SIGNOFF_RECORD_LEVELS="agadez_core_sp agadez_chip_sp"`` in a fresh clone of
  commit 6db1429 beside the project (lock compared), from an empty build folder. Its derivative
  runs were stopped (the core's as the development sign-off above showed the clock edges, the
  die's as it started), and its base runs ran to the end. The base core's DEFs from the tree stage
  to ``final.def`` equal r29's byte for byte, so release 1.4's layout is unchanged and only its
  GDS (the fill) is new.
- r31: in a fresh clone of commit dcb299c beside the project, from an empty build folder: ``make
  part-layout PART=sp``, then ``signoff run signoff/agadez_core_sp.toml --record`` and
  ``signoff run signoff/agadez_chip_sp.toml --record``, ``make change-trial change-equivalence
  PART=sp``, ``make change PART=base`` (for the comparison below) and ``make own-checks PART=sp``.
  The derivative's ``final.def`` equals the one of the development copy of dcb299c byte for byte,
  and the base's ``final.def`` from ``make change PART=base`` there equals r29's and r30's, so the
  tree stage's new code leaves release 1.4 unchanged.

Sign-off
--------

r30: ``agadez_core`` SIGNOFF PASS (31 checks) and ``agadez_chip`` SIGNOFF PASS (31), the die's
DRC with its density rules included. ``make change-equivalence`` proved release 1.4's final
netlist EQUIVALENT to its RTL again, and ``make handoff`` wrote its package of 58 files, both
verdicts PASS. r31: ``agadez_core_sp`` SIGNOFF PASS (30, record written). The first run of
``agadez_chip_sp`` found no DRC marker, the density windows included, and failed only on
``pending/rule/M2Fil.h``: nothing failed under the open row ``agadez_chip_sp:drc:rule/M2Fil.h``,
which the sign-off asks to be removed. Commit f5cf634 removed it (and the own port skew row),
the checkout was brought forward to it (its only other change is to the release notes), and the die run again gave SIGNOFF PASS (30 checks, record written). ``make change-equivalence
PART=sp`` proved the derivative's final netlist EQUIVALENT to its RTL
(``runs/excerpts/r30_r31_signoff.txt``). ``make own-checks PART=sp`` ran after the first die run and
read its output; the second run read the same layout. After it, ``make handoff PART=sp`` (with the
own checks' copy of the sign-off output taken again) wrote the derivative's package of 58 files,
both verdicts PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r30; r29 where equal)
     - Agadez-TM SP 1.2 (r31; r29 in parentheses)
   * - core power on the workload (goal)
     - 12.152 mW, as r29 (goal 12.52)
     - 11.40 mW (11.38; goal 11.47)
   * - clock trees, flip-flops
     - 4.33, 5.85 mW, as r29
     - 4.31, 5.09 mW (4.30, 5.09)
   * - worst setup slack, core
     - +0.830 ns, as r29
     - +0.698 ns (+0.711)
   * - worst hold slack, core
     - +0.088 ns, as r29
     - +0.077 ns (+0.077)
   * - sign-off clock slew at the typical corner (limit 150 ps)
     - 102.5 ps, as r29
     - 117.9 ps (121.2)
   * - change stage: cells added, removed; nets routed again (sign-off's count)
     - 412, 190; 757, as r29
     - 437, 181; 763 (416, 181; 816)
   * - mutants caught: core
     - 29/30, 19/20
     - 28/30, 19/20
   * - die with pads; worst hold slack at the die's pins
     - 33.00 mW; +0.596 ns, as r29
     - 32.24 mW; +0.494 ns (32.22 mW; +0.386 ns)
   * - mutants caught: die
     - 28/30, 17/20 (r29's draw: 16/20; r30 set survivor 96 aside by the sign-off's rule and drew
       mutant 113, caught, in its place)
     - 28/30, 17/20, as r29
   * - flat timing: setup func, setup shift, hold func fast
     - +0.398, +0.344, +0.075 ns, as r29
     - +0.263, +0.277, +0.050 ns (+0.276, +0.383, +0.067)
   * - port registers from their clock's mean: clk_link; clk_core (func and mbist, slow corner)
     - 0.148; 0.371 ns, as r29
     - 0.093; 0.260 ns (0.094; **0.947**)
   * - spare flops ready (of 242 and 200)
     - 222, as r29
     - 183 (180)
   * - trial's region opened; every region opened alone
     - as r29 (not run again)
     - 0.210 mW; 0.115 to 0.210 mW (0.164; at most 0.227)
   * - hold buffers; decap; IR drop; current density
     - 3.05%; 5.59%; 0.186%; 25.0%, as r29
     - 2.71%; 5.56%; 0.195%; 18.5% (2.50%; 5.62%; 0.182%; 22.0%)

A trace of r31's flat timing at the slow corner in func (the own check's session, read by hand)
clocks ``u_mbist/bist_wen[9]`` at 3.144 ns and ``u_mbist/mismatch_q[5]`` at 3.144 ns against the
``clk_core`` mean of 3.107 ns, where r29 had them at 4.080 and 4.039 ns.

What failed or went unchecked
-----------------------------

- Spare readiness, as in r29: release 1.4's 20 spares and 17 of Agadez-TM SP 1.2's miss hold in
  their trial connections at the fast corner (10 and 2 also at the slow corner); worst -0.158 ns
  and -0.327 ns (release 1.4), -0.058 ns and -0.065 ns (SP 1.2). Listed in ``tb/pending``
  (``spare_ready``).
- The release bars (``signoff run --release``) were not run. CI (``.ci/run`` on a fresh clone of
  commit 030718d, ``HOME`` unset) passed 12 of 12 steps in 1,810 s, nearly alone on the machine.
- r30's derivative runs and the first form of the taps were not carried to the end; their
  figures above come from the development sign-off.
- The three-write case of finding M1 and the latency table's figures were not simulated.
