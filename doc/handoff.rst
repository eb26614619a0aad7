========
Hand-off
========

The hand-off package holds the final layouts, netlists, parasitics,
constraints and timing views of the hardened core ``agadez_core`` and of the
die ``agadez_chip``, with the sign-off's verdicts and the project's own maps.
``make handoff`` writes it to ``build/handoff`` from the layouts of both levels
and the last finished sign-off run, and lists every file with its SHA-256,
its source and the rule that made it in ``build/handoff/MANIFEST.tsv``, under
the git commit of the checkout (``SHA256SUMS`` holds the same hashes for
``sha256sum -c``).

``make handoff`` writes the package of the tree's release, 1.4, from its
layouts and the sign-off of ``agadez_core`` and ``agadez_chip``, and ``make
handoff PART=sp`` that of Agadez-TM SP 1.2. In run r28's checkout (commit
5649d4b, release 1.3 and SP 1.1) each package took 58 files, with both verdicts PASS: release 1.2's 51
and the spare regions, the spare trial, the change record with its picture,
and the trial's region, power and layer comparison. Release 1.2
is built on commit 4ab00ec by run r19, and ``make handoff`` in
that checkout wrote its package of 51 files, with
``CHIP_NETLIST=rtl/agadez_chip.sv`` on its command line. ``make signoff``
builds the die from ``rtl/agadez_chip.sv``, whose structural netlist holds the
pads and the core, and ``make handoff`` now does the same by its own rule, so
the setting is no longer needed; a die built from ``build/chip/synth.v``,
whose net names differ, would be refused against the sign-off's records. Run
r21 rebuilt release 1.2 byte for byte at commit 3be4eee, and ``make handoff``
there wrote its package of 51 files. The package's header names the uncommitted
files of the checkout, such as the recorded figures and the pictures. Releases 1.0 and 1.1
are signed off by runs r12 and r14, and their packages are rebuilt in a clone
checked out at their commits (e5ef08a, fa4cb5b): ``make handoff`` there writes
release 1.1's, and ``make handoff-1.0`` release 1.0's.

Against release 1.1
===================

Release 1.2 is built again on every layer, so every layout, netlist,
parasitics and timing view differs from release 1.1's. The outline of the
core and the die, the pins of the core and the pads of the die, with their
names, edges, positions and bonding order, are release 1.1's, and so are the
constraint files.


Making the package
==================

``make handoff`` builds both layouts first, in makes of their own (``make
gds views`` for the core, ``make chip-synth`` for the die's netlist, then
``make chip-fill chip-route`` for the die, because the die's rules take the
core's views and the die's netlist only if they exist when make starts), and then makes ``handoff-package``, which writes the package from
the layouts that are there. It does not run the sign-off,
which takes about an hour: the netlists, parasitics and verdicts come from the
copy that ``make own-checks`` takes of the last finished run
(``build/own/signoff``), and ``make signoff`` makes both. The package is
refused, and nothing is written, when any of these holds:

* an input file is missing, or the verdict of an own check,
* a layout file that the sign-off recorded among its inputs (the core's DEF
  and GDS, the die's GDS and database, the core's abstract and timing views
  as the die read them) differs from the file in the build,
* the pad list does not hold 70 pads.

A source file that the sign-off recorded and that has changed since is
listed in the manifest's header. The sign-off records the top SDC file of
each mode and not the parts that it sources, so a change to a part is not
seen there. The manifest also names every uncommitted change in the
checkout.


Delivered files
===============

Paths are relative to ``build/handoff``. *LEVEL* is ``agadez_core`` or
``agadez_chip`` and *CORNER* one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

