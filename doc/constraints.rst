==================
Timing constraints
==================

Agadez-TM is timed in three modes at each level, the hardened core
``agadez_core`` and the die ``agadez_chip``. The clocks, uncertainties and the
chip's pin budgets are the specification's limits. The core's port budgets are
derived here from the chip's, so that a core that meets them also meets the
pins once the pad ring is around it. Every number that the SDC files hold is
given below with its origin.

Files
=====

Each mode has one top file, which names its mode and sources the parts in the
same folder. The parts are arranged by clock and interface.

=================================  =====================================================
file                               contents
=================================  =====================================================
``agadez_core.sdc``                core, mode func
``agadez_core_mbist.sdc``          core, mode mbist (func plus the BIST enable)
``agadez_core_shift.sdc``          core, mode shift
``agadez_chip.sdc``                chip, mode func
``agadez_chip_mbist.sdc``          chip, mode mbist
``agadez_chip_shift.sdc``          chip, mode shift
``clocks.tcl``                     clocks, uncertainty, derates and fanout, both levels
``core_control.tcl``               test pins, rst_n and irq of the core, and ``core_cells.tcl``
``core_cells.tcl``                 clock mux arcs, scan data checks and BIST enable of the core
``core_link.tcl``                  descriptor and grant links of the core
``core_spi.tcl``                   SPI port of the core
``core_scan.tcl``                  scan shift budgets of the core
``core_crossings.tcl``             clock-domain crossings inside the core
``chip_control.tcl``               test pins, rst_n and irq at the pins
``chip_link.tcl``                  descriptor and grant links at the pins
``chip_spi.tcl``                   SPI port at the pins
``chip_scan.tcl``                  scan shift budgets at the pins
=================================  =====================================================

Clocks stay ideal until the variable ``clock_tree_built`` is set to 1, after
which every clock is propagated. The flow sets it and reads the file again
between the clock tree and timing repair. No clock latency or transition is
set by hand.

Clocks and modes
================

All three clocks are asynchronous to each other. No clock groups are declared,
because a group would remove the bound that every crossing keeps (see
Crossings).

=========  ============  ==========  ==============  =============
clock      port          period ns   setup unc. ns   modes
=========  ============  ==========  ==============  =============
clk_core   ``clk_core``  10.0        0.30            func, mbist
clk_link   ``clk_link``  20.0        0.60            func, mbist
spi_sck    ``spi_sck``   100.0       3.00            func, mbist
clk_core   ``clk_core``  40.0        1.20            shift
=========  ============  ==========  ==============  =============

Setup uncertainty is 3% of the period and hold uncertainty is 0.05 ns for
every clock. Cell and net delays are derated by 0.95 early and 1.05 late. The
fanout limit is 8, as the kit's Liberty gives it, and the slew and capacitance
limits are the Liberty's own.

=====================  ======  =====  ===================
pin                    func    shift  mbist
=====================  ======  =====  ===================
test_mode              0       1      0
scan_en                0       1      0
rst_n                  free    1      free
clk_link, spi_sck      clocks  0      clocks
``u_mbist`` bist_en    free    free   1 (core only)
=====================  ======  =====  ===================

In shift mode the clock muxes ``u_link_clk_mux`` and ``u_spi_clk_mux`` pass
clk_core, so the link and SPI flops shift on clk_core and no crossing exists.
Scan capture is not a mode yet.

Chip pin budgets
================

The chip's pins are timed against the clock at its pin, with the clock
propagated through the input pad and the core's tree. Every input is driven by
``sg13g2_buf_4`` and every output drives 8 pF.

=======================================  ==============  =========  =========  ==========  ==========
pins                                     clock           in max ns  in min ns  out max ns  out min ns
=======================================  ==============  =========  =========  ==========  ==========
dsc_data, dsc_valid, gnt_ready           clk_link        13.0       2.0
dsc_ready, gnt_data, gnt_valid           clk_link                              8.0         0.0
spi_cs_n, spi_mosi                       spi_sck, fall   40.0       0.0
spi_miso                                 spi_sck                               40.0        0.0
all but clocks and static pins (shift)   clk_core        10.0       2.0        10.0        0.0
=======================================  ==============  =========  =========  ==========  ==========

