r19: release 1.2, port skew closed, whole sign-off from an empty build folder
===========================================================================

Run r18 passed both levels of the sign-off and every own check but one: the port registers of
``clk_core`` came 0.732 ns before the clock's mean arrival at the slow corner, against the
0.500 ns allowed. The registers behind the 134 clock gates, most of ``clk_core``'s, are clocked
the gate and its branch after the free ones, because the tree builder balances each gate's clock
pin with the free registers, and the seven port registers are free.

Commit 4ab00ec puts the fix into the tree stage (``flow/core/cts.tcl``). After the tree is built
and the SRAM clock pins are joined, the flow finds the port registers as the own check does (the
ends of paths from ``dsc_data``, ``dsc_valid`` and ``gnt_ready`` and the starts of paths to
``dsc_ready``, ``gnt_data`` and ``gnt_valid``), keeps those whose clock traces back to
``clk_core`` through buffers and gates, and puts a chain of ``sg13g2_buf_2`` cells ahead of the
clock pin of each one that comes early, one buffer for each 0.13 ns that it lacks of the mean of
all 5,929 ``clk_core`` registers. Timing repair runs after it, so hold into the delayed registers
is repaired like any other. The tree stage's report ``cts_port_clock.txt``:

.. code-block:: text

   register                                             before_ns   mean_ns  buffers
   u_bkt_ram/a_q[25]$_DFF_P_                               22.232    22.806        5
   u_cnt/count[84]$_DFFE_PN0P_                             22.711    22.806        1
   u_dsel/origin[132]$_DFFE_PN0P_                          22.599    22.806        2
   u_eng_ctl/full$_DFFE_PN1P_                              22.170    22.806        6
   u_gnt_fifo/store_q[4][52]$_DFF_PN0_                     22.919    22.806        0
   u_gnt_fifo/u_rd_ptr_sync/stage1_q[0]$_DFF_PN0_          22.204    22.806        5
   u_ptmr/g_port[2].count[9]$_DFF_PN0_                     22.541    22.806        2
   buffers 21, worst offset 0.113 ns by the placement's estimates

``make signoff SIGNOFF_ARGS=--record`` then ran in a fresh clone of 4ab00ec with an empty build
folder (62 minutes on 15 cores). Both levels passed, the core with its power goal, and every own
check passed (``runs/excerpts/r19_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS agadez_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   goals: power_mw 12.28 (at most 26.8)
   port_skew: PASS ... func/slow_1p08V_125C: clk_core 0.187 ns off the mean 3.239 ns at
     u_core/u_bkt_ram/a_q[25]$_DFF_P_/CLK, within the 0.500 ns limit, 7 port registers,
     clk_link 0.578 ns off the mean 2.208 ns at u_core/u_lnk_rx/data_q[7]$_DFF_PN0_/CLK,
     within the 0.600 ns limit, 42 port registers

Against r18 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r18)
     - release 1.2 (r19)
   * - core power on the workload, typical corner
     - 38.29 mW
     - 12.24 mW
     - 12.28 mW
   * - clock trees / flip-flops / other logic / SRAMs
     - 10.62 / 25.54 / 0.75 / 1.38 mW
     - 4.55 / 5.74 / 0.56 / 1.38 mW
     - 4.60 / 5.74 / 0.56 / 1.38 mW
   * - die with pads (pads)
     - 59.14 mW (20.85)
     - 33.09 mW (20.85)
     - 33.14 mW (20.86)
   * - skew at the port registers, slow corner: clk_core; clk_link
     - 0.087 ns; not recorded
     - 0.732 ns (over 0.500); 0.579 ns (within 0.600)
     - 0.187 ns; 0.578 ns
   * - clock tree cells and area
     - 2,015, 21.5k um² (r12 layout)
     - 2,813, 50.3k um²
     - 2,834, 50.5k um²
   * - placed cells, cell area without fill and decap
     - 45,682, 762,835 um²
     - 42,276, 763,630 um²
     - 42,125, 762,728 um²
   * - utilization (own check)
     - 53.19%
     - 53.21%
     - 53.19%
   * - hold buffers (own check)
     - 1.12%
     - 2.33%
     - 2.33%
   * - worst setup slack, core, every mode and corner
     - +0.803 ns
     - +0.764 ns
     - +0.765 ns
   * - worst hold slack, core
     - +0.054 ns
     - +0.074 ns
     - +0.082 ns
   * - die pins, setup and hold
     - +0.382 / +0.434 ns
     - +0.336 / +0.350 ns
     - +0.336 / +0.288 ns
   * - flat timing: func setup, slow corner; shift setup, slow corner; hold, fast corner
     - +0.370 / not recorded / +0.036 ns
     - +0.319 / +0.238 / +0.062 ns
     - +0.319 / +0.223 / +0.070 ns
   * - link clock insertion, slow corner
     - 1.945 ns
     - 2.464 ns
     - 2.443 ns
   * - static IR drop at 1.25 times peak power, worst rail
     - 0.522%
     - 0.202%
     - 0.198%
   * - current density, worst of the allowed
     - 31.3%
     - 28.4%
     - 28.4%
   * - decap; spares, farthest flop
     - 5.63%; 3.16%, 139 um
     - 5.64%; 3.44%, 138 um
     - 5.64%; 3.45%, 138 um
   * - clock-path transition, worst
     - 0.531 ns
     - 0.531 ns
     - 0.531 ns
   * - mutants, core and die
     - 29/30, 19/20; 27/30, 17/20
     - 29/30, 19/20; 28/30, 17/20
     - 29/30, 19/20; 28/30, 17/20

The die's least hold slack lies on the same path as in r18, from ``spi_cs_n`` into a register of
the core on the falling edge of ``spi_sck``, and fell from +0.350 to +0.288 ns. The port delays
are not on that path; the change in the core's timing view behind it was not traced. The link
clock's port registers were not changed: they have few
gated neighbours, and their worst (``u_lnk_rx/data_q[7]``) stays 0.022 ns inside its limit, as
in r18. Cell counts come from the final DEF (tree cells by the names that the tree builder, the
SRAM clock taps and the port delays give them).

Release bars
------------

``signoff run --release`` in the same checkout, after the record, passed on the core (30 checks,
the record compared) and on the die (31 checks), run side by side with their own output folders
(``runs/excerpts/r19_release_bars.txt``). ``make handoff CHIP_NETLIST=rtl/agadez_chip.sv`` there
then wrote the package of 51 files, both verdicts PASS, and ``make doc-pictures readme-picture
run-excerpts`` drew the pictures and took the bench lines that are committed with this record.

.. code-block:: text

   SIGNOFF PASS agadez_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agadez_chip: 31 passed; not applicable: frozen, rebuilt, faults
   handoff: 51 files in build/handoff, listed in build/handoff/MANIFEST.tsv

Not run here: the power run at the fast or slow corner (the sign-off reads the typical one), and
the long testbench runs on the netlist.