.. list-table:: Core
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Made by
     - Checked by
   * - ``core/agadez_core.gds``
     - ``make gds``: the final DEF merged with the cells' and macros' GDS
       (``scripts/gds.py``), then the block's own fill (``scripts/fill.py``)
     - DRC (main and extra rules) and LVS of run r19, both clean
   * - ``core/agadez_core.def``
     - ``make eco``: the final layout (``flow/core/eco.tcl``)
     - every check of run r19 reads it
   * - ``core/agadez_core.lef``
     - ``make views`` (``flow/core/views.tcl``)
     - the die reads a copy that covers every signal layer but for the pins
       and their spacing (``flow/chip/core_view.py``), which the die's macros
       check of run r19 found equal to the layout and to the timing views
   * - ``core/agadez_core_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views``, one session for each corner
     - the die's timing in run r19 reads them, and its macros check found
       their pins equal to the abstract's
   * - ``core/agadez_core.v``
     - the sign-off, from the final DEF (``layout/final.v`` of run r19)
     - LVS, equivalence with the RTL (``scan_en`` and ``test_mode`` at 0) and
       the gate-level runs of run r19
   * - ``core/spef/agadez_core_CORNER.spef``
     - extracted by the sign-off in run r19
     - its parasitics check: no loaded net without parasitics at any corner
   * - ``core/sdc/``
     - the committed constraints: ``agadez_core.sdc``,
       ``agadez_core_shift.sdc``, ``agadez_core_mbist.sdc`` and the parts
       that they source
     - the sdc, constrained and exceptions checks of run r19
   * - ``core/scan_chains.txt``
     - ``make place``: the order of the eight chains after stitching
     - the own scan shift check on run r19

.. list-table:: Die
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Made by
     - Checked by
   * - ``chip/agadez_chip.gds``
     - ``make chip-fill``: the cells' layouts merged under the routed die
       with the seal ring (``flow/chip/gds.py``), the kit's metal fill and
       the front-end fill (``flow/chip/fill.py``)
     - DRC (main and extra rules), LVS, antenna and density of run r19, all
       clean
   * - ``chip/agadez_chip.def``
     - ``make chip-route`` (``flow/chip/route.tcl``)
     - router and antenna checks of the flow, 0 violations
   * - ``chip/agadez_chip.v``
     - the sign-off, from the die's database (``layout/final.v`` of run r19)
     - LVS and the gate-level runs of run r19
   * - ``chip/spef/agadez_chip_CORNER.spef``
     - extracted by the sign-off in run r19
     - its parasitics check: no loaded net without parasitics
   * - ``chip/sdc/``
     - the committed constraints: ``agadez_chip.sdc``,
       ``agadez_chip_shift.sdc``, ``agadez_chip_mbist.sdc`` and their parts
     - the sdc, constrained and exceptions checks of run r19
   * - ``chip/padlist.txt``
     - ``scripts/padlist.tcl`` on the routed die
     - 70 pads in bonding order, by the script itself and by
       ``scripts/padlist_table.py``

.. list-table:: Reports, maps and simulations
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Made by
     - Checked by
   * - ``reports/LEVEL_signoff.json``
     - the sign-off's report of run r19
     - the input hashes in it, by ``make handoff``
   * - ``reports/own_checks.txt``
     - the verdict of each own check (``make own-checks``)
     - the checks themselves (*Own sign-off checks*)
   * - ``maps/ir_drop_LEVEL_RAIL.png``
     - ``scripts/own_ir_drop.py``
     - own check ``ir_drop``
   * - ``maps/current_density_LEVEL_RAIL.png``
     - ``scripts/own_current_density.py``
     - own check ``current_density``
   * - ``maps/spare_cells.png``
     - ``scripts/own_spare_map.py``
     - own check ``spare_cells``
   * - ``maps/die.png``
     - ``flow/chip/die_picture.py``
     - not checked, a picture
   * - ``simulations/mbist.log``, ``ixt.log``
     - own check ``mbist_ixt``: the chip testbench's runs on the core's final
       netlist
     - the bench's own pass line and exit code

The flow also writes ``build/core/final.v``, which leaves out the decap and
fill cells, and ``build/core/views/agadez_core.v``. The package delivers the
sign-off's netlist instead, because it is the one that LVS compared with the
layout. ``build/core/views/agadez_core_CORNER.spef`` holds the flow's own
extraction, from which the core's timing views were written. The package
delivers the sign-off's extraction, which the sign-off timed.

Figures and their models
========================

Every figure below names the run that made it. The ones marked as estimates
rest on a model of the SRAM macros that is abstract (a layout or behaviour
view without the macro's inside) or given at the typical corner alone. The
kit gives Liberty views of each of the four macros at three corners: slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C).

