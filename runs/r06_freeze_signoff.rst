r06: the core at RTL freeze, with fill, through the whole sign-off
==================================================================

The RTL was frozen at commit 2daf58f, after the descriptor receiver's beat store was rewritten for the mutant check. The core was rebuilt from synthesis on that RTL (run r05, ``make gds views``, about 4 minutes), then the GDS step gained the block's own front-end and metal fill (``scripts/fill.py``, commit e0382cc), because the die may put no device layer over the core and the die's density rules count the core's area. The testbench had grown to twelve runs (free-list churn, a test-mode capture run, and MBIST's end checked cycle by cycle).

The whole sign-off (``signoff run signoff/agadez_core.toml -j 6 --record``, 32 minutes) passed 28 checks. It failed only on the pending row of the record check, for which it wrote ``runs/signoff.csv``. With the row removed and the file committed, the next whole run (r07) judges the record too.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1382 s
           note: survivor 2 (all): rtl/flst.sv:115: bit 7 of the value after 'fre_addr <= read_ptr;' inverted
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  lvs          13 of 13 items passed, 872 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row agadez_core:record: remove the row

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - worst setup slack, all modes and corners (ns)
     - +0.086
     - +0.190
   * - worst hold slack (ns)
     - +0.052
     - +0.071
   * - power of the workload (mW)
     - 38.4
     - 38.4
   * - cells in the synthesized netlist, buffers included
     - 35,637
     - 36,372
   * - placed cell area (um²)
     - 762,340
     - 764,574
   * - mutants caught, all and control
     - not run
     - 29 of 30, 19 of 20

The one surviving mutant inverts bit 7 of the free list's address on every access after initialization. The free list then hands out the same nodes in another order, and no node number appears in any word at the pins, so no test at the pins can see it. The sign-off's rule for an address bit inverted at every access did not recognise it, because the address passes through the free list's register and the memory wrapper.
