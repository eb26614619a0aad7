============================
Pipeline and memory phases
============================

The queue engine works in a repeating frame of 8 core cycles. A free-running
phase counter in ``u_tbase`` numbers the cycles of the frame 0 to 7. Every
requester of a macro owns fixed phases, so no arbitration is needed and no
two read-modify-write windows on one address overlap. Admission runs one slot
per frame, and stage *k* of a slot falls in phase *k*.

A memory access is said to take place in the phase in which its enables and
address stand on the wrapper pins. The pin registers are loaded at the end of
the phase before. The wrapper registers the macro output at its pin edge, so
read data is usable in the second phase after the access. A write whose
address or data comes from a read can therefore be placed no earlier than
three phases after that read.

Memory phases
=============

Accesses that are not listed leave the port idle. During initialization the
initialization writes take every cycle, and no other requester runs. While
``soft_rst`` is high every functional enable is low, so MBIST can own the
macros.

VL table (``u_cfg_ram``)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 1
     - admission
     - read
     - entry of the descriptor's VL, used in phase 3
   * - 3
     - register access
     - read or write
     - entry ``VL_INDEX``, read data returned in phase 5

Credit (``u_crd_ram``)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 1
     - admission
     - read
     - account and stamp of the descriptor's VL
   * - 4
     - admission
     - write
     - refreshed, capped and charged account, stamped with the arrival time
   * - 5
     - sweep
     - read
     - account and stamp of the sweep's VL
   * - 7
     - sweep
     - write
     - the VL read in phase 5 of the frame before, saturated and stamped with
       the time of that read

The sweep visits one VL a frame, so every stamp is rewritten at least every
8,192 cycles. Its data is usable only in phase 7, one cycle too late for a
write in the same frame, so the sweep writes in phase 7 of the following
frame. The elapsed time and the new stamp both use the time base of the
phase 7 in which the data is taken, so the frame between read and write loses
no tick.

Nodes (``u_nod0_ram``, ``u_nod1_ram``)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 5, port A
     - admission
     - write
     - the new node
   * - 4, port B
     - refresh
     - read
     - the candidate for the head-of-line register

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Field
   * - ``u_nod0_ram``
     - 15:0
     - handle
   * -
     - 23:16
     - destination port mask
   * -
     - 26:24
     - port
   * - ``u_nod1_ram``
     - 9:0
     - VL
   * -
     - 20:10
     - length
   * -
     - 27:21
     - bucket index

The bucket index is the entry's index within the port, which is enough to
check a refresh. Deadlines are compared only through the bucket index and the
port's origin.