.. list-table::
   :header-rows: 1
   :widths: 32 20 16 32

   * - Figure
     - Value
     - Run
     - Model of the macros
   * - power of the saturated workload, core
     - 12.3 mW
     - r19
     - **estimate**: typical corner only, from the kit's state-dependent
       power values of the macros, with activity from a run without cell
       delays
   * - power of the saturated workload, die with pads
     - 33.1 mW
     - r19
     - **estimate**: as above, the pads' own current left out
   * - static IR drop at 1.25 times that power, both levels added
     - 0.198% on VDD, 0.194% on VSS
     - own check on r19
     - **estimate**: rests on the typical power above, and the macros draw
       their current at their pins, so the drop inside them is not seen
   * - current density at 1.25 times that power
     - 28.4% of the allowed at worst
     - own check on r19
     - **estimate**: rests on the typical power above, and the macros'
       own supply wiring is not analysed
   * - worst setup slack, every mode and corner
     - +0.765 ns (core)
     - r19
     - the kit's Liberty views of the macros at their own corner
   * - worst hold slack
     - +0.082 ns (core, fast corner)
     - r19
     - **estimate**: the macros' fast view is at -55 C, the cells' at -40 C
   * - timing at the die's pins
     - every path met, least setup slack +0.336 ns (slow corner)
     - r19
     - the core by its own timing views, which hold the macros' views of
       the same corner (the fast one at -55 C)
   * - bench, gate-level runs, MBIST and interconnect test
     - pass
     - r19, own check on r19
     - **estimate** for anything inside a macro: the testbench's own
       behavioural macro models (``tb/models``), not the kit's
   * - scan shift through every chain
     - 8 chains of 802 to 804 cycles
     - own check on r19
     - the kit's behavioural macro models, which the chains do not pass
       through
   * - DRC and LVS
     - clean at both levels
     - r19
     - the macros as the kit's black boxes, not checked inside

The throughput (8.000 core cycles a descriptor and a return word, run r19) rests on the testbench's macro models too.


MBIST and interconnect test on the final netlist
================================================

The own check ``mbist_ixt`` runs the chip testbench's ``+test=mbist`` and
``+test=ixt`` (seed 1) with the core's final netlist from run r19 in place of
its RTL, inside the die's RTL with the kit's pad models, and with the
testbench's own macro models. Both passed in run r19. Their bench lines are kept in
``runs/excerpts/own_mbist_ixt.txt`` (``make run-excerpts``), and the whole
logs go into the package.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Faults injected
     - Pass lines
   * - ixt
     - Seven board faults, one at a time, each followed by a chip reset of
       the shortest length and a check of ``IXT_STUCK0``, ``IXT_STUCK1``,
       ``IXT_SHORT``, ``STATUS`` and ``IRQ_STATUS`` against the bench's
       prediction, and of the FPGA side's own diagnosis: stuck-at-0 on
       ``dsc_data[5]``, stuck-at-1 on ``gnt_ready``, an open ``dsc_valid``
       (read 1 through its pull-up), a wired-OR short of ``dsc_data[3]`` and
       ``dsc_data[4]``, a wired-OR short of ``gnt_ready`` and
       ``gnt_data[15]``, stuck-at-0 on ``gnt_data[2]`` and stuck-at-1 on
       ``gnt_valid`` (the last two on lines that the part drives, seen by the
       FPGA alone). Then the fault is removed, the test passes, and traffic
       runs for 30 us.
     - ``bench: test ixt: 260 descriptors, 389 words, 0 flushes``,
       ``BENCH PASS``
   * - mbist
     - None in the memories: traffic, an MBIST in which all seven macros
       pass, traffic on the rewritten VL table, a second MBIST without
       ``rst_n``, and traffic again, with ``NODES_FREE`` back at 1024 after
       each.
     - ``bench: test mbist: 763 descriptors, 1173 words, 2 flushes``,
       ``BENCH PASS``

The sign-off's own runs go further. In run r19 (both levels) its
bench ran ``test=ixt``, ``test=mbist`` and ``test=mbist`` with bit 3 of word
341 of ``u_nxt_ram`` stuck at 1 (``stuck_ram=u_nxt_ram``, ``stuck_addr=341``,
``stuck_bit=3``, ``stuck_value=1``, for which the bench expects
``MBIST_FAIL`` bit 4 and ``MBIST_ADDR_4`` = 341) on the RTL, and its
gate-level check ran the same three on the synthesized and the final netlist
from four start states each. All passed. The own check does not run the
stuck-bit variant.


Supply maps
===========

