=============
Release notes
=============

Release 1.4 and Agadez-TM SP 1.2
================================

Release 1.4 and Agadez-TM SP 1.2 mend two faults at the link ends in the RTL
that both products share, and are laid out again on every layer from the
present RTL, with release 1.3's floorplans, pads and limits.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Called for by
   * - 679cd34
     - ``dsc_ready`` opens after a flush word only once ``eng_ctl`` has
       answered the receiver's report that the last counted flush word has
       left (``flush_left``, ``flush_seen``, two synchronizers with their
       exceptions and crossing entries). An unanswered report is not
       repeated.
     - A second ``CTRL`` write that reached the register file in the last
       cycles before the first flush word's last beat let ``dsc_ready`` rise
       between the two flush words, and a descriptor taken then was dropped
       (the locked reset sweep at pin offsets 10 and 11). Three writes in a
       row could cancel a report (*Design review*, "Review of release 1.4
       and Agadez-TM SP 1.2", M1).
   * - 679cd34
     - Grants in turn, from the port after the one granted last.
     - On a grant link taking one word in six, lower ports whose timers kept
       running out took every place that opened in the grant FIFO, and port
       7 waited about 2,600 core cycles (the locked backpressure run).
   * - 048225d
     - ``ID`` reads 0x41475A35 in release 1.4 and 0x41475A55 in Agadez-TM SP
       1.2, from the part packages.
     - A new value for every release.
   * - 9a732bd
     - The flow lays out the present RTL, so the change stage patches no
       ``ID`` bit. The base core's clock-tree leaves are ``sg13g2_buf_2`` or
       ``sg13g2_buf_4``, and the tree stage gives the link port registers of
       both products their delay chains, with hold repaired after them. The
       change stage takes no root tap, hangs at most four flops on an early
       root and gives a spare flop with a slow clock edge a larger driver.
     - The new base layout drew 12.57 mW in development, over the 12.52 mW
       goal, 2.58 mW of it in clock leaves that were mostly ``sg13g2_buf_8``.
       With the smaller leaves the change stage's link chains left a shift
       hold path at -0.008 ns, and spare flops' edges reached 181 and 156 ps
       at the typical corner (limit 150 ps).
   * - fb316f3
     - The interface specification fills seven gaps (``CTRL.CORE_RESET``
       after ``MBIST_START`` alone, a table of crossing latencies, the
       descriptor rate with grants, ``MBIST_START`` during an MBIST, the
       words that wait on a stalled link, ``NODES_FREE`` after a grant,
       ``PRESCALE``), and a comment in the chip constraints loses a false
       reason.
     - A reader had to guess in each.
   * - 61b218f
     - The testbench and its pending list from the lock; the project's own
       open items move into ``tb/pending``.
     - The locked tests of both faults.
   * - 99df6fa
     - CI runs the mutant check at the die of both products.
     - The README said so, and CI ran it at the core only.
   * - 4dec3a4
     - The core's metal fill keeps 0.46 um between its smaller squares and
       0.47 um to the layer's metal, in place of 0.6 or 0.5 um and 0.5 um
       plus half a gap.
     - Run r29: the derivative's die failed rule M2Fil.h (24.5% of Metal2
       and fill in one 800 um window); both cores' windows over the standard
       cells held under 25%.
   * - 6db1429, dcb299c
     - The tree stage hangs each ``clk_core`` port register more than
       0.25 ns after the clock's mean on a tap buffer of its own, fed from
       the buffer output net of its own branch nearest the mean, whose driver
       becomes ``sg13g2_buf_8``. Acts in Agadez-TM SP 1.2 only.
     - Run r29: two of the derivative's scan chains end on MBIST registers
       behind a nine-level gated branch, and one sat 0.947 ns from the mean
       (own port skew check, limit 0.500 ns). Wired straight to the upper
       net, the registers' clock edges took 215 ps (development sign-off,
       limit 150 ps).

Release 1.3 and Agadez-TM SP 1.1
================================