The host launches spi_cs_n and spi_mosi on the falling edge of spi_sck, so
their input delays count from that edge (``-clock_fall``). The 40 ns then
leave 10 ns before the rising edge that samples them. The host samples
spi_miso on the rising edge, and the core launches it from a falling-edge
flop. The output delay is therefore given against the rising edge, and the
check covers the half period from the falling edge to the next rising edge.
In shift mode the budgets are a quarter of the 40 ns period each way.

Core port budgets
=================

The core's ports see the chip's pin budget shifted by the pad cells and the
wire between pad and core. The figures below were read with OpenSTA from the
kit's slow-corner I/O and standard-cell Liberty (1.08 V core, 3.0 V I/O,
125 C), with ``sg13g2_buf_4`` driving the pad, 0.05 pF on each input pad's
``p2c`` and 8 pF on each output pad. They include the 5% derate.

=========================================================  ========
pad path, slow corner                                      ns
=========================================================  ========
data in, late: driver and ``sg13g2_IOPadIn`` falling       1.116
clock in, early: driver and ``sg13g2_IOPadIn`` rising      0.375
clock in, late: driver and ``sg13g2_IOPadIn`` rising       0.471
data out, late: ``sg13g2_IOPadOut30mA``, 8 pF, 0.64 ns in  4.36
data out, late: ``sg13g2_IOPadTriOut16mA``, 8.25 pF        4.38
wire between a pad and the core's edge, each way           0.05
=========================================================  ========

The input pad is slow on a falling edge (0.83 ns) and fast on a rising one
(0.16 ns). The clock enters on its rising edge, so the pads do not cancel and
the data arrives 0.74 ns later at the core than at the pins. At the fast
corner the same path differs by 0.04 ns, which bounds the hold side together
with the slow corner's 0.10 ns.

The core's budgets count from the clock at its own port, against the pin
(``against = "pin"`` in the sign-off configuration), so the core's tree
latency is timed in full, as it is at the chip.

================  ======================================  =======
budget            derivation                              core ns
================  ======================================  =======
link in max       13.0 + 1.116 - 0.375 + 0.05             13.8
link in min       2.0 - 0.10 - 0.05                       1.8
link out max      8.0 + 4.36 + 0.471 + 0.05               12.9
link out min      kept at the pin's value                 0.0
SPI in max        40.0 + 1.116 - 0.375 + 0.05, from fall  40.8
SPI in min        0.0 - 0.10 - 0.05, from fall            -0.2
SPI out max       40.0 + 4.38 + 0.471 + 0.05              44.9
SPI out min       kept at the pin's value                 0.0
shift in max      10.0 + 1.116 - 0.375 + 0.05             10.8
shift in min      2.0 - 0.10 - 0.05                       1.8
shift out max     10.0 + 4.36 + 0.471 + 0.05              14.9
shift out min     kept at the pin's value                 0.0
================  ======================================  =======

Each value is rounded outward to 0.1 ns. The output minimum could be about
-1.4 ns at the core (the fast output pad alone takes 1.4 ns), and 0.0 is kept
as the stricter figure. spi_miso_oe, which drives the enable of the spi_miso
pad, has the budget of spi_miso, since the pad's enable path (3.5 ns) is
shorter than its data path. Each core input is driven by ``sg13g2_buf_4``,
whose drive is close to that of the input pad's ``p2c``, and each output
drives 0.10 pF, the output pad's 0.037 pF and the chip's wire.

The clk_link tree is planned at 3.0 ns from the pad, which is about 2.5 ns
from the core's port. The link inputs then leave 20 + 2.5 - 0.6 - 13.8 =
8.1 ns at the core for logic and for the delay that hold needs. A minimum of
1.8 ns against that latency needs about 0.9 ns of delay on each link input,
taken from the same window.

The SPI input budgets count from the falling edge, as at the pins, so the
rising-edge flops have half a period of margin on the hold of spi_mosi and on
the removal of the clear from spi_cs_n. spi_cs_n also clears the spi_miso
flop, which is clocked on the falling edge, so a removal check against that
same edge remains.

Exceptions
==========

Every exception has its reason in a comment above it. The exceptions of the
core apply to the flat netlist's leaf pins, with the hierarchy joined by
``/``.

``core_cells.tcl`` and ``core_crossings.tcl`` name the core's cells and pins
after the variable ``core_prefix``, which is empty unless set. The chip's flat
timing sets it to ``u_core/`` and reads, after the chip's file, those of the
two that the core's file of the same mode sources, so the core's exceptions
hold on its instance too. The scan data arcs are disabled on the scan flop
cells of the library, which in the chip are all inside the core.