Next pointers (``u_nxt_ram``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 0
     - admission
     - write
     - next pointer of the bucket's old tail, for the slot of the frame before
   * - 1
     - unlink
     - read
     - next pointer of the granted node

The old tail comes from the bucket entry read in phase 5, which is usable in
phase 7, so the pointer is written in phase 0 of the next frame. A node that
is a bucket's tail has no valid next pointer. The unlink finds the last node
of a bucket by comparing it with the entry's tail, never by a null code.

Free list (``u_fre_ram``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 5
     - prefetch
     - read
     - the next free node, loaded into the prefetch register in phase 7
   * - 6
     - return
     - write
     - the node that the unlink released in phase 3

The free list is a circular FIFO of node numbers. A prefetch read is made
when the prefetch register is empty or taken in phase 4. The free count
(``nodes_free``) includes the prefetch register, a read in flight and a
return waiting for its write.

Bucket entries (``u_bkt_ram``)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Phase
     - Requester
     - Access
     - Contents
   * - 5, port A
     - admission
     - read
     - head and tail of ``{port, bucket}``
   * - 7, port A
     - admission
     - write
     - tail, and head as well when the bucket was empty (bit mask)
   * - 1, port B
     - unlink or refresh
     - read
     - head and tail of the granted node's bucket, or of the bucket that the
       search found
   * - 4, port B
     - unlink
     - write
     - head only (bit mask), when the bucket keeps a node

Whether a bucket is empty is read from its bitmap bit, not from the entry.
The entry of an empty bucket is never used.

Admission
=========

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 0
     - A descriptor leaves the FIFO, or the next port of a multicast starts,
       only when the discard FIFO has room. The descriptor, the arrival time
       and the current bucket are registered. VL table and credit reads are
       loaded.
   * - 1
     - VL table and credit reads (policing slots only).
   * - 2
     - Read data registered at the macros.
   * - 3
     - Credit refreshed and capped, verdict formed, credit write loaded.
       Destination port chosen (lowest remaining bit of the port mask).
       Deadline offset ``(arrival mod 2^g + budget) >> g`` registered.
   * - 4
     - Credit written. Deadline bucket placed against the port's origin
       (late, in window or past the horizon). The prefetched node is taken,
       or the discard word is built. Node write and bucket read loaded.
   * - 5
     - Node written (port A). Bucket entry read. A discard word enters the
       discard FIFO.
   * - 6
     - The bucket's bitmap bit is read. Bucket write loaded with the tail, and
       the head when the bit was clear.
   * - 7
     - Bucket entry written. Bitmap bit set. Head-of-line register updated.
       Old tail's next pointer loaded.
   * - 0 (next frame)
     - Old tail's next pointer written.

The bitmap bit is visible 8 cycles after the descriptor left the FIFO, inside
the bound of 12. An assertion in ``enq`` checks the bound for every slot.

Credit arithmetic uses whole microseconds. The elapsed time is the 14-bit
difference of the arrival stamp and the stored stamp. In phase 3 four sums
are formed in parallel: the refreshed account *t*, *t* - BAG, *t* - BAG -
jitter and the cap BAG + jitter. The frame conforms when the VL is enabled,
its port mask is not empty, its length is within the limits and *t* >= BAG.
The account written is min(*t* - BAG, jitter) for a conforming frame and
min(*t*, cap) otherwise.

A multicast descriptor takes one slot per destination port, in port order.
Policing is done in the first slot, and its verdict, port mask and deadline
offset are kept for the later slots. A frame dropped with reason 1 or 2
takes one slot and returns one word with port 0 and destination 0.

Grant, unlink and refresh
=========================

Each port has a head-of-line register (node, bucket, word fields and a state
of empty, valid or stale). A port is eligible when its timer is idle, its
register is valid, no refresh is pending for it and it has no grant waiting.
The first eligible port after the one granted last is taken into the grant
output register, its register is marked stale and the granted node is kept
for the unlink. The grant enters ``u_gnt_fifo`` in the next cycle, when the
FIFO is not full, and the port's timer starts in that cycle. ``out_port``
keeps the port granted last while no grant is loaded, and reads 7 after
``rst_n`` or a core reset, so port 0 comes first. With eight ports in turn,
an eligible port is taken within eight loads of the grant output register,
however slowly the grant FIFO drains.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Action
   * - *t*
     - The port goes idle and is selected.
   * - *t* + 1
     - The grant enters the grant FIFO. The timer loads (length + 20) x 8.
   * - *t* + 8
     - The eighth of eight ports that went idle together enters the FIFO.

An assertion in ``deq`` checks that a waiting grant enters the FIFO within 10
cycles, counting only cycles in which the grant FIFO has room.

The unlink and refresh runs one job at a time, lowest port first, starting in
phase 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase
     - Action
   * - 1
     - Bucket entry (port B) and the granted node's next pointer read.
   * - 3
     - The granted node is compared with the tail. If it was the last node,
       the bitmap bit is cleared and a search for the port's earliest bucket
       is started. Otherwise the head write and the candidate's node read are
       loaded. The granted node returns to the free list.
   * - 4
     - Head written (port B). Candidate node read.
   * - 5
     - Search result registered.
   * - 6
     - The candidate (the next node of the same bucket) is offered to the
       head-of-line register and the job ends. If the bucket emptied and the
       search found nothing, a stale register becomes empty and the job ends.
       If the search found a bucket, the job continues in the next frame.
   * - 1, 3, 4, 6 of the next frame
     - Bucket entry of the found bucket read, its head's node read, and the
       candidate offered in phase 6.

A job therefore takes one or two frames. A port is busy for at least
(0 + 20) x 8 = 160 cycles after its grant (length 0). In the worst case port
7 is selected in a phase 0 with no job running or pending, and the seven
other ports in the next seven cycles. Its job then waits behind seven
two-frame jobs, starts 120 cycles after the selection, returns the granted
node in phase 3 (cycle 123) and ends by cycle 134, so every job has ended
before its port can be granted again. ``nodes_free`` counts the node from
cycle 125, 124 cycles after the grant entered the FIFO.

Head-of-line register update
----------------------------

Buckets are compared by their distance from the port's origin, modulo the
bucket count.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Writer
     - Edge
     - Writes when
   * - grant
     - any
     - always, marking the register stale
   * - refresh
     - end of phase 6
     - the register is empty or stale, or the candidate's bucket is the same
       as or earlier than the register's
   * - enqueue
     - end of phase 7
     - the register is empty or stale, or the new frame's bucket is strictly
       earlier than the register's

Refresh and enqueue never write on the same edge. When a grant and an
enqueue fall on one edge, the enqueue sees the register as stale. A register
written by an enqueue while a refresh is pending may hold a frame that is not
its bucket's head. The refresh then replaces it, because its candidate is the
head of the earliest bucket, and the port is not eligible until the refresh
has ended.

Earliest-bucket search
----------------------

The search runs in three registered steps. The request (port) is registered
in phase 3. In phase 4 the port's bitmap is masked from the origin upward,
and each 16-bit group gives a flag and the index of its first set bit, for
the masked and the whole bitmap. In phase 5 the first group of the masked
bitmap wins, else the first group of the whole bitmap, and the result is
registered for phase 6.

Origin
------

Each port's origin is an absolute bucket number of 20 bits. The current
bucket is a counter in ``u_tbase`` that steps whenever the microsecond time
crosses a multiple of 2^g. In every cycle a port's origin takes the current
bucket when the port's bitmap is empty, or steps by one when it is behind the
current bucket and its own bucket is empty.

The 20-bit numbers wrap every 2^20 buckets, 67.1 s at the reset values, so
they are compared by their 20-bit difference taken as a signed number. The
origin is behind the current bucket when the current bucket minus the origin
is positive (``dsel``). In admission a slot is late when its deadline bucket
minus the origin is negative, and past the horizon when that difference is
128 or more (``enq``). It does not move while the
port's admission slot is in cycles 4 to 7, so the bucket placed in cycle 4
cannot fall behind it before its bit is set.

Initialization and resets
=========================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - After
     - Sequence
   * - ``rst_n``
     - ``link_hold`` is high from reset. Two idle cycles, then 1,024 cycles
       that write every VL table entry as 0, every credit word as a full
       account stamped with the current time, and the free list with nodes
       0 to 1,023. After 16 more cycles for the first prefetch, admission
       starts and ``link_hold`` falls. No flush word is sent.
   * - core reset or MBIST
     - While ``soft_rst`` is high, admission, queues, bitmaps, head-of-line
       registers, free list, the sweep and all memory enables are cleared.
       The port timers are reset by ``rst_n`` alone and keep counting. A
       timer that runs out meanwhile starts nothing, because a grant needs
       ``run`` and a valid head-of-line register, so no timer reaches a
       macro during MBIST. ``link_hold`` rises as soon as ``link_held``
       (through ``sync2``) has been seen low. The descriptor FIFO is drained
       without words from the start of the core reset until the flush is
       loaded. The same initialization follows, with the VL table written
       only when ``init_full`` is high (after MBIST). Once ``link_held`` is
       high, the descriptor FIFO is empty and the discard FIFO has room, the
       flush word is loaded, ``link_hold`` falls and admission starts. The
       flush enters the discard FIFO in the next cycle, in which
       ``init_busy`` falls.
   * - core reset or MBIST during the power-up initialization
     - The sequence after ``rst_n`` restarts under the hold that began with
       the reset, and ends without a flush word, because the link has not
       opened and no frame can be outstanding.

A grant or discard word that has not entered its FIFO when ``soft_rst``
rises is dropped, and the flush covers its frame. A dropped grant starts no
timer.

``lnk_rx`` finishes a descriptor word in progress under a hold and drops it
in the link domain, without writing it into the FIFO. It raises ``link_held``
two quiet ``clk_link`` cycles after its last FIFO write, so the write pointer
reaches the core before the held level does, and the drain removes the word.
A word that the FPGA pauses in mid-transfer delays ``link_held``, and with it
the flush and the end of the core reset, for as long as the pause lasts.

``link_hold`` and ``link_held`` form a four-phase handshake. ``eng_ctl``
raises the hold again only after it has seen ``link_held`` low, so the
receiver sees every hold, even for a core reset written just after another
has ended. ``lnk_rx`` counts one flush word for each hold after the first
one after ``rst_n``, and keeps ``dsc_ready`` low until every counted flush
has been accepted and the hold has been released.

``flush_left`` and ``flush_seen`` confirm the last flush. When the last
counted flush has been accepted, ``lnk_rx`` toggles ``flush_left`` and keeps
``dsc_ready`` low until ``flush_seen`` has the same level. ``eng_ctl`` copies
``flush_left`` (through ``u_left_sync``) to ``flush_seen`` only while it
wants no hold, ``link_hold`` is low and ``soft_rst`` is low, and ``lnk_rx``
reads it through ``u_seen_sync``. A core reset that began before the flush
left therefore holds the link first, and its own flush word is confirmed in
the same way.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Sweep and admission on one VL
     - Admission reads in phase 1 and writes in phase 4. A sweep read in
       phase 5 sees the admission's write of the same frame. An admission
       write that falls between the sweep's read and its write in the next
       frame cancels the sweep's write, because the admission's account is
       newer and already restamped.
   * - Register write and admission read of one VL
     - Admission reads in phase 1 and the register access is made in phase
       3. A slot that started in the same frame uses the old entry, and every
       later descriptor the new one. The later slots of a multicast keep the
       entry read in its first slot.
   * - Enqueue and unlink on one bucket
     - The unlink reads in phase 1 and clears the bit or writes the head by
       phase 4. The enqueue reads the entry in phase 5, the bit in phase 6,
       writes in phase 7 and writes the old tail's pointer in phase 0. The
       windows never overlap. An unlink sees an enqueue of the frame before
       complete, and an enqueue sees an unlink of its own frame complete.
   * - Enqueue and refresh on one head-of-line register
     - The refresh writes at the end of phase 6 and the enqueue at the end of
       phase 7, under the rules above. The register is the head of the
       port's earliest non-empty bucket once the refresh has ended.
   * - Eight ports idle in one cycle
     - One grant a cycle, in turn from the port after the one granted last.
       The first enters the grant FIFO in the second cycle and the eighth in
       the ninth.
   * - Multicast while nodes run out
     - Each slot takes its own node. A slot that finds no prefetched node
       returns a discard with reason 5 for its port and the frame's full
       destination mask, and the later slots go on, taking nodes returned
       meanwhile.
   * - Core reset in a slot of a multicast
     - The descriptor left the FIFO in its first slot, so it is never
       expanded again. Words of earlier slots that entered a FIFO are sent.
       The remaining mask and every queued slot are cleared, and the flush
       covers them. A slot in any stage is abandoned at once.
   * - Discard FIFO full
     - No slot starts, including the later slots of a multicast, so the
       descriptor link stalls and no word is lost.
   * - Grant FIFO full
     - The grant waits in the output register, and the port's timer starts
       when it enters.

Counter strobes
===============

Each strobe is a registered one-cycle pulse. ``EV_DESC`` marks a descriptor
taken from the FIFO. ``EV_ADMIT``, ``EV_LATE`` and ``EV_HORIZON`` mark a slot
in the cycle after its bitmap bit is set. Policing drops (reasons 1 to 4) are
counted once, in the first slot, and ``EV_DROP_NO_NODE`` once per slot.
``EV_FLUSH`` marks the flush word, and ``EV_GRANT0`` + *p* a grant of port
*p* entering the grant FIFO. Descriptors drained by a core reset are not
counted.

Limits of the design
====================

``NBUCKETS`` must be 64 or 128, because bucket indices wrap by truncation. A
change of ``GRANULARITY`` with frames queued keeps every frame's word, but
the order of frames filed before the change against later ones is not
specified.
