r07: the core's whole sign-off passes
=====================================

The seventh whole run of the sign-off command on the core (``signoff run signoff/agadez_core.toml -j 6``, started on commit ea9514a, 34 minutes) gave SIGNOFF PASS with 29 checks passed and none failed. It judged the record check against the figures that run r06 wrote to ``runs/signoff.csv``, and all 19 figures lay within their bounds. The lines of its verdict are in ``runs/excerpts/r07_core_signoff.txt``.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1911 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures equal r06's: worst setup slack +0.190 ns and worst hold slack +0.071 ns over every mode and corner, 38.4 mW for the saturated workload, 8.000 core cycles per descriptor and per return word.

Later commits changed the testbench (commit 7941891, more checks in three runs for the die-level mutant draw) and moved the core's exceptions on its own cells into ``constraints/core_cells.tcl`` with an instance prefix (commit ffb09cb). Neither was judged by a whole run of the core. The bench, coverage and mutant checks passed on the new testbench in ``--only`` runs (28 of 30 and 19 of 20 mutants caught), and the core's early constraint check gave the same figures as before the move (35,548 timed endpoints, 50 exceptions, 1,674 excepted endpoints).
