====================
Own sign-off checks
====================

The sign-off command judges each level of Agadez-TM on its own. The targets
that it does not measure are measured by the project's own scripts, which read
the final layout of each level and the sign-off's own output for it. Each
check writes a one-line verdict with its figure to ``build/own/NAME.txt`` and
fails make when the target is missed. ``make own-checks`` runs all of them,
even after a failure, prints the verdicts and fails at the end if any of them
failed. A single check runs as ``make own-NAME``.

A check that cannot run fails. A missing input gives ``FAIL missing input:``
with the path, and a crash, a report that cannot be parsed or a run that ends
without a verdict fails too. No check passes or is skipped without a stated
reason.


Checks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 16 18

   * - Check
     - Target
     - Measured
     - Script
     - Fails when
   * - ``utilization``
     - 53% at the core outline
     - Standard cells without fill, decap and tap cells, plus the macros,
       over the core area, on the final DEF.
     - ``own_utilization.tcl``
     - outside 52.5% to 53.5%
   * - ``clock_insertion``
     - at most 3.5 ns
     - Latest ``clk_link`` arrival at any register clock pin, from the
       ``clk_link`` pin of the chip, in func and mbist at every corner.
     - ``own_clock_insertion.tcl``
     - over 3.5 ns in any session
   * - ``port_skew``
     - 3% of the period or 500 ps of the mean, whichever is larger (the rule for a design with macros);
       for ``clk_link`` half of that, 300 ps
     - Offset of each register at the link ports from the mean arrival of its
       clock, per clock, in every mode at every corner.
     - ``own_port_skew.tcl``
     - any port register beyond the limit or, for ``clk_link``, the target
   * - ``ir_drop``
     - at most 2% per rail at 1.25 times the workload's power
     - Worst static drop of each level, scaled by 1.25 and added over the two
       levels, for ``VDD`` and ``VSS``.
     - ``own_ir_drop.py``
     - over 2% on either rail
   * - ``current_density``
     - under 70% of the DC limit at 1.25 times the workload's power
     - Current of every supply segment and via of both levels, scaled by 1.25,
       against 70% of ``DCCURRENTDENSITY`` in the technology LEF.
     - ``own_supply_shapes.tcl``, ``own_current_density.py``
     - any segment or via over, or a segment that carries current and lies on
       no supply shape
   * - ``hold_buffers``
     - under 8% of cell area
     - Area of the cells that the hold repair inserted over the standard-cell
       area without fill, decap and tap cells.
     - ``own_hold_buffers.tcl``
     - 8% or more
   * - ``decap``
     - at least 5% of standard-cell area
     - Decap area over the standard-cell area without fill, decap included.
     - ``own_decap.tcl``
     - under 5%
   * - ``spare_cells``
     - at least 2% of instances, a group within 150 um of every flop; every
       spare flop behind exactly one regional gate and ready
     - Spare cells over logic cells and macros, and the distance from every
       flop to the centre of the nearest spare group. The regions of the spare
       flops' clock gates. A trial connection from each spare flop's nearest
       functional ``clk_core`` register to the spare and back, at the slow and
       fast corners with OCV.
     - ``own_spare_check.sh``, ``own_spare_cells.tcl``,
       ``own_spare_regions.tcl``, ``own_spare_trial.tcl``,
       ``own_spare_report.py``, ``own_spare_map.py``
     - under 2%, any flop farther than 150 um, one gate for all spare flops,
       a gate held by a constant, or a negative trial slack
   * - ``clock_slew``
     - 0.595 ns at every pin of a clock path, the chip constraints'
       ``set_max_transition -clock_path``
     - Slew at every pin of every clock tree, pads included, in every mode at
       every corner, flat across both levels. The limit is the tightest
       clock-pin limit of any cell in the part, the SRAMs' ``A_CLK`` and
       ``B_CLK`` (0.5952 ns), so no branch reaches a slew that one of its
       sinks would not accept. Without a limit in the constraints the check
       fails.
     - ``own_sdc_slew_limits.tcl``, ``own_clock_slew.tcl``
     - any pin over its clock's limit
   * - ``four_state``
     - no control output unknown after reset
     - ``dsc_ready``, ``gnt_valid``, ``irq`` and ``spi_miso_oe`` at every
       clock edge, and ``gnt_data`` and ``spi_miso`` while their valid or
       enable is high, on the RTL and on the final netlist.
     - ``tb/netlist/reset_x_tb.sv``
     - any such output unknown
   * - ``scan_shift``
     - every chain shifts
     - 256 random bits through each of the eight chains on the final netlist,
       compared at ``gnt_data[i]`` after the chain's length.
     - ``tb/scan/scan_shift_tb.sv``, ``own_chain_cycles.tcl``
     - any bit wrong or unknown
   * - ``mbist_ixt``
     - the chip testbench's mbist and ixt runs pass on the final netlist
     - The chip testbench with the core's final netlist in place of its RTL,
       built with the bench's defines from the design file.
     - ``own_bench_runs.sh``
     - a run without ``BENCH PASS`` or with a non-zero exit
   * - ``flat_timing``
     - no negative slack
     - Worst setup and hold slack of the flat chip, with the chip's
       constraints and the core's own exceptions on ``u_core``, in every
       mode at every corner.
     - ``own_flat_timing.tcl``
     - any negative slack

