==================
Integration notes
==================

Agadez-TM sits on the switch board next to the FPGA that holds the MACs and
frame memory. The two parts share the board's link clock (``clk_link``,
50 MHz, system-synchronous) and the chip reset (``rst_n``), and they are joined
by the descriptor link (FPGA to part) and the grant link (part to FPGA). A
host reaches the registers over SPI. These notes give what the board, the
FPGA, the host and the tester must provide. The pins, words and registers
are defined in *Agadez-TM interface specification*, the budgets in *Timing
constraints* and the pads in *Pad ring and die*. These notes repeat a limit
only where a board or FPGA rule follows from it.


Supplies and pads
=================

The core runs from VDD and the pad ring from IOVDD, each with its own ground
(VSS, IOVSS). Each edge of the die has three core and three I/O supply pads,
so every rail has six pads (*Pad ring and die*, section "Ring order").

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Rail
     - Nominal
     - Range timed at sign-off
   * - VDD
     - 1.20 V
     - 1.08 V (slow corner, 125 C) to 1.32 V (fast corner, -40 C)
   * - IOVDD
     - 3.3 V
     - 3.0 V (slow corner) to 3.6 V (fast corner)

No order between the two supplies is set by the design, and none has been
checked against the kit's I/O cells. ``rst_n`` must be held low until both
supplies are within range and ``clk_core`` and ``clk_link`` are running.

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

The pad cells have no pull-up or pull-down. The board must pull up the 18
lines that the part receives from the FPGA (``dsc_data[15:0]``, ``dsc_valid``
and ``gnt_ready``) to IOVDD, so that an open line reads 1 at the part during
the interconnect test. The pull-ups must be weak enough for the FPGA to drive
a valid low against them. ``test_mode`` and ``scan_en`` must be tied low on
the board in operation, and ``spi_miso`` is high impedance while ``spi_cs_n``
is high.

The package pins follow the bonding order of *Pad ring and die*, section
"Pad list". Pin 1 is ``dsc_ready`` at the north end of the west edge, and the
numbers run counterclockwise seen from above: pins 1 to 25 on the west edge,
26 to 49 on the south edge, 50 to 60 on the east edge and 61 to 70 on the
north edge, ending at its west end.


Power-up
========

The part starts only from ``rst_n``. Its release starts the interconnect test
in the link domain and a full memory initialization in the core, and the
descriptor link opens when both have ended.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Event
     - Rule or time
   * - 1
     - Supplies up, ``clk_core`` (100 MHz) and ``clk_link`` (50 MHz)
       running, ``rst_n`` low, ``test_mode`` and ``scan_en`` low.
     - ``rst_n`` low for at least 80 ns with both clocks running.
   * - 2
     - ``rst_n`` rises, released synchronously to ``clk_link``.
     - Within the input window of the link inputs, so that the part and the
       FPGA agree on the first ``clk_link`` edge after it (cycle 0).
   * - 3
     - Interconnect test, cycles 4 to 147 of ``clk_link``.
     - 2.96 us. The FPGA walks its lines in steps 18 to 35 (`Interconnect
       test`_).
   * - 4
     - ``STATUS.IXT_DONE`` and ``IRQ_STATUS.IXT_DONE`` set in cycle 148,
       ``IRQ_STATUS.IXT_FAULT`` too if a fault was found. Both links start
       their protocol.
     - The results stay in ``IXT_STUCK0``, ``IXT_STUCK1`` and ``IXT_SHORT``
       until the next ``rst_n``.
   * - 5
     - Memory initialization ends, ``STATUS.INIT_BUSY`` clears and
       ``IRQ_STATUS.INIT_DONE`` is set.
     - 1,042 core cycles (10.42 us) after the core's reset synchronizer
       releases. No flush word follows.
   * - 6
     - ``dsc_ready`` rises.
     - Only after both the test and the initialization have ended.
   * - 7
     - The host writes the VL table over SPI.
     - Every VL is disabled after ``rst_n``, so every frame gets a discard
       with reason 1 until its VL is written.