Release 1.3 and Agadez-TM SP 1.1 are one change set made on the routed cores
of release 1.2 and Agadez-TM SP 1.0, which the flow rebuilds byte for byte
from ``rtl/`` with their released part packages before the change stage
patches them. No released cell moves. The die of each product keeps its
layout around the changed core.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Called for by
   * - d09b3ac
     - ``ID`` reads 0x41475A34 in release 1.3 and 0x41475A54 in Agadez-TM
       SP 1.1. The released part packages stay in ``rtl/part/released/``.
     - A new value for every release.
   * - aaa54f4, 79b08b8
     - The change stage (``flow/core/change.tcl``): regional clock
       gates for the spare flip-flops (twelve at first), each held shut by its own enable
       register, tapped from the free ``clk_core`` tree and with delay
       buffers that bring each spare's clock to its nearest functional
       register's; in release 1.3, delay chains ahead of the link port
       registers; the new ``ID`` as a multiplexer and tie cell ahead of each
       changed bit of ``u_regs/rdata``. ``make change-trial`` opens the
       largest region in metal on a copy and measures it.
     - One gate for all spare flops, so that an ECO using one spare flop
       clocked all of them (about 1.5 mW). Release 1.2's link port
       registers 0.578 ns from the mean against 0.600 ns (*Design review*,
       "Review of release 1.3 and Agadez-TM SP 1.1", E1 to E3).
   * - 88eab67
     - The own spare check judges the regions and times a trial connection
       of every spare flop at both corners. ``ram_sp``'s assertion is
       judged with the core's ``test_mode`` low.
     - The readiness of the spares (E2). In scan capture both logical ports
       of a single-port memory can be requested (S2).
   * - d7421bb, 9c95792, df529f5
     - The change stage taps each regional gate high in the free ``clk_core``
       tree, at the tap's nearest pin, with the enable registers of one tap
       clocked by a buffer of their own on it; hangs the spares of the earliest neighbours on early
       root buffers beside the gate; and trims each spare on extracted wires
       toward the middle of its trial connection's hold window at the fast
       corner. Grid cells of more than 20 spare flops are halved: 18 regions
       in release 1.3, 13 in Agadez-TM SP 1.1. ``make change-region-power``
       opens every region alone and measures its added power.
     - Run r25 found 84 of release 1.3's 242 spares and 29 of the
       derivative's 200 not ready: the gates sat at their regions' middles
       with long tap wires and took leaf taps to keep their clock edges.
   * - 3477356
     - ``tests/mbist_flip`` flips a word of a macro model in the memory
       test's second pass and reads ``MBIST_FAIL`` and ``MBIST_ADDR``;
       ``tests/sp_capture`` simulates a scan capture of the derivative that
       requests both logical ports.
     - Core mutant 17 of Agadez-TM SP 1.0's draw survived with no test (S1).

Agadez-TM SP
============

