Single-port memories of Agadez-TM SP, checked against the base part
===================================================================

Agadez-TM SP puts both logical ports of ``u_nod0_ram``, ``u_nod1_ram`` and ``u_bkt_ram`` on one
single-port macro each. ``ram_2p`` keeps its interface and instantiates ``ram_sp``, which passes
whichever port asks to the macro and tells the output registers which port's read the shared
output carries. This holds only if the units never request both logical ports of one memory in a
cycle, which ``ram_sp`` asserts. Three checks were run: the whole testbench on both parts, a
deliberate fault that breaks the one-port rule, and a proof that the wrapper of the derivative
equals the wrapper of the base part. They ran first on the RTL of commit 112e379 and again on
that of commit 743d16f, which puts each output bank of the single-port form behind a clock gate.
The copies of ``rtl/`` that the fault runs made equal each commit's RTL file for file.

Testbench on both parts
-----------------------

The testbench's own make file takes ``rtl/*.sv``, which misses the part package in
``rtl/part/``, and passes no define. It is locked with the testbench (``signoff lock`` fails on
any change to it), so ``tests/faults/bench_design.mk`` includes it and overrides its lists from a
design file: the RTL in the design file's order, the bench files under ``rtl/``, the bench
defines and the memory models of the macros that the design file names. The derivative's bench
therefore has no two-port model and fails to build if the two-port macro is instantiated. The core
probe names no signal inside ``ram_2p`` and binds unchanged on both parts.

.. code-block:: sh

   make -f tests/faults/bench_design.mk bench BENCH_JOBS=2 BENCH_DIR=build/verify_sp/tb_core
   make -f tests/faults/bench_design.mk bench BENCH_JOBS=2 BENCH_DIR=build/verify_sp/tb_core_sp \
     BENCH_DESIGN=designs/agadez_core_sp.json

Each build took 18 min with two jobs. ``make -f tests/faults/bench_design.mk bench-lists`` found
the twelve runs of both design files equal to the make file's list, and failed on a copy of the
derivative's design file with its last run removed. Every run passed on both parts and on both
commits, the ID checks among them with 0x41475A33 and 0x41475A53, and the derivative's runs ran
with the assertion of ``ram_sp`` live. The runs on commit 743d16f:

.. list-table::
   :header-rows: 1

   * - run
     - base (s)
     - SP (s)
   * - ``test=workload``
     - 1.26 PASS
     - 1.41 PASS
   * - ``test=conformance``
     - 4.24 PASS
     - 4.81 PASS
   * - ``test=order``
     - 5.46 PASS
     - 5.44 PASS
   * - ``test=multicast``
     - 3.28 PASS
     - 3.42 PASS
   * - ``test=backpressure``
     - 3.02 PASS
     - 3.32 PASS
   * - ``test=reset,seed=1,...,sweep``
     - 13.62 PASS
     - 13.97 PASS
   * - ``test=reset,seed=2,...``
     - 2.61 PASS
     - 2.38 PASS
   * - ``test=ixt+spi``
     - 1.62 PASS
     - 1.54 PASS
   * - ``test=mbist``
     - 0.87 PASS
     - 0.91 PASS
   * - ``test=mbist,stuck_ram=u_nxt_ram,...``
     - 0.33 PASS
     - 0.40 PASS
   * - ``test=churn``
     - 1.91 PASS
     - 2.17 PASS
   * - ``test=capture``
     - 0.12 PASS
     - 0.09 PASS

On commit 112e379 the same 24 runs passed, each within 0.8 s of these times.

Both logical ports in one cycle
-------------------------------

The fault ``tests/faults/sp_both_ports.patch`` loads the unlink's head write of ``u_bkt_ram``
in phase 4 instead of phase 3. The write then reaches port B in phase 5, the phase of the
admission's port A read of the bucket entry, whenever an unlink that keeps a node meets an
admitted slot. ``tests/faults/bench_fault.mk`` now takes its RTL and defines from a design file
in the same way, and its ``single-port`` target runs every bench run on the copy. A patched copy
passes only if at least one run stops on the assertion of ``ram_sp`` and every other run passes.
A clean copy passes only if every run passes.