SPI frames are accepted from the release of ``rst_n``. A VL command given
before the initialization has ended waits with ``VL_CMD.BUSY`` at 1. The host
can read ``STATUS`` to see the test and initialization state, and enable
``IRQ_STATUS.IXT_DONE``, ``IXT_FAULT`` and ``INIT_DONE`` in ``IRQ_ENABLE`` to
be told by ``irq``.

``rst_n`` also resets the FPGA, so both ends of each link start their beat
counts together. The link domain has no other reset, and a reset of one end
alone would put the two ends out of step on the four-beat framing.


Link timing at the pins
=======================

Every link path is timed against the rising edge of ``clk_link`` at the pins,
so ``clk_link`` must reach the part and the FPGA with matched delay. The
budgets below are the specification's (*Agadez-TM interface specification*,
section "Pins and ports").

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Pins
     - Max (ns)
     - Min (ns)
     - Board condition
   * - ``dsc_data[15:0]``, ``dsc_valid``, ``gnt_ready`` (input delay)
     - 13.0
     - 2.0
     - pulled up to IOVDD
   * - ``dsc_ready``, ``gnt_data[15:0]``, ``gnt_valid`` (output delay)
     - 8.0
     - 0.0
     - 8 pF load

The FPGA's outputs must reach the part's pins between 2 and 13 ns after the
``clk_link`` edge there, and the board and the FPGA together may take at most
8 ns of setup before the next edge for the part's outputs. A link output never
changes before the ``clk_link`` edge that follows its launch edge reaches the
pin, so the FPGA's hold requirement at the pins must be 0 ns or less. The
board's load on each link output must not exceed 8 pF.

Run r12 met every link budget at the die's pins in func and mbist mode at
the three corners. The least margins, with the core timed by its own timing
views, are listed under `Figures of the final run`_.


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
beat until it is taken, as the protocol requires. A descriptor word that the
FPGA has started must be finished.

The part samples ``gnt_ready`` at its pin and presents the next beat in the
following cycle. The FPGA can change ``gnt_ready`` in any cycle.

Return words
------------

The FPGA receives one return word for each frame and destination port, as
grant (kind 1), discard (kind 2) or flush (kind 3), in the layout of
*Agadez-TM interface specification*, section "Return word". It must follow
these rules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - FPGA rule
   * - grant
     - Start the frame on the port in bits 18:16, but not before the port's
       previous frame has ended (`Early grants`_).
   * - discard, ``dest`` not 0
     - Count the word against the frame's ``dest`` mask like a grant, and
       transmit nothing on that port. Reasons 3, 4 and 5 give such words.
   * - discard, ``dest`` 0
     - End the frame at once and free its buffer. Reasons 1 and 2 give one
       such word on port 0.
   * - flush
     - End every frame still outstanding and free their buffers.
   * - any word
     - Free a frame's buffer once one word for each port in ``dest`` has
       arrived, or a flush.

At each word boundary the part sends a waiting grant before a waiting
discard, and a word that has started is never interrupted. The grant and
discard FIFOs hold eight words each besides the word being sent, and a full
discard FIFO backs up the descriptor link rather than losing a word.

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

Core resets and flush words
---------------------------

A core reset (``CTRL.CORE_RESET``, and every MBIST) ends with one flush word.
The flush ends every frame that is outstanding at the FPGA when it arrives.
Words that were already in the grant and discard FIFOs when the core reset
began still arrive before the flush, during the part's initialization.
``dsc_ready`` rises 100 to 160 ns after the flush word's last beat has been
accepted. Two core resets in a row can send two flush words. When the second
``CTRL`` write reaches the register file before the first flush word's last
beat has been accepted, ``dsc_ready``, once low for the first core reset,
stays low until after the second flush word. A later second write can find
``dsc_ready`` high for a few link cycles before its own hold arrives, as a
write during traffic does. The power-up initialization after ``rst_n``
ends without a flush word, also when a core reset is written during it.

