r28: release 1.3 and Agadez-TM SP 1.1 with spare regions tapped high in the tree
================================================================================

Run r25 (``runs/r25_release_1p3.rst``) gave SIGNOFF PASS at all four levels of release 1.3 and
Agadez-TM SP 1.1 but left 84 of release 1.3's 242 spare flops and 29 of the derivative's 200 not
ready: their regional gates sat at their regions' middles on leaf taps, and their clocks came up to
0.48 ns after their neighbours'. The change stage (``flow/core/change.tcl``) was reworked
(``doc/plan.rst``, Release 1.3 and Agadez-TM SP 1.1, Spare regions; ``doc/design_review.rst``,
Review of the changed spare regions): gates at their tap's nearest pin on the upper nets of the
free ``clk_core`` tree, grid cells of more than 20 spares halved (18 regions in release 1.3, 13 in
the derivative), early root buffers for the spares of the earliest neighbours, the enable
registers of one tap clocked by a buffer on it, and each spare trimmed on extracted wires toward
the middle of its trial connection's hold window at the fast corner. The released cores, the link
chains and the ``ID`` patch are as in r25.

Runs
----

- r26, ``make signoff`` in a fresh clone of commit 9c95792, was stopped after the cores' sign-off:
  the clock check failed at both cores, 245.2 ps at ``spare_enable_17/CLK`` in release 1.3 (15 of
  6,687 clock pins over 150 ps at the typical corner; enable registers hung on leaf nets slowed
  those leaves) and 185.3 ps at ``spare_86_11/CLK`` in the derivative (8 pins; an early root of
  eight flops on a long wire). Commit df529f5 answered it.
- r27 (df529f5) was stopped by hand during layout: on a development copy, opening the
  derivative's region 1 alone added 0.256 mW, over the 0.25 mW bound, which only
  ``make change-region-power`` (58c64ba) measures. Commit 5649d4b answered it.
- r28, ``make signoff`` in a fresh clone of commit 5649d4b beside the project (lock compared),
  from an empty build folder: 4,328 s. Its figures follow.

Sign-off
--------

SIGNOFF PASS at ``agadez_core``, ``agadez_core_sp``, ``agadez_chip`` and ``agadez_chip_sp``, 31
checks each (``runs/excerpts/r28_signoff.txt``), with the frozen comparison against the released
cores and both power goals met. ``make change-equivalence`` proved each final netlist equal to its
product's present RTL (EQUIVALENT, exit 0, with ``scan_en`` and ``test_mode`` held at 0, registers
free, the seven macros compared at their pins). Every own check of both products passed except
the spare check, whose trial at the fast corner finds 4 of release 1.3's spares and 3 of the
derivative's not ready (below); ``make signoff`` therefore ended with that check failing.

The change
----------