.. code-block:: sh

   make -f tests/faults/bench_fault.mk single-port BENCH_DESIGN=designs/agadez_core_sp.json \
     FAULT=tests/faults/sp_both_ports.patch
   make -f tests/faults/bench_fault.mk single-port BENCH_DESIGN=designs/agadez_core_sp.json FAULT=

Both targets passed (exit 0) on both commits. On the patched copy seven runs stopped on the
assertion, always in ``u_bkt_ram``, and five passed. On commit 743d16f:

.. code-block:: text

   test=workload                                                                      0.61 s  Aborting...
     [514795000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=conformance                                                                   4.62 s  BENCH PASS
   test=order                                                                         1.14 s  Aborting...
     [988795000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=multicast                                                                     3.87 s  BENCH PASS
   test=backpressure                                                                  1.88 s  Aborting...
     [1548795000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=reset,seed=1,verilator+rand+reset+2,verilator+seed+11,sweep                   1.83 s  Aborting...
     [1728735000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=reset,seed=2,verilator+rand+reset+2,verilator+seed+12                         0.17 s  Aborting...
     [117995000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=ixt+spi                                                                       1.53 s  BENCH PASS
   test=mbist                                                                         1.04 s  Aborting...
     [846075000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=mbist,stuck_ram=u_nxt_ram,stuck_addr=341,stuck_bit=3,stuck_value=1            0.42 s  BENCH PASS
   test=churn                                                                         0.48 s  Aborting...
     [473915000] %Error: ram_sp.sv:112: Assertion failed in agadez_tb.dut.u_core.u_bkt_ram.g_single.u_single: 'assert' failed.
   test=capture                                                                       0.11 s  BENCH PASS

On commit 112e379 the same seven runs stopped at the same simulated times. The clean copy passed
all twelve runs on both commits.

On the base part of commit 112e379 the same patch, run through the bench target of the same make
file (``make -f tests/faults/bench_fault.mk bench BENCH_DESIGN=designs/agadez_core.json
FAULT=tests/faults/sp_both_ports.patch``), failed only two of the twelve runs, ``test=order`` and
the seed-2 reset run. Both stopped on the two-port model's check of a write and another access to
one word in one cycle (``both ports access word 366 in one cycle with a write`` in the order run),
and the other ten passed. On the base part only that check of the two-port model sees the fault.

The existing ``sweep`` target, run again through the changed make file on the base part of commit
112e379 with its default fault, failed each of its three runs with the flush-word check, with the
same first failures as in *The reset sweep's flush-word check, seen to fail*, and passed (exit 0).

Wrapper proof
-------------

``make sp-wrapper-proof`` (``tests/sp_proof/sp_proof.mk``) proves by k-induction that ``a_q``,
``b_q`` and the memory word at an arbitrary address of the derivative's ``ram_2p`` equal those of
the base part's, from the same free inputs and the same start, around proof models of both macros.
It assumes that the A side and the B side are never both requested at the pins of ``ram_sp``, and
that ``scan_en`` is low. *Single-port wrapper proof* gives the models and the assumptions in
full. On the RTL of commit 743d16f, whose single-port form puts each output bank behind a clock
gate, the target ran in 3 s and passed (exit 0):

.. code-block:: text

   prove      PASS   1s  k-induction, depth 8
   b_load     FOUND  1s  b_equal fails at step 3
   unassumed  FOUND  1s  word_equal fails at step 1

In ``b_load``, a copy of ``ram_sp`` whose ``b_load`` follows ``b_men`` alone loads ``b_q`` after
a request of port B without a read, and ``b_q`` takes the A port's last read. In ``unassumed``,
port A writes and port B is enabled in the same cycle, the single-port form serves B, and A's
write is lost. With its invariants the proof closes at depth 1, and without them it stays
undecided up to depth 12. Five more bad inputs, each run by hand with one line changed and each
caught within three steps: the memory test's read enable from port A alone, the address from
port A alone, ``a_load`` from the memory test's enable alone and the bit mask from port A alone
in ``ram_sp``, and ``b_q``'s gate opened by ``a_load`` in ``ram_2p``.

With ``scan_en`` free the proof fails at the first rising edge. The gates of the output banks take
``scan_en`` as test enable, so in scan shift both banks load the shared output at every edge,
where the base part's registers load each port's own output. These are scan flops, which shift the
chain in that mode, so the difference is not one of operation, but the proof leaves scan shift out.
On the RTL of commit 112e379, before the gates, the same miter passed at depth 4 in one-clock mode
with ``scan_en`` free, and both bad inputs gave counterexamples.

Cases in which both ports could be requested
--------------------------------------------

The phases of *Pipeline and memory phases*, "Memory phases", were compared with ``enq`` and
``deq``. Port A of the bucket memory is used in phases 5 and 7 and port B in phases 1 and 4, and
port A of the node memories in phase 5 and port B in phase 4. Every enable is a register loaded
from a test of the frame phase of ``u_tbase``, so the sides of one memory never meet in
operation.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - finding
   * - initialization
     - The initialization writes only reach the VL table, credit and free list memories, and no
       unit of the three memories starts before the engine runs.
   * - MBIST entry and exit
     - ``soft_rst`` clears the units' enables, and the guard of ``ram_2p`` closes the functional
       side from the cycle in which ``bist_en`` rises and opens the memory test's side two cycles
       later, and the reverse at exit. One ``bist_men`` register issues either the A ports or the
       B ports of a pass. Both MBIST runs passed with the assertion live.
   * - core reset in mid-slot
     - The enables and the phase counter share the core reset, and the enables are also cleared
       by ``soft_rst``. Both reset runs, the first with its sweep of a second reset, passed with
       the assertion live.
   * - unlink and refresh in one frame
     - ``deq`` runs one job at a time, and a refresh only follows the unlink in the next frame.
       Both use port B only.
   * - scan
     - During shift ``scan_en`` closes both sides of the guard. In a capture cycle the units'
       enable registers and the guard's stage registers, which are scan flops like every other,
       hold shifted values, so both sides can be requested together. ``ram_sp`` then serves B,
       and the base part would serve both. The test patterns are made on the derivative's own
       netlist, so this is no fault in operation, but the proof's assumption does not hold
       there. For Agadez-TM SP 1.1 the assertion of ``ram_sp`` is judged with the core's
       ``test_mode`` low, and ``tests/sp_capture`` simulates such a capture (below).

Not run
-------

The long runs of the testbench, the four-state simulator's runs (the testbench's locked make file
passes them no define, so they would expect the testbench's default ID, 0x41475A32), the netlist
benches and the sign-off were not run on either part. On commit 743d16f the base part's run of the
patch and the sweep target were not repeated. The one-port rule of the core rests on the
testbench's runs and on the reading above, not on a proof of the core, and the wrapper proof leaves
scan shift out. In the patched copy, five of the twelve runs never reached a cycle with both ports
requested.

Scan capture (Agadez-TM SP 1.1)
-------------------------------

``make -f tests/sp_capture/sp_capture.mk sp-capture`` puts the core in test mode, loads requests
on both logical ports of ``u_nod0_ram`` (A writes, B reads) and of ``u_bkt_ram`` (A reads, B
writes under its bit mask), as a loaded chain would, and clocks the capture edge. Its 18 checks of
the macro's access and of ``a_q`` and ``b_q`` match the behaviour in the design plan (Single-port
wrapper in scan capture): ``SP CAPTURE PASS``. On a copy of ``rtl/`` with the assertion as SP 1.0
had it, the run stops on it at 355 ns (``u_nod0_ram``) and 415 ns (``u_bkt_ram``). With the scoped
assertion, ``tests/faults/sp_both_ports.patch`` still stops 7 of the 12 bench runs, and the 12
bench runs pass on both products' RTL. The bench covers functional pairs only, not a BIST pair.
