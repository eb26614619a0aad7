===================================
Agadez-TM interface specification
===================================

Agadez-TM is a deadline-ordered traffic manager for an ARINC 664 Part 7
switch. An FPGA beside it holds the MACs and frame memory of eight 100 Mb/s
ports and sends one 64-bit descriptor for each frame it receives. The part
polices the frame's virtual link (VL), files each accepted frame by deadline
in a calendar of buckets for each destination port, and returns one 64-bit
word for every frame and destination port. The word is a grant when the port
may transmit the frame, or a discard when the frame is dropped. A third kind
of word, the flush, ends every frame still outstanding after a core reset.
The FPGA frees a frame buffer once it holds one word for each port in the
frame's destination mask.

This document gives what is seen at the pins and registers of
``agadez_chip`` and at the ports of ``agadez_core``. The cycle-by-cycle
schedule of the memories is given in *Pipeline and memory phases*, and the
board and FPGA side of the links in *Integration notes*.


Pins and ports
==============

The chip's pins and the core's ports carry the same names. The core has one
port more, ``spi_miso_oe``, which drives the enable of the ``spi_miso`` pad.
Link timing is given at the pins against the rising edge of ``clk_link``, with
an 8 pF board load on every link output. ``spi_miso`` and ``irq`` are timed
into the same 8 pF. The SPI input and output delays are 40% of the
``spi_sck`` period. In mode 0 the host launches ``spi_cs_n`` and
``spi_mosi`` on the falling edge, so their input delays count from that edge,
and it samples ``spi_miso`` on the rising edge. The part therefore has the
remaining 10% of the period on each of these half-cycle paths, less the 3%
setup uncertainty, so 7 ns at 10 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 10 58

   * - Port
     - Dir
     - Edge
     - Clock
     - Timing at the pin and use
   * - ``clk_core``
     - in
     - north
     - own
     - Core clock, 100 MHz in func and mbist modes, 25 MHz in shift mode.
   * - ``clk_link``
     - in
     - west
     - own
     - Link clock, 50 MHz, the board's system-synchronous clock.
   * - ``spi_sck``
     - in
     - east
     - own
     - SPI clock, up to 10 MHz, low while ``spi_cs_n`` is high.
   * - ``rst_n``
     - in
     - north
     - async
     - Chip reset, active low. Asserted asynchronously, released through a
       synchronizer in each clocked domain.
   * - ``test_mode``
     - in
     - north
     - static
     - 1 in shift mode, 0 otherwise. Static within a mode.
   * - ``scan_en``
     - in
     - north
     - ``clk_core``
     - Scan shift enable. 0 in func and mbist modes.
   * - ``dsc_data[15:0]``
     - in
     - west
     - ``clk_link``
     - Descriptor beat. Input delay 13 ns max, 2 ns min. In shift mode
       ``dsc_data[7:0]`` are the scan inputs.
   * - ``dsc_valid``
     - in
     - west
     - ``clk_link``
     - Descriptor beat valid. Input delay 13 ns max, 2 ns min.
   * - ``dsc_ready``
     - out
     - west
     - ``clk_link``
     - Descriptor beat ready. Output delay 8 ns, 8 pF.
   * - ``gnt_data[15:0]``
     - out
     - south
     - ``clk_link``
     - Return word beat. Output delay 8 ns, 8 pF. In shift mode
       ``gnt_data[7:0]`` are the scan outputs.
   * - ``gnt_valid``
     - out
     - south
     - ``clk_link``
     - Return beat valid. Output delay 8 ns, 8 pF.
   * - ``gnt_ready``
     - in
     - south
     - ``clk_link``
     - Return beat ready. Input delay 13 ns max, 2 ns min.
   * - ``spi_cs_n``
     - in
     - east
     - ``spi_sck``
     - Chip select, active low. Input delay 40% of the period after the
       falling edge. Its rising edge clears the SPI frame logic
       asynchronously (see `Resets`_).
   * - ``spi_mosi``
     - in
     - east
     - ``spi_sck``
     - Serial data in, sampled on the rising edge. Input delay 40% of the
       period after the falling edge.
   * - ``spi_miso``
     - out
     - east
     - ``spi_sck``
     - Serial data out, changed on the falling edge. Output delay 40% of the
       period. Driven only while ``spi_cs_n`` is low, high impedance
       otherwise.
   * - ``irq``
     - out
     - east
     - async
     - Interrupt, a level from ``clk_core`` flops, active high. No timing
       relation to any clock.
   * - ``spi_miso_oe``
     - out
     - core only
     - async
     - Pad enable of ``spi_miso``, equal to the inverse of ``spi_cs_n``.

