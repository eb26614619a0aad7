r10: whole sign-off after the port-timer fix and the SPI channel
================================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 61f20f7 rebuilt the core (the port-timer RTL change of commit 81c9c78 and the layout of run r09) and the die, ran the sign-off on both levels and the project's own checks, in 52 minutes. The verdict lines are in ``runs/excerpts/r10_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 1144 s
           fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (969.92, 2432.03) in agadez_chip
   SIGNOFF OPEN agadez_chip (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

Every own check passed, flat timing among them (+0.370 ns setup at the slow corner in func, +0.439 ns in shift). The ``spi_miso`` output met its budget at the die's pin with +0.384 ns.

The die's one marker sat at the ``rst_n`` pin on the core's north edge. With the core on the die's grid the M3.b marker of run r08 was gone, but the die's router still dropped a via from Metal5 onto the Metal4 pin 0.84 um inside the core, where the cut-back abstract showed no metal, and the via's landing stood a notch from the core's own wire on the pin. The core's abstract now covers every signal layer over the whole block but for each pin and its 0.21 um spacing (commit b022039), so the die's wires meet each pin end-on on its own layer. On that die, ``signoff run signoff/agadez_chip.toml --only drc,lvs,routing,antenna`` passed all four checks (DRC 3 of 3 items, 1,033 s), and the die's wire length moved from 31,014.5 to 31,023 um.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (core), r08 (die)
     - r10
   * - core setup slack, all modes and corners
     - +0.190 ns
     - +0.803 ns
   * - core hold slack
     - +0.071 ns
     - +0.054 ns (func, fast corner)
   * - die setup slack at the pins (``spi_miso``)
     - -0.238 ns
     - +0.384 ns
   * - die DRC markers
     - 1 (M3.b)
     - 1 (M4.b), 0 after commit b022039
   * - mutants caught, die (all, control)
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - mutants caught, core (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - core power, workload
     - 38.4 mW
     - 38.3 mW
