r32: make signoff in a clean checkout
=====================================

This run builds both products with ``make signoff`` in a clean checkout, which has no ``build/``
folder until the rule makes it (commit 4037454), and gave SIGNOFF PASS at every level of both
products. ``runs/signoff.csv`` holds the rows of the four levels on which ``make signoff`` runs the
sign-off command.

Run
---

A clean clone of commit 4037454 in a folder of its own, with no ``build/`` folder and no locked
copy of the limits beside it, so the sign-off's lock check had nothing to compare (not applicable
at every level): ``make signoff`` (alone on the 15-core machine, default thread counts), then
``make handoff`` and ``make handoff PART=sp`` side by side. Excerpts of the logs are in
``runs/excerpts/r32_signoff.txt``.

Results
-------

- ``make signoff`` took 1 h 11 min 17 s (wall clock), with 7.8 GB at most in one process, and
  exited with 2, since the spare check of the own checks failed in both products (below); every
  other step passed.
- SIGNOFF PASS at all four levels, 30 checks each, the record compared with ``runs/signoff.csv``
  (19 of 19 figures within their bounds at each level): ``agadez_core`` (12.152 mW, setup
  +0.830 ns, hold +0.088 ns), ``agadez_core_sp`` (11.40 mW, setup +0.698 ns, hold +0.077 ns),
  ``agadez_chip`` and ``agadez_chip_sp`` (setup +0.411 ns and +0.286 ns, hold +0.596 ns and
  +0.494 ns at the die's pins). Mutants: cores 29 of 30 and 19 of 20 (base), 28 of 30 and 19 of 20
  (Agadez-TM SP); dies 28 of 30 and 17 of 20 each. These are runs r30's and r31's figures.
- Both change netlists were proved equivalent to the RTL (``make change-trial change-equivalence``
  for each product, exit 0).
- Own checks: twelve of thirteen passed in each product. ``spare_cells`` failed in both, as in r30
  and r31: release 1.4 has 10 spares with a negative or missing slack at the slow corner (worst
  hold into a spare -0.327 ns) and 20 at the fast corner (-0.158 ns); Agadez-TM SP 1.2 has 2 at
  the slow corner (-0.065 ns) and 17 at the fast corner (-0.058 ns, and -0.009 ns out of a spare).
  This is the spare-readiness miss that the README lists among its open items.
- ``make handoff`` and ``make handoff PART=sp`` wrote their packages of 58 files each, every
  verdict PASS.

Not run
-------

- The release bars (``signoff run --release``).
- A comparison of this run's layouts with r30's and r31's, whose build folders are no longer on
  the machine; the record check's figures and the own checks' figures equal theirs.