.. list-table::
   :header-rows: 1

   * - figure (``scripts/change_record.py``; sign-off's frozen check)
     - release 1.3
     - Agadez-TM SP 1.1
   * - cells added
     - 559 (1.21% of the cells, fill counted)
     - 416 (0.91%)
   * - of which: gates, enable registers, enable clock buffers, root buffers
     - 18, 18, 8, 18
     - 13, 13, 8, 13
   * - early roots (``buf_8``), cluster buffers (``buf_4``)
     - 31, 33
     - 19, 41
   * - spare delay cells and buffers: ``buf_1``, ``buf_2``, ``dlygate4sd1``, ``dlygate4sd3``
     - 249, 56, 34, 8
     - 203, 42, 21, 3
   * - link delay buffers (``buf_2``); ``ID`` patch
     - 36; 10 cells, a delay cell and ties, as in r25
     - 0; the same
   * - cells removed (the old gate, its register, ties, hold buffer and branch)
     - 202
     - 199
   * - released cells moved or resized
     - 0
     - 0
   * - nets routed again (record; sign-off)
     - 942, 2.27% of the nets (946)
     - 763, 1.85% (767)
   * - wire routed again
     - 93,034 um (3.34% of the wire)
     - 82,609 um (3.13%)

``doc/images/change_core.png`` and ``change_core_sp.png`` show where the cores changed. ``make change-points`` finds
the same compare points departing from the released netlists as in r25: the data of
``u_regs/rdata[0]`` to ``[2]`` (the new ``ID``), and registers without a partner because their
clocks moved (the spare flops, the old enable register and the new ones; 522 in the base, 428 in
the derivative, counting both sides). The prover's lines are in ``tools/excerpt_change_proofs.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r21)
     - release 1.3 (r28)
     - Agadez-TM SP 1.0 (r21)
     - Agadez-TM SP 1.1 (r28)
   * - placed cells; cell area without fill and decap
     - 42,125; 762,728 um²
     - 42,482; 766,889 um²
     - 41,777; 760,990 um²
     - 41,994; 763,440 um²
   * - core power on the workload, typical corner (goal)
     - 12.28 mW
     - 12.51 mW (at most 12.52)
     - 11.25 mW
     - 11.39 mW (at most 11.47)
   * - clock trees / flip-flops / other logic / SRAMs
     - 4.60 / 5.74 / 0.56 / 1.38 mW
     - 4.74 / 5.83 / 0.56 / 1.38 mW
     - 4.27 / 5.02 / 0.57 / 1.39 mW
     - 4.35 / 5.09 / 0.57 / 1.39 mW
   * - die with pads
     - 33.14 mW
     - 33.37 mW
     - 32.09 mW
     - 32.23 mW
   * - worst setup slack, core, slow corner: func; shift; mbist
     - +0.765; +0.782; +0.765 ns
     - +0.765; +0.736; +0.765 ns
     - +0.866; +1.305; +0.866 ns
     - +0.870; +1.293; +0.870 ns
   * - worst hold slack, core, fast corner: func; shift; mbist
     - +0.082; +0.103; +0.082 ns
     - +0.054; +0.068; +0.054 ns
     - +0.089; +0.100; +0.089 ns
     - +0.093; +0.101; +0.093 ns
   * - die pins, setup and hold
     - +0.336 / +0.288 ns
     - +0.336 / +0.289 ns
     - +0.414 / +0.448 ns
     - +0.418 / +0.450 ns
   * - flat timing: func setup, slow; shift setup, slow; hold, fast (func; shift)
     - +0.319 / +0.223 / +0.070 ns
     - +0.319 / +0.174 / +0.043; +0.046 ns
     - +0.393 / +0.792 / +0.078 ns
     - +0.398 / +0.778 / +0.080; +0.081 ns
   * - skew at the port registers, slow corner (own check): clk_core; clk_link
     - 0.187; 0.578 ns
     - 0.151; 0.290 ns (target 0.300)
     - 0.209; 0.045 ns
     - 0.310; 0.046 ns
   * - link clock insertion, slow corner
     - 2.443 ns
     - 2.445 ns
     - 2.546 ns
     - 2.542 ns
   * - spare flops ready (trial at both corners with OCV)
     - not measured (one gate)
     - 238 of 242; worst fast hold -0.027 ns (in), slow all met
     - not measured (one gate)
     - 197 of 200; worst fast hold -0.009 ns (out), slow all met
   * - spares nearest a clk_link or spi_sck register
     -
     - 23
     -
     - 20
   * - opening a region: the trial (largest region); every region alone
     - 242 flops at once, about 1.5 mW
     - region 4, 18 flops, +0.150 mW, 8 masks change (Metal2 to Metal5), no base layer; worst region 14, +0.189 mW
     - 200 flops at once
     - region 11, 20 flops, +0.151 mW, 4 masks change, no base layer; worst region 1, +0.246 mW
   * - static IR drop at 1.25 times peak power, worst rail
     - 0.198%
     - 0.200%
     - 0.179%
     - 0.180%
   * - current density, worst of the allowed
     - 28.4%
     - 28.3%
     - 17.9%
     - 19.4%
   * - hold buffers; decap; spares, farthest flop
     - 2.33%; 5.64%; 3.45%, 138 um
     - 2.32%; 5.61%; 3.42%, 138 um
     - 2.74%; 5.61%; 2.87%, 133 um
     - 2.73%; 5.60%; 2.86%, 133 um
   * - sign-off's clock slew at the typical corner
     -
     - 117.6 ps
     -
     - 138.9 ps
   * - DRC and LVS, core and die
     - clean
     - clean
     - clean
     - clean
   * - mutants, core and die
     - 29/30, 19/20; 28/30, 17/20
     - 29/30, 19/20; 28/30, 17/20
     - 28/30, 19/20; 28/30, 17/20
     - 28/30, 19/20; 28/30, 17/20

The regions' shut cost, the enable clock buffers and the link chains raised release 1.3's core
power by 0.23 mW, 10 uW inside its goal; the derivative's rose by 0.14 mW. The taps on the upper
nets load the released tree: in development the released registers' clocks came a mean of 0.056 ns
later at the slow corner (design review R3), and the worst core hold in functional mode fell from
+0.082 to +0.054 ns, still met.

Spare readiness is missed by 7 spares. In release 1.3, ``spare_58_5``, ``spare_69_11``,
``spare_80_5`` and ``spare_80_11`` in region 14, whose neighbours are banks of ``u_dsel/bitmap``
behind their clock gates, miss hold into the spare at the fast corner by up to 0.027 ns. In the
derivative, ``spare_33_5``, ``spare_43_5`` and ``spare_43_11`` in region 5 miss hold out of the
spare at the fast corner by up to 0.009 ns. The stage judged every spare ready on the flow's own
extraction (fast hold at least 0.024 and 0.007 ns); the sign-off's extraction, which the check
reads, is a few picoseconds less kind at the fast corner, and the stage's steps (0.045 ns a small
buffer, about 8 ps by resizing one) leave little room inside windows 0.05 to 0.15 ns wide. An ECO
that uses one of these seven adds a delay cell on its data path. ``maps/spare_trial.txt`` of the
hand-off lists every spare with its slacks.

Release bars, record and hand-off
---------------------------------

``signoff run --release`` ran in r28's checkout on all four levels, each with its own output
folder, the records compared with ``runs/signoff.csv`` as run r25 left it
(``runs/excerpts/r28_release_bars.txt``): ``agadez_core``, ``agadez_core_sp``, ``agadez_chip`` and
``agadez_chip_sp`` passed, 31 checks each. A first attempt with the four release runs and four
record runs side by side lost two processes to the kernel's out-of-memory handler and was run
again with the release runs alone. Record runs (``signoff run --record``) of the two dies then
renewed their rows of ``runs/signoff.csv``; the cores' rows were not renewed in this session and
stay r25's, against which r28's record check passed. ``make handoff`` and ``make handoff
PART=sp`` in r28's checkout wrote the packages of release 1.3 and Agadez-TM SP 1.1, 58 files each,
with every verdict PASS. ``make change-region-power`` ran there after ``make signoff``.