A pause of the FPGA in the middle of a descriptor word delays the end of a
core reset for as long as the pause lasts.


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
``IXT_STUCK0``, ``IXT_STUCK1`` and ``IXT_SHORT`` by the rules of
*Agadez-TM interface specification*, section "Interconnect test", and sets
``STATUS.IXT_PASS`` when all three are 0. The FPGA should diagnose its own 18
received lines by the same rules, with the steps of the two walks exchanged.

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

The link protocol starts in cycle 148 whether or not a fault was found.


SPI
===

The host uses SPI mode 0 (clock idle low, data changed on the falling edge
and sampled on the rising edge), most significant bit first, at up to
10 MHz. The frames are given in *Agadez-TM interface specification*, section
"SPI frame".

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Host rule
     - Limit
   * - ``spi_cs_n`` and ``spi_mosi`` launched after the falling edge of
       ``spi_sck``
     - valid at the pins at most 40% of the period after it
   * - ``spi_miso`` sampled on the rising edge
     - the part leaves 40% of the period before that edge
   * - ``spi_sck`` while ``spi_cs_n`` is high
     - low
   * - first rising edge after ``spi_cs_n`` falls
     - at least half a period
   * - ``spi_cs_n`` low after the frame's last rising edge
     - at least 50 ns
   * - ``spi_cs_n`` high between frames
     - at least 100 ns

A read returns the value of one core cycle in the turnaround, and the data is
loaded for shifting at rising edge 32 if the core has answered by then, which
leaves eight SPI periods (80 core cycles at 10 MHz). A frame cut short by
``spi_cs_n`` rising does nothing.

``spi_miso`` meets its 40% output budget at the die's pin at every corner,
with 0.38 ns to spare at the slow corner into 8 pF (run r12). A host at
10 MHz may therefore sample it with the full 40% of the period before its
rising edge.

``spi_miso`` is driven only while ``spi_cs_n`` is low. Its release after
``spi_cs_n`` rises is a feedthrough from the ``spi_cs_n`` pad through one
inverter to the tri-state pad's enable, which the constraints leave untimed
(*Timing constraints*, section "Exceptions"). Another device on the same
``spi_miso`` line must not drive it until the part has released it.

.. list-table:: ``spi_cs_n`` rising to ``spi_miso`` released, at the pins
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Time (ns)
     - Source
   * - slow (1.08 V, 125 C)
     - 4.281
     - run r12, ``make spi-release``
   * - typical (1.20 V, 25 C)
     - 2.372
     - run r12, ``make spi-release``
   * - fast (1.32 V, -40 C)
     - 1.522
     - run r12, ``make spi-release``

The times are read flat across both levels with their extracted wiring
(``scripts/spi_release.tcl``), from ``spi_cs_n`` rising at its pin through the
input pad, the core and the tri-state pad's enable to ``spi_miso``, with the
8 pF load on the pad.


Test
====

``test_mode`` and ``scan_en`` select the mode (*Agadez-TM interface
specification*, section "Clocks and modes"). On the board both are tied low,
which is func mode, and MBIST runs in func mode under a register command.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - 1, 1, 1 while the chains shift
   * - ``clk_core``
     - 25 MHz (40 ns), the shift clock of every chain
   * - ``clk_link``, ``spi_sck``
     - held low, because the clock muxes pass ``clk_core``
   * - chains
     - eight, chain *i* in on ``dsc_data[i]`` and out on ``gnt_data[i]``
       (*i* = 0 to 7)
   * - tester budgets
     - inputs 10 ns max and 2 ns min, outputs 10 ns max, against ``clk_core``
   * - chain order
     - ``build/core/reports/scan_chains.txt``, delivered with the core

