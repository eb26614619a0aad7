r11: first whole run from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 5c84739, with ``build/`` an empty folder, rebuilt both levels and ran the sign-off and the own checks in 56 minutes. The verdict lines are in ``runs/excerpts/r11_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS agadez_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/chip/synth.v
   ERROR equiv        0 of 1 items passed, 18 s
   ERROR gatesim      12 of 13 items passed, 339 s
   PASS  drc          3 of 3 items passed, 1077 s
   SIGNOFF FAIL agadez_chip (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: frozen, rebuilt, faults, record

The core's figures equalled those that run r10 had recorded in ``runs/signoff.csv`` in every one of its 17 figures, so the core's flow repeats exactly from a clean checkout. Every own check passed.

The die failed only because ``make signoff`` never built the die's synthesized netlist, which the die's configuration names as ``files.synth``. In the working checkout an earlier ``make chip-synth`` had left it behind. Without it the die's layout took its netlist from the RTL, and that layout passed every layout check, DRC with the new abstract of commit b022039 among them (no marker). ``make signoff`` and ``make handoff`` now run ``make chip-synth`` in a make call of its own before the die's layout (commit e5ef08a), because the die's rules choose their netlist when make starts.
