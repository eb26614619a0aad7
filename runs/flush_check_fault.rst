The reset sweep's flush-word check, seen to fail
================================================

After each pair of core resets, the reset sweep of the chip testbench checks that ``dsc_ready`` stays low until the last flush word has been taken, and fails a rise between the two words with "dsc_ready rose ... after the second write, between the two flush words". No run had made it fail (*Design review*, "Review of release 1.1", and run r13). The fault ``tests/faults/dsc_ready_flush.patch`` makes the link receiver forget every flush word still due once the first one is sent, instead of counting them down, so ``dsc_ready`` rises when the second reset releases the link hold, before its flush word has reached the pins.

``tests/faults/bench_fault.mk`` copies ``rtl/`` into ``build/faults/``, applies the patch to the copy and builds the bench there through the bench's own make file, with the design file's defines and two compile jobs. It then runs the bench's three sweep runs, as listed in that make file: the seed-1 ``test=reset`` run with ``+sweep`` and the two ``test=reset_sweep`` runs of the long runs. The rule passes on a patched copy only if every run ends in ``BENCH FAIL`` with this check among its failures, and on an unpatched copy (``FAULT=``) only if every run ends in ``BENCH PASS``.

.. code-block:: sh

   make -f tests/faults/bench_fault.mk sweep
   make -f tests/faults/bench_fault.mk sweep FAULT=

At commit 4ab00ec, the bench builds took 18 min (patched, two jobs) and 20 min (unpatched, one job beside the other build), most of it spent compiling one large C++ file. The patched copy failed every run with this check:

.. code-block:: text

   test=reset,seed=1,verilator+rand+reset+2,verilator+seed+11,sweep                  15.50 s  BENCH FAIL: test reset with 0 model and 21 bench errors
     BENCH FAIL at 3742863.3 ns: sweep, CTRL 1 then 1 at pin offset -3, offset -3: dsc_ready rose 11.16 us after the second write, between the two flush words
   test=reset_sweep,sweep_value=2,sweep_from=-20,sweep_to=0                           9.89 s  BENCH FAIL: test reset_sweep with 0 model and 4 bench errors
     BENCH FAIL at 8419723.3 ns: sweep, CTRL 1 then 2 at pin offset -3, offset -3: dsc_ready rose 216.16 us after the second write, between the two flush words
   test=reset_sweep,sweep_value=2,sweep_from=0,sweep_to=20                           11.47 s  BENCH FAIL: test reset_sweep with 0 model and 4 bench errors
     BENCH FAIL at 431363.3 ns: sweep, CTRL 1 then 2 at pin offset 0, offset 0: dsc_ready rose 216.17 us after the second write, between the two flush words

The unpatched copy passed the same runs:

.. code-block:: text

   test=reset,seed=1,verilator+rand+reset+2,verilator+seed+11,sweep                  13.06 s  BENCH PASS
   test=reset_sweep,sweep_value=2,sweep_from=-20,sweep_to=0                           8.81 s  BENCH PASS
   test=reset_sweep,sweep_value=2,sweep_from=0,sweep_to=20                            8.56 s  BENCH PASS

The check fired at pin offsets -3 to +3 for a second write of 1 after 1 and of 2 after 1, and at -3 to +2 for 1 after 2. At those offsets the receiver counts the second hold before the first flush word has been sent. From +4 on, it counts the second hold after the first flush word has gone, so the count never reaches two, the fault has no effect, and those steps pass. Every printed failure is this check, and the model found no error. The seed-1 run counted 21 bench errors, but the bench prints only the first 20. The 21st is most likely the step of 1 after 2 at +3, whose row shows the same early rise (11.16 us against 11.30 us on the clean copy), but its message was not seen.

Not run: the seed-2 reset run and the bench's other runs on the patched copy, the netlist benches, and the four-state simulator.