Agadez-TM SP is a derivative of release 1.2 with the node and bucket memories
(``u_nod0_ram``, ``u_nod1_ram``, ``u_bkt_ram``) on single-port macros and a
smaller die. The memory phases never use both ports of one of these memories
in a cycle, so each two-port macro can give way to the kit's single-port one,
371,952 um² less, 27% of the macro area. The derivative's design files and
configurations select it, and release 1.2's RTL, netlist and layouts stay as
they were.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Called for by
   * - 112e379
     - The package ``agadez_part`` (``rtl/part/``, one file a part, named in
       the design file) gives ``SINGLE_PORT_RAMS`` and the ``ID`` value
       (0x41475A53 in the derivative). With ``SINGLE_PORT_RAMS`` set,
       ``ram_2p`` keeps its interface and instantiates ``ram_sp``, which puts
       the logical port that asks on the macro's one port and tells each
       output register when the shared output is its own port's read. An
       assertion fails when both logical ports reach the macro in one cycle.
       New design files ``designs/agadez_core_sp.json`` and
       ``designs/agadez_chip_sp.json``. The base's synthesized netlist stays
       byte-identical to release 1.2's (run r19).
     - The derivative's smaller macro area.
   * - dd1417f
     - The flow takes the level's configuration, and ``make PART=sp`` builds
       the derivative in ``build/core_sp`` and ``build/chip_sp`` with its
       part settings (``flow/core/part_sp.tcl``, ``flow/chip/part_sp.tcl``).
       The wrappers' pin bands deepen where their cells would fill more than
       45% of six rows. ``flow/core/cts.tcl`` can give the link port
       registers shared delay chains up to the link clock's mean. A west
       IOVDD pad moves to the south end of the east row, and supply pads take
       a pad named for their edge first. Each die's kit steps get a
       temporary folder of their own. ``make signoff`` runs the sign-off
       command at all four levels and the own checks of both parts, and CI and ``make
       handoff`` take the part. New configurations
       ``signoff/agadez_core_sp.toml`` (goal of 12.28 mW on ``power_mw``) and
       ``signoff/agadez_chip_sp.toml`` (goal of 7,101,000 um² on
       ``die_area_um2``).
     - Building both parts from one tree without moving the base, whose
       final core and die DEFs rebuilt by this flow are byte-identical to
       release 1.2's. With 25 pads the west row, not the block, would set
       the die. The link port registers lay 0.625 ns from the link
       clock's mean in the derivative's first layout, against 0.600 ns
       allowed (*Design review*, "Review of Agadez-TM SP", P2). Two dies
       built side by side broke the seal ring through the kit's fixed-name
       temporary file.
   * - 743d16f
     - In the single-port form each of the six 32-bit output banks is behind
       a clock gate opened by its load flag, with ``scan_en`` as test enable.
       The two-port form keeps release 1.2's registers on the free clock.
       The derivative's synthesized cell area falls from 545,067 to
       542,259 um².
     - Finding P1: the banks drew about 0.77 mW on the free clock, by
       estimate, against a power goal of 12.28 mW.
   * - 0252eb5
     - RTL freeze. The core side is fixed at 1,814.40 um (480 rows, 3,780
       sites, planned at 53.02%), from the frozen netlist and the growth of
       1.404 that the first routed layout measured, and ``floorplan.tcl``
       takes a frozen side from the part's settings. The die is
       2,627.52 um square. The moved IOVDD pad is the west row's first,
       between ``dsc_data[2]`` and ``dsc_data[3]``, in place of its second.
     - Findings P4 and P5: the first routed layout grew 1.404 times, not
       release 1.2's 1.43, and reached 52.50%, at the edge of the
       utilization band. The review's pad case: the first IOVDD pad
       renumbers 29 pads instead of 45.
   * - bb52139
     - The core level's goal on ``die_area_um2``, at most 3,515,176 um² (the
       1,874.88 um square block).
     - The outline fixed at the RTL freeze (finding P3).

In scan capture the derivative's response differs from release 1.2's where
the chains load requests on both ports of one single-port memory, and the
wrapper's assertion fires there (finding P6). This is a known difference.
With ``test_mode`` low the two parts agree cycle for cycle. Run r21 (``make
signoff`` in a fresh clone of commit 3be4eee) signed off all four levels: the
derivative's core at 11.25 mW against its goal of 12.28 mW, its block at
3,515,175 um² and its die at 6,903,861 um² against 7,101,000 um², with its
link port registers 0.045 ns from the link clock's mean, and every own check
of both parts passed (``runs/r21_sp_release.rst``).

Release 1.2
===========