The maps are those of the own checks ``ir_drop`` and ``current_density`` on
the sign-off's supply reports of run r19 (both levels), at 1.25 times
the power of the saturated workload at the typical corner, and so are
estimates as above. ``make doc-pictures`` copies them here. Each point is
coloured by its share of the limit, from blue at 0 through green and yellow
to red at the limit, and magenta beyond it. Coordinates are in um in the
frame of each level's own layout. The IR drop of the two levels is added
worst to worst against the 2% limit per rail (*Own sign-off checks*, section
"Definitions").

.. list-table:: Static IR drop, VDD 0.577% and VSS 0.475% of 1.20 V with both levels added
   :header-rows: 1
   :widths: 16 10 30 44

   * - Level
     - Rail
     - Worst drop
     - Map
   * - core
     - VDD
     - 0.174% (2.08 mV) at 1609, 1607
     - .. image:: images/ir_drop_agadez_core_VDD.png
          :width: 300
          :alt: IR drop of the core's VDD pins, all far below the limit
   * - core
     - VSS
     - 0.075% (0.90 mV) at 1026, 1369
     - .. image:: images/ir_drop_agadez_core_VSS.png
          :width: 300
          :alt: IR drop of the core's VSS pins, all far below the limit
   * - die
     - VDD
     - 0.404% (4.84 mV) at 1425, 1405, the core's instance
     - .. image:: images/ir_drop_agadez_chip_VDD.png
          :width: 300
          :alt: IR drop of the die's VDD pins around the ring
   * - die
     - VSS
     - 0.400% (4.80 mV) at 1414, 1433, the core's instance
     - .. image:: images/ir_drop_agadez_chip_VSS.png
          :width: 300
          :alt: IR drop of the die's VSS pins around the ring

The die's analysis takes the core as one sink, so its worst point is the
core's instance, and the core's own drop stands in the core's map.

.. list-table:: Current density, worst 34.0% of the allowed density (70% of the DC limit)
   :header-rows: 1
   :widths: 16 10 30 44

   * - Level
     - Rail
     - Worst segment or via
     - Map
   * - core
     - VDD
     - 34.0%, 0.2381 mA/um on Metal1 at 1627.0, 1607.2 (0.700 allowed)
     - .. image:: images/current_density_agadez_core_VDD.png
          :width: 300
          :alt: current density of the core's VDD grid
   * - core
     - VSS
     - 24.3%, 0.1700 mA/um on Metal1 at 1296.7, 1315.9 (0.700 allowed)
     - .. image:: images/current_density_agadez_core_VSS.png
          :width: 300
          :alt: current density of the core's VSS grid
   * - die
     - VDD
     - 15.0%, 1.0474 mA a cut on TopVia2 at 2469.5, 1350.6 (7.000 allowed)
     - .. image:: images/current_density_agadez_chip_VDD.png
          :width: 300
          :alt: current density of the die's VDD ring and straps
   * - die
     - VSS
     - 23.7%, 1.6575 mA a cut on TopVia2 at 355.8, 1167.6 (7.000 allowed)
     - .. image:: images/current_density_agadez_chip_VSS.png
          :width: 300
          :alt: current density of the die's VSS ring and straps

No segment or via of either level is over its allowed density. Segments past
half of it would be drawn as larger dots, and none is.


Spare cells
===========

.. figure:: images/spare_cells.png
   :width: 500
   :alt: the 102 spare groups with their 150 um reach over the core, and the farthest flop ringed

   Spare groups of the core in run r19 (red, with their 150 um reach), the
   macros in grey and the 6,426 flops in blue. The farthest flop is ringed
   in black and joined to its nearest group. Drawn by
   ``scripts/spare_map_farthest.py`` from the map data of the own check
   ``spare_cells`` (``make doc-pictures``).

