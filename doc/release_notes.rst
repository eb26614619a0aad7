=============
Release notes
=============

These notes list what changed in Agadez-TM after the RTL was frozen at commit
2daf58f, up to commit 1b8e660, and why. No file of the RTL has changed since
the freeze. The changes are in the die's flow, the core's layout, the
constraints, the testbench, the sign-off configuration and the records. Each
entry names the report, run, review or test that called for it.


Layout
======

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - 7353001
     - The die's flow: the 70 pads in the planned order with fillers in every
       gap, the core ring on TopMetal1 and TopMetal2 fed from the twelve core
       supply pads, TopMetal2 straps over the core, the pad-to-core routing,
       the seal ring and fill (``make chip-fill``).
     - The floorplan of *Agadez-TM design plan*. The TopMetal2 wide-line
       spacing check passed on the filled die.
   * - 8be543a
     - The core's outline fixed at 1,995.84 um square (3.983 mm²).
     - The measured areas of the build at RTL freeze: 0.583 mm² of
       synthesized cells grown 1.31 times to the routed core, at 53.2%
       utilization against the 53% target (*Agadez-TM design plan*).
   * - e0382cc
     - Activ, GatPoly and Metal1 to Metal5 fill in the core's own top cell,
       in the core's GDS step.
     - The die may put no device layer over the core, and the die's density
       rules count the core's area. Before this change and the die closure
       the die had 33.6% Activ and 14.1% GatPoly against 35% and 15%
       (*Pad ring and die*, section "Results"). The core's DRC and LVS passed
       with the fill in run r06.
   * - ac9dd20
     - A bond pad of the project's own with 7 um of TopMetal2 exit, so the
       die grows from 2,796.32 to 2,810.32 um. The die's own fill reworked.
       An antenna diode beside each of the core's 18 west inputs. The die's
       signal ports on Metal5. A copy of the core's abstract with its
       obstructions cut back 0.25 um around the signal pins.
     - The kit's DRC deck on the filled die flagged Pad.fR, Pad.kR and
       Pad.d1R with the flow platform's bond pad, and the density rules. The
       antenna check found 12 violations on the long west nets. The routing
       limits allow no signal above Metal5. The die's router reported one
       Metal4 spacing fault at ``u_core/gnt_data[0]`` against the abstract's
       obstructions (*Pad ring and die*, sections "Signals, antennas and fill"
       and "Results").


Constraints
===========

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - ffb09cb
     - The core's exceptions on its own cells and pins (clock-mux arcs, scan
       data checks, the BIST enable's case analysis) move to
       ``core_cells.tcl``, and they and the crossing bounds take an instance
       prefix, which is empty for the core's own sign-off.
     - The own flat-timing check, which timed the core's cells in the flat die
       without the core's own exceptions. After the move it misses only on
       ``spi_miso`` at the slow corner. The core's and the die's early
       constraint checks gave the same figures as before (35,548 timed
       endpoints, 50 exceptions, 1,674 excepted endpoints for the core).


Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - e8947d4
     - The mbist runs check ``STATUS``, ``CTRL`` and ``irq`` while MBIST runs
       and right after it ends. A churn run keeps every node in use for
       720 us with grants returning nodes out of order. A capture run with
       ``test_mode`` high and ``scan_en`` low goes through two resets.
     - The core's mutant check after run r04 (27 of 30 caught): the mutants
       of MBIST reporting done early and of the reset synchronizer's
       test-mode bypass survived. After the change 29 of 30 and 19 of 20
       control mutants were caught.
   * - 7941891
     - Runs of the credit sweep across the stamp's wrap, VL read-back under
       traffic, exact grant spacing, a wrapped bucket search, and MBIST
       without ``rst_n``.
     - The die's first whole sign-off, whose mutant draw caught 22 of 30 and
       13 of 20 control mutants, below the bars of 26 and 14. After the
       change the die's draw caught 26 of 30 and 15 of 20, and the mutant
       check passed in run r08.


Sign-off configuration and CI
=============================

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Called for by
   * - 694ac28
     - CI runs the coverage check at the core level too.
     - No reason is recorded with the commit.
   * - 48967e4
     - The die's configuration lists the chip reset's crossing into the
       core, and names the core's own report for the levels check.
     - The die's first whole sign-off, which had no entry for the ``rst_n``
       crossing and read a partial report of the core. In run r08 the
       crossing passed, and the levels check found the core's report PASS
       and failed only on its stale pending row.
   * - 09c2bfb, 22366a9, 1fc59bf
     - Open items of the die on the sign-off's pending list: the ``spi_miso``
       miss at the pin, the die's DRC markers, the flat-timing miss and the
       fix that the ``spi_miso`` miss needs.
     - The die's first whole sign-off and the own flat-timing check.
   * - 1b8e660
     - The core's die area becomes a goal of the sign-off, at most
       4,228,500 um² (the core's 1,995.84 um plus 30.24 um on each side).
     - The outline fixed at RTL freeze (commit 8be543a).


Records
=======

The run records r04, r06, r07 and r08 were added with their verdict lines
(commits 078dfc1, 728f6f8, 114c768, 38a40d5 and 8f8806b), and run r06 wrote
the sign-off's recorded figures of the core to ``runs/signoff.csv`` (commit
ea9514a). The steps table of the tools gained the die's steps, the own checks
and the four-state bench (commit 457117c).


Open at this release
====================

* ``spi_miso`` misses its 40% output budget at the die's pin by 0.238 ns at
  the slow corner (run r08), and by 0.334 ns in the flat timing of both
  levels. The fix is an RTL change (a rising-edge launch a full period ahead
  of the host's sample) or a shorter SPI tree to that flop.
* One Metal3 spacing marker (M3.b) remains at (2433.00, 1722.47) um, where a
  die wire meets a core pin on the east edge (run r08).
* The kit's ``sg13g2_IOPadOut30mA`` carries off-grid Metal1 pin shapes that
  the kit's deck flags in the cell alone and that the sign-off does not see.
* Two mutants survive at the core level, and the die-level draw leaves 4 of
  30 and 5 of 20, within the bars.
* The wrap of the 20-bit bucket numbers after 67 s is reasoned, not
  simulated (*Design review*, D12).
