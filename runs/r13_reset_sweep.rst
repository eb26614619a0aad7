r13: the core-reset defects reproduced, and the metal-only patch tried
======================================================================

A reading of the RTL found two defects of release 1.0 around the end of a core reset (F1 and F2 in *Design review*, "Review of release 1.1"). Before any fix, ``test=reset`` got a sweep of a second ``CTRL`` write, of 1 and of 2, over 18 core cycles either side of the cycle in which the first core reset's flush word enters the discard FIFO, checked at the pins against the return-word model and over SPI against ``CTRL`` and ``STATUS``. On release 1.0's RTL (commit bf37850) it failed in both seeds with the same five lines. The whole table is in ``runs/excerpts/r13_reset_sweep_1p0.txt``.

.. code-block:: text

   bench: lone core reset: flush loaded 1110 and entered 1111 core cycles after the CTRL write
   bench:    sweep    1     -4    none       1   yes    11.31     1     1     0     0     -    -
   BENCH FAIL at 3596923.3 ns: sweep, CTRL 1 at offset  -3: dsc_ready still low 26.9 us after the second write
   BENCH FAIL at 3705633.3 ns: sweep, CTRL 1 at offset  -2: dsc_ready still low 26.9 us after the second write
   BENCH FAIL at 3814363.3 ns: sweep, CTRL 1 at offset  -1: CTRL.CORE_RESET read 0 in 1 of 1 reads with STATUS.INIT_BUSY 1
   BENCH FAIL at 12606933.3 ns: sweep, CTRL 2 at offset  -3: dsc_ready still low 262.4 us after the second write
   BENCH FAIL at 13148813.3 ns: sweep, CTRL 2 at offset  -2: dsc_ready still low 262.4 us after the second write
   bench:    sweep    2     -1 entered       2   yes   216.30    16     0    15    15 clear part

F1 reproduced at offsets -3 and -2 (one cycle earlier than the reading had put it): the first flush word is lost, the receiver waits for it, and ``dsc_ready`` never returns. F2 reproduced at offset -1 (one cycle earlier too). F3, the partial initialization after an MBIST written at offset -1, shows only in the probe's column ``init``: the MBIST's last March element leaves every word 0, so the VL table reads 0 either way and no pin shows it.

The sweep's first form timed the writes by a probe of the core, which the sign-off's netlist runs cannot use. Its second form times them at the pins, and the probe only adds the exact boundary when ``tb/bench.mk`` binds it in. It also runs a core reset after an MBIST against a VL entry written during the MBIST's initialization (finding G2 of the review). Without the probe, on release 1.0, it fails on the same offsets (``runs/excerpts/r13_reset_sweep_1p0_pins.txt``):

.. code-block:: text

   BENCH FAIL at 1420363.3 ns: sweep, CTRL 1 then 1 at pin offset -3: dsc_ready still low 26.9 us after the second write
   BENCH FAIL at 1529073.3 ns: sweep, CTRL 1 then 1 at pin offset -2: dsc_ready still low 26.9 us after the second write
   BENCH FAIL at 1637803.3 ns: sweep, CTRL 1 then 1 at pin offset -1: CTRL.CORE_RESET read 0 in 1 of 1 reads with STATUS.INIT_BUSY 1
   BENCH FAIL at 3175083.3 ns: sweep, CTRL 2 then 1 at pin offset -1: CTRL.CORE_RESET read 0 in 1 of 1 reads with STATUS.INIT_BUSY 1

On release 1.1's RTL (``eco/rtl.patch``) every run of that form passed, with the probe's exact rule (one flush word for a write four or more cycles before the entry, two after); the runs took 29.9 s together at -O1. The sign-off then refused its fifteen runs (at most twelve) and took 25 minutes to compile it, so the testbench's last form (``eco/tb.patch``) folds the sweeps into the seed-1 run of ``test=reset`` (``+sweep``), with the same checks and code, and the full sweep of a second write of 2 runs in ``make -f tb/bench.mk bench-long``. That last form was not run on release 1.0. The metal-only patch was then laid out on the routed core of release 1.0, rebuilt from the tree by ``make gds views``, whose final DEF equalled run r12's byte for byte (sha256 3554f332...). Its first sign-off (the whole of ``signoff/agadez_core_eco.toml``) passed everything but two checks:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 283 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_eng_ctl/flush$_DFF_PN0_/Q 11 (at most 8)
   ERROR record       0 of 1 items passed, 0 s

The flush flop had gained five loads on top of its six, so the patch now hangs the new ones in the admission unit on a spare buffer; the second run passed electrical with 28 of 28 items and failed only on the record, which has no row for the new configuration until a run records it. The die's first run found that its frozen check refuses a start equal to the final layout: the die's database of release 1.1 equals release 1.0's byte for byte, so the die's configuration has no frozen table, and the XOR of the two filled dies stands for it. That run was stopped in its DRC, which checked inside the core because the core's report was not yet a pass.

Confining the patch's routing to Metal2 and Metal3 was tried once, to save the upper masks: lowering the top routing layer on the routed core made every existing Metal4 and Metal5 wire a fault (125,741 at the router's first pass), so the patch routes on Metal2 to Metal5 like the rest of the core.

Not run in r13: the netlist runs of the new bench (the sign-off's gatesim runs them in r14), and a case in which ``dsc_ready`` rises between two flush words, so that check of the bench has not been seen to fail.
