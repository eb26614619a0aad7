r25: release 1.3 and Agadez-TM SP 1.1, the change set on the released layouts, SIGNOFF PASS at all four levels
===============================================================================================================

Release 1.3 and Agadez-TM SP 1.1 are one change set made on the routed cores of release 1.2 and
Agadez-TM SP 1.0 (``doc/plan.rst``, Release 1.3 and Agadez-TM SP 1.1): twelve regional gates for
the spare flip-flops, delay chains ahead of release 1.2's link port registers, and a new ``ID``.
The flow rebuilds the released cores from ``rtl/`` with the released part packages and then runs
the change stage (``flow/core/change.tcl``) on them.

Run r23, ``make signoff`` in a fresh clone of commit 88eab67, stopped at the cores' logic checks:
the change stage had given a new net and a new cell the same name, which the sign-off's netlist
reader refuses, and its clock check found the spare enable registers' clock pins at up to 578 ps
against 150 ps at the typical corner:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 17 s
           error run: yosys exited with 1: .../layout/final.v:50603: ERROR: Cannot add cell `\id_mux_0'
           because a signal with the same name was already created at .../layout/final.v:4955.7-4955.15!
   FAIL  clocks       18 of 21 items passed, 470 s
           fail slew/func/typ_1p20V_25C: 577.91 ps (at most 150), spare_enable_3/CLK; 7 of 6645 pins over

The regional gates had been hung at the pin of their tap that lay nearest the region, and the
legalizer and a few taps on the top of the tree left long wires on trunk nets. Commit 79b08b8
names nets apart from cells, reads arrivals at the slow corner in functional mode (the stage's
multi-mode session had read another mode's), and takes only the tree builder's nets with room,
a pin within 150 um and slew to spare as taps; a region is tapped again after routing where its
gate's edge is slow. It also trims every spare flop against its nearest functional register on
the extracted wires, and stops the link chains 0.12 ns short of the mean, since in shift mode
the same registers take ``clk_core`` and the first attempt with 48 buffers left 0.019 ns of
shift hold at the fast corner by the flow's timing.

Run r24 (``make signoff`` in a fresh clone of 3477356 outside the project's folder, so the lock
comparison had nothing to read) passed all four levels and every own check but the spare check's
trial. Run r25 is the same command in a fresh clone of commit f3299ee beside the project, with
every level's record renewed (``SIGNOFF_RECORD_LEVELS``).

Release 1.2 and Agadez-TM SP 1.0 in these runs
----------------------------------------------

The released cores (``7_eco.def``) and both dies' DEFs equal run r21's byte for byte (``cmp``), as
do the synthesized netlists of the released RTL. The changed core's abstract differs from the
released one only in the obstructions of its Metal layers, and the die router gives the same DEF.

The change
----------

.. list-table::
   :header-rows: 1

   * - figure (``scripts/change_record.py``, sign-off's frozen check)
     - release 1.3
     - Agadez-TM SP 1.1
   * - cells added
     - 380 (0.83% of the cells)
     - 397 (0.87%)
   * - of which: regional gates, enable registers, root buffers
     - 12, 12, 12
     - 12, 12, 12
   * - cluster buffers; spare delay buffers (``sg13g2_buf_1``)
     - 40; 230
     - 38; 285
   * - link delay buffers (``sg13g2_buf_2``)
     - 36
     - 0 (the tree stage has 75)
   * - ``ID`` patch: ``nor4``, ``and4``, ``nor2b``, ``and2``, delay, ``mux2``; ties
     - 4, 1, 1, 1, 1, 3; 27 with the enables'
     - the same
   * - cells removed (the old gate, its register, ties, hold buffer and branch)
     - 202 (0.44%)
     - 199 (0.44%)
   * - released cells moved or resized
     - 0
     - 0
   * - nets routed again (of them new)
     - 705 (1.70% of the nets; 380)
     - 718 (1.74%; 397)
   * - wire routed again
     - 58,915 um (2.13% of the wire)
     - 60,730 um (2.31%)
   * - fill cells changed
     - 1,794
     - 1,495

``doc/images/change_core.png`` and ``change_core_sp.png`` show where the cores changed: the added
cells in red, the places of the removed ones in blue and the wires routed again in orange.
``make change-points`` lists the compare points at which each changed netlist departs from its
released one, registers paired by name, with ``scan_en`` and ``test_mode`` low: the data of
``u_regs/rdata[0]`` to ``[2]`` (the new ``ID``), and the spare flops, the old gate and its
register and the twelve new enable registers, which have no partner because their clocks moved
(510 registers in the base, 426 in the derivative; the prover's report names 256 of them, all of
these kinds). ``make change-equivalence`` proves each changed netlist equal to its product's
present RTL in operation: registers free rather than paired, ``scan_en`` and ``test_mode`` held at
0, the golden free to power up as it needs, the seven macros compared at their pins and glitches
on clocks and resets not judged (``tools/excerpt_change_proofs.txt``). Against the released RTL
the same proof of the changed base netlist does not pass (exit 2, seen in development).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r21)
     - release 1.3 (r25)
     - Agadez-TM SP 1.0 (r21)
     - Agadez-TM SP 1.1 (r25)
   * - placed cells; cell area without fill and decap
     - 42,125; 762,728 um²
     - 42,303; 764,329 um²
     - 41,777; 760,990 um²
     - 41,975; 762,692 um²
   * - core power on the workload, typical corner (goal)
     - 12.28 mW
     - 12.43 mW (at most 12.52)
     - 11.25 mW
     - 11.37 mW (at most 11.47)
   * - clock trees / flip-flops / other logic / SRAMs
     - 4.60 / 5.74 / 0.56 / 1.38 mW
     - 4.69 / 5.80 / 0.56 / 1.38 mW
     - 4.27 / 5.02 / 0.57 / 1.39 mW
     - 4.33 / 5.08 / 0.57 / 1.39 mW
   * - die with pads
     - 33.14 mW
     - 33.29 mW
     - 32.09 mW
     - 32.21 mW
   * - worst setup slack, core, slow corner: func; shift; mbist
     - +0.765; +0.782; +0.765 ns
     - +0.765; +0.784; +0.765 ns
     - +0.866; +1.305; +0.866 ns
     - +0.869; +1.269; +0.869 ns
   * - worst hold slack, core, fast corner: func; shift; mbist
     - +0.082; +0.103; +0.082 ns
     - +0.082; +0.070; +0.082 ns
     - +0.089; +0.100; +0.089 ns
     - +0.085; +0.068; +0.085 ns
   * - die pins, setup and hold
     - +0.336 / +0.288 ns
     - +0.336 / +0.288 ns
     - +0.414 / +0.448 ns
     - +0.417 / +0.449 ns
   * - flat timing: func setup, slow; shift setup, slow; hold, fast (func; shift)
     - +0.319 / +0.223 / +0.070 ns
     - +0.319 / +0.224 / +0.069; +0.048 ns
     - +0.393 / +0.792 / +0.078 ns
     - +0.396 / +0.754 / +0.057; +0.048 ns
   * - skew at the port registers, slow corner: clk_core; clk_link
     - 0.187; 0.578 ns
     - 0.159; 0.289 ns (target 0.300)
     - 0.209; 0.045 ns
     - 0.458; 0.046 ns
   * - link clock insertion, slow corner
     - 2.443 ns
     - 2.443 ns
     - 2.546 ns
     - 2.546 ns
   * - spare flops ready (trial at both corners with OCV)
     - not measured (one gate; 35 of 242 pass at the slow corner)
     - 158 of 242; worst hold -0.482 ns (slow), -0.230 ns (fast)
     - not measured (28 of 200 at the slow corner)
     - 171 of 200; worst hold -0.425 ns (slow), -0.195 ns (fast)
   * - spares nearest a clk_link or spi_sck register
     - 
     - 23
     - 
     - 20
   * - opening the largest region (trial)
     - 242 flops at once, about 1.5 mW
     - region 10, 26 flops, +0.216 mW; 4 masks change (Metal2, Via1, Via2, Metal3), no base layer
     - 200 flops at once
     - region 5, 24 flops, +0.191 mW; no base layer changes
   * - static IR drop at 1.25 times peak power, worst rail
     - 0.198%
     - 0.199%
     - 0.179%
     - 0.180%
   * - current density, worst of the allowed
     - 28.4%
     - 28.2%
     - 17.9%
     - 17.9%
   * - hold buffers; decap; spares, farthest flop
     - 2.33%; 5.64%; 3.45%, 138 um
     - 2.33%; 5.63%; 3.44%, 138 um
     - 2.74%; 5.61%; 2.87%, 133 um
     - 2.73%; 5.60%; 2.87%, 133 um
   * - clock-path transition, worst (own check; sign-off's clock slew at typical)
     - 0.531 ns
     - 0.531 ns; 134.8 ps
     - 0.531 ns
     - 0.531 ns; 132.8 ps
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

The regional gates' shut cost and the link chains raised the core's power by 0.15 mW in release
1.3 and 0.12 mW in the derivative, within the 2% of each goal. Opening a region costs its flops,
its buffers and the delay buffers that set its latency: 0.22 and 0.19 mW for the largest regions,
under 0.25 mW. The link port registers of release 1.3 sit 0.289 ns from the link clock's mean at
the slow corner, inside the 0.300 ns target by 11 ps. The scan paths into them lost hold margin in
shift (+0.070 ns at the fast corner against +0.103), as the plan's review foresaw (C1).

The spares miss their readiness target. A spare counts as ready when a trial connection from its
nearest functional register to it and back meets setup and hold at both corners, and 84 of
release 1.3's 242 and 29 of the derivative's 200 do not: their clock comes up to 0.48 ns after
their neighbour's at the slow corner (up to 0.23 ns at the fast), so the way in misses hold. The
late ones lie in regions whose gate had to take a tap low in the tree, where the clock edges of
the higher nets left no room under the sign-off's 150 ps (regions 3, 4, 7 and 10 of the base); no
spare is early enough to fail the way back at the fast corner in the base. An ECO that uses an
unready spare must add hold delay on its data. ``maps/spare_trial.txt`` of the hand-off lists
every spare with its slacks. The miss stays listed in the README.

Release bars and hand-off
-------------------------

``signoff run --release`` ran in r25's checkout on all four levels, each with its own output
folder, the records compared (``runs/excerpts/r25_release_bars.txt``): ``agadez_core``,
``agadez_core_sp``, ``agadez_chip`` and ``agadez_chip_sp`` passed, 31 checks each. ``make handoff`` and ``make
handoff PART=sp`` there wrote the packages of release 1.3 and Agadez-TM SP 1.1, 58 files each,
with every verdict PASS and every recorded layout input matching. CI (``make ci``) passed on
f3299ee in a fresh clone with ``HOME`` unset, 12 steps in 743 s, while r25 ran.
