r29: release 1.4 and Agadez-TM SP 1.2, the link-end mends laid out again
========================================================================

Two faults at the link ends, in the RTL that release 1.3 and Agadez-TM SP 1.1 share, were mended
(commit 679cd34) and both products laid out again on every layer from the present RTL (9a732bd).
The locked testbench brought a test of each. On release 1.3's RTL (a copy of commit b6e65fb's
``rtl/``, base design file) the bench failed both, as the locked pending list expected::

   [2796385000] %Error: deq.sv:591: Assertion failed in agadez_tb.dut.u_core.u_deq.g_grant_check[6]: port 6 waited 10 cycles for its grant
   BENCH FAIL at 4691403.3 ns: sweep, CTRL 1 then 1 at pin offset 10, offset 10: dsc_ready rose 0.09 us after the second write, between the two flush words
   BENCH FAIL at 4764443.3 ns: sweep, CTRL 1 then 1 at pin offset 11, offset 11: dsc_ready rose 0.08 us after the second write, between the two flush words

and the other ten runs passed. On the mended RTL all twelve runs passed
(``make -f tests/faults/bench_design.mk bench``, base design file); the derivative's bench ran in the
sign-off below.

Development
-----------

The new layouts were judged on development copies before the run, each with the sign-off's
extraction, its clocks, slack, electrical and power checks (``signoff run --only``) and the own
spare check. Figures are the base's unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - development layout
     - core power (goal 12.52 / 11.47 mW)
     - spares missing hold, slow / fast corner
     - what else it showed
   * - builder's leaves, link chains in the change stage (the flow of release 1.3 on the new RTL)
     - 12.570; SP 11.40
     - 0 / 12; SP 0 / 15
     - base over its power goal by 0.05 mW. Before the root net was barred as a tap, five of the
       derivative's regions took it, and 21 of its spares missed hold at the fast corner
   * - as above, link chains of ``sg13g2_buf_1``, enable clock buffers ``sg13g2_buf_2``
     - 12.536
     - 0 / 12
     - still over the goal; worst link port register 0.306 ns from the mean (target 0.300)
   * - leaves ``sg13g2_buf_2`` or ``sg13g2_buf_4``, link chains in the change stage
     - 12.097; SP 10.987
     - 3 / 24; SP 12 / 29
     - shift hold -0.008 ns at the base (slack check); spare clock edges 181 ps at the
       derivative's typical corner, 12 pins over 150 ps (clocks check)
   * - as above, link chains in the tree stage
     - 12.139
     - 10 / 30
     - shift hold met
   * - leaves ``sg13g2_buf_4`` alone, link chains in the tree stage
     - 12.611; SP 11.492
     - 0 / 5; SP 0 / 16
     - more power than the builder's leaves; one spare edge 171 ps at the base
   * - leaves ``buf_2``/``buf_4``, early roots moved among their far flops
     - not measured
     - 74 / 82; SP 82 / 89
     - the gate's long wire to the moved root made the spares up to 1.3 ns late
   * - as above with ``sg13g2_buf_16`` early roots beside the gate
     - not measured
     - 15 / 44; SP 17 / 49
     - the larger roots' load slowed the gates
   * - base: leaves ``buf_2``/``buf_4``, link chains in the tree stage, early roots of four;
       SP: builder's leaves, early roots of four (the flow of r29)
     - 12.152; SP 11.383
     - 10 / 20; SP 3 / 16
     - one spare edge 156 ps at the derivative; with the last rule (a larger driver for an edge
       over 0.17 ns at the slow corner) 3 / 20 and every edge within 150 ps; clocks, slack and
       electrical checks passed at both cores


Runs
----

- r29, ``make signoff SIGNOFF_RECORD_LEVELS="agadez_core agadez_chip"`` in a fresh clone of commit
  9a732bd beside the project (lock compared), from an empty build folder: 8,803 s, with the derivative's runs stopped as below.