The scripts are in ``scripts/`` and the make rules in ``mk/signoff.mk``.
``own_verdict.sh`` runs each check and keeps its verdict, and
``own_timing.sh`` runs a timing script in a fresh session for each mode and
corner and joins their verdicts.


Inputs
======

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Input
     - Default
     - Read by
   * - final layout of the core
     - ``build/core/final.def``
     - utilization, hold buffers, decap, spare cells
   * - final netlist of each level
     - ``build/own/signoff/agadez_core/layout/final.v``, the same under
       ``agadez_chip``
     - timing checks and simulations
   * - parasitics of each level
     - ``build/own/signoff/LEVEL/parasitics/CORNER.spef``
     - timing checks
   * - supply reports of each level
     - ``build/own/signoff/LEVEL/ir/NET.voltage.csv`` and
       ``NET.current.csv``, with ``layout/final.def``
     - IR drop, current density
   * - scan chains
     - ``build/core/reports/scan_chains.txt``
     - scan shift

The sign-off empties ``build/signoff/LEVEL`` at the start of every run, so
``make own-checks`` first copies the parts above from a finished run (one that
has written its ``report.json``) to ``build/own/signoff/LEVEL``. While no
finished run is there, the last copy stays, and ``make own-snapshot`` takes a
copy alone.

Each default is a make variable (``OWN_CORE_DEF``, ``OWN_CORE_NETLIST``,
``OWN_CHIP_NETLIST``, ``OWN_CORE_SPEF``, ``OWN_CHIP_SPEF``,
``OWN_SCAN_CHAINS``), so a check can be pointed at an earlier stage while the
final layout is not built. ``OWN_PARASITICS=none`` times without parasitics
and says so in every verdict. It serves only to try a script.

Until the chip is laid out, its RTL stands for its netlist in the clock
insertion and port skew checks. That RTL holds only the pads and the core, so
the insertion then counts the input pad's delay from the I/O Liberty and the
core's tree, without the chip's wiring, and the verdict says so. Flat timing
always needs the chip's own netlist and parasitics.


Definitions
===========

Utilization
  The target is given to the whole percent, so every figure that rounds to
  53% meets it: from 52.5% up to 53.5%. Spare cells, clock buffers and
  repair buffers count as standard cells. Decap is told from fill by its
  name, because the kit's LEF gives both the class ``CORE SPACER``.

Hold buffers
  The hold repair names each cell that it inserts ``hold`` followed by a
  number, and the check counts the cells with such names. A hold cell added
  under another name, by hand or by an ECO, is not counted.

Decap
  Decap is counted in the standard-cell area as well, which is the stricter
  reading of the target.

