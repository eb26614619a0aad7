==================
Integration notes
==================

Agadez-TM sits on the switch board next to the FPGA that holds the MACs and
frame memory. The two parts share the board's link clock (``clk_link``,
50 MHz, system-synchronous) and the chip reset (``rst_n``), and they are joined
by the descriptor link (FPGA to part) and the grant link (part to FPGA). These
notes give what the board and the FPGA must provide beyond the pin timing and
the link protocol of the interface specification.


Board
=====

Clock and reset
---------------

``clk_link`` reaches the part and the FPGA with matched delay, because every
link path is timed against the same edge at both ends. ``rst_n`` resets the
part and the FPGA together, and it must be released synchronously to
``clk_link``, within the input window that the specification gives for the
link inputs. Both ends then agree on the first ``clk_link`` edge after the
release, which starts the interconnect test and the beat count of both links.

Pull-ups and static pins
------------------------

The pad cells have no pull-up or pull-down. The board must pull up the 18
lines that the part receives from the FPGA (``dsc_data[15:0]``, ``dsc_valid``
and ``gnt_ready``) to the I/O supply, so that an open line reads 1 at the part
during the interconnect test. The pull-ups must be weak enough for the FPGA to
drive a valid low against them. ``test_mode`` and ``scan_en`` must be held low
on the board in normal operation, and ``spi_miso`` is high impedance while
``spi_cs_n`` is high.

.. list-table:: Pad cells
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Pad cell
   * - every input
     - ``sg13g2_IOPadIn``
   * - ``gnt_data[15:0]``, ``gnt_valid``, ``dsc_ready``
     - ``sg13g2_IOPadOut30mA``
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``, enabled while ``spi_cs_n`` is low
   * - ``irq``
     - ``sg13g2_IOPadOut16mA``


Link operation
==============

Flow control
------------

``dsc_ready`` comes from a register, so the part sets it one cycle before the
cycle that it applies to, without knowing whether the FPGA transfers a beat in
the current cycle. The part counts the beats that it holds and the beat that
may be on the pins. It keeps ``dsc_ready`` high while the descriptor FIFO has
room, and lowers it as soon as those beats together with one more could
complete a word that the FIFO might not take. With the FIFO full, ``dsc_ready``
can therefore be low for a cycle inside a word, and the FPGA must hold the
beat until it is taken, as the protocol requires.

The part samples ``gnt_ready`` at its pin and presents the next beat in the
following cycle. The FPGA can change ``gnt_ready`` in any cycle.

Early grants
------------

A port's timer in the part starts when the port's grant enters the grant FIFO,
while the FPGA starts the frame when the grant arrives over the link. The next
grant for the same port can therefore arrive before the port's previous frame
has ended. The FPGA must hold such early grants for each port and start each
frame when the previous one ends.

Let *D* be the longest time from a grant's entry into the grant FIFO to the
acceptance of its last beat at the pins, and *T* the shortest port time,
(0 + 20) x 8 = 160 core cycles for a frame of length 0. At most
1 + floor(*D* / *T*) early grants can then be pending for one port. Without
``gnt_ready`` stalls a grant waits behind at most eight words at 8 core cycles
each, and with its own word and the FIFO crossing *D* stays under about 80
core cycles. One early grant per port then suffices.

Every cycle in which ``gnt_ready`` is low while a grant waits adds to *D*. An
FPGA that holds one early grant per port must keep *D* below 160 core cycles,
so the stalls during one grant's wait must total less than about 80 core
cycles (40 ``clk_link`` cycles). An FPGA that stalls longer must hold
1 + floor(*D* / 160) early grants per port for its own longest *D*.

Core resets
-----------

A flush word ends every frame that is outstanding at the FPGA when it
arrives, and the FPGA frees all their buffers. Words that were already in the
grant and discard FIFOs when the core reset began still arrive before the
flush, during the part's initialization. Two core resets in a row can send
two flush words, and ``dsc_ready`` stays low until both have been accepted.
The power-up initialization after ``rst_n`` ends without a flush word, also
when a core reset is written during it.

A descriptor word that the FPGA has started must be finished. A pause of the
FPGA in the middle of it delays the end of a core reset for as long as the
pause lasts.


Interconnect test
=================

The test runs once after every release of ``rst_n``. Each end drives a walking
one over the 18 lines that it drives while the other end drives its lines low,
and both ends sample all 18 lines that they receive in every step.

Timing
------

Cycle 0 starts at the first rising edge of ``clk_link`` after ``rst_n`` rises at
the pins, and cycle *n* runs from that edge's *n*-th successor to the next.
Step *s* (*s* = 0 to 35) occupies cycles 4\ *s* + 4 to 4\ *s* + 7. Each end
launches a step's levels from its output registers on the edge that starts
cycle 4\ *s* + 4, and samples its inputs on the edge that ends cycle
4\ *s* + 6, the third cycle of the step. Cycles 0 to 3 give the part's reset
synchronizer time to release, and both ends drive their lines low in them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 32 34

   * - Step *s*
     - Cycles
     - Line driven high
     - Driven by
   * - 0 to 15
     - 4 to 67
     - ``gnt_data[s]``
     - part
   * - 16
     - 68 to 71
     - ``gnt_valid``
     - part
   * - 17
     - 72 to 75
     - ``dsc_ready``
     - part
   * - 18 to 33
     - 76 to 139
     - ``dsc_data[s - 18]``
     - FPGA
   * - 34
     - 140 to 143
     - ``dsc_valid``
     - FPGA
   * - 35
     - 144 to 147
     - ``gnt_ready``
     - FPGA