- The derivative's core run of that ``make signoff`` was stopped after 41 minutes and started
  again in the same checkout as ``signoff run signoff/agadez_core_sp.toml --record``: its row of
  ``runs/signoff.csv`` held release 1.3's figures, among them 50 timing exceptions against the 54
  of the new constraints (the base's run, which recorded, counted 54), so its record check could
  not pass. The derivative's die run of ``make signoff`` was stopped as it started, since its levels
  check reads the core's run, and was made after the core's with ``--record``. The derivative's
  own checks were run again after it (``make own-checks PART=sp``).

Sign-off
--------

``agadez_core`` SIGNOFF PASS (30 checks, record written) and ``agadez_chip`` SIGNOFF PASS (30) in
``make signoff``; ``agadez_core_sp`` SIGNOFF PASS (30, record written) in its run again; and
``agadez_chip_sp`` SIGNOFF FAIL (29 passed; drc failed on rule M2Fil.h, Metal2 and its fill under 25% in the 800 um window at (1200, 1200) of the die, over the core, where r28's die passed; not traced, listed in ``tb/pending``) in its run with ``--record``
(``runs/excerpts/r29_signoff.txt``). ``make change-equivalence`` proved each final netlist equal to
its product's RTL (EQUIVALENT, exit 0, ``scan_en`` and ``test_mode`` held at 0, registers free, the
seven macros at their pins). Every own check passed except the spare check at both products (below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r28: release 1.3)
     - Agadez-TM SP 1.2 (r28: SP 1.1)
   * - core power on the workload (goal)
     - 12.15 mW (12.51; goal 12.52)
     - 11.38 mW (11.39; goal 11.47)
   * - clock trees, flip-flops
     - 4.33, 5.85 mW (4.74, 5.83)
     - 4.30, 5.09 mW (4.35, 5.09)
   * - die with pads
     - 33.00 mW (33.37)
     - 32.22 mW (32.23)
   * - worst setup slack, core
     - +0.830 ns (+0.736)
     - +0.711 ns (+0.870)
   * - worst hold slack, core; die's pins
     - +0.088 ns (+0.054); +0.596 ns (+0.289)
     - +0.077 ns (+0.093); +0.386 ns (+0.450)
   * - sign-off clock slew at the typical corner (limit 150 ps)
     - 102.5 ps (117.6)
     - 121.2 ps (138.9)
   * - change stage: cells added, removed; nets routed again
     - 412, 190; 757 (559, 202; 946)
     - 416, 181; 816 (416, 199; 767)
   * - flat timing: setup func, setup shift, hold func fast
     - +0.398, +0.344, +0.075 ns (+0.319, +0.174, +0.043)
     - +0.276, +0.383, +0.067 ns (+0.398, +0.778, +0.080)
   * - link port registers from the link clock's mean (target 0.300 ns)
     - 0.148 ns (0.290)
     - 0.094 ns (0.046); clk_core port registers **0.947 ns** from their mean, over the 0.500 ns limit (0.310)
   * - spare flops ready (of 242 and 200)
     - 222 (238)
     - 180 (197)
   * - every region opened alone, most added; the trial's region
     - 0.177 mW (0.189); 0.134 mW (0.150)
     - 0.227 mW (0.246); 0.164 mW (0.151)
   * - hold buffers; decap; IR drop; current density
     - 3.05%; 5.59%; 0.186%; 25.0% (2.32%; 5.61%; 0.200%; 28.3%)
     - 2.50%; 5.62%; 0.182%; 22.0% (2.73%; 5.60%; 0.180%; 19.4%)
   * - mutants caught: core; die
     - 29/30, 19/20; 28/30, **16/20** (29/30, 19/20; 28/30, 17/20)
     - 28/30, 19/20; 28/30, 17/20 (28/30, 19/20; 28/30, 17/20)

The base core drew 12.15 mW, 0.42 mW less than its development layout with the builder's own
leaves (12.57 mW) and 0.36 mW less than release 1.3. Its link port registers came within 0.15 ns
of the mean, with the chains in the tree stage, and its hold rose to +0.088 ns.

What failed or went unchecked
-----------------------------

- Spare readiness fell, with the new trees: release 1.4's 20 misses are all hold into the spare
  (the spare's clock late against its neighbour's), 10 of them in region 3, whose neighbours are
  the SRAM wrappers' registers clocked early by the macros' own taps; Agadez-TM SP 1.2's 20 misses are into and out of the spare at the fast corner, most within 0.03 ns, worst -0.058 ns (3 also at the slow corner, worst -0.067 ns). The change stage
  cannot bring those spares earlier than its tap, gate and one buffer. Listed in ``tb/pending``
  (``spare_ready``).
- Agadez-TM SP 1.2's own port skew check failed: the ``clk_core`` port register
  ``u_mbist/bist_wen[9]`` sits 0.947 ns from the clock's mean in mbist mode at the slow corner,
  against the 0.500 ns limit (0.310 ns in r28). The check was not run on the development copies,
  and the cause is not traced. Listed in ``tb/pending`` (``sp_port_skew``).
- Agadez-TM SP 1.2's die failed one DRC density window (above); so Agadez-TM SP 1.2 is not signed
  off, while release 1.4 is, at both levels.
- The die's control mutants of release 1.4: 16 of 20 caught against the 17 of r21 and r28 that its
  target asks; the draw changes with the RTL. The survivors: ``!dis_push`` stuck at 1 in
  ``u_enq.start_more``, the read condition of ``u_regs.rdata`` stuck at 1, ``u_bkt_ram``'s
  ``bist_b_wen_q`` stuck at 1 and ``u_regs.new_req`` stuck at 1. No test was added this time.
- The release bars (``signoff run --release``) were not run in this checkout, for want of time in
  the session. ``make handoff`` wrote release 1.4's package of 58 files there, both verdicts PASS
  (with the checkout's regenerated pictures uncommitted at the time); Agadez-TM SP 1.2's package
  was not made.
- CI (``.ci/run`` on commit 4627d53, a fresh clone, ``HOME`` unset) passed 12 of 12 steps in
  3,736 s, while two sign-off runs shared the machine; its time on a machine of its own was not
  measured.
- The three-write case of finding M1 and the latency table's figures were not simulated.