Spare cells
  A spare cell is a logic cell whose outputs drive nothing. Tie cells are left
  out. Spare cells whose centres lie within 30 um of one another form a
  group, and the distance to a group is measured to its centre. The check
  relies on no naming of the spare cells. The map
  ``build/own/spare_cells.png`` shows the macros in grey, the groups in red
  with their 150 um reach, and the flops in blue, or black when out of reach.

Spare regions and readiness
  Each spare flop's clock is traced back through buffers and clock gates. It
  must pass exactly one gate, that gate must take its clock from ``clk_core``
  and its test enable from ``scan_en``, and its enable must come from a
  register loading a tie-low, so that the timer still sees the spares'
  clock. No gate may serve every spare flop. The trial runs one session a
  corner on the final database with the sign-off's extracted parasitics of
  that corner and the functional constraints, which carry the OCV. With every
  regional gate's enable held at 1, as an ECO that uses a spare opens its
  region, each spare's D is joined to the Q of its nearest register on
  ``clk_core`` (spares, lockup latches, clock gates and registers loading a
  constant left out, the next nearest taken where the nearest one's path
  falls under a constraint exception), and that register's D to the spare's
  Q. Spares that share a neighbour go in separate batches, and nothing is
  written back. The trial wires take placement estimates. Every setup and
  hold slack of both directions must be at least 0. Spares whose nearest
  register of any clock is on ``clk_link`` or ``spi_sck`` are listed with the
  distance to the nearest ``clk_core`` register. ``build/own/spare_trial.txt``
  and ``spare_regions.txt`` hold the tables.

Clock latency
  The latency at a clock pin is the earlier of its rising and falling
  arrivals, which is the tree's delay from the source edge whether or not the
  branch inverts. A pin that the clock reaches only without case analysis
  belongs to another clock. A pin that two clocks reach has no single
  latency: such a port register fails the port skew check, and other such
  pins are counted in the verdict.

Port registers
  The registers at which the paths from ``dsc_data``, ``dsc_valid`` and
  ``gnt_ready`` end, or from which the paths to ``dsc_ready``, ``gnt_data``
  and ``gnt_valid`` start, traced without case analysis. The mean is taken
  over every register clock pin of the same clock, the macros' included.

IR drop
  The drop at each pin is its distance from the supply of the typical corner
  (1.20 V), at which the sign-off analyses power. The worst drop of each level
  is added, which bounds the drop through both levels from above, since the
  two worst points need not lie on one path. The maps
  ``build/own/ir_drop_LEVEL_NET.png`` colour each pin by its share of the
  2% limit.

Current density
  A wire segment is divided by the width of the widest supply shape under each
  of its ends, across its direction, and a segment from a cell's pin to a rail
  takes the narrower of its two ends. The solver splits a via array into
  several resistors, so the worst of them is taken as carrying its share of
  the cuts, and the current per cut is that resistor's current times the
  number of resistors over the number of cuts. The maps
  ``build/own/current_density_LEVEL_NET.png`` colour each segment by its
  share of the allowed density, and mark those past half of it.

Clock-tree slew
  The constraint files are read as text for ``set_max_transition`` with
  ``-clock_path``. When none is found, the check passes and its verdict gives
  that reason. Otherwise every limit applies in every mode, even one set
  inside a mode's branch, and each is compared with the larger of the rising
  and falling slew at every pin that carries the limited clock. A line that
  cannot be parsed fails the check.

Scan shift
  ``test_mode``, ``scan_en`` and ``rst_n`` are held high and ``clk_core`` runs
  at 25 MHz. A chain's length in cycles is its flop count from the scan
  report, less one for each leading falling-edge flop after the first, because
  such a flop hands its bit to the next flop within the same cycle. Falling
  edges are read from the synthesis cell type kept in each register's name
  (``$_DFF_N...``). A falling-edge flop after a rising-edge one fails the
  check rather than being guessed at. The macros use the kit's models here.