In every step, every line other than the one listed is driven low by its
driver. The part takes its last sample on the edge that ends cycle 146 and has
its results from cycle 148, when ``IXT_DONE`` is set. The link protocol starts
in cycle 148 at both ends, and the FPGA may drive ``dsc_valid`` and
``gnt_ready`` as handshake lines from then on. ``dsc_ready`` and ``gnt_valid``
do not rise as handshake lines before cycle 149, and ``dsc_ready`` stays low
until the part's memory initialization has also ended. From cycle 0 to cycle
147 neither end treats valid and ready as a handshake, so no beat is
transferred during the test.

Sampling in the third cycle of a four-cycle step leaves one cycle of margin on
each side. The test therefore still gives correct results if the two ends
disagree on cycle 0 by one cycle, for example when the part's reset
synchronizer resolves a release close to a clock edge one cycle late.

Expected levels and results
---------------------------

On a fault-free board the part reads received line *j* high only in step
18 + *j* (in the bit order of the ``IXT`` registers), and the FPGA reads the
part's driven line *i* high only in step *i*. The part reports its results in
``IXT_STUCK0``, ``IXT_STUCK1`` and ``IXT_SHORT`` by the rules of the interface
specification. The FPGA should diagnose its own 18 received lines by the same
rules, with the steps of the two walks exchanged. The table shows how each
kind of board fault is reported at the part.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault on the board
     - Result at the part
   * - received line *j* stuck at 0
     - ``IXT_STUCK0[j]``
   * - received line *j* stuck at 1, or open (read 1 through its pull-up)
     - ``IXT_STUCK1[j]``
   * - short between received lines *j* and *k*
     - ``IXT_SHORT[j]`` and ``IXT_SHORT[k]``
   * - short between driven line *i* and received line *j*
     - ``IXT_SHORT[j]``, and the FPGA sees line *i* high in step 18 + *j*
   * - fault on a driven line alone
     - none, seen only by the FPGA