In test mode the reset synchronizers are bypassed and the clock muxes pass
``clk_core``, so every flop shifts on the one clock. Chain 7 holds the two
lockup latches, where it crosses between clock sources. The own scan shift check
of run r12 shifted 256 random bits through each chain of the final netlist
(801 to 802 cycles a chain) without error. Scan capture is the shift setting
with ``scan_en`` at 0. It is not a timed mode of the constraints, and no
capture pattern has been simulated beyond the testbench's test-mode run.

Memory BIST
-----------

MBIST runs in func mode at the operating clocks (``clk_core`` at 100 MHz, and
``clk_link`` running for the flush word). The host starts it and reads the
results over SPI.

#. Enable ``IRQ_STATUS.MBIST_DONE`` and ``MBIST_FAIL`` in ``IRQ_ENABLE``, if
   ``irq`` is to report the end.
#. Write 1 to ``CTRL.MBIST_START`` (bit 1 of 0x0004). MBIST runs under a held
   core reset, and ``STATUS.MBIST_BUSY`` reads 1.
#. Wait for ``STATUS.MBIST_BUSY`` to clear or for ``irq``. MBIST ends within
   25,000 core cycles (250 us) of the ``CTRL`` write.
#. Read ``STATUS.MBIST_DONE`` and ``MBIST_PASS``, ``MBIST_FAIL`` (one bit for
   each of the seven macros) and ``MBIST_ADDR_m`` (the first failing address
   of macro *m*).
#. Wait for ``STATUS.INIT_BUSY`` to clear. A full initialization and one flush
   word follow every MBIST, as after any core reset.
#. Rewrite the VL table, which the initialization has cleared.

The test is March C- with 10 operations per address over both ports of each
two-port macro. The macro of each result bit is given in *Agadez-TM interface
specification*, section "Memory BIST". The results stay until the next MBIST
or ``rst_n``.

.. list-table:: Result registers of the test procedures
   :header-rows: 1
   :widths: 30 18 52

   * - Register
     - Address
     - Contents
   * - ``STATUS``
     - 0x0008
     - INIT_BUSY, MBIST_BUSY, MBIST_DONE, MBIST_PASS, IXT_DONE, IXT_PASS
   * - ``IRQ_STATUS``
     - 0x0014
     - INIT_DONE, MBIST_DONE, IXT_DONE, IXT_FAULT, MBIST_FAIL
   * - ``IXT_STUCK0``, ``IXT_STUCK1``, ``IXT_SHORT``
     - 0x0030 to 0x0038
     - [17:0] one bit for each received line
   * - ``MBIST_FAIL``
     - 0x0040
     - [6:0] one bit for each macro
   * - ``MBIST_ADDR_m``
     - 0x0044 + 4 *m*
     - [9:0] first failing address of macro *m*


Figures of the final run
========================

The r12 column gives the whole run r12, ``make signoff`` from a clean
checkout of commit e5ef08a, which timed the core by its own timing views; the
r08 column gives the die's run r08 before the SPI channel was closed. The
project's flat timing of both levels in r12 meets every path (+0.369 ns setup
at the slow corner in func mode, +0.036 ns hold at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Least slack at the pins, func mode
     - r08 (slow / typical / fast, ns)
     - r12 (slow / typical / fast, ns)
   * - link input setup (``gnt_ready``)
     - +1.628 / +3.402 / +4.394
     - +1.724 / +3.461 / +4.440
   * - link input hold (``dsc_data[3]`` in r08, ``dsc_data[0]`` in r12)
     - +2.498 / +2.286 / +2.180
     - +2.339 / +2.184 / +2.115
   * - link output setup (``gnt_valid`` in r08, ``dsc_ready`` in r12)
     - +1.891 / +5.619 / +7.614
     - +3.008 / +6.219 / +7.905
   * - link output hold (``gnt_data[1]`` in r08, ``gnt_data[8]`` in r12)
     - +6.091 / +3.558 / +2.331
     - +5.991 / +3.486 / +2.292
   * - ``spi_mosi`` setup
     - +3.024 / +4.525 / +5.359
     - +4.683 / +5.556 / +6.053
   * - ``spi_cs_n`` hold
     - +1.421 / +0.862 / +0.558
     - +1.084 / +0.667 / +0.434
   * - ``spi_miso`` output setup
     - -0.238 / +2.523 / +3.918
     - +0.382 / +2.934 / +4.207

