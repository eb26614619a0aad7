r21: Agadez-TM SP signed off beside release 1.2, four levels from an empty build folder
=======================================================================================

Agadez-TM SP puts the node and bucket memories on single-port macros and is built on a smaller
die (``doc/plan.rst``, Agadez-TM SP). The flow now takes each level's configuration as its
input, and ``make signoff`` builds both products side by side and signs off the four levels.

Run r20 was the first such run, in a fresh clone of commit ddf40d4 (71 minutes on 15 cores). All
four levels passed the sign-off, and every own check of both products passed but one: the
four-state check of the derivative failed with exit 1 after its verdict PASS, because
``ram_sp``'s assertion read the unknown enables of ``ram_2p``'s BIST stage before their first
clock as a request on both sides, at 5 ns in all three single-port memories:

.. code-block:: text

   ERROR: ./rtl/ram_sp.sv:112: [ProcAssertFail] concurrent assertion failed
          Time: 5000  Scope: reset_x_tb.dut.u_core.u_nod0_ram.g_single.u_single
   four_state: FAIL RTL PASS no control output unknown in 2430 samples ..., but exit 1; netlist PASS ...

Commit 25bd481 has the assertion judge known requests only; the derivative's synthesized netlist
stayed byte-identical, so its layouts did not move. An earlier attempt at 9d7b381 had stopped at
the derivative's placement, because the derivative's make took the base's RTL list from the
environment of the make above it (fixed in ddf40d4). r20 wrote the derivative's rows of
``runs/signoff.csv`` (``SIGNOFF_RECORD_LEVELS``), which commit 3be4eee holds.

Run r21 is ``make signoff`` in a fresh clone of 3be4eee with an empty build folder, every level's
record compared. It took 71 minutes on 15 cores (4,280 s): both products' layouts side by side,
then the two cores, then the two dies, then each product's own checks. Every level passed, with
its record compared, and every own check of both products passed (``runs/excerpts/r21_signoff.txt``).
The layouts and every sign-off figure equal r20's, and the derivative's four-state check now
passes:

.. code-block:: text

   SIGNOFF PASS agadez_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agadez_core_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agadez_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS agadez_chip_sp: 31 passed; not applicable: frozen, rebuilt, faults
   goals (agadez_core_sp): power_mw 11.25 (at most 12.28), die_area_um2 3,515,175 (at most 3,515,176)
   goals (agadez_chip_sp): die_area_um2 6,903,861 (at most 7,101,000)
   four_state: PASS RTL PASS no control output unknown in 2430 samples ...; netlist PASS ...
   port_skew (own check, Agadez-TM SP): ... clk_link 0.045 ns off the mean 2.354 ns ..., within the 0.600 ns limit, 42 port registers

Release 1.2 in this run
-----------------------

The base's final core DEF and final die DEF equal those of run r19 (release 1.2 at 4ab00ec) byte
for byte (``cmp``), as do its synthesized core netlist, its views and its die's netlist. Its
sign-off figures and own checks equal r19's, the record compared at both levels.