The test follows the first step of the algorithm in "Fast diagnosis algorithm
for interconnect faults on system buses" (section 3) and the conclusions of its
section 2.2, under the wired-OR short and weak stuck-at-1 open models. It does
not separate an open that lies between a driver and a short (the case of that
section's conclusion 4). Such a line reads another line's step but not its
own, and it is reported only in ``IXT_SHORT``.


Pads
====

The ring has 70 pads: 46 signal pads and 24 supply pads, with three core and
three I/O supply pads on every edge. The four corner cells are placed by the
layout flow and carry no bond pad. Positions count from 00 at the south end of
the west and east edges and at the west end of the north and south edges. The
pad instance of each position is named ``u_pad_<edge>_<position>_<signal>``,
with the edge as ``w``, ``s``, ``e`` or ``n``, a bus bit written as
``dsc_data_3``, and a supply pad named by its rail (``u_pad_w_01_vdd``).

Bond pads are numbered counterclockwise, seen from above, starting at the north
end of the west edge.

.. list-table:: Pad list in bonding order
   :header-rows: 1
   :widths: 10 12 14 30 34

   * - Pin
     - Edge
     - Position
     - Signal
     - Pad cell
   * - 1
     - west
     - 24
     - ``dsc_ready``
     - ``sg13g2_IOPadOut30mA``
   * - 2
     - west
     - 23
     - ``dsc_valid``
     - ``sg13g2_IOPadIn``
   * - 3
     - west
     - 22
     - ``dsc_data[15]``
     - ``sg13g2_IOPadIn``
   * - 4
     - west
     - 21
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 5
     - west
     - 20
     - ``dsc_data[14]``
     - ``sg13g2_IOPadIn``
   * - 6
     - west
     - 19
     - ``dsc_data[13]``
     - ``sg13g2_IOPadIn``
   * - 7
     - west
     - 18
     - ``dsc_data[12]``
     - ``sg13g2_IOPadIn``
   * - 8
     - west
     - 17
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 9
     - west
     - 16
     - ``dsc_data[11]``
     - ``sg13g2_IOPadIn``
   * - 10
     - west
     - 15
     - ``dsc_data[10]``
     - ``sg13g2_IOPadIn``
   * - 11
     - west
     - 14
     - ``dsc_data[9]``
     - ``sg13g2_IOPadIn``
   * - 12
     - west
     - 13
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 13
     - west
     - 12
     - ``dsc_data[8]``
     - ``sg13g2_IOPadIn``
   * - 14
     - west
     - 11
     - ``dsc_data[7]``
     - ``sg13g2_IOPadIn``
   * - 15
     - west
     - 10
     - ``dsc_data[6]``
     - ``sg13g2_IOPadIn``
   * - 16
     - west
     - 09
     - VSS
     - ``sg13g2_IOPadVss``
   * - 17
     - west
     - 08
     - ``dsc_data[5]``
     - ``sg13g2_IOPadIn``
   * - 18
     - west
     - 07
     - ``dsc_data[4]``
     - ``sg13g2_IOPadIn``
   * - 19
     - west
     - 06
     - ``dsc_data[3]``
     - ``sg13g2_IOPadIn``
   * - 20
     - west
     - 05
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 21
     - west
     - 04
     - ``dsc_data[2]``
     - ``sg13g2_IOPadIn``
   * - 22
     - west
     - 03
     - ``dsc_data[1]``
     - ``sg13g2_IOPadIn``
   * - 23
     - west
     - 02
     - ``dsc_data[0]``
     - ``sg13g2_IOPadIn``
   * - 24
     - west
     - 01
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 25
     - west
     - 00
     - ``clk_link``
     - ``sg13g2_IOPadIn``
   * - 26
     - south
     - 00
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 27
     - south
     - 01
     - ``gnt_data[0]``
     - ``sg13g2_IOPadOut30mA``
   * - 28
     - south
     - 02
     - ``gnt_data[1]``
     - ``sg13g2_IOPadOut30mA``
   * - 29
     - south
     - 03
     - ``gnt_data[2]``
     - ``sg13g2_IOPadOut30mA``
   * - 30
     - south
     - 04
     - VSS
     - ``sg13g2_IOPadVss``
   * - 31
     - south
     - 05
     - ``gnt_data[3]``
     - ``sg13g2_IOPadOut30mA``
   * - 32
     - south
     - 06
     - ``gnt_data[4]``
     - ``sg13g2_IOPadOut30mA``
   * - 33
     - south
     - 07
     - ``gnt_data[5]``
     - ``sg13g2_IOPadOut30mA``
   * - 34
     - south
     - 08
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 35
     - south
     - 09
     - ``gnt_data[6]``
     - ``sg13g2_IOPadOut30mA``
   * - 36
     - south
     - 10
     - ``gnt_data[7]``
     - ``sg13g2_IOPadOut30mA``
   * - 37
     - south
     - 11
     - ``gnt_data[8]``
     - ``sg13g2_IOPadOut30mA``
   * - 38
     - south
     - 12
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 39
     - south
     - 13
     - ``gnt_data[9]``
     - ``sg13g2_IOPadOut30mA``
   * - 40
     - south
     - 14
     - ``gnt_data[10]``
     - ``sg13g2_IOPadOut30mA``
   * - 41
     - south
     - 15
     - ``gnt_data[11]``
     - ``sg13g2_IOPadOut30mA``
   * - 42
     - south
     - 16
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 43
     - south
     - 17
     - ``gnt_data[12]``
     - ``sg13g2_IOPadOut30mA``
   * - 44
     - south
     - 18
     - ``gnt_data[13]``
     - ``sg13g2_IOPadOut30mA``
   * - 45
     - south
     - 19
     - ``gnt_data[14]``
     - ``sg13g2_IOPadOut30mA``
   * - 46
     - south
     - 20
     - VSS
     - ``sg13g2_IOPadVss``
   * - 47
     - south
     - 21
     - ``gnt_data[15]``
     - ``sg13g2_IOPadOut30mA``
   * - 48
     - south
     - 22
     - ``gnt_valid``
     - ``sg13g2_IOPadOut30mA``
   * - 49
     - south
     - 23
     - ``gnt_ready``
     - ``sg13g2_IOPadIn``
   * - 50
     - east
     - 00
     - VSS
     - ``sg13g2_IOPadVss``
   * - 51
     - east
     - 01
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 52
     - east
     - 02
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 53
     - east
     - 03
     - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
   * - 54
     - east
     - 04
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
   * - 55
     - east
     - 05
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
   * - 56
     - east
     - 06
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
   * - 57
     - east
     - 07
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
   * - 58
     - east
     - 08
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 59
     - east
     - 09
     - VSS
     - ``sg13g2_IOPadVss``
   * - 60
     - east
     - 10
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 61
     - north
     - 09
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 62
     - north
     - 08
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 63
     - north
     - 07
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 64
     - north
     - 06
     - ``rst_n``
     - ``sg13g2_IOPadIn``
   * - 65
     - north
     - 05
     - VSS
     - ``sg13g2_IOPadVss``
   * - 66
     - north
     - 04
     - ``clk_core``
     - ``sg13g2_IOPadIn``
   * - 67
     - north
     - 03
     - ``scan_en``
     - ``sg13g2_IOPadIn``
   * - 68
     - north
     - 02
     - ``test_mode``
     - ``sg13g2_IOPadIn``
   * - 69
     - north
     - 01
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 70
     - north
     - 00
     - VDD
     - ``sg13g2_IOPadVdd``