Agadez-TM SP
============

Agadez-TM SP is release 1.2's function with single-port node and bucket
memories on a smaller die (*Agadez-TM design plan*, Agadez-TM SP). It has
release 1.2's pins, pad cells, supplies and their ranges, link and SPI timing
budgets, modes, power-up sequence, interconnect test and MBIST procedure, so
the FPGA and the host need no change. The host tells the parts apart by
``ID``, which reads 0x41475A55 in Agadez-TM SP 1.2 (0x41475A54 in SP 1.1,
0x41475A53 in SP 1.0). A board sees the die and its pad numbers change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Agadez-TM SP
   * - Die
     - 2,808.96 um square
     - 2,627.52 um square
   * - Pads on the west, south, east and north edges
     - 25, 24, 11, 10
     - 24, 24, 12, 10
   * - I/O supply pads on the west, south, east and north edges
     - 3, 3, 3, 3
     - 2, 3, 4, 3
   * - Pins by edge, counterclockwise from pin 1
     - 1 to 25, 26 to 49, 50 to 60, 61 to 70
     - 1 to 24, 25 to 48, 49 to 60, 61 to 70
   * - ``ID``
     - 0x41475A35 (release 1.4; 0x41475A34 in release 1.3)
     - 0x41475A55 (SP 1.2; 0x41475A54 in SP 1.1)

The west row's IOVDD pad between ``dsc_data[2]`` and ``dsc_data[3]`` (pin 20
of release 1.2) moves to the south end of the east row, where it is pin 49.
Every signal pad keeps its edge and its place in the bonding order, and every
core supply pad its edge, with three on each edge as before. Pins 1 to 19 and
50 to 70 keep their numbers and signals. The pads from ``dsc_data[2]`` to
``gnt_ready``, release 1.2's pins 21 to 49, move down by one to pins 20 to 48,
so ``dsc_data[2]`` is pin 20, ``clk_link`` pin 24 and ``gnt_ready`` pin 48. A
package and board made for release 1.2 therefore need their own bond diagram
and pin map for the derivative.

The pads of the west and south rows stand at 83 um, those of the north row at
199 um, all spread between 317 um from the die's corners. On the east edge the
SPI pads and ``irq`` stand 81 um apart, facing the core's pins, and the supply
pads share the rest of the row. The centre of every bond pad is given in the
pad list of the derivative's hand-off package (*Hand-off*, Agadez-TM SP).

In MBIST, ``MBIST_FAIL[2]``, ``[3]`` and ``[6]`` cover the one port of each
single-port memory, which both passes test, and MBIST takes as long as in
release 1.2. In scan capture the derivative's response differs from release
1.2's in a cycle in which the chains have loaded requests on both ports of one
of these memories, so capture patterns must be made for the derivative's own
netlist. Its chain order is delivered with its core.

The run figures in these notes are release 1.0's (runs r08 and r12). In run
r21 the derivative met every link and SPI budget at its die's pins, with a
least setup slack of +0.414 ns at the slow corner and a least hold slack of
+0.448 ns at the fast corner, and its eight scan chains hold 802 to 804 flops.
``make spi-release PART=sp`` on the derivative's layouts of run r20, which r21
rebuilt byte for byte, gave 4.312, 2.376 and 1.512 ns from ``spi_cs_n`` rising
at the pin to ``spi_miso`` released, at the slow, typical and fast corners.
