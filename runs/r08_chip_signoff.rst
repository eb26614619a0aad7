r08: the die's whole sign-off
=============================

The die's second whole run (``signoff run signoff/agadez_chip.toml -j 12 --record``, started on commit 1fc59bf, 22 minutes) came after the core's passing run r07, which its levels check reads. It passed 27 checks and left two items open, each on its pending row. The verdict lines are in ``runs/excerpts/r08_chip_signoff.txt``.

.. code-block:: text

   OPEN  slack        46 of 48 items passed, 51 s
           fail output_setup/func/slow_1p08V_125C: -0.23814 ns (at least 0), u_core/spi_miso to spi_miso
   PASS  mutants      2 of 2 items passed, 529 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  lvs          26 of 26 items passed, 367 s
   OPEN  drc          3 of 4 items passed, 1261 s
           fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (2433.00, 1722.47) in agadez_chip
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL agadez_chip (not signed off): 27 passed; failed: levels, record; open: drc, slack

The levels and record checks failed only on pending rows that no longer had a miss under them: the die's first whole run had read a partial report of the core, and ``runs/signoff.csv`` had no row for the die. This run wrote that row, and both rows are gone from ``signoff/pending``.

.. list-table:: first and second whole run of the die
   :header-rows: 1

   * - item
     - first run
     - r08
   * - mutants caught, all and control
     - 22 of 30, 13 of 20
     - passed (26 of 30, 15 of 20 in the partial run before it)
   * - DRC markers
     - M3.b 3, M4.b 1
     - M3.b 1
   * - ``rst_n`` crossing into the core
     - unlisted
     - listed, passed
   * - die IR drop at the workload's power (38.4 mW in the core)
     - not fed with the core's power
     - 0.32%, against the die's 0.5% share

The ``spi_miso`` path launches from a falling-edge flop, so the SPI clock's pad and tree insertion (2.3 ns), the flop and the 8 pF pad (4.35 ns) must fit in half a period less the host's 40% budget. The 30 mA tri-state pad was considered and would not help: its delay into 8 pF is the same as the 16 mA pad's. The fix is an RTL one (a rising-edge launch a full period ahead of the host's sample) or a shorter SPI tree to that flop, and neither has been made. The Metal3 marker comes from cutting the core abstract's obstructions back around its pins, which let the die's router come closer to the core's own metal than the abstract shows.