===============================================  ===========  ===================================================
exception                                        modes        reason
===============================================  ===========  ===================================================
case analysis test_mode, scan_en = 0             func, mbist  tied low on the board outside test
case analysis test_mode, scan_en, rst_n = 1      shift        clock muxes pass clk_core, scan path selected, no
                                                              reset while the chains load
case analysis clk_link, spi_sck = 0              shift        unused, the muxes pass clk_core
disabled arc A1 to X of both clock muxes         func, mbist  the timer collects clocks at registers without
                                                              applying case analysis, so clk_core would reach
                                                              the link and SPI flops
case analysis ``u_mbist/bist_en`` Q = 1          mbist        the BIST enable stays high for the whole test, so
                                                              only the BIST ports of the macros are timed
max delay 10 ns from rst_n, no hold              func, mbist  asynchronous reset, released through the reset
                                                              synchronizers and by spi_cs_n
max delay 10 ns to irq, no hold                  func, mbist  level output that the host samples at any time
max delay 10 ns and no hold on each crossing     func, mbist  see Crossings
===============================================  ===========  ===================================================

Crossings
=========

Each crossing is bounded by set_max_delay of one clk_core period (10 ns) with
``-ignore_clock_latency``, and its hold check is removed by set_false_path
``-hold`` on exactly the same paths. A synchronizer is named by the D pins of
its first stage (``stage1_q`` of ``sync2``), and held data by the flops that
launch it and the clock that captures it.

==================================  =====================  ==============  ===================================
crossing                            from                   to              kind
==================================  =====================  ==============  ===================================
descriptor FIFO write pointer       clk_link               clk_core        Gray code into ``u_wr_ptr_sync``
descriptor FIFO read pointer        clk_core               clk_link        Gray code into ``u_rd_ptr_sync``
descriptor FIFO words               clk_link               clk_core        held until read
grant and discard FIFO pointers     clk_core, clk_link     the other       Gray code into their synchronizers
grant and discard FIFO words        clk_core               clk_link        held until read
link_hold                           clk_core               clk_link        level into ``u_lnk_rx/u_hold_sync``
link_held                           clk_link               clk_core        level into ``u_eng_ctl/u_held_sync``
flush_left                          clk_link               clk_core        level into ``u_eng_ctl/u_left_sync``
flush_seen                          clk_core               clk_link        level into ``u_lnk_rx/u_seen_sync``
ixt_done                            clk_link               clk_core        level into ``u_regs/u_ixt_sync``
interconnect test results           clk_link               clk_core        held once ixt_done is set
SPI request level                   spi_sck                clk_core        level into ``u_regs/u_req_sync``
SPI command fields                  spi_sck                clk_core        held until the next request
SPI acknowledge level               clk_core               spi_sck         level into ``u_spi/u_ack_sync``
SPI read data                       clk_core               spi_sck         held until the next request
==================================  =====================  ==============  ===================================

The SPI request and acknowledge are the levels of a four-phase handshake,
although the RTL names their signals ``req_toggle`` and ``ack_toggle``. The
request rises at the frame's last command edge and is cleared by spi_cs_n,
and the acknowledge rises when the core has carried out the access and falls
after the request has fallen. The acknowledge gates the load of the read data
on the SPI side.

On the synthesized netlist of release 1.2's RTL, every path between two of
the clocks ended on one of these exceptions, and no hold path between two
clocks remained (a session of OpenSTA on that netlist, all three modes). The
flush confirmation pair of release 1.4 adds the last two rows; the sign-off's
crossings and constrained checks passed on release 1.4's final netlists with
the entries that go with these exceptions (run r29).

Not yet checked
===============

The core's files were read by the sign-off's early check on a synthesized
netlist of the current RTL, with a draft configuration that holds the budgets
above, and passed its sdc, constrained and exceptions checks in all three
modes. The following were not run:

* the core's files on the flow's own netlist, after scan insertion and after
  the clock tree (with ``clock_tree_built`` set),
* any of the chip's files, which need the chip's netlist and the core's
  timing views,
* the SPI input delays counted from the falling edge, which were changed
  after the early check,
* slack at any corner, so the budgets above are not yet shown to close,
* whether the core's timing view carries an arc for rst_n and irq, without
  which the chip's set_max_delay on them matches nothing.