Agadez-TM SP against release 1.2
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19, and r21)
     - Agadez-TM SP (r21)
   * - node and bucket macros; macro area
     - three RM_IHPSG13_2P_1024x32_c2_bm_bist; 1,355,978 um²
     - three RM_IHPSG13_1P_1024x32_c2_bm_bist; 984,024 um²
   * - core; block (sign-off's die of the core level)
     - 1,995.84 um square, held by the limit on the block's area; 2,056.32 um square
     - 1,814.40 um square, 53% of the frozen netlist at growth 1.404; 1,874.88 um square, 3,515,175 um² (goal at most 3,515,176)
   * - utilization (own check)
     - 53.19%
     - 53.01%
   * - die, and what sets it
     - 2,808.96 um square, 7,890,256 um², the block
     - 2,627.52 um square, 6,903,861 um² (goal at most 7,101,000), the block; the west row of 24 pads would set 2,578 um
   * - synthesized cells without buffers; placed cells; cell area without fill and decap
     - 28,048; 42,125; 762,728 um²
     - 28,278; 41,777; 760,990 um²
   * - registers
     - 6,425
     - 6,431
   * - core power on the workload, typical corner
     - 12.28 mW
     - 11.25 mW (goal at most 12.28)
   * - clock trees / flip-flops / other logic / SRAMs
     - 4.60 / 5.74 / 0.56 / 1.38 mW
     - 4.27 / 5.02 / 0.57 / 1.39 mW
   * - die with pads (pads)
     - 33.14 mW (20.86)
     - 32.09 mW (20.84)
   * - worst setup slack, core, slow corner: func; shift; mbist
     - +0.765; +0.782; +0.765 ns
     - +0.866; +1.305; +0.866 ns
   * - worst hold slack, core, fast corner: func; shift; mbist
     - +0.082; +0.103; +0.082 ns
     - +0.089; +0.100; +0.089 ns
   * - die pins, setup and hold
     - +0.336 / +0.288 ns
     - +0.414 / +0.448 ns
   * - flat timing: func setup, slow corner; shift setup, slow corner; hold, fast corner
     - +0.319 / +0.223 / +0.070 ns
     - +0.393 / +0.792 / +0.078 ns
   * - skew at the port registers, slow corner: clk_core; clk_link
     - 0.187 ns; 0.578 ns (limits 0.500; 0.600)
     - 0.209 ns; 0.045 ns
   * - link clock insertion, slow corner
     - 2.443 ns
     - 2.546 ns
   * - clock tree buffers (tree builder's report)
     - 2,834 cells
     - 2,909 cells, of which 75 are the link port delays
   * - static IR drop at 1.25 times peak power, worst rail (core + die)
     - 0.198% (0.063% + 0.135%)
     - 0.179% (0.059% + 0.119%)
   * - current density, worst of the allowed
     - 28.4%
     - 17.9%
   * - hold buffers; decap; spares, farthest flop
     - 2.33%; 5.64%; 3.45%, 138 um
     - 2.74%; 5.61%; 2.87%, 133 um
   * - clock-path transition, worst
     - 0.531 ns
     - 0.531 ns
   * - DRC and LVS, core and die
     - clean
     - clean
   * - mutants, core and die
     - 29/30, 19/20; 28/30, 17/20
     - 28/30, 19/20; 28/30, 17/20

The smaller macros shorten the paths between the memories and the logic, and the core's setup
slack grew by 0.1 ns. The derivative's power fell by 1.03 mW: the six output banks of the
single-port memories load behind their own gates (review P1), and the trees are shorter. Its
link port registers now sit at the link clock's mean, since the tree stage gives each leaf net
of them a chain of 0.13 ns buffers (75 in all), against 0.578 ns in release 1.2 and 0.625 ns in
the derivative's first layout. The core's draw of all mutants caught one fewer than r19's: its
new survivor, a BIST write enable of the single-port wrapper, shows at no pin or register
(``runs/mutant_survivors.rst``), and the miss stays listed.

Release bars and hand-off
-------------------------

``signoff run --release`` in the same checkout passed on both of the derivative's levels, run
side by side with their own output folders (``runs/excerpts/r21_release_bars.txt``). ``make
handoff`` there wrote release 1.2's package of 51 files. ``make handoff PART=sp`` built nothing
new and stopped at its package step, whose rule passed the release name "SP 1.0" unquoted (fixed
in commit 792309d, ``mk/handoff.mk``); the same step, run by hand with the
name quoted, wrote the derivative's package of 51 files with both verdicts PASS.

.. code-block:: text

   SIGNOFF PASS agadez_core_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agadez_chip_sp: 31 passed; not applicable: frozen, rebuilt, faults
   handoff: 51 files in build/handoff_sp, listed in build/handoff_sp/MANIFEST.tsv

CI (``.ci/run`` with ``HOME`` unset in a fresh clone) passed on commit fce893b, twelve steps of
both products in 590 s.

Not run here: the long testbench runs, and a simulation of scan capture on the derivative's RTL
(finding P6).