Release 1.2 is release 1.1's function with its clocks gated, built again on
every layer. The RTL and testbench of release 1.1 are now the tree's own
(``rtl/`` took ``eco/rtl.patch``, and ``tb/`` took ``eco/tb.patch``), so
its spare flop for the flush is an ordinary register on a scan chain. The ECO
rules and configurations of release 1.1 left the tree; releases 1.0 and 1.1
build from their commits.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - What it does
     - Called for by
   * - ``rtl/``, 16 units
     - 134 clock gates behind ``clk_gate`` ahead of 5,544 registers, each
       enable with every load and synchronous clear of its bank, and
       assertions that each clear opens its gate (*Design plan*, Clock
       gating). Enable multiplexers leave the netlist where the enable is
       exact. Gates of banks with an asynchronous reset open while the reset
       is low.
     - The power of release 1.1 (run r15: 25.5 of 38.3 mW in flip-flops
       clocked every cycle), and a reset from a random start in run r16.
   * - ``rtl/regs.sv``, design files
     - ``ID`` reads 0x41475A33, and the bench takes it through its
       ``BENCH_ID_VALUE`` define.
     - Telling the revisions apart (*Revisions*).
   * - ``rtl/deq.sv``
     - The per-port head-of-line copies are packed arrays.
     - Rows written on separate gated clocks were read as a memory that the
       mutant prover cannot model (run r16).
   * - ``flow/core/finish.tcl``
     - The spare flops hang on a gate held shut by a register loading a
       tie-low. An ECO that uses one joins that register's D to a tie-high.
     - 1.5 mW of clock power in release 1.1's spares (run r15).
   * - ``flow/core/cts.tcl``, ``flow/core/scan.tcl``
     - Every gated net is listed for the tree builder, each gate moves to the
       middle of its registers before the tree, the tree takes buffers up to
       ``sg13g2_buf_8``, and scan chains walk through gates without lockup
       latches.
     - Gated nets get no tree unless listed; gates placed near their
       enables lay up to 1.3 mm from their banks (run r16).
   * - ``flow/core/floorplan.tcl``, ``flow/core/setup.tcl``
     - The core side steps by one row (3.78 um), the width is the side
       rounded down to whole sites, the growth from synthesis is release
       1.2's measured 1.43, and the side is at most release 1.0's, which the
       specification's area limit allows. Release 1.0's outline and die stay.
     - The outline derived again from release 1.2's netlist (run r17: the
       first derivation left the routed core at 54.7%).
   * - ``flow/core/cts.tcl``
     - After the tree, each free ``clk_core`` register at the link ports that
       comes before the clock's mean arrival takes a chain of
       ``sg13g2_buf_2`` cells ahead of its clock pin, one for each 0.13 ns
       that it lacks (21 buffers on seven registers).
     - The skew at the port registers: 0.732 ns in run r18, against 0.500 ns
       allowed, because the gated registers are clocked after the free ones.
   * - ``scripts/check_floorplan.tcl``
     - Fails a gate whose test enable is not ``scan_en`` and a synchronizer
       stage or FIFO pointer behind a gate.
     - Hazards of the gating, checked in CI.
   * - ``signoff/agadez_core.toml``
     - A goal of at most 26.8 mW for the core's ``power_mw``.
     - The power target of release 1.2.

Release 1.2 gave SIGNOFF PASS at both levels in run r18, with the core at
12.24 mW on the workload against 38.29 mW in release 1.1, but one own check
missed there: the port registers of ``clk_core`` sat 0.732 ns from the
clock's mean arrival at the slow corner, against 0.500 ns allowed. With the
delay chains above, run r19 (commit 4ab00ec, from an empty build folder) gave
SIGNOFF PASS at both levels, the core at 12.28 mW, and every own check passed,
the port registers of ``clk_core`` within 0.187 ns of the mean. Every unit
of the core is proved to give release 1.1's outputs in operation, 22 by the
equivalence tool and ``cnt`` and ``mbist`` by an open k-induction proof
(*Design review*, "Review of release 1.2", H4).

Release 1.1
===========

