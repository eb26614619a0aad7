r18: release 1.2, whole sign-off from an empty build folder
============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 978f880, with an empty build
folder, built both levels from the RTL to GDS and ran the sign-off command on each and the own
checks (``runs/excerpts/r18_signoff.txt``). Both levels passed, with the core's power goal, and
two own checks failed: the skew at the core clock's port registers, a real miss, and the MBIST
and interconnect-test runs, whose bench was built without the bench's defines and so expected
release 1.1's ID. The second was fixed in the own check (commit fe3b7b0), and both runs then
passed on r18's netlist.

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS agadez_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   goals: power_mw 12.24 (at most 26.8); die_area_um2 4,228,452 (at most 4,228,500)
   port_skew: FAIL ... func/slow_1p08V_125C: clk_core 0.732 ns off the mean 3.228 ns at
     u_core/u_bkt_ram/a_q[25]$_DFF_P_/CLK, over the 0.500 ns limit, 7 port registers
   mbist_ixt: PASS BENCH PASS in mbist ixt   (repeated with the defines)

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r18)
   * - core power on the workload, typical corner
     - 38.29 mW
     - 12.24 mW
   * - clock trees / flip-flops / other logic / SRAMs
     - 10.62 / 25.54 / 0.75 / 1.38 mW
     - 4.55 / 5.74 / 0.56 / 1.38 mW
   * - die with pads (pads)
     - 59.14 mW (20.85)
     - 33.09 mW (20.85)
   * - clock gates, registers behind them
     - none, 0 of 6,416
     - 134 (and the spare flops' gate), 5,544 of 6,425 (86%)
   * - synthesized cells without buffers, registers
     - 32,977 (r12), 6,416
     - 28,048, 6,425
   * - placed cells, cell area without fill and decap
     - 45,682, 762,835 um²
     - 42,276, 763,630 um²
   * - clock tree cells and area
     - 2,015, 21.5k um² (r12 layout)
     - 2,813, 50.3k um²
   * - hold buffers (own check)
     - 1.12%
     - 2.33%
   * - utilization (own check), core outline
     - 53.19%, 1,995.84 um square
     - 53.21%, 1,995.84 um square
   * - die
     - 2,808.96 um square
     - 2,808.96 um square
   * - worst setup slack, core, every mode and corner
     - +0.803 ns
     - +0.764 ns
   * - worst hold slack, core
     - +0.054 ns
     - +0.074 ns
   * - die pins, setup and hold
     - +0.382 / +0.434 ns
     - +0.336 / +0.350 ns
   * - flat timing, func at the slow corner, setup; hold at the fast corner
     - +0.370 / +0.036 ns
     - +0.319 / +0.062 ns (shift +0.238 setup)
   * - static IR drop at 1.25 times peak power, worst rail, both levels
     - 0.522%
     - 0.202%
   * - current density, worst of the allowed
     - 31.3%
     - 28.4%
   * - link clock insertion, slow corner
     - 1.945 ns
     - 2.464 ns
   * - skew at the port registers, clk_core, slow corner
     - 0.087 ns
     - 0.732 ns (over the 0.500 ns limit)
   * - clock-path transition, worst
     - 0.531 ns
     - 0.531 ns
   * - spares
     - 3.16%, farthest flop 139 um
     - 3.44%, farthest flop 138 um
   * - mutants, core and die
     - 29/30, 19/20; 27/30, 17/20
     - 29/30, 19/20; 28/30, 17/20

The port skew
-------------

The own check compares each port register's clock arrival with the mean over all registers of its
clock. In release 1.2 the 5,544 registers behind gates make most of that mean, and their clock
comes the gate and its branch after the free registers' (0.59 ns on average, up to 1.02 ns, in
the layout's gate report), because the tree builder balanced the gates' clock pins with the free
registers rather than the registers behind them. The seven clk_core port registers that the check
finds (the chain ends before the scan-out multiplexers and ``u_eng_ctl.full``) are free, so they
sit 0.73 ns before the mean at the slow corner. The link clock's port registers, which have few
gated neighbours, stay within their limit (0.579 of 0.600 ns).

Two fixes were tried on the tree in the working tree, each judged on the routed core with the
layout's own timing estimates, and neither went into the release:

- each gate's clock pin moved to the tree net whose arrival came closest to its own less the
  latency behind it: the gates came 0.32 ns earlier on average, but the leaf nets near a gate are
  full (eight loads) and the earlier nets lie far up the tree, so 95 of 134 gates stayed more than
  0.15 ns late;
- the gated nets built first and the roots after: the registers came together (``u_eng_ctl.full``
  0.02 ns from the mean), but the second pass rebuilt the tree with 2,191 ``sg13g2_buf_16`` cells
  and 252 mm of clock wire, and the core went to 54.72% utilization.

A third way was tried on the tree after r18, at the tree stage only: the registers that the
check's structural search finds at the core's link ports and that ``clk_core`` clocks (seven,
among them a chain end, ``u_eng_ctl.full`` and a synchronizer's first stage) each took a chain
of ``sg13g2_buf_2`` cells ahead of its clock pin, one for each 0.13 ns that it came before the
mean arrival of all ``clk_core`` registers. By the placement's estimates the seven then lay within
0.14 ns of that mean (0.61 ns before it at worst without the chains), for 16 buffers. It was not
routed, signed off or run through the own check, and it is not in the flow.

The miss stands in ``signoff/pending`` (``port_skew``). Release 1.2 is therefore not signed off:
every sign-off check passed, and one own check failed.

Release bars
------------

``signoff run --release`` in the same checkout passed on the core (30 checks, the record
compared) and on the die (31 checks), ``runs/excerpts/r18_release_bars.txt``. Before the die's
bars, a ``make handoff`` in that checkout had rebuilt the die from the die's synthesized netlist,
because a rule's input was touched, while ``make signoff`` from an empty folder builds it from
``rtl/agadez_chip.sv``. The die was built again with ``CHIP_NETLIST=rtl/agadez_chip.sv``: its
database then equalled r18's byte for byte, and its GDS, streamed again, no longer matched the
digest that the sign-off had recorded, so the die's sign-off ran again on it (SIGNOFF PASS, 31 checks) before its bars, the own
checks and the hand-off.
