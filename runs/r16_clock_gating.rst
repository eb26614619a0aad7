r16: clock gating of release 1.2, from RTL to the routed core
==============================================================

Release 1.2 adds clock gates to release 1.1's RTL (``doc/plan.rst``, Clock gating). The runs
below took the change from the first gated unit to the merged RTL, each through synthesis, the
core's layout (``make gds views``) and the sign-off's power check (``signoff run
signoff/agadez_core.toml --only power``) on the routed core, with the sign-off's bench and
mutants (``--only lock,design,bench,mutants,coverage``) on the RTL. The figures are the power
check's, at the typical corner over the workload window (310 us of ``+test=workload``), and the
slack of the layout's own report after the ECO stage (``build/core/reports/eco_timing_summary.txt``).
The first three rows ran with the layout scripts of f1488e2 less the gate move, some of them
not yet committed then.

Findings
--------

Synthesis infers no clock gate in this design. With gating turned on it reported ``[SEQ-011]
module agadez_core: no clock gates: no enable can be taken`` with and without the register
policy ``keep``, and with only the three clocks as constraints; a small module clocked from a
port was gated. Every gate is therefore in the RTL.

The first gated grant pipeline kept its per-port head-of-line copies as unpacked arrays written
under eight gated clocks. The mutant flow read them as memories with eight write clocks, which
its prover cannot model (``survivors were not tried for differences that no output uses: the
design has a cell that cannot be modelled, $mem_v2``), so a mutant on a gate's test enable was
not set aside and survived (28 of 30). The copies became packed arrays.

Gating the SRAM wrappers' read registers broke a reset from a random start on the RTL as the
mutant flow reads it:

.. code-block:: text

   BENCH FAIL at 10853.3 ns: return word for a handle with no frame outstanding: 0032039080504fb9

The run passed with Verilator seeds 11 and 13 to 16 and with a zero start, and failed with seed
12. Those registers have no reset and are read in cycles without a read once their gate holds
them. The wrappers stay on the free clock.

The merged RTL then failed the same way with seed 11 (``test=reset,seed=1``, ``return word for a
handle with no frame outstanding: 00c0005d80403bce``). The core's reset comes from a
synchronizer register, which can start low, and a simulation then gives the flops behind it no
reset edge. A flop behind a shut gate saw no clock edge either and kept its start value. Gates of
banks with an asynchronous reset now open while the reset is low, and the run passes.

Gating the register file's prescaler made four bench runs fail (order, multicast, backpressure
and MBIST), although the time base, its only reader, sees the same values in every cycle by the
RTL's text. It stays on the free clock; the cause was not found.

The placer put several gates next to the logic of their enables, up to 1.3 mm from their
registers (the admission unit's bucket write data sits at the bucket macro's pins). Each gate now
moves to the middle of its registers before the tree is built.

The spare flops hang on a gate held shut by a register, for 1.5 mW of release 1.1's power.

The floorplan check now fails a gate whose test enable is not ``scan_en`` and a synchronizer
stage or FIFO pointer behind a gate. On a copy of the placed core with one gate's test enable
tied low and one synchronizer stage moved behind a gate it reported both::

   FAIL: 1 clock gates have no test enable from scan_en
   FAIL: 1 synchronizer stages or FIFO pointers are behind clock gates

The core side now steps by one row (3.78 um). The first floorplan with it stopped with
``[ERROR MPL-0034] Cannot place u_bkt_ram ... outside of the core``, because the core's width
was not a whole number of sites; the width is now the side rounded down to sites.

Figures
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - gates
     - core power (mW)
     - clock / sequential / combinational / macro (mW)
     - setup, hold (ns)
     - gates to registers
   * - release 1.1 (r14)
     - 0
     - 38.29
     - 10.62 / 25.54 / 0.75 / 1.38
     - +0.803, +0.054 (sign-off)
     - -
   * - bucket selector, timers, counters, FIFOs, time base, free list (merge 85e4d2e)
     - 78
     - 22.44
     - not read
     - +0.790, +0.035
     - not read
   * - and the grant and admission pipelines (merge 5213a0d)
     - 111
     - 16.56
     - 6.01 / 8.56 / 0.61 / 1.38
     - +0.916, +0.060
     - not read
   * - and the checker, register file, MBIST, link and SPI units (merge bc97c8b)
     - 135
     - not run
     - not run
     - +0.799, +0.073
     - 269 um mean, 0.65 ns latency
   * - with the reset terms and the gates moved (1758322)
     - 135
     - 12.85
     - 5.14 / 5.74 / 0.59 / 1.38
     - +0.794, +0.075
     - 179 um mean, 0.58 ns latency

On 1758322 the sign-off's mutants caught 29 of 30 and 19 of 20, the same survivors as release
1.1's (bit 7 of the free list's address, bit 20 of an event counter), and its rtl, equiv,
crossings, clocks, slack, electrical, constrained, sdc, exceptions and structure checks passed on
the routed core (``--only``, not a whole run). The first whole sign-off of the release, run r17, is in ``runs/r17_release_attempt.rst``; the release's is run r18.