Release 1.1 is release 1.0 with a change in metal only: every cell, fill cell
and decap, and every base layer (Activ, GatPoly, contacts, implants and
wells), is release 1.0's, and the new logic is made of spare cells rewired in
Metal1 to Metal5. The RTL, testbench and layout scripts of release 1.0 stay in
the tree as they were, so ``make`` rebuilds release 1.0's database. The
changes of release 1.1 are patches in ``eco/``, which make applies to a copy,
and a script on the routed core.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - What it does
     - Called for by
   * - ``eco/rtl.patch``, ``u_enq``
     - A flush word is never dropped. A core reset that begins in the flush's
       cycle or the next no longer clears it from the discard register, and
       its counter strobe is kept. The part then sends two flush words where
       release 1.0 lost one (*Core reset*).
     - Defect F1 (*Design review*, "Review of release 1.1"), reproduced by the
       ``test=reset`` sweep on release 1.0: ``dsc_ready`` never came back
       after a second write at offsets -3 and -2.
   * - ``eco/rtl.patch``, ``u_regs``
     - ``CTRL.CORE_RESET`` and the full-initialization flag are cleared at
       the end of an initialization (its flush, or the fall of
       ``INIT_BUSY``), unless a ``CTRL`` write one or two cycles before set
       them.
     - Defect F2, reproduced by the sweep (``CTRL.CORE_RESET`` read 0 while
       ``STATUS.INIT_BUSY`` read 1 at offset -1), F3 beside it (seen by the
       sweep's probe, not at the pins), and finding G2 of the review of the
       first fix.
   * - ``eco/rtl.patch``, ``ID``
     - ``ID`` reads 0x41475A32 (release 1.0: 0x41475A31).
     - Telling the revisions apart (*Revisions*).
   * - ``eco/spares.tcl``, ``flow/core/metal_eco.tcl``
     - The patch in spare cells on release 1.0's routed core: each gate takes
       the nearest free spare of its kind, only the touched nets are routed
       again, and the metal fill is redone.
     - The changes above, as a metal-only change.
   * - ``eco/tb.patch``
     - ``test=reset`` with ``+sweep`` (its seed-1 run) steps a second ``CTRL``
       write of 1 over 20 core cycles either side of the first flush's
       entry and of 2 over -6 to +4, and checks a core reset after MBIST
       against the VL table. ``make -f tb/bench.mk bench-long`` sweeps a
       write of 2 over -20 to +20. ``ID_VALUE`` is 0x41475A32.
     - Reproducing F1 to F3 before the fix, and G2. The sign-off's bench
       allows twelve runs and 40 s for all of them, so the sweeps ride on an
       existing run and the long MBIST sweep runs outside it.
   * - ``constraints/chip_control.tcl``
     - A 0.595 ns limit on every clock-path transition, which the own check
       ``clock_slew`` measures, and a check without a limit fails.
     - The check passed with nothing to measure.
   * - ``doc/interface.rst``
     - The two-flush window, the boundary in cycles, the host's rule for
       writing ``CTRL``, the origin's lag bound, ``MBIST_PASS`` during a
       second MBIST, and *Revisions*.
     - F1 to F3 and findings G1 and G3 to G7 of the review.

Release 1.0
===========

These notes list what changed in Agadez-TM after the RTL was frozen at commit
2daf58f, up to release 1.0 at commit e5ef08a, and why. One RTL
change was made after the freeze, to the port timers. The other changes are
in the die's flow, the core's layout, the constraints, the testbench, the
sign-off configuration and the records. Each entry names the report, run,
review or test that called for it.


RTL
---

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - 81c9c78
     - The port timers are cleared by ``rst_n`` alone and keep counting
       through a core reset, its initialization and MBIST. ``u_ptmr`` no
       longer takes ``soft_rst``, and an assertion holds that a timer runs
       out only by counting down.
     - Case 4 of a reading of the plan (*Design review*, C4). The directed
       test in ``test=order`` failed before the change ("port 0 granted
       again 1920 cycles after a 1518-byte grant across a core reset,
       expected 12304") and passed after it.


Layout
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - 7353001
     - The die's flow: the 70 pads in the planned order with fillers in every
       gap, the core ring on TopMetal1 and TopMetal2 fed from the twelve core
       supply pads, TopMetal2 straps over the core, the pad-to-core routing,
       the seal ring and fill (``make chip-fill``).
     - The floorplan of *Agadez-TM design plan*. The TopMetal2 wide-line
       spacing check passed on the filled die.
   * - 8be543a
     - The core's outline fixed at 1,995.84 um square (3.983 mm²).
     - The measured areas of the build at RTL freeze: 0.583 mm² of
       synthesized cells grown 1.31 times to the routed core, at 53.2%
       utilization against the 53% target (*Agadez-TM design plan*).
   * - e0382cc
     - Activ, GatPoly and Metal1 to Metal5 fill in the core's own top cell,
       in the core's GDS step.
     - The die may put no device layer over the core, and the die's density
       rules count the core's area. Before this change and the die closure
       the die had 33.6% Activ and 14.1% GatPoly against 35% and 15%
       (*Pad ring and die*, section "Results"). The core's DRC and LVS passed
       with the fill in run r06.
   * - ac9dd20
     - A bond pad of the project's own with 7 um of TopMetal2 exit, so the
       die grows from 2,796.32 to 2,810.32 um. The die's own fill reworked.
       An antenna diode beside each of the core's 18 west inputs. The die's
       signal ports on Metal5. A copy of the core's abstract with its
       obstructions cut back 0.25 um around the signal pins.
     - The kit's DRC deck on the filled die flagged Pad.fR, Pad.kR and
       Pad.d1R with the flow platform's bond pad, and the density rules. The
       antenna check found 12 violations on the long west nets. The routing
       limits allow no signal above Metal5. The die's router reported one
       Metal4 spacing fault at ``u_core/gnt_data[0]`` against the abstract's
       obstructions (*Pad ring and die*, sections "Signals, antennas and fill"
       and "Results").

   * - d34d392
     - The cells that the tools add on the SPI ports and on the SPI clock
       tree join the SPI unit's placement group, starting at the middle of
       the pins that they connect. The ``spi_miso`` register's clock comes
       from the SPI tree's root. The core's north and east pins face their
       pads, the die's SPI pads are ordered ``spi_miso``, ``spi_sck``,
       ``spi_mosi``, ``spi_cs_n``, ``irq``, and the core's origin on the die
       is 376.32 um, on the die's routing grid.
     - Run r08: ``spi_miso`` 0.238 ns short at the die's pin and 0.334 ns in
       the flat timing; one M3.b marker at the ``spi_sck`` pin. After the
       change the slack at the die's pin is +0.380 ns and the flat timing
       +0.366 ns (run r09).
   * - b022039
     - The die's router reads the core as covered on every signal layer but
       for each pin and its spacing, so it meets every pin end-on on the
       pin's own layer.
     - The whole run on 61f20f7, whose die DRC found one M4.b marker where a
       via of the die's wire landed on the ``rst_n`` pin inside the core.


Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - ffb09cb
     - The core's exceptions on its own cells and pins (clock-mux arcs, scan
       data checks, the BIST enable's case analysis) move to
       ``core_cells.tcl``, and they and the crossing bounds take an instance
       prefix, which is empty for the core's own sign-off.
     - The own flat-timing check, which timed the core's cells in the flat die
       without the core's own exceptions. After the move it misses only on
       ``spi_miso`` at the slow corner. The core's and the die's early
       constraint checks gave the same figures as before (35,548 timed
       endpoints, 50 exceptions, 1,674 excepted endpoints for the core).


Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - e8947d4
     - The mbist runs check ``STATUS``, ``CTRL`` and ``irq`` while MBIST runs
       and right after it ends. A churn run keeps every node in use for
       720 us with grants returning nodes out of order. A capture run with
       ``test_mode`` high and ``scan_en`` low goes through two resets.
     - The core's mutant check after run r04 (27 of 30 caught): the mutants
       of MBIST reporting done early and of the reset synchronizer's
       test-mode bypass survived. After the change 29 of 30 and 19 of 20
       control mutants were caught.
   * - 7941891
     - Runs of the credit sweep across the stamp's wrap, VL read-back under
       traffic, exact grant spacing, a wrapped bucket search, and MBIST
       without ``rst_n``.
     - The die's first whole sign-off, whose mutant draw caught 22 of 30 and
       13 of 20 control mutants, below the bars of 26 and 14. After the
       change the die's draw caught 26 of 30 and 15 of 20, and the mutant
       check passed in run r08.

   * - 9ffe0b3
     - Directed tests of cases 2 to 6 of a reading of the plan, the resets
       from two random start states (Verilator's random initialization,
       seeds 11 and 12, with a start sample printed), the interconnect-test
       and SPI runs in one run to free that slot, and a run of 2^20 events of
       one counter outside the sign-off's bench (``make -f tb/bench.mk
       bench-long``, about 30 s). The reference model keeps the port times
       through a core reset and MBIST.
     - The cases (*Design review*, C2 to C6), the plan's random start state,
       and the surviving mutants of runs r07 and r08, which
       ``runs/mutant_survivors.rst`` answers one by one.

Sign-off configuration and CI
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - 694ac28
     - CI runs the coverage check at the core level too.
     - No reason is recorded with the commit.
   * - 48967e4
     - The die's configuration lists the chip reset's crossing into the
       core, and names the core's own report for the levels check.
     - The die's first whole sign-off, which had no entry for the ``rst_n``
       crossing and read a partial report of the core. In run r08 the
       crossing passed, and the levels check found the core's report PASS
       and failed only on its stale pending row.
   * - 09c2bfb, 22366a9, 1fc59bf
     - Open items of the die on the sign-off's pending list: the ``spi_miso``
       miss at the pin, the die's DRC markers, the flat-timing miss and the
       fix that the ``spi_miso`` miss needs.
     - The die's first whole sign-off and the own flat-timing check.
   * - 1b8e660
     - The core's die area becomes a goal of the sign-off, at most
       4,228,500 um² (the core's 1,995.84 um plus 30.24 um on each side).
     - The outline fixed at RTL freeze (commit 8be543a).

   * - 6027a00
     - ``make signoff`` passes ``SIGNOFF_ARGS`` to each sign-off run.
     - The recorded figures, which a run with ``--record`` renews after a
       change that moves them.
   * - 61f20f7, 5c84739
     - The pending rows of the ``spi_miso`` misses (slack at the die's pin,
       flat timing) and of the die's DRC marker are removed.
     - Runs r09 and the whole run on 61f20f7, in which nothing failed under
       those rows any more.

Records
-------

The run records r04, r06, r07 and r08 were added with their verdict lines
(commits 078dfc1, 728f6f8, 114c768, 38a40d5 and 8f8806b), and run r06 wrote
the sign-off's recorded figures of the core to ``runs/signoff.csv`` (commit
ea9514a). Runs r09 to r12 followed, and r12, from a clean checkout of the
release commit, renewed the recorded figures of both levels. The steps table of the tools gained the die's steps, the own checks
and the four-state bench (commit 457117c).


Open at this release
--------------------

Release 1.0 is signed off at both levels (run r12). These items stay open
or are written down as weaknesses:

* The kit's ``sg13g2_IOPadOut30mA`` carries off-grid Metal1 pin shapes that
  the kit's deck flags in the cell alone and that the sign-off, which takes
  pads as black boxes, does not see (``kit_pad_offgrid`` in
  ``signoff/pending``).
* Two mutants survive at the core level (bit 7 of the free list's address,
  bit 20 of one event counter), and the die-level draw leaves 3 of 30 and
  4 of 20, within the bars (``runs/mutant_survivors.rst``). The long run
  ``make -f tb/bench.mk bench-long`` catches the counter bit outside the
  sign-off's bench.
* Equivalence and the sign-off's RTL comparison hold ``scan_en`` and
  ``test_mode`` at 0.
* The wrap of the 20-bit bucket numbers after 67 s is reasoned, not
  simulated (*Design review*, D12).