The minimum output delay of the link outputs (the FPGA's hold requirement) is
not stated by the board. The constraints take it as 0 ns, so a link output
never changes before the ``clk_link`` edge that follows its launch edge
reaches the pin. In shift mode every pin other than the clocks and the static
pins has an input delay of 10 ns max and 2 ns min and an output delay of
10 ns max against the 25 MHz ``clk_core`` (40 ns), a quarter of the period
each way.

The ring has 46 signal pads and 24 supply pads (six each of VDD, VSS, IOVDD
and IOVSS), three core and three I/O supply pads on each edge.


Clocks and modes
================

The three clocks are asynchronous to each other. One core cycle (10 ns) is
one bit time on a 100 Mb/s port. There are no divided or generated clocks.
The microsecond time base and all slower timing are enables in the
``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - func
     - 0
     - 0
     - Normal operation on all three clocks.
   * - shift
     - 1
     - 1
     - Eight scan chains shift at 25 MHz on ``clk_core``. Chain *i* enters
       on ``dsc_data[i]`` and leaves on ``gnt_data[i]`` (*i* = 0 to 7). Clock
       muxes at the roots of the ``clk_link`` and ``spi_sck`` trees select
       ``clk_core``, and the reset synchronizers are bypassed.
   * - mbist
     - 0
     - 0
     - The BIST controller tests the seven memories at 100 MHz. It is started
       by ``CTRL.MBIST_START`` (see `Memory BIST`_).

Scan capture is the shift setting with ``scan_en`` at 0.


Link protocol
=============

Each link moves one 64-bit word as four 16-bit beats on ``clk_link``. Beat 0
carries bits 15:0 and is sent first, beat 3 carries bits 63:48. A beat is
transferred on a rising edge of ``clk_link`` at which valid and ready are both
high. Once valid is high, the sender holds valid and the beat's data unchanged
until the beat is transferred. Ready may change in any cycle. Both ends count
beats from the release of ``rst_n`` and never resynchronize, so the four-beat
framing is kept by the common chip and FPGA reset alone.

With words waiting and the receiver ready, the part sends a beat in every
``clk_link`` cycle, and it accepts a descriptor beat in every cycle while its
descriptor FIFO has room. ``gnt_valid`` stays high through the four beats of a
word unless ``gnt_ready`` holds it. ``dsc_ready`` can be low in any cycle, but
once a core reset has been requested the part still accepts the rest of a word
already started. The FPGA must therefore finish every descriptor word that it
has started.

``dsc_ready`` is low during ``rst_n``, the interconnect test, memory
initialization and a core reset. ``gnt_valid`` is held low only during
``rst_n`` and the interconnect test, so words already in the grant and discard
FIFOs are still sent during a core reset and its initialization. The test's
own walk on these lines is the exception (see `Interconnect test`_).


Words
=====

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - handle
     - The FPGA's frame buffer identifier, returned unchanged.
   * - 25:16
     - vl
     - Virtual link index, 0 to 1023.
   * - 31:26
     - zero
     -
   * - 42:32
     - length
     - Frame length in bytes, 0 to 2047.
   * - 63:43
     - zero
     -

The zero fields are ignored by the part.

Return word
-----------

Every grant, discard and flush word has this layout.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - handle
     - The descriptor's handle.
   * - 18:16
     - port
     - The destination port that this word answers, 0 to 7.
   * - 19
     - zero
     -
   * - 23:20
     - reason
     - Discard reason (table below), 0 in a grant.
   * - 29:24
     - zero
     -
   * - 31:30
     - kind
     - 1 grant, 2 discard, 3 flush. The value 0 is never sent.
   * - 41:32
     - vl
     - The descriptor's VL.
   * - 47:42
     - zero
     -
   * - 55:48
     - dest
     - The frame's full destination port mask, or 0 when the word ends the
       frame at once.
   * - 63:56
     - zero
     -

The FPGA frees a frame once it holds one word for each port set in ``dest``.
A word with ``dest`` equal to 0 ends the frame by itself. A flush word has
kind 3 and every other field 0 (``0x00000000_C0000000``, sent as the beats
``0x0000``, ``0xC000``, ``0x0000``, ``0x0000``).

Discard reasons
---------------

The checks are made once, in the first slot of a frame, in the order of the
table, and the first that fails gives the reason. A frame that fails policing
still takes one admission slot for each destination port, as an accepted
frame does.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Reason
     - Case
     - Words returned
   * - 1
     - VL disabled
     - One word, port 0, ``dest`` 0.
   * - 2
     - VL enabled with an empty port mask
     - One word, port 0, ``dest`` 0.
   * - 3
     - length outside [min, max] of the VL
     - One word for each destination port, in port order, ``dest`` = mask.
   * - 4
     - nonconforming (credit below BAG)
     - One word for each destination port, in port order, ``dest`` = mask.
   * - 5
     - no free node for a slot
     - One word for that slot's port, ``dest`` = mask. The other slots of a
       multicast go on.

Every other slot of an accepted frame ends in one grant, or in the flush of
a later core reset.


Admission
=========

A descriptor leaves the descriptor FIFO into admission and is stamped with the
current time-base value (the arrival time). A multicast descriptor takes one
admission slot for each port set in its VL's mask, in ascending port order,
and each slot takes one node. The descriptor leaves the FIFO at its first
slot, and the remaining slots follow from the admission register. All slots of
a frame share the first slot's policing verdict, arrival time and deadline.
Admission starts a slot (and takes the descriptor from the FIFO at its first
slot) only when the discard FIFO has room for the slot's word, so a full
discard FIFO backs up the descriptor link and never stalls a slot in progress
or loses a word.

Time base
---------

The time base counts ticks of ``PRESCALE`` core cycles (a value of 0 or 1
means one tick every cycle). At the reset value of 100 a tick is one
microsecond at 100 MHz, and every figure below that is given in microseconds
is in ticks. Runs that exercise BAGs of milliseconds lower ``PRESCALE`` to
compress time.

Conformance
-----------

Each VL has a credit account in microseconds and a 14-bit timestamp (the time
base modulo 16384). For a frame arriving at time *t*::

   BAG     = 2^k * 1000                     (k = 0 to 7, so 1 ms to 128 ms)
   elapsed = (t - stamp) mod 16384
   credit  = min(account + elapsed, BAG + jitter)
   conform = enabled and mask != 0 and min <= length <= max and credit >= BAG

A conforming frame stores ``credit - BAG``, otherwise ``credit`` is stored.
Both store *t* as the new stamp. The limits are inclusive. The jitter
allowance is 0 to 16383 us, so the cap is at most 144,383 us. After
initialization every account holds the field's maximum (2^18 - 1) with the
current stamp, so the first frame of a VL always conforms.

A sweep refreshes one VL in every 8-cycle frame, in ascending VL order, and
visits every VL once in 8,192 core cycles. It adds the elapsed time to the
account, saturating at 2^18 - 1, and writes as the new stamp the same time
from which it computed the elapsed time, so no tick is lost although the write
follows the read by one 8-cycle frame. The cap is applied only at admission.
Because the saturation value lies above every cap, the sweep never changes a
verdict. It keeps every stamp at most about 8,204 ticks old when it is read,
at any ``PRESCALE`` (8,192 between visits plus the delayed write), inside the
16,384-tick wrap.

Deadlines and buckets
---------------------

A frame's deadline is its arrival time plus the VL's latency budget (0 to
65,535 us). Each port has 128 buckets, each 2^g us wide, where g is
``GRANULARITY`` (reset value 6, so 64 us buckets and a horizon of 8.192 ms).
A deadline falls in the bucket ``deadline >> g``, and its memory entry is
``{port, bucket mod 128}``.

Each port has an origin bucket. The origin follows the current bucket
(``time >> g``) but never moves past a non-empty bucket of its port, so a
frame whose deadline has passed is still found first. A slot is filed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Deadline bucket *d*, origin *o*
     - Filed in
     - Counted as
   * - *d* < *o* (late)
     - *o*
     - ``EV_LATE``
   * - *o* <= *d* < *o* + 128
     - *d*
     -
   * - *d* >= *o* + 128 (past the horizon)
     - *o* + 127
     - ``EV_HORIZON``

Bucket numbers, the origin and the current bucket are absolute 20-bit
values, which wrap every 2^20 buckets (67.1 s at the reset values). Every
comparison between them takes their 20-bit difference as a signed number, so
*d* < *o* means that *d* - *o* is negative, and the order holds across the
wrap.

The order therefore holds only while a port's origin lags the current bucket
by less than 2^19 buckets minus the longest latency budget in buckets. That is
4.59 ms at ``PRESCALE`` 1 and ``GRANULARITY`` 0 with a budget of 65,535 ticks,
and 33.5 s at the reset values. The origin lags only while the port's earliest
frame waits for its grant, so this bounds how long the grant link may stop a
port (``gnt_ready`` low). Beyond it the order of that port's grants is not
specified, but every frame still gets exactly one word, and the origin
rejoins the current bucket when the port's queue empties.

A port grants from its earliest non-empty bucket, searched from the origin
upward and wrapping once. Within a bucket, frames are granted in arrival
order. The cycle in which the origin moves is given in *Pipeline and memory
phases*. ``GRANULARITY`` should be changed only while no frame is queued
(``STATUS.NODES_FREE`` = 1024). If it is changed with frames queued, every
frame still gets exactly one word, but its order against frames filed later
is not specified.


Grants
======

Each port has a timer. A port is busy for (length + 20) x 8 core cycles from
the cycle in which its grant enters the grant FIFO, and is idle otherwise.
The timers are cleared only by ``rst_n``. A core reset, its initialization
and MBIST leave them counting, so a port whose grant entered the grant FIFO
before a core reset is not granted again until that grant's time has run out.
A grant still outside the FIFO when the core reset begins starts no timer.
When a port is idle and has a frame queued, its grant for the earliest frame
enters the grant FIFO within 10 core cycles. This holds from the cycle in
which the port goes idle, and for a port already idle, from the cycle in which
the frame's bucket bit is set. If all eight ports go idle in one cycle, the
eighth grant enters the FIFO in the ninth cycle. When the grant FIFO is full
(``gnt_ready`` held low by the FPGA), a grant waits, and its port's timer
starts when it enters. A port is therefore granted at most once in every
(length + 20) x 8 core cycles, which is 160 cycles for the shortest frame
(length 0). Ports are granted in turn, beginning after the port granted last
(port 0 after ``rst_n`` or a core reset), so however slowly the grant FIFO
drains, an idle port with a frame queued is passed over by at most seven
grants of other ports.

The grant FIFO and the discard FIFO are separate, each eight words deep. At
every word boundary the link sends a waiting grant before a waiting discard,
and a word that has started is never interrupted. The flush word goes through
the discard FIFO. The word being sent has left its FIFO, so while
``gnt_ready`` is low nine words of the kind being sent can wait, and eight of
the other.

Throughput and latency
======================

At the links' full rate (four beats at 50 MHz, 8 core cycles a word) the part
admits one unicast descriptor every 8 core cycles, and the grant link carries
one return word (grant, discard or flush) every 8 core cycles. A multicast
descriptor with *n* destination ports takes *n* slots, 8 *n* cycles. The
grants themselves are bounded by the port timers (`Grants`_), so eight ports
receive at most eight grants in 160 cycles, or one in 84 cycles on average
with 64-byte frames. The rest of a saturated link's words are discards.
Admission waits only while the discard FIFO is full, so the descriptor rate
falls below one in 8 cycles only while grants and discards together keep the
grant link busy. The workload run of the testbench measures the two link
rates as ``FIGURE dsc_cycles`` (core cycles per descriptor accepted) and
``FIGURE gnt_cycles`` (core cycles per word sent on the grant link).

Two latencies are bounded, and checked by assertions in the RTL:

* admission, from a descriptor (or a multicast slot) leaving the FIFO to its
  bucket bit being set: at most 12 core cycles,
* grant, from a port going idle to its grant entering the grant FIFO: at most
  10 core cycles.

The phase table in *Pipeline and memory phases* shows how both are met.

The crossings between the clocks give the latencies below. Each runs from the
clock edge of the first event to the edge of the receiving clock at which the
second is registered. The receiving clock's phase gives the spread, and the
greatest figure allows for the 10 ns bound on a crossing path and for a
synchronizer that resolves one cycle late. Figures in ns depend on both
clocks or on that bound. They are counted from the register and synchronizer
stages of the RTL, and a greatest figure may hold some margin over that
count. None is measured in a run.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - From
     - To
     - Least
     - Greatest
   * - Rising edge 56 of ``spi_sck`` in a write, 24 in a read
     - End of the register access (the core cycle in which the command is
       decoded)
     - 3 core cycles
     - 6 core cycles
   * - Last beat of a descriptor accepted, admission idle
     - End of its admission cycle 0, in which it leaves the FIFO
     - 4 core cycles
     - 26 core cycles
   * - Return word entering its FIFO, grant link idle
     - Its first beat on ``gnt_data``
     - 40 ns
     - 140 ns
   * - End of the register access of a ``CTRL`` write, between descriptor
       words
     - ``dsc_ready`` low
     - 70 ns
     - 12 link cycles
   * - Start of ``clk_link`` cycle 148
     - ``STATUS.IXT_DONE`` reads 1
     - 1 core cycle
     - 8 core cycles
   * - Last beat of a flush word accepted, no core reset in progress
     - ``dsc_ready`` high
     - 100 ns
     - 160 ns


Registers
=========

The register file is reached over SPI with a 16-bit byte address and 32-bit
data. Registers are word aligned. An address that maps to no register,
including one whose two low bits are not zero, reads 0 and ignores writes.
Writes to read-only registers and to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x41475A35, SP 0x41475A55
     - Constant, which tells the parts and revisions apart: 0x41475A35 in
       release 1.4, 0x41475A34 in release 1.3, 0x41475A33 in release 1.2,
       0x41475A32 in release 1.1, 0x41475A31 in release 1.0, 0x41475A55 in
       Agadez-TM SP 1.2, 0x41475A54 in SP 1.1 and 0x41475A53 in SP 1.0 (see
       `Revisions`_).
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Core reset and MBIST start (table below).
   * - 0x0008
     - ``STATUS``
     - RO
     - see below
     - Initialization, MBIST and interconnect test state, free nodes.
   * - 0x000C
     - ``PRESCALE``
     - RW
     - 100
     - [7:0] core cycles per time-base tick. 0 and 1 mean every cycle. A
       new value applies from the end of the tick in progress, 0 and 1 at
       once.
   * - 0x0010
     - ``GRANULARITY``
     - RW
     - 6
     - [3:0] g, bucket width 2^g us.
   * - 0x0014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Interrupt events (table below). Writing 1 to a bit clears it.
   * - 0x0018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``.
   * - 0x0020
     - ``VL_INDEX``
     - RW
     - 0
     - [9:0] VL entry for ``VL_CMD``.
   * - 0x0024
     - ``VL_DATA_LO``
     - RW
     - 0
     - VL entry bits 31:0.
   * - 0x0028
     - ``VL_DATA_HI``
     - RW
     - 0
     - VL entry bits 63:32.
   * - 0x002C
     - ``VL_CMD``
     - RW
     - 0
     - Write 1 writes ``{VL_DATA_HI, VL_DATA_LO}`` to entry ``VL_INDEX``.
       Write 2 reads entry ``VL_INDEX`` into ``VL_DATA_HI`` and
       ``VL_DATA_LO``. Other values are ignored. Reads [0] BUSY.
   * - 0x0030
     - ``IXT_STUCK0``
     - RO
     - 0
     - [17:0] received line stuck at 0.
   * - 0x0034
     - ``IXT_STUCK1``
     - RO
     - 0
     - [17:0] received line stuck at 1 or open (read 1 through the board
       pull-up).
   * - 0x0038
     - ``IXT_SHORT``
     - RO
     - 0
     - [17:0] received line shorted to another line.
   * - 0x0040
     - ``MBIST_FAIL``
     - RO
     - 0
     - [6:0] one bit per macro, failed in the last MBIST.
   * - 0x0044 + 4 *m*
     - ``MBIST_ADDR_m``
     - RO
     - 0
     - [9:0] first failing address of macro *m* (*m* = 0 to 6).
   * - 0x0100 + 4 *i*
     - ``COUNT_i``
     - RW
     - 0
     - 32-bit saturating count of event *i* (*i* = 0 to 17). Writing 0
       clears it, other values are ignored.

Unlisted fields read 0.

.. list-table:: ``CTRL`` and ``STATUS``
   :header-rows: 1
   :widths: 16 8 20 56

   * - Register
     - Bit
     - Field
     - Meaning
   * - ``CTRL``
     - 0
     - CORE_RESET
     - Write 1 to start a core reset. Reads 1 from the write until the cycle
       in which the flush word that ends the core reset enters the discard
       FIFO, or for one written during the power-up initialization until
       that initialization ends (see `Core reset`_). A write of MBIST_START
       alone leaves it at 0.
   * - ``CTRL``
     - 1
     - MBIST_START
     - Write 1 to start MBIST under a held core reset, followed by a full
       initialization. Reads 1 until MBIST ends.
   * - ``STATUS``
     - 0
     - INIT_BUSY
     - Memory initialization in progress. 1 from ``rst_n`` until the
       power-up initialization ends, and from the start of a later core
       reset or MBIST until the cycle in which its flush word enters the
       discard FIFO.
   * - ``STATUS``
     - 1
     - MBIST_BUSY
     - MBIST in progress.
   * - ``STATUS``
     - 2
     - MBIST_DONE
     - An MBIST has completed since ``rst_n``.
   * - ``STATUS``
     - 3
     - MBIST_PASS
     - The last MBIST found no fault. Valid when MBIST_DONE is 1 and
       MBIST_BUSY is 0. It reads 0 from the start of a later MBIST until that
       MBIST ends, while MBIST_DONE stays 1.
   * - ``STATUS``
     - 4
     - IXT_DONE
     - The interconnect test has finished.
   * - ``STATUS``
     - 5
     - IXT_PASS
     - The interconnect test found no fault. Valid when IXT_DONE is 1.
   * - ``STATUS``
     - 26:16
     - NODES_FREE
     - Nodes not holding a queued frame, 1024 when nothing is queued. A
       granted frame's node counts again once its unlink has returned it, at
       most 124 core cycles after the grant enters the grant FIFO. Not
       specified while INIT_BUSY is 1.

A write of 1 to either bit while a core reset or MBIST is in progress
restarts the core reset (see `Core reset`_). MBIST_START written during a
core reset adds an MBIST to it, and starts no second MBIST while one is
running, though it restarts the hold like any write. A write with both bits
set starts MBIST, which includes a core reset.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE``
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Event
     - Set when
   * - 0
     - INIT_DONE
     - The power-up initialization ends, or the flush word of a core reset or
       MBIST enters the discard FIFO.
   * - 1
     - MBIST_DONE
     - MBIST ends.
   * - 2
     - IXT_DONE
     - The interconnect test ends.
   * - 3
     - IXT_FAULT
     - The interconnect test ends with a fault.
   * - 4
     - MBIST_FAIL
     - MBIST ends with a fault.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, a level. When an event and a
write that clears its bit fall in the same core cycle, the bit stays set.

VL table entry
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - enable
     - 1 forwards the VL's frames.
   * - 8:1
     - port mask
     - Destination ports, bit *p* for port *p*.
   * - 11:9
     - BAG exponent k
     - BAG = 2^k ms.
   * - 25:12
     - jitter
     - Jitter allowance in us.
   * - 41:26
     - latency budget
     - Added to the arrival time to give the deadline, in us.
   * - 52:42
     - max length
     - Largest accepted length in bytes.
   * - 63:53
     - min length
     - Smallest accepted length in bytes.

Initialization writes every entry as 0, so a VL forwards nothing until the
host has written it. Writing an entry does not change the VL's credit.

A VL command sets BUSY, is carried out in the register phase of the next
8-cycle frame, and clears BUSY within 16 core cycles of its arrival in the
core. A command given during a core reset, MBIST or the memory writes of an
initialization waits, with BUSY at 1, and is carried out when they end. While BUSY
is 1, writes to ``VL_INDEX``, ``VL_DATA_LO``, ``VL_DATA_HI`` and ``VL_CMD``
are ignored, so a command always uses the index and data written before it.
A read command leaves the entry in ``VL_DATA_HI`` and ``VL_DATA_LO``.

Counters
--------

Each counter is 32 bits wide, counts one event strobe, and stops at
0xFFFFFFFF. Writing 0 clears it. Counters are cleared by ``rst_n`` and keep
their values through a core reset and MBIST. A frame dropped by policing
(reasons 1 to 4) is counted once, however many words it returns, while
``EV_ADMIT``, ``EV_DROP_NO_NODE``, ``EV_LATE`` and ``EV_HORIZON`` count
slots.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - *i*
     - Address
     - Event
     - Counted once for each
   * - 0
     - 0x0100
     - ``EV_DESC``
     - descriptor taken from the descriptor FIFO into admission.
   * - 1
     - 0x0104
     - ``EV_ADMIT``
     - slot filed in a bucket.
   * - 2
     - 0x0108
     - ``EV_DROP_DISABLED``
     - frame dropped with reason 1.
   * - 3
     - 0x010C
     - ``EV_DROP_NO_PORT``
     - frame dropped with reason 2.
   * - 4
     - 0x0110
     - ``EV_DROP_LENGTH``
     - frame dropped with reason 3.
   * - 5
     - 0x0114
     - ``EV_DROP_CREDIT``
     - frame dropped with reason 4.
   * - 6
     - 0x0118
     - ``EV_DROP_NO_NODE``
     - slot discarded with reason 5.
   * - 7
     - 0x011C
     - ``EV_LATE``
     - slot filed in the origin bucket because its deadline had passed.
   * - 8
     - 0x0120
     - ``EV_HORIZON``
     - slot filed in the last bucket because its deadline lay past the
       horizon.
   * - 9
     - 0x0124
     - ``EV_FLUSH``
     - flush word entering the discard FIFO.
   * - 10 + *p*
     - 0x0128 + 4 *p*
     - ``EV_GRANT0`` + *p*
     - grant of port *p* entering the grant FIFO (*p* = 0 to 7).

Descriptors dropped from the descriptor FIFO by a core reset are not counted.


SPI frame
=========

SPI runs in mode 0 (clock idle low, data sampled on the rising edge and
changed on the falling edge), most significant bit first, with ``spi_cs_n``
low for the whole frame.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame
     - Rising edges
     - Content
   * - write
     - 1 to 8
     - opcode 0x02
   * -
     - 9 to 24
     - address [15:0]
   * -
     - 25 to 56
     - data [31:0] on ``spi_mosi``
   * - read
     - 1 to 8
     - opcode 0x03
   * -
     - 9 to 24
     - address [15:0]
   * -
     - 25 to 32
     - turnaround, ``spi_mosi`` ignored
   * -
     - 33 to 64
     - data [31:0] on ``spi_miso``

The host samples read data bit 31 on rising edge 33 and bit 0 on rising
edge 64. The part drives each data bit from the falling edge before the
rising edge on which it is sampled. ``spi_miso`` is 0 at every other time
that ``spi_cs_n`` is low. The request level is raised at rising edge 56 for a
write and at rising edge 24 for a read, and crosses into ``clk_core``. The
core answers with an acknowledge level once it has carried out the access,
and drops it after the request level has fallen. The read data is loaded for
shifting at rising edge 32 if the acknowledge level has arrived by then,
which leaves eight SPI periods for the read (80 core cycles at 10 MHz). A
read returns the register's value in one core cycle of that window.

A frame with any other opcode is ignored and ``spi_miso`` stays 0. A frame cut
short by ``spi_cs_n`` rising early does nothing. Rising edges after the last
bit of a frame and before ``spi_cs_n`` rises are ignored. ``spi_cs_n`` clears
the request level, so it must stay low for at least 50 ns after the frame's
last rising edge to let the core see the request. Between
frames ``spi_cs_n`` must stay high for at least 100 ns, and the first rising
edge of ``spi_sck`` must follow the falling edge of ``spi_cs_n`` by at least
half a period.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - Every flop in all three domains: link units, FIFOs, core, register
       file, counters, SPI.
     - 80 ns, with ``clk_core`` and ``clk_link`` running.
   * - core reset
     - ``CTRL.CORE_RESET``, and MBIST
     - Admission, queues, bitmaps, head-of-line registers, free list,
       credit state, and the descriptors waiting in the descriptor FIFO.
     - Self-timed (below).
   * - SPI frame reset
     - ``spi_cs_n`` high
     - The SPI shift registers and bit count, the request level flop and the
       acknowledge synchronizer.
     - 100 ns.

Chip reset
----------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each of ``clk_core`` and ``clk_link``. Its minimum low time is
two ``clk_link`` cycles plus the synchronizer's two stages, four cycles of
20 ns, so 80 ns. The board resets the FPGA with the same signal, so the two
ends of each link start their beat counts together and no flush word is sent.
After the release the link domain runs the interconnect test and the core runs
a full memory initialization. ``dsc_ready`` rises only when both have ended.
SPI frames are accepted from the release on, and a VL command waits for the
initialization.

Core reset
----------

A core reset leaves the register file, the counters, the VL table, the FIFOs
and the port timers untouched, and the link domain keeps running. It proceeds
in this order:

#. Admission stops at once, and a slot in progress is abandoned. A word that
   entered the grant or discard FIFO before the core reset began is still
   sent, and no other word of the frames in the core is.
#. The part finishes receiving a descriptor word in progress and drops it in
   the link domain, without writing it into the descriptor FIFO. It then
   holds ``dsc_ready`` low and reports the link as held two ``clk_link``
   cycles without a beat in flight after its last write into the FIFO.
#. Every descriptor waiting in the descriptor FIFO is dropped without a word.
   The FIFO is drained from the start of the core reset until the flush word
   is loaded, so a word written just before the hold took effect is dropped
   too. The flush covers them.
#. The free list and the credit state are initialized (`Memory
   initialization`_).
#. Once the receiver holds the link and the descriptor FIFO is empty, one
   flush word enters the discard FIFO behind every older discard, and the
   hold is released. Grants go first in any case, so the flush follows every
   older return word. ``STATUS.INIT_BUSY``, and ``CTRL.CORE_RESET`` after a
   write of bit 0, read 1 until this cycle, in which
   ``IRQ_STATUS.INIT_DONE`` is set. The core reset ends in this cycle.
#. Once the flush word's last beat has been accepted by the FPGA, the
   receiver reports it to the core, and ``dsc_ready`` rises again when the
   core has answered (100 to 160 ns after that beat, see `Throughput and
   latency`_). The core answers only while no core reset is in progress, so
   a core reset whose ``CTRL`` write reaches the register file before that
   beat is accepted keeps ``dsc_ready`` low until its own flush word has
   been accepted and answered in the same way. A write that comes later can
   find ``dsc_ready`` high for a few link cycles before its hold reaches the
   receiver, as during traffic.

The register file holds the reset for 64 core cycles (640 ns) after the
``CTRL`` write, longer than two ``clk_link`` cycles plus the synchronizer
depth, and the flush waits for the hold of step 2, so no transfer is accepted
while the logic behind it is in reset. The length is set by the part, not by
the host. Note that a descriptor word that the FPGA pauses in mid-transfer
delays the hold of step 2, and with it the flush and the end of the core
reset, for as long as the pause lasts. Every frame is either answered or
flushed, never both, and no frame accepted after a flush is answered before
that flush has left the part.

A core reset or MBIST written during the power-up initialization restarts
that initialization and ends with it, without a flush word. The link has not
yet opened then, so no frame can be outstanding. A write that reaches the
register file in the last two core cycles before ``STATUS.INIT_BUSY`` falls
comes too late for that and starts a core reset of its own, with a flush word,
so the FPGA must take a flush word at any time after the power-up
initialization.

A second core reset written before the first has ended restarts the 64-cycle
hold and the initialization, and one flush word ends both. The boundary is a
core cycle. A ``CTRL`` write reaches the register file in the core cycle in
which its command is decoded, and one that does so four or more core cycles
before the first flush word enters the discard FIFO joins the first core
reset. A later write, including one in the last three of those cycles, starts
a core reset of its own, and the part sends two flush words, the first
reset's and then the second's, even if the first has not yet left the part.
When the second write reaches the register file before the first flush
word's last beat has been accepted, ``dsc_ready``, once low for the first
core reset, stays low until it rises after the second flush word (step 6). Between the two,
``STATUS.INIT_BUSY`` can read 0 for up to two core cycles, and
``IRQ_STATUS.INIT_DONE`` is set for the first flush word only when the second
write came in the last cycle before it. ``CTRL.CORE_RESET`` reads 1 from each
write of bit 0 until the flush word of the core reset that the write started
or joined enters the discard FIFO.

The host cannot see that cycle, so a write made while a core reset, an MBIST
or the initialization after either is in progress can give one or two flush
words, and the FPGA must take either. A write made after both
``CTRL`` and ``STATUS.INIT_BUSY`` have been read as 0 always gets a flush word
of its own. The hold is a
four-phase handshake. The core raises it again only after it has seen the
receiver drop its held signal for the previous hold, so the receiver sees
every hold. A core reset written just after another has ended therefore waits
for the receiver to drop held, then holds the link and sends its own flush.
The receiver counts one flush word for each hold after the first one after
``rst_n``, and ``dsc_ready`` rises only after the last beat of the last
counted flush has been accepted, the hold has been released and the core has
answered the receiver's report of that beat.

SPI frame reset
---------------

``spi_cs_n`` high clears the SPI frame logic asynchronously, including the
request level, and abandons a frame in progress. It must be high for at least 100 ns between frames.

Memory initialization
---------------------

No admission, sweep or VL command runs during initialization, so it does not
follow the phases of the 8-cycle frame. It writes entry *n* of every memory
that it rebuilds in the same core cycle, for *n* = 0 to 1023. Two idle cycles
come first, for the memory enables after a change of the BIST enable, and 16
cycles follow for the first free-node prefetch, so an initialization takes
1,042 core cycles (10.42 us at 100 MHz).

After ``rst_n``, ``STATUS.INIT_BUSY`` clears 1,042 cycles after the core's
reset synchronizer releases, or 1,042 cycles after the end of the 64-cycle
hold of a core reset written during that time. After any other core reset or
MBIST it clears when the flush word enters the discard FIFO. That is 1,043
cycles after the 64-cycle hold ends at the earliest, and later if the
receiver's hold (delayed by a paused descriptor word), the drain of the
descriptor FIFO or a full discard FIFO delays the flush.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - Memories rebuilt
   * - ``rst_n``, MBIST
     - VL table (every entry 0, disabled), free list (every node free),
       credit (every account full, current stamp).
   * - core reset
     - Free list and credit.


Interconnect test
=================

After the release of ``rst_n``, and only then, the link domain tests the 36
link lines before the link protocol starts. The test applies the first step of
the algorithm in "Fast diagnosis algorithm for interconnect faults on system
buses" (section 3), a walking one from the single driver of each net, and
diagnoses each received line by the conclusions of its section 2.2 under the
wired-OR short and weak stuck-at-1 open models. The board pulls up the 18
lines that the part receives.

The part walks first over the 18 lines that it drives, then the FPGA walks
over the 18 lines that it drives. Each step lasts four ``clk_link`` cycles and
is sampled in the third. Both ends sample all their inputs at every step of
both walks. Counted from the first ``clk_link`` edge after ``rst_n`` rises,
four idle cycles come first and the 36 steps fill cycles 4 to 147 (2.96 us in
all). ``IXT_DONE`` is set and the link protocol starts in cycle 148, whether or
not the test found a fault. The step table for the FPGA is in *Integration
notes*.

.. list-table:: Line order in the test registers
   :header-rows: 1
   :widths: 20 40 40

   * - Bit
     - Received line
     - Driven line
   * - 15:0
     - ``dsc_data[15:0]``
     - ``gnt_data[15:0]``
   * - 16
     - ``dsc_valid``
     - ``gnt_valid``
   * - 17
     - ``gnt_ready``
     - ``dsc_ready``

A received line *j* should read 1 only in its own step of the FPGA's walk. The
results for each received line are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register bit
     - Set when line *j*
   * - ``IXT_STUCK0[j]``
     - read 0 in every step of both walks.
   * - ``IXT_STUCK1[j]``
     - read 1 in every step of both walks.
   * - ``IXT_SHORT[j]``
     - read 1 in at least one step other than its own and is not stuck at 1.

A short between a line that the part drives and one that it receives shows as
a 1 during the part's walk. ``STATUS.IXT_PASS`` is 1 when all three registers
are 0. At the end ``STATUS.IXT_DONE`` and ``IRQ_STATUS.IXT_DONE`` are set, and
``IRQ_STATUS.IXT_FAULT`` if a fault was found.


Memory BIST
===========

Writing 1 to ``CTRL.MBIST_START`` starts a core reset (with the steps listed
under `Core reset`_), and while it is held the BIST controller runs a March C-
test on all seven macros through their BIST ports at 100 MHz, testing both
ports of each two-port macro. Functional and BIST memory enables are low for
one cycle on each side of every change of the BIST enable. The test takes 10
operations per address, and the two ports of a two-port macro are tested in
turn. The first pass covers the single-port macros and the A ports, the
second the B ports. The data background is all zeros or all ones, following
the March elements. From the ``CTRL`` write, MBIST ends within 25,000 core
cycles (250 us), including the 64-cycle hold. A full initialization
follows, then the flush word, as after any core reset (none for an MBIST
written during the power-up initialization). The host must rewrite the VL
table after MBIST, once ``STATUS.INIT_BUSY`` has fallen. A core reset that
joins an MBIST's core reset restarts its full initialization, which clears
again every VL entry written during the first attempt.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - *m*
     - Macro
     - ``MBIST_FAIL[m]`` and ``MBIST_ADDR_m``
   * - 0
     - ``u_cfg_ram``
     - VL table
   * - 1
     - ``u_crd_ram``
     - credit
   * - 2
     - ``u_nod0_ram``
     - node, first half (either port)
   * - 3
     - ``u_nod1_ram``
     - node, second half (either port)
   * - 4
     - ``u_nxt_ram``
     - next pointers
   * - 5
     - ``u_fre_ram``
     - free list
   * - 6
     - ``u_bkt_ram``
     - bucket head and tail (either port)

When MBIST ends, ``STATUS.MBIST_DONE`` is set, ``STATUS.MBIST_PASS`` gives
the result, ``MBIST_FAIL`` has a bit set for each failing macro and
``MBIST_ADDR_m`` holds its first failing address (0 for a macro that passed).
``IRQ_STATUS.MBIST_DONE`` is set, and ``IRQ_STATUS.MBIST_FAIL`` if any macro
failed. The results stay until the next MBIST or ``rst_n``.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - VL command write and an admission read of the same VL
     - Admission and VL commands reach the VL table in different phases of
       the 8-cycle frame, and the 64-bit entry is written whole, so it is
       never seen half written. A descriptor that enters admission after BUSY
       has cleared sees the new entry. A multicast uses the entry read in its
       first slot for every slot.
   * - Credit sweep and admission on one VL
     - Admission reads and writes the credit in phases of its own, and the
       sweep in others. If an admission writes a VL between the sweep's read
       and write of it, the sweep drops its write, because the admission's
       value is newer. A verdict is the same as without the sweep.
   * - Enqueue and unlink on one bucket
     - Their reads and writes of the bucket entry fall in phases that never
       overlap. The enqueued frame is appended behind every frame already in
       the bucket. If the unlink empties the bucket in the same frame, the
       new frame becomes its only entry. No frame is lost or granted twice.
   * - Enqueue and refresh on one head-of-line register
     - A grant marks the register stale. The enqueue writes its frame when the
       register is empty or stale, or when the frame's bucket is strictly
       earlier. The refresh writes its candidate when the register is empty or
       stale, or when the candidate's bucket is the same or earlier. In the
       same cycle the earlier bucket wins, and the refresh wins a tie because
       its candidate is the bucket's head. Grants of a port follow bucket
       order and arrival order within a bucket.
   * - Eight ports going idle in one cycle
     - Each grant enters the grant FIFO within 10 cycles, the eighth in the
       ninth cycle. The ports are granted in turn, from the port after the
       one granted last.
   * - Grants and discards on the grant link
     - At each word boundary a waiting grant goes before a waiting discard.
       A word in progress is finished first. The flush keeps its place among
       the discards.
   * - Counter increment and its clear in one cycle
     - The clear applies first and the event is counted, so the counter reads
       1.
   * - Interrupt event and its clear in one cycle
     - The bit stays set.
   * - Multicast while nodes run out
     - Each slot takes the prefetched free node if there is one, or else
       gets a discard with reason 5 for its port. Later slots go on and can
       take a node returned in the meantime by a grant. Each destination port
       gets exactly one word.
   * - Core reset in a slot of a multicast
     - A word of the frame that entered the grant or discard FIFO before the
       reset is sent. Every other slot, whether filed, in progress or not yet
       started, returns nothing, and the flush ends the frame. The descriptor has left the FIFO and is
       never expanded again.
   * - Core reset with descriptors waiting in the descriptor FIFO
     - They are dropped without a word and covered by the flush. The flush
       follows every older return word, and ``dsc_ready`` stays low until
       the flush's last beat has been accepted and answered by the core.
   * - Core reset with grants in the grant FIFO
     - The grants are sent before the flush.
   * - Two core resets in a row
     - One flush word if the second write reaches the register file four or
       more core cycles before the first flush word enters the discard FIFO,
       otherwise two (`Core reset`_). The second hold starts only after the
       receiver has dropped held for the first. ``dsc_ready`` rises after the
       last flush has been accepted and answered by the core. If the second
       write reaches the register file before the first flush word's last
       beat has been accepted, ``dsc_ready``, once low for the first core
       reset, stays low until then. ``STATUS.INIT_BUSY`` reads 1 until the last flush word
       enters the discard FIFO, and ``CTRL.CORE_RESET`` as given under
       `Core reset`_.
   * - Core reset or MBIST during the power-up initialization
     - The initialization restarts, and no flush word is sent.
   * - VL command during a core reset, MBIST or initialization
     - It waits with BUSY at 1 and runs when the initialization's memory
       writes end.
   * - SPI read of a counter or status register while it changes
     - The value of one core cycle within the turnaround is returned.
   * - Full grant FIFO
     - A grant waits, and its port's timer starts when the grant enters.
   * - Full discard FIFO
     - Admission waits before taking the next descriptor or slot. The
       descriptor FIFO and then ``dsc_ready`` back up. No word is dropped.


Revisions
=========

Release 1.1 is release 1.0 with a change in metal only, and release 1.2 is
release 1.1's function built again with its clocks gated. Release 1.3 is a
change of release 1.2's layout, and release 1.4 is built again with two
mends at the link ends. All five have the same pins, timing budgets,
outline, bonding order and package. ``ID`` tells them apart.
Agadez-TM SP is release 1.2's function with single-port node and bucket
memories on a smaller die. It has release 1.2's pins, timing budgets and
order of signal pads, but its own outline and pad numbers (*Agadez-TM design
plan*, Agadez-TM SP).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Release
     - ``ID``
     - Behaviour that differs from this document
   * - SP 1.2
     - 0x41475A55
     - None. ``u_nod0_ram``, ``u_nod1_ram`` and ``u_bkt_ram`` are single-port
       macros, which both MBIST passes test through their one port, so
       ``MBIST_FAIL[2]``, ``[3]`` and ``[6]`` cover that port. MBIST takes
       as long as in release 1.4.
   * - SP 1.1
     - 0x41475A54
     - As release 1.3, with the memories of SP 1.2.
   * - SP 1.0
     - 0x41475A53
     - As SP 1.1.
   * - 1.4
     - 0x41475A35
     - None.
   * - 1.3
     - 0x41475A34
     - A second ``CTRL`` write that reaches the register file after the core
       has seen the first hold released, but less than about seven core
       cycles before the first flush word's last beat is accepted, lets
       ``dsc_ready`` rise between the two flush words. A descriptor word
       accepted then is dropped without a word. Grants are taken lowest port
       first, so on a grant link that takes few words a higher port can wait
       for its grant far beyond 10 core cycles.
   * - 1.2
     - 0x41475A33
     - As release 1.3.
   * - 1.1
     - 0x41475A32
     - As release 1.3. The power on the workload is about three times
       release 1.2's.
   * - 1.0
     - 0x41475A31
     - A second ``CTRL`` write of 1 or 2 that reaches the register file two
       or three core cycles before the first core reset's flush word would
       enter the discard FIFO drops that flush word, while the receiver
       still counts it. ``dsc_ready`` then stays low until ``rst_n``, and
       later core resets do not clear it. The flush counter (``EV_FLUSH``)
       counts the dropped word at two cycles and misses it at three. A
       second write that reaches the register file one cycle before that
       entry, or one cycle before the end of the power-up initialization,
       has the flags that it sets cleared by that end: ``CTRL.CORE_RESET``
       reads 0 through the whole second core reset, and a write of 2 is
       followed by a partial initialization after its MBIST, which leaves
       the VL table as the MBIST left it. Otherwise as release 1.3.

On release 1.0 the host avoids all of these by writing ``CTRL`` only after it
has read both ``CTRL`` and ``STATUS.INIT_BUSY`` as 0.
