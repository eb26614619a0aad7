r17: first whole sign-off of release 1.2, stopped on the core's utilization
============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ef41d7e, with an empty build
folder. The core's sign-off passed, and the run was stopped during the die's sign-off, before the
own checks, once the core's figures showed its utilization out of the own check's band.

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   goals: die_area_um2 4.135e+06 (at most 4.2285e+06); power_mw 12.843 (at most 26.8)
   figures: cell_area_um2 774175 core_area_um2 3892650 utilisation_pct 54.72
            setup_slack_ns 0.980 hold_slack_ns 0.080 power_mw 12.843

The outline had been derived from release 1.2's netlist with the growth that run r02 measured
without gates (1.31), and the routed cells came to 1.437 times the synthesized area. Most of the
difference is the clock tree, whose area rose from 21.5k um² in release 1.1 to 61.7k um² here: the
tree builder gave each of the 136 gated nets a root buffer of the size named for the clock's root,
``sg13g2_buf_16`` (509 of them in all, against 44 in release 1.1), and hold buffers rose from 8.6k
to 16.1k um².

.. list-table::
   :header-rows: 1

   * - cells of the routed core (um²)
     - release 1.1 (r12 layout)
     - r17
   * - flip-flops
     - 407,476
     - 408,042
   * - logic
     - 244,610
     - 209,852
   * - clock tree
     - 21,477
     - 61,742
   * - repair buffers
     - 45,512
     - 43,186
   * - spares
     - 35,127
     - 35,221
   * - hold buffers
     - 8,578
     - 16,074
   * - all, without fill and decap
     - 762,835
     - 774,175

The side for 53% with the measured growth is 2,003.0 um, above release 1.0's 1,995.84 um, which
the specification's limit on the block's area (4,228,500 um²) allows at most. Release 1.0's
outline therefore stays, and the tree builder takes buffers up to ``sg13g2_buf_8``. On a layout of
commit 978f880 in the working tree the routed core then held 763,630 um² of cells, 53.21% of release
1.0's outline (own check), with the tree at 52.3k um²; the release's run is r18.