In release 1.2 the own check of run r19 counts 1,453 spare cells (with the
register that holds the spare flops' gate shut) in 102 groups, 3.45% of 42,132
instances, with the farthest flop, ``u_fre_ram/bist_addr_q[2]``, 138 um from a
group, inside the 150 um limit. Release 1.1's core held 1,443 in 105 groups
(3.16%, run r14).


Spare regions
=============

From release 1.3 and Agadez-TM SP 1.1 on, the spare flip-flops hang on regional
clock gates, ``spare_gate_<r>``: one for each cell of a grid of four columns by
three rows over the core (region *r* = row x 4 + column, counted from the
south-west corner), and a grid cell of more than 20 flops is halved along its
longer side, its second half taking the next number from 12 on (18 regions in
release 1.4, 13 in Agadez-TM SP 1.2). ``maps/spare_regions.txt`` gives
each gate with its flops, the box round them, its enable register and the
clock net that it taps, and ``maps/spare_trial.txt`` each spare flop with its
region, its nearest functional register and the trial's slacks at the slow and
fast corners. ``maps/change_record.png`` shows where the change stage placed
cells and routed nets.

A region is opened in metal and vias alone:

#. Choose the spare flop (``spare_<group>_5`` or ``spare_<group>_11``) by its
   place and by its row of ``spare_trial.txt``. A spare whose trial slack is
   negative is not ready there: its data needs a delay cell, or another spare
   serves.
#. Find its region: its clock runs back through ``spare_trim_*`` delay cells
   and buffers and a ``spare_delay_<r>_<k>``, ``spare_delay_<r>_early<k>`` or
   ``spare_delay_<r>`` buffer to ``spare_gate_<r>``.
#. Disconnect ``spare_gate_<r>/GATE`` from ``spare_enable_<r>_net`` and
   connect it to ``spare_enable_<r>_hi_net``, the tie-high beside the gate
   that holds the enable register's reset. Route the two nets again. The
   enable register (clocked, with those of the other regions on its tap, by
   ``spare_enable_clock_<k>``) may stay; it then loads nothing.
#. Rewire the spare's D and Q, and its tie cells as a spare gate's, in metal.

``make change-trial`` does step 3 on a copy of the core for the largest region
and reports the added power, the timing of every mode and the layer-by-layer
comparison of its GDS with the core's. A spare beside a register behind a
functional clock gate is clocked in every cycle once its region is open, so
its data must be gated by that bank's enable where it stands in for such a
register. Spares whose nearest register is on ``clk_link`` or ``spi_sck`` are
listed in ``spare_trial.txt``; an ECO there must first move the spare to that
clock.

Agadez-TM SP
============

The derivative's package is made in the same way from its own levels,
``agadez_core_sp`` and ``agadez_chip_sp``. ``make signoff`` builds and signs
off both parts and runs the own checks of each, the derivative's in
``build/own_sp``. Then

.. code-block:: sh

   make handoff PART=sp

builds the derivative's layouts in ``build/core_sp`` and ``build/chip_sp``
(the die from ``rtl/agadez_chip.sv``, as ``make signoff`` builds it), takes
the netlists, parasitics, verdicts and maps from ``build/own_sp`` and its
copy of the sign-off (``build/own_sp/signoff``), and writes the package to
``build/handoff_sp``. The package is refused on the same rules, and its
manifest's header names the release "SP 1.0". In run r21's checkout (commit
3be4eee) the package took 51 files, with both verdicts PASS; that checkout's
rule passed the release name unquoted, so the package step was run there by
hand with the quoted name that the rule now gives.

The package has the base's layout of folders and file names. The core's top
cell is ``agadez_core`` and the die's ``agadez_chip`` in both parts, so the
core and die files keep their names, and the sign-off reports of
``agadez_core_sp`` and ``agadez_chip_sp`` go in as
``reports/agadez_core_signoff.json`` and ``reports/agadez_chip_signoff.json``.
Against the base's package:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Against the base's package
   * - ``core/`` and ``chip/`` layouts, abstract, timing views, netlists and
       parasitics
     - Differ. The core holds the single-port macros on a 1,814.40 um square
       core (a 1,874.88 um block), and the die is 2,627.52 um square.
   * - ``core/scan_chains.txt``
     - Differs, from the derivative's own placement.
   * - ``chip/padlist.txt``
     - 70 pads with the bond pad centres of the smaller die. The west row's
       first IOVDD pad stands at the south end of the east row as pad 49,
       and the pads from ``dsc_data[2]`` to ``gnt_ready`` take numbers 20 to
       48 (*Integration notes*, Agadez-TM SP).
   * - ``core/sdc/``, ``chip/sdc/``
     - The same files, since both parts share the constraints.
   * - ``reports/``, ``simulations/``
     - From the derivative's sign-off run and own checks.
   * - ``maps/``
     - From the derivative's own checks. The supply maps are named for its
       levels (``maps/ir_drop_agadez_core_sp_VDD.png`` and so on).