Four-state simulation
  The chip's RTL with the kit's pad models wraps the core, as RTL and as its
  final netlist. Outputs are watched from the middle of the 200 ns chip reset,
  which is asserted asynchronously, until 8 us after it, so the interconnect
  test has ended. The link and SPI inputs are held idle.

MBIST and interconnect test
  The chip testbench's own runs ``+test=mbist`` and ``+test=ixt``, with its own
  macro models.


Faults
======

Each check was seen to fail on a bad input. The fault files are in
``tests/faults/``, and each begins with ``deliberate test bug``. The netlist and
DEF editors change a file in place, so they are run on a copy of the build.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Bad input
     - Verdict contains
   * - ``utilization``
     - ``def_edit.py build/core/final.def add sg13g2_buf_4 fault_cell_ 20000``
     - ``outside 52.5 to 53.5%``
   * - ``clock_insertion``
     - ``netlist_edit.py`` on the chip netlist: eight delay cells in front of
       ``u_core``'s ``clk_link``
     - ``over the 3.5 ns limit``
   * - ``port_skew``
     - ``netlist_edit.py`` on the core netlist: two delay cells in front of
       the clock pin of ``u_lnk_tx/valid_q``
     - ``over the``
   * - ``port_skew``
     - release 1.2's final core (run r21), link port registers 0.578 ns from
       the mean
     - ``over the 0.300 ns target``

   * - ``ir_drop``
     - ``supply_report_edit.py`` on the core's ``VDD.voltage.csv``: 20 mV
       lower everywhere
     - ``over the 2.0% limit``
   * - ``current_density``
     - ``supply_report_edit.py`` on the core's ``VSS.current.csv``: twenty
       times the current
     - ``over the allowed density``
   * - ``hold_buffers``
     - ``def_edit.py``: 12,000 ``sg13g2_dlygate4sd3_1`` named ``hold9...``
     - ``at or over the 8.0% limit``
   * - ``decap``
     - ``def_edit.py``: every ``sg13g2_decap_`` cell dropped
     - ``under the 5.0% required``
   * - ``spare_cells``
     - ``def_edit.py``: the spare groups 40 to 79 dropped
     - ``flops out of reach``
   * - ``spare_cells``
     - release 1.2's and Agadez-TM SP 1.0's final cores (run r21), with one
       gate for all spare flops
     - ``one gate, spare_clock_gate, serves all``
   * - ``spare_cells``
     - a copy of a core in which one spare flop stays on a late branch
     - ``1 spare with a negative or missing slack``
   * - ``clock_slew``
     - ``clock_slew_limit.patch``: a 20 ps clock-path limit
     - ``over the clock-path limit``
   * - ``clock_slew``
     - the 0.595 ns line deleted from ``constraints/chip_control.tcl``
     - ``no clock-path slew limit in the constraints``
   * - ``four_state``
     - ``unknown_irq.patch``: ``irq`` unknown during reset
     - ``with an unknown output``
   * - ``scan_shift``
     - ``netlist_edit.py``: the scan enable of one scan flop tied low
     - ``bits wrong``
   * - ``mbist_ixt``
     - ``netlist_edit.py``: the data input of ``u_cfg_ram``'s output register
       bit 0 tied low
     - ``BENCH FAIL``
   * - ``flat_timing``
     - ``core_period_cut.patch``: ``clk_core`` at 2 ns
     - ``negative slack``


Limits of the checks
====================

* Hold buffers are found by the repair's naming alone.
* The IR drop of the two levels is added worst to worst, which can overstate
  the drop on any one path.
* Current density through a via array assumes that the solver's resistors
  split the cuts evenly.
* The clock-path slew limit is read from the constraint files as text, so a
  limit built from a variable or inside a procedure is not seen.
* Port registers are traced without case analysis, so a register that a
  link port reaches only through a test path (such as the scan-out muxes)
  counts as a port register in every mode.
* The scan shift bench flushes the chains. It does not check capture.
* The four-state bench keeps the link and SPI inputs idle, so it does not
  cover an output that becomes unknown only under traffic.
