CI schedule
===========

CI grew from 548 s (commit a95f0e6) to 1,810 s (commit 030718d) when the die's step of each
product took the mutant check as well. Each product then ran its core's function step and its
die's function step in series, with seven jobs each, so one product's two steps (716 s and
869 s for the base) set the time, and the flow, equivalence and early steps followed them.

Commit c7a235f runs the four function steps and the two flow chains side by side, each
function step with a quarter of the cores (four jobs on the 15-core machine). No check was
dropped: every step runs the same command as before. Both runs below were made in a fresh clone
through ``.ci/run`` with ``HOME`` unset and nothing else running, the processor load sampled
every 5 s from ``/proc/stat``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - schedule
     - base core / die function (s)
     - SP core / die function (s)
     - CI (s)
   * - ci30
     - 030718d
     - a product's function steps in series, 7 jobs each
     - 716 / 869
     - 780 / 880
     - 1,810
   * - ci32a
     - c19dbb5 with the new ``scripts/ci.sh`` (uncommitted trial)
     - four function steps side by side, 4 jobs each
     - 1,166 / 1,313
     - 1,207 / 1,329
     - 1,330
   * - ci32
     - c7a235f
     - the same
     - 1,269 / 1,440
     - 1,338 / 1,474
     - 1,476
   * - ci33
     - 6f5469f
     - the same
     - 630 / 705
     - 675 / 711
     - 712

All 12 steps passed in each run. The two runs of the same schedule differ by 146 s because the
same simulations took more processor time in the second (the core's twelve testbench runs took
102 s in ci32a and 121 s in ci32, against 108 s in ci30). Steal time was 0.4% or less, so the
cause lies outside what ``/proc/stat`` shows.

The time is now bound by processor work. ci32 kept 11.6 cores busy on average: 10.1 in its
first 300 s, while each function step compiles its simulation models with four compile jobs,
15.0 from 600 s to 900 s, and 5.9 after 1,200 s, while the dies' mutant checks run their last
survivors and proofs. ci32 spent 17,067 core-seconds, so even a perfect packing on 15 cores
would need 1,140 s. Most of that work is the mutant check, which reruns the testbench for each
of its 50 drawn mutants at each level. The testbench's twelve runs take about 112 to 121 s
of processor time together, 39 to 42 s of it the reset run with its sweep, against the
sign-off's advice of 40 s for all runs.

CI therefore misses its aim of 20 minutes. The testbench is the locked one and its runs are
the specification's, so they were not shortened. The README lists the miss.

ci33 ran on the machine as it was after a restart (15 cores, ``AMD EPYC`` in ``/proc/cpuinfo``),
through ``.ci/run`` in a fresh clone with ``HOME`` unset and nothing else running, and took 712 s,
within the aim. Its processor time was not sampled, so whether the host's cores are faster than
those of ci30 to ci32 or less shared was not measured. The commits after c7a235f do not change
``scripts/ci.sh`` or what its steps run.
