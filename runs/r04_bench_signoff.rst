r04: whole sign-off of the core with the testbench in
=====================================================

The second whole run of the sign-off command on the core (commit d78190a, wrapper bands in, ``signoff run signoff/agadez_core.toml -j 8``, about 45 minutes) was the first with the chip testbench passing. It passed 24 checks, the testbench's ten runs, coverage, the gate-level runs on both netlists from random and all-ones starts, power and static IR drop among them.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  slack        57 of 57 items passed, 323 s
   PASS  electrical   28 of 28 items passed, 321 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  lvs          13 of 13 items passed, 655 s
   FAIL  gatesim      20 of 21 items passed, 428 s
           fail pending/*: nothing fails under the pending row agadez_core:gatesim: remove the row
   OPEN  mutants      0 of 1 items passed, 270 s
           error run: with no mutant on, run test=workload of agadez_tb does not pass on the RTL as Yosys reads it

Gate-level runs, power and IR failed only on their pending rows, which stood from before the testbench passed and were removed. The mutant check could not start: the netlist that it simulates turned the descriptor receiver's variable part-select (``beats_q[beat_q*16 +: 16]``) into a shift with a negative start, which the simulator read as zero, so beats 1 and 2 of every descriptor were lost and every frame came back as a length discard. A case on the beat count writes the same fields (commit 2daf58f). The mutant check then caught 27 of 30 mutants over all modules and 19 of 20 in control logic, above the bars of 26 and 14.

.. list-table:: figures of the run
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner (func and mbist)
     - +0.086 ns (``spi_miso``)
   * - worst hold slack, fast corner
     - +0.052 ns
   * - power of the workload (typical corner)
     - 38.4 mW, of which 10.8 mW in the clock trees
   * - static IR drop at that power, fed at the core's TopMetal1 pins
     - 0.066% (0.80 mV)
   * - utilization
     - 53.18%
   * - clock latency, clock skew, port skew
     - 1.75 ns, 1.07 ns, 0.88 ns

The ``record`` check failed because ``runs/signoff.csv`` had no row yet. The IR figure is the core's own drop with ideal supplies at its pins, which the sign-off judges against the core's 1.1% share. The drop of the die's ring and straps is judged at the die's level.
