=============
Design review
=============

The design plan was reviewed against the requirements by working concrete
cases through it step by step, recomputing its budgets, and keeping only
faults shown by a failing case. The plan was then fixed. Each finding below
is covered by a testbench run or a flow check, and its status stays
"planned" until that test has run and passed. A second review of the core
reset sequence added finding S1.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With the descriptor link saturated, admission used every 8-cycle
       frame and the credit sweep never ran. A VL with a BAG of 32 ms then
       read 32,000 mod 16,384 = 15,616 us of elapsed time from its 14-bit
       stamp, and a conforming frame was dropped.
     - The sweep has a read and a write phase of its own in every frame,
       apart from admission's. It saturates at the 18-bit maximum, and
       admission applies the cap.
     - ``test=conformance``: saturated link for more than 16,384 ticks with
       ``PRESCALE`` lowered and BAGs of 32 to 128 ms, every conforming frame
       admitted.
     - passed in r07 and r08 (bench and gate-level runs of
       ``test=conformance``)
   * - R2
     - high
     - Two paths wrote a port's head-of-line register. After a grant of a
       frame in bucket 10, an enqueue into bucket 6 was overwritten by the
       refresh. A later frame in bucket 6 then cleared the bucket at its
       grant while the first was still in it, and that frame's node and word
       were lost.
     - A grant marks the register stale. The enqueue writes its frame when
       the register is empty or stale, or when the frame's bucket is strictly
       earlier. The refresh writes its candidate when the register is empty or
       stale, or when the candidate's bucket is the same or earlier.
     - ``test=order``: an enqueue to an earlier bucket inside a port's
       refresh window, grants checked in deadline order, ``NODES_FREE``
       back at 1024. Node-conservation assertion in the RTL.
     - passed in r07 and r08 (``test=order``)
   * - R3
     - high
     - Grants and discards used one outbound FIFO. At peak load (84 words
       per 672 cycles, at most 8 of them grants) it stayed full of discards,
       and the eighth grant of a burst entered about 67 cycles after its
       port went idle.
     - Separate grant and discard FIFOs, grants sent first. Admission waits
       for room in the discard FIFO. The FPGA holds one early grant per port
       (*Integration notes*).
     - ``test=workload`` with the grant-latency assertion, including all
       eight ports going idle together while discards saturate the link.
     - passed in r07 and r08 (``test=workload`` with the grant-latency
       assertion)
   * - R4
     - high
     - A link reset from a register cleared the beat counters in mid-word and
       reran the interconnect test during traffic. The FPGA took a test beat
       as data, and every later word on both links was built from two words.
     - The link domain is reset only by ``rst_n``, which the board also gives
       the FPGA. The interconnect test runs only after ``rst_n``, and the
       FPGA ignores the handshake lines during it.
     - ``test=reset``: ``rst_n`` in mid-traffic, first word after it
       checked. ``test=ixt``: the test after ``rst_n``.
     - passed in r07 and r08 (``test=reset``, ``test=ixt``)
   * - R5
     - high
     - A core reset in the third slot of a four-port multicast left the
       descriptor at the FIFO head, and it was expanded again from its first
       port, giving six words for four destinations. The frames queued at the
       reset got no word, so FPGA buffers leaked.
     - A multicast descriptor leaves the FIFO at its first slot, and the
       admission register keeps the remaining ports. A core reset ends with
       one flush word.
     - ``test=reset``: core reset in each slot of a multicast and in
       mid-traffic, words counted against the reference model, flush
       included.
     - passed in r07 and r08 (``test=reset``)
   * - R6
     - high
     - A wired-OR short between a line that the part drives and one that the
       FPGA drives (``gnt_data[15]`` and ``gnt_ready``) went unseen, because
       neither end sampled during its own walk. An open input floats, since
       the pad has no pull-up. The two ends counted from resets a cycle or
       more apart.
     - Each end samples all its inputs in every step of both walks. Board
       pull-ups on the 18 received lines. Steps of four link cycles, sampled
       in the third, counted from the release of ``rst_n``.
     - ``test=ixt``: a board model injecting stuck-at-0, stuck-at-1, an open,
       a short within one direction and a short across directions, each
       diagnosed, on RTL and on the final netlist.
     - passed in r07 and r08 on RTL and final netlists (``test=ixt``), and in
       the own check on r07
   * - R7
     - high
     - After MBIST the free list returned node 0 again and again while flops
       held old state, so one frame was granted forever. At power-up the VL
       table held random words and frames went to random ports. A change of
       the BIST enable with a memory enable high broke the macros' datasheet
       rule.
     - MBIST runs only under a held core reset, with every memory enable low
       for a cycle on each side of a change of the BIST enable.
       Initialization after ``rst_n`` and MBIST writes every VL entry
       disabled and rebuilds the free list and credit.
     - ``test=mbist``: MBIST followed by traffic. ``test=conformance``: a
       frame on a never-written VL gets reason 1. Assertion on the memory
       enables.
     - passed in r07 and r08 (``test=mbist``, ``test=conformance``), and in
       the own check on r07
   * - R8
     - high
     - Turned macros bring their Metal4 supply stripes out east and west, so
       horizontal Metal5 straps ran beside them and connected nothing. Five
       of the seven macros had no supply.
     - Vertical TopMetal1 straps with stacked vias over the turned macros, one
       VDD strap inside each narrow ``VDD!`` band. Metal5 straps only over
       the two macros as drawn.
     - Flow check: the supply check at the first placement and the early
       sign-off run, then LVS.
     - passed in r07 (grid 7 of 7, LVS 13 of 13)
   * - R9
     - high
     - The north band (1,411 um) lay between the west and east bands in a
       1,920 um core, 343 um too wide, with ``u_bkt_ram``'s outputs facing a
       macro across 40 um. The die figure of 2.4 mm left out the bond pads
       and the seal ring.
     - Macro positions with coordinates: the west band stops below the north
       band, and the east band moves down to leave a 236 um channel under
       ``u_bkt_ram``. Die about 2.55 mm.
     - Flow check: the floorplan check in CI (positions, orientation, pin
       edges facing logic, channels) and the first placement picture.
     - floorplan check passed (0 failures) on the layout before the rebuild at
       RTL freeze, not rerun since; placement and macros checks of r07 passed
   * - R10
     - medium
     - Every output pad's Liberty capacitance limit (0.66 to 2.63 pF) lies
       below the 8 pF board load, so the link outputs failed the electrical
       check as plain pads.
     - ``sg13g2_IOPadOut30mA`` (3.9 ns into 8 pF at the slow corner), its pad
       pins listed as macro pins held to the range of their tables.
     - Flow check: the chip-level electrical and timing checks of sign-off.
     - passed for the link outputs in r08 (electrical 28 of 28, link budgets
       met); ``spi_miso`` open
   * - S1
     - high
     - A core reset with descriptors waiting in ``u_dsc_fifo``. They were
       admitted after initialization although the flush had told the FPGA
       that they were dropped, and the flush had no fixed place among the
       return words.
     - The core holds the descriptor link. The receiver finishes the word in
       progress and keeps ``dsc_ready`` low. Every descriptor in
       ``u_dsc_fifo`` is dropped without a word, the flush enters the discard
       FIFO behind every older discard, and ``dsc_ready`` rises only after the
       flush's last beat is accepted.
     - ``test=reset``: core reset with descriptors waiting and in each cycle
       of the hold handshake, words counted against the reference model.
     - passed in r07 and r08 (``test=reset``)

Cases worked without a fault: the pad count (46 signal and 24 supply pads) and
the west edge's length, the macro area and a core of about 1,920 um at 53%,
the cell budget, the credit read-modify-write of back-to-back frames of one
VL, back-to-back appends to one bucket, the admission latency and a burst of
eight grants when the FIFOs have room, the SRAM read path and SRAM input hold
at the slow corner, the link input window with hold delay, the link output
with a 30 mA pad, the SPI turnaround, and discards when nodes run out during
a multicast.


Review of the changed plan
==========================

The changed plan was reviewed again against the requirements by working
concrete cases, this time through the interface specification, the pipeline,
the integration notes, the timing constraints and the protocol models as well.
The Status column gives where each finding was fixed. It does not mean that
the covering run has passed since.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - D1
     - high
     - A core reset during the power-up initialization, and a second core
       reset written just after the first had ended, gave the receiver the
       same ``link_hold`` waveform as a plain power-up or a single hold,
       because the link domain can miss a low pulse of 10 to 20 ns.
       ``dsc_ready`` then rose before the last flush had been sent, and that
       flush freed the next descriptor, which was answered later.
     - ``eng_ctl`` raises ``link_hold`` again only after it has seen
       ``link_held`` low (a four-phase handshake). The first hold after
       ``rst_n`` ends without a flush, even when a core reset or MBIST is
       requested during it, and ``lnk_rx`` counts one flush for each later
       hold.
     - ``test=reset``: core reset during the power-up initialization, two
       core resets back to back. The return-word model.
     - fixed in RTL; passed in r07 and r08 (``test=reset``)
   * - D2
     - medium
     - The FPGA paused a descriptor word after its first beat, and the word
       reached the descriptor FIFO after ``soft_rst`` had fallen. The FIFO
       was said to be drained only while ``soft_rst`` was high, so the flush
       was never loaded and the link stayed held.
     - None in the RTL, which already drops a word finished under a hold in
       the link domain, raises ``held`` two quiet link cycles after its last
       FIFO write, and drains from the start of the core reset until the
       flush is loaded. The interface and pipeline now say so, and that a
       paused word delays the end of the core reset.
     - ``test=reset``
     - fixed in the documents; passed in r07 and r08 (``test=reset``)
   * - D3
     - medium
     - The interface promised one grant every 8 core cycles, but a port is
       granted at most once per (length + 20) x 8 cycles, so eight ports get
       at most eight grants in 160 cycles. ``gnt_cycles`` was defined both as
       grants and as words.
     - The grant link carries one return word (grant, discard or flush)
       every 8 cycles at full rate, and the port timers bound the grants.
       ``gnt_cycles`` is core cycles per word sent on the grant link.
     - ``test=workload`` (``FIGURE gnt_cycles``)
     - fixed in the documents; passed in r07 and r08 (``gnt_cycles`` 8)
   * - D4
     - medium
     - ``gnt_ready`` held low for about 1,000 cycles delayed the grant of a
       2,047-byte frame, and the port's next two short grants both arrived
       before that frame had ended. An FPGA that holds one early grant per
       port lost one of them, and its buffer leaked.
     - No RTL change. The integration notes bound the early grants pending
       for one port by 1 + floor(*D* / *T*), with *T* = 160 cycles. Without
       stalls *D* is under about 80 cycles, so one suffices, and it stays so
       while the stalls during one grant's wait total less than about 80
       cycles.
     - Integration notes, no test.
     - fixed in the documents; no run covers it
   * - D5
     - medium
     - The SPI input delays counted from the rising edge, so a 20 ns
       ``spi_mosi`` path passed with about 37 ns of slack although mode 0
       leaves 10 ns, and the flow was asked for hold and removal delay that
       the interface does not need.
     - ``set_input_delay -clock_fall`` at both levels. The budgets keep
       their values and count from the falling edge, which leaves 10 ns
       before the rising edge.
     - The sign-off's timing of the SPI inputs.
     - fixed in the constraints; SPI input timing passed in r07 and r08
   * - D6
     - medium
     - The queue model still checked the old phases (unlink read in phase 0,
       next pointer written in phase 7). Its rule allowed an unlink read in
       phase 0, which collides with admission's next-pointer write on the
       single-port macro and loses a node.
     - The queue model steps the pipeline's phases and checks collisions on
       the single-port and two-port macros. An unlink read in phase 0 or 5
       makes it fail.
     - ``make model``
     - fixed in the model; ``make model`` passes (*Protocol models*)
   * - D7
     - low
     - The register tables ended a core reset when its initialization was
       complete, the Resets section when the flush entered the discard FIFO.
       With the discard FIFO full behind a stopped grant link, a second core
       reset between the two gave one flush by one reading and two by the
       other.
     - ``CTRL.CORE_RESET``, ``STATUS.INIT_BUSY`` (for core reset and MBIST)
       and ``IRQ_STATUS.INIT_DONE`` all use the cycle in which the flush
       enters the discard FIFO, in which the RTL's ``init_busy`` falls.
     - ``test=reset``
     - fixed in the documents; passed in r07 and r08 (``test=reset``)
   * - D8
     - low
     - The interface described the SPI request as a level cleared by
       ``spi_cs_n``, the constraints as a pair of toggles. The Resets table
       left out the request flop that ``spi_cs_n`` clears.
     - Both documents speak of a request level and an acknowledge level (a
       four-phase handshake), although the RTL names the signals
       ``req_toggle`` and ``ack_toggle``. The request flop is listed under
       the SPI frame reset.
     - None (naming).
     - fixed in the documents; no run covers it
   * - D9
     - low
     - The interface gave shift mode the link delays (13 and 2 ns in, 8 ns
       out), the constraints 10 and 2 ns in and 10 ns out.
     - The interface gives the specification's limits, 10 ns max and 2 ns
       min in and 10 ns max out at 40 ns, a quarter of the period each way.
     - The sign-off's shift-mode timing.
     - fixed in the documents; shift-mode timing passed in r07 and r08
   * - D10
     - low
     - The plan's link-output budget took 3.9 ns for the pad into 8 pF
       instead of the 4.36 ns measured for the constraints, and left 4.5 ns
       for clock-to-output and wire.
     - 20 - 8 - 3.0 - 4.36 - 0.6 = 4.04 ns for clock-to-output and wire.
     - The sign-off's port budgets.
     - fixed in the documents; core port budgets passed in r07, link outputs
       at the pins in r08
   * - D11
     - low
     - The pipeline and integration notes relied on a port time of at least
       672 cycles (64 bytes), but a VL can accept length 0, which gives
       (0 + 20) x 8 = 160 cycles.
     - Figure and reasoning corrected to 160 cycles. The unlink engine's
       worst case of about 136 cycles for eight jobs still fits.
     - ``test=order``
     - fixed in the documents; passed in r07 and r08 (``test=order``)
   * - D12
     - low
     - The 20-bit bucket numbers wrap every 67.1 s at the reset values. Read
       literally, an origin of 2^20 - 2 is not behind a current bucket of 0,
       so a new frame was filed late and lost its deadline order until the
       port emptied.
     - The RTL compares origins and buckets by their 20-bit difference taken
       as a signed number, and the pipeline and interface now say so.
     - None yet. The wrap after 67 s is not simulated.
     - open; no run covers it
   * - D13
     - low
     - With the elapsed time taken at the sweep's read and the stamp at its
       write one frame later, up to 8 ticks were lost at ``PRESCALE`` 1, and
       a frame exactly one BAG after the previous one was dropped with
       reason 4.
     - None in the RTL, which stamps the sweep's write with the time that it
       used for the elapsed time. The documents say so, and the stamp age
       is bounded by about 8,204 ticks, inside 16,384.
     - ``test=conformance``
     - fixed in the documents; passed in r07 and r08 (``test=conformance``)
   * - D14
     - low
     - The interface held ``gnt_valid`` low during memory initialization,
       although words already in the grant and discard FIFOs are sent during
       a core reset's initialization.
     - ``gnt_valid`` is held low only during ``rst_n`` and the interconnect
       test.
     - ``test=reset``
     - fixed in the documents; passed in r07 and r08 (``test=reset``)

Cases worked without a fault: the next-pointer write in phase 0 against the
unlink's read in phase 1, an append and an unlink on one bucket in the same
frame and in consecutive frames, the reuse of a freed node, the separation of
the two ports of the bucket and node macros, refresh against enqueue and a
grant on the same edge, the sweep's cancel, the field widths, the admission
and grant bounds, the unlink engine at the 160-cycle port time, the
discard-room check and the flush against the first slot after a reset, the
initialization and MBIST lengths, the interconnect test's timing, the SPI
request level, the core port budgets, the pad ring and the free list.


Cases from a reading of the plan
================================

A reading of the plan and the requirements, which ran nothing, gave six more
cases. Case 1 is finding S1 above. Each of the others got a directed test, run
on the design as it stood, and case 4 was fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C2
     - high
     - All eight ports are granted together and port 7's unlink waits
       behind seven others, with its head-of-line register stale. An
       enqueue of frame X for port 7 into a later bucket writes that
       register, so an unlink that read the register would remove X and
       leave the granted node N at the head of its bucket, to be granted
       twice.
     - None needed. ``u_deq`` keeps a per-port copy of the granted node and
       bucket (``granted_node``, ``granted_bucket``), loaded at the grant,
       and the unlink reads only the copy. A new grant of the port waits
       until its unlink is done.
     - ``test=multicast``: the eight ports expire together and X is swept
       from -240 to +300 ns around that moment; grant order, one word for
       each frame and ``NODES_FREE`` checked.
     - already handled; passed in r12 (bench, both levels)
   * - C3
     - high
     - ``gnt_ready`` is low, the discard FIFO is one word from full, the
       free list is empty, and an eight-port multicast is admitted. Only one
       of its eight discards has room, and the rest would be lost.
     - None needed. Admission starts every slot, the later slots of a
       multicast included, only when the discard FIFO has room for its
       word and no other push is pending.
     - ``test=backpressure``: the multicast behind 5 to 9 one-word discards
       with the link stopped; eight reason-5 words arrive in each trial.
     - already handled; passed in r12 (bench, both levels)
   * - C4
     - high
     - Port 0 is granted a 1,518-byte frame, busy until cycle 12,304, and a
       core reset at cycle 100 cleared its timer. The port was granted again
       about 1,900 cycles after the first grant, while the FPGA still sent
       the first frame.
     - Only ``rst_n`` clears the port timers. A core reset, its
       initialization and MBIST leave them counting. An assertion in
       ``ptmr`` holds that a timer runs out only by counting down.
     - ``test=order``: a 1,518-byte grant, a core reset about 100 cycles
       later, 64-byte frames for the port; no grant before 12,304 cycles.
     - fixed in RTL (commit 81c9c78); failed before the fix, passed after
       and in r12 (bench, both levels)
   * - C5
     - medium
     - With the origin at the chosen bucket of a budget-0 frame, a time
       tick between the bucket choice and the setting of its bit would move
       the origin past the bucket, and the frame would rank last.
     - None needed. ``u_dsel`` freezes the admitting port's origin from
       cycle 4 to cycle 7 of the slot (``frozen`` while ``hold`` and
       ``hold_port`` name the port), so the bit is set before the origin
       can move, as *Pipeline and memory phases* (Origin) states.
     - ``test=order``: the urgent frame's arrival swept over every core
       cycle of the tick period at a prescaler of 9, and over 2,000 ns at
       the reset prescaler; it is granted first in every trial.
     - already handled; passed in r12 (bench, both levels)
   * - C6
     - medium
     - The number of return words of a dropped multicast frame, and of a
       frame on a VL with an empty mask, must follow one rule that the FPGA
       can count.
     - None needed. The interface's Discard reasons table gives it: one
       word with ``dest`` 0 for reasons 1 and 2, one word for each
       destination port with ``dest`` set to the mask for reasons 3 and 4,
       and one word for the slot's port for reason 5. The FPGA frees a
       frame once it holds one word for each port in ``dest``.
     - ``test=conformance``: a nonconforming multicast on ports 0, 2 and 5,
       length violations on a multicast, a disabled VL and an empty mask,
       each word checked exactly.
     - already handled; passed in r12 (bench, both levels)


Review of the port-timer, SPI-clock and pin changes
===================================================

The changes that followed the cases above (port timers kept through a core
reset, the ``spi_miso`` register clocked from the SPI tree's root, the north
and east pins spread to face their pads, the core on the die's routing grid)
were reviewed against the requirements and the changed plan alone. Every
finding was in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - medium
     - The plan gave the half-cycle SPI paths 10% of the period (10 ns) and
       left out the 3% setup uncertainty, so the ``spi_miso`` output has
       7 ns, not 10. No SPI board load was stated.
     - The plan and the interface give 7 ns and the 8 pF load on
       ``spi_miso`` and ``irq``, and the plan derives the ``spi_miso`` path
       step by step against it. The register's early clock and the
       port-register skew allowance are stated under Clock trees.
     - the die's slack check (``output_setup`` on ``spi_miso``)
     - fixed in the documents; +0.382 ns in r12 (die slack)
   * - E2
     - medium
     - Six east pins 66 um apart span 330 um, more than the 236 um east
       channel of the plan's table, and two of them drive one pad.
     - The plan's channel figure was the first estimate's. The core as
       built has 305 um between ``u_nod1_ram`` and ``u_bkt_ram``. The plan
       now gives that, and five pin slots 66.3 um apart (``spi_miso_oe`` beside
       ``spi_miso``) facing five pads 81 um apart, each pin within 30 um of
       its pad.
     - the core's floorplan check; ``scripts/die_wire_lengths.py``
     - fixed in the documents; SPI die wires 60 to 93 um in runs r09 to r12
   * - E3
     - low
     - The plan's die table still derived the die from the 1,920 um core
       estimate (about 2,550 um), although the core block is 2,056.32 um
       with its margin and the origin moved to 376.32 um.
     - The table derives the die from the core block as built: a 59.32 um
       channel that puts the origin on the die's grid, and a die of
       2,808.96 um.
     - the die's floorplan
     - fixed in the documents; die of 2,808.96 um in r12

Cases worked without a fault: a grant formed as the core reset begins, a
grant already in the grant FIFO, a grant waiting behind a full grant FIFO,
a core reset during MBIST and against the longest port time (16,536 cycles),
nested and back-to-back core resets, a chip reset during a core reset, the
FPGA's word count, the grant bound after a core reset and the timer's width;
the paths into and out of the early-clocked ``spi_miso`` register in
functional mode and in scan shift, the host's hold, the ``spi_cs_n`` release,
mode 0's last bit and the SPI inputs; the grid arithmetic of the new origin,
the pad counts per edge and rail, the new SPI pad order, the north pins and
the link clusters.

Review of release 1.1
=====================

A reading of the RTL against the interface specification at its limits, which
ran nothing, found the defects F1 and F2 of release 1.0, and F3 beside them.
The change that fixes them in metal (release 1.1) was then reviewed against
the requirements and the changed documents alone, with the cases traced by
hand through the RTL and the core side run in a small harness of the register
file, the engine control and the admission unit. That review gave G1 to G8.
Here *P* is the core cycle in which the first core reset's flush word is
pushed into the discard FIFO, and *d* is the cycle in which the second
``CTRL`` write is decoded, counted from *P*.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - F1
     - high
     - A second ``CTRL`` write of 1 or 2 at *d* = -3 or -2 raises
       ``soft_rst`` while the flush word is loaded or waiting in
       ``u_enq``'s register, so it is dropped, while ``lnk_rx`` counts a
       second hold. ``flush_due_q`` never returns to 0 and ``dsc_ready``
       stays low until ``rst_n``.
     - A flush is never dropped: ``u_enq`` loads it whatever ``soft_rst``
       is and pushes it in the next cycle, and its counter strobe is kept.
       The part then sends two flush words, which *Core reset* states.
     - ``test=reset`` with ``+sweep``: the second write stepped one core
       cycle at a time, of 1 over *d* = -20 to +20 and of 2 over -6 to +4
       (the full -20 to +20 of 2 in ``make -f tb/bench.mk bench-long``),
       against the return-word model at the pins.
     - reproduced on release 1.0 in r13 (offsets -3 and -2, both values, both seeds); fixed in ``eco/rtl.patch``; the sweep passes on release 1.1, on RTL and both netlists in r14 (sign-off bench and gatesim)
   * - F2
     - low
     - A second write at *d* = -1: the first reset's end (``init_done``)
       clears ``core_reset_busy`` that the write has just set, and
       ``CTRL.CORE_RESET`` reads 0 for the whole second core reset while
       ``STATUS.INIT_BUSY`` reads 1.
     - The end of an initialization leaves the flag set when the write that
       set it came one or two cycles before (the reset hold is nonzero and
       the command registers still hold the write).
     - ``test=reset`` sweep, ``CTRL`` read over SPI during the second reset.
     - reproduced on release 1.0 in r13 (offset -1); fixed in ``eco/rtl.patch``; passes on release 1.1 in r14
   * - F3
     - medium
     - The same at *d* = -1 with a second write of 2 clears the
       full-initialization flag, so the MBIST is followed by a partial
       initialization and the VL table keeps the MBIST's patterns.
     - As F2, on the full-initialization flag.
     - ``test=reset`` sweep, VL entries read after the MBIST.
     - seen by the probe on release 1.0 in r13 (a partial initialization at offset -1), not at the pins: the MBIST leaves every word 0, so the VL table reads 0 either way; fixed with F2
   * - G1
     - medium
     - The first text of *Core reset* put the boundary at three cycles,
       but a write at *d* = -3 gives two flush words.
     - Four or more cycles before the entry join the first reset, and the
       last three start a reset of their own.
     - the ``test=reset`` sweep's flush-word count
     - fixed in the documents
   * - G2
     - high
     - The first form of the F3 fix kept the full-initialization flag set
       whenever the hold counted at the end of an initialization. A plain
       core reset written at *d* = -1 after an MBIST then did a full
       initialization and cleared the VL table. At *d* = -3 and -2 the
       flag survived in both forms and in release 1.0, because
       ``soft_rst`` masks ``init_done`` there, and release 1.0 hung in
       those cycles anyway (F1).
     - Both flags are cleared at the end of an initialization, its flush
       or the fall of ``INIT_BUSY``, which ``soft_rst`` does not mask,
       unless the write one or two cycles before set that flag.
     - ``test=reset`` with ``+sweep``: MBIST, a VL entry written during its
       initialization, then a core reset swept over *d* = -8 to +3, the
       entry read after (0 where the reset joined the MBIST's, as written
       where it had a flush word of its own).
     - fixed in ``eco/rtl.patch``; passes on release 1.1 in r14 and, run without the probe on release 1.0, fails at -3 to -1 (r13)
   * - G3
     - medium
     - ``CTRL`` reads 0 through the whole initialization after an MBIST, so
       a host that waits only for ``CTRL.CORE_RESET`` to read 0 can still
       write inside the window, on release 1.0 too.
     - The host reads both ``CTRL`` and ``STATUS.INIT_BUSY`` as 0 before it
       writes, in *Core reset* and in *Revisions*.
     - documents
     - fixed in the documents
   * - G4
     - low
     - Between two flush words ``STATUS.INIT_BUSY`` reads 0 for one or two
       cycles, and ``INIT_DONE`` is set for the first flush word only at
       *d* = -1.
     - Stated in *Core reset*.
     - documents
     - fixed in the documents
   * - G5
     - low
     - A write decoded in the last two cycles before ``INIT_BUSY`` falls
       after ``rst_n`` gets a flush word, which the documents said never
       happens, and release 1.0 shows F2 and F3 there too.
     - Stated in *Core reset* and *Revisions*. The FPGA must take a flush
       word at any time after the power-up initialization.
     - documents
     - fixed in the documents
   * - G6
     - low
     - The first *Revisions* text said release 1.0 misses the dropped flush
       in ``EV_FLUSH``. It counts it at *d* = -2 and misses it at -3.
     - *Revisions* corrected.
     - documents
     - fixed in the documents
   * - G7
     - low
     - The 2^19-bucket bound on the origin's lag left out the deadline
       offset. With a budget of 65,535 ticks the order already fails at a
       lag of 2^19 - 65,535 buckets (4.59 ms at ``PRESCALE`` 1 and
       ``GRANULARITY`` 0).
     - *Deadlines and buckets* gives the bound with the budget, and leaves
       the order beyond it unspecified.
     - documents (arithmetic from ``u_enq`` and ``u_dsel``, not simulated)
     - fixed in the documents
   * - G8
     - none
     - ``MBIST_PASS`` keeps the old result for 66 cycles after the ``CTRL``
       write, which the host cannot see.
     - None needed, since the validity rule covers it.
     - none
     - no fault
   * - D1
     - low
     - Row D1 names "two core resets back to back" as covered by
       ``test=reset``, and no such case was found in the testbench of
       release 1.0.
     - The case is in ``test=reset`` again, with the second write 585
       cycles after the first.
     - ``test=reset``
     - the case is back in ``test=reset`` (the second write 585 cycles after the first, the closest that two SPI frames allow); passes on both releases (r13), and on release 1.1 in r14

Cases worked without a fault: the kept flush never enters a full discard
FIFO (the flush waits for room, and no other word is pushed in its cycle or
the next); flush words equal the holds that the receiver counts after the
first in every harness run of release 1.1; "every frame answered or flushed,
never both"; a third write and ``rst_n``; the ``ID`` value and the 5.24 ms,
33.5 s and 67.1 s figures. Not traced by the review: the link domain, real
MBIST, and whether ``dsc_ready`` can rise between two flush words. The sweep
checks that at the pins, and it never rose there on either release. The check
fails on a receiver that forgets the second flush word still due (fault
``dsc_ready_flush`` of the testbench's sweep, at commit 4ab00ec).


Review of release 1.2
=====================

The clock gating of release 1.2 was reviewed against the requirements, the
design plan with its new section *Clock gating*, the interface specification
and run r15, with the cases of reset, MBIST, scan shift and capture and a core
reset in mid-traffic worked through the gates by hand. The reviewer read no
RTL and ran nothing. Review of the plan as it stood at commit 3924030 gave H1
to H14; the plan was corrected where its text lagged the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - H1
     - high
     - A simulation that starts with ``rst_n`` low from a random state: a
       counter's gate opens only for its event or clear, so the counter
       keeps its start value through the reset. Any gated core bank without
       a reset term in its enable is exposed the same way.
     - Every gate of a bank with an asynchronous reset is open while that
       reset is low (commit 1758322, made before the review's report, when
       the same failure showed in the mutant flow; the plan named only three
       units).
     - The sign-off's runs without a mutant on the RTL as read, from random
       starts (failed in r16, pass since), and gatesim on both netlists (r18).
     - fixed
   * - H2
     - high
     - ``u_lnk_tx.data_q`` drives ``gnt_data`` and was gated. It loads in 96%
       of cycles, so the gate saves nothing, and it puts a port register on
       a gated branch, against the skew of the port registers and the link
       insertion. The interconnect test's walk reaches it, since its enable
       held the test term.
     - ``data_q`` is back on the free clock; only the rest of the word is
       gated in ``u_lnk_tx``.
     - Port skew and link insertion own checks and the testbench's
       interconnect test in r18.
     - fixed
   * - H3
     - high
     - A core reset in slot 2 of a four-port multicast, or during an
       unlink: the gated admission and job banks have no core reset in
       their enables and keep their words.
     - Wrong for this RTL. Those banks hold data alone. The flags that void
       them (``slot``, ``accepted``, the remaining-word count, ``job_active``,
       the head-of-line state, ``out_valid``) are on the free clock or on a
       gate that the core reset opens, and clear in a core reset. The plan
       now names them.
     - ``test=reset``: core reset in each slot of a four-port multicast, and
       alone in traffic (pass on RTL and netlists, r18).
     - no change
   * - H4
     - medium
     - The assertion that a clear opens its gate is true by the enable's
       text, so it cannot find a term that was never written.
     - It serves against mutants that drop the term. ``make
       release-equivalence`` proves release 1.2's netlist against release
       1.1's RTL with gates as enables, from reset, the dequeue unit's
       per-port arrays paired by a renaming rule (6,417 register bits
       paired). At commit 95f685f it ended undecided after 2,261 s: none of
       791 compare points proved and none found to differ, because the
       proof found no relation between the registers of the whole core. A
       copy with one enable term removed from ``u_eng_ctl``'s count gate
       failed in 28 s at an SRAM write pin. ``make
       release-equivalence-units`` takes the same proof unit by unit, with
       every unit input free: 22 of 24 units are proved equal, and ``cnt``
       and ``mbist`` stay undecided, because their agreement with release
       1.1 rests on an invariant of their own registers (a low
       ``read_stale`` means that ``rdata`` holds the selected counter; the
       BIST pipelines stand still in ``IDLE`` where release 1.1's shift
       values that never reach an output). A ``deq`` with one enable term
       removed is found to differ. ``make release-proof-open`` proves those
       two units equal to release 1.1's at every output by k-induction, with
       the invariants written as assertions, from reset and through later
       resets; a copy of each with one enable term dropped gives a
       counterexample. The core's own lines are the same in both releases
       apart from ``scan_en``.
     - The three targets above (the whole core and the units at commit
       95f685f, the open proof at c3f64a1), the locked
       testbench's reset and traffic runs, and the mutants (29 of 30 and 19
       of 20 in r19).
     - fixed in the checks: every unit proved; the whole-core proof stays
       undecided
   * - H5
     - medium
     - After a ``GRANULARITY`` change the current bucket moves only at the
       next wrap of the new low bits.
     - Not from the change. Release 1.1 counts the current bucket the same
       way, so both releases act alike; the plan's wording was unclear.
     - The locked testbench's granularity runs.
     - no change
   * - H6
     - medium
     - The balance of gated against free branches is not stated; free-to-
       gated paths may need hold delay, and the spare gate's branch spans
       the core.
     - The tree builder balances each gate's clock pin, not the registers
       behind it, against the free sinks of its clock, so the gated
       registers are clocked about 0.6 ns after the free ones, and timing
       repair gives the free-to-gated paths their hold delay. That put the
       free port registers of ``clk_core`` 0.732 ns before the clock's mean
       in r18; the tree stage now delays their clock by buffer chains. The
       spare flops have no data paths, so the late spare branch costs
       nothing until an ECO uses one.
     - Sign-off clocks check, own port-skew and hold-buffer checks (port
       skew failed in r18 and passed in r19 at 0.187 ns).
     - fixed
   * - H7
     - medium
     - The enable budget is the period less uncertainty, the worst gate's
       latency, the gate's setup and the derates, not the mean latency.
     - The plan says so. The sign-off times every enable at the gate at both
       corners with the derates.
     - Sign-off slack (r18).
     - fixed
   * - H8
     - medium
     - Removing the enable multiplexers drops utilization on release 1.0's
       outline to about 51%.
     - The outline is derived again from release 1.2's netlist, its side a
       whole number of rows.
     - Own utilization check (r18).
     - fixed
   * - H9
     - low
     - The counter read register may take the selected counter in the cycle
       it loads and stay one event behind.
     - Already handled: its enable also holds the cycle after the selected
       counter loaded.
     - The testbench's counter reads.
     - no change
   * - H10
     - low
     - Chains stitched by location cross between gated branches at nearly
       every step, one lockup latch each.
     - Already handled: the chains walk through the gates, which ``scan_en``
       holds open, so no latch is added for them.
     - Scan report and the own scan shift simulation (r18).
     - no change
   * - H11
     - low
     - Port timers, the microsecond count and ``gnt_data`` load in nearly
       every cycle of the workload, so their gates save nothing there.
     - ``gnt_data`` is free (H2). The timers and the count keep their
       gates, which save their clock at rest and at the reset prescale.
     - Power check (r18).
     - no change
   * - H12
     - low
     - One gate for all spare flops: an ECO that uses one clocks all 242.
     - Accepted: an ECO that opens it adds about 1.5 mW. The enable register
       is added by the layout, so synthesis never sees it, and it is in the
       final netlist.
     - Power table of the final netlist (r18).
     - no change
   * - H13
     - low
     - A four-state check that starts once the gates' latches are known can
       hide an enable that is still unknown.
     - The check runs the die from power-up through reset and fails on any
       control output that is unknown after reset, which a gate left unknown
       would reach.
     - Own four-state check (r18).
     - no change
   * - H14
     - low
     - The interface specification has no entry for release 1.2; figures in
       the plan name no run; the head-of-line power and the time base's
       duty are misquoted.
     - Fixed in the documents.
     - -
     - fixed


Review of Agadez-TM SP
======================

The section *Agadez-TM SP* of the design plan, as written on top of commit
954e423 before the derivative's RTL freeze, was reviewed against the
requirements and the derivative's targets. The review read it with the
pipeline, the parts of the interface specification on the ``ID``, resets,
memory initialization, memory BIST, concurrent requests and revisions, the
wrapper RTL (``ram_sp`` and ``ram_2p``), the kit's behavioural models and
Liberty of the 1P and 2P 1024x32 macros, the 1P macro's datasheet and LEF,
and the clock-pin energies of the standard cells. For its cases the
review also read the memory test controller, the enable registers of the
node and bucket memories in ``u_enq`` and ``u_deq``, the phase counter in
``u_tbase``, the wrapper instances in the core, the part packages, the
testbench's reset at time 0 and the pad ring's ring order. It did not read
the rest of the RTL and the testbench, the flow scripts, the sign-off
configurations or the run records, and it ran nothing. Its timing budgets and
power figures are estimates from Liberty values and the plan's own figures,
and the plan's first-run figures were taken as given. The Status column gives
where each finding was fixed and what run r21, the sign-off of the release,
showed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - medium
     - In the single-port form the six 32-bit output banks (``a_q`` and
       ``b_q`` of ``u_nod0_ram``, ``u_nod1_ram`` and ``u_bkt_ram``) load only
       under their flags, but stayed on the free clock behind a hold
       multiplexer, against the plan's own rule that every bank of 8 bits or
       more that loads under one enable is gated. The 192 registers load in
       at most 2.01% of cycles and draw about 0.77 mW at the plan's 4 uW a
       register. The power estimate left them out and already stood at about
       12.31 mW against the goal of 12.28 mW.
     - In the single-port branch of ``ram_2p`` only, each output bank is
       behind a ``clk_gate`` opened by its load flag, with ``scan_en`` as
       test enable, in place of the hold multiplexer. The two-port branch
       keeps release 1.2's registers on the free clock, and the base's
       synthesized netlist stays byte-identical to release 1.2's. By the
       review's estimate this saves about 0.75 mW and takes 192 multiplexers
       out of the macro's read path. The plan's estimate is now about
       11.6 mW.
     - The goal on ``power_mw`` of ``agadez_core_sp``. The locked testbench
       and MBIST on the derivative's RTL and netlists. The wrapper proof
       against the two-port form.
     - fixed in the RTL (commit 743d16f); wrapper proof passed; power
       11.25 mW in r21
   * - P2
     - medium
     - Release 1.2's link port registers lie 0.578 ns from the ``clk_link``
       mean against 0.600 ns allowed (run r19). The derivative keeps the
       link pins, the tree's root and its branches along the I/O strips, and
       the plan gave no method or target for more margin, so about 0.578 ns
       was to be expected again. The first layout without a fix read
       0.625 ns at its sign-off.
     - With ``link_port_balance`` set in ``flow/core/part_sp.tcl``,
       ``flow/core/cts.tcl`` gives the link port registers shared chains of
       ``sg13g2_buf_2`` ahead of their clock pins, up to the mean arrival of
       all 614 link registers, in the tree stage before timing repair. At
       the freeze: 75 buffers on 42 registers, the worst 0.031 ns from the
       mean by the placement's estimates.
     - The own port skew check on the routed ``agadez_core_sp`` and
       ``agadez_chip_sp``, and the tree stage's report.
     - fixed in the flow (``cts.tcl``); 0.045 ns on ``clk_link`` in r21
       (own check)
   * - P3
     - low
     - The plan let the die goal hold while the synthesized cell area stayed
       under about 0.581 mm². By its own rule the largest core that keeps
       the die under 7,101,000 um² has 489 rows. A netlist of 0.5795 mm²
       needs a side of 1,849.4 um, 490 rows and a die of 7,102,971 um²,
       over the goal.
     - The side is fixed at the freeze (1,814.40 um), so a netlist change
       after it moves neither the core nor the die, only the utilization.
       The plan gives the routed cell area that keeps the utilization in its
       band.
     - The goals on ``die_area_um2`` at both derivative levels, and the own
       utilization check.
     - fixed in the plan and the frozen outline; both goals met in r21
   * - P4
     - low
     - The targets ask for a square core, but the first run's core was
       1,825.44 x 1,825.74 um. A side that is a whole number of rows
       (3.78 um) and sites (0.48 um) is a multiple of 30.24 um, and the two
       nearest such sides gave 53.56% and 51.82% at release 1.2's growth,
       both outside the own band of 52.5% to 53.5%.
     - With the derivative's own growth (P5) the frozen core is 1,814.40 um
       square, 480 rows and 3,780 sites, planned at 53.02%. The floorplan
       takes the frozen side from the part's settings.
     - CI floorplan check and the own utilization check on
       ``agadez_core_sp``.
     - fixed in the plan and the frozen outline; own utilization 53.01% in
       r21
   * - P5
     - low
     - The plan derived the side with release 1.2's growth from synthesis to
       the routed core (1.43, run r17), although the first run had routed
       the core. On that outline the own band holds only for a growth of
       1.405 to 1.466, and a smaller core with shorter wires and fewer
       repair buffers grows less.
     - The first run's growth, 1.404 (765,586 um² routed over 545,247 um²
       synthesized, 52.50% routed), is in the plan, and the frozen outline
       is derived from it.
     - The own utilization check on the routed ``agadez_core_sp``.
     - fixed in the plan and the frozen outline; 53.01% in r21
   * - P6
     - low
     - In a scan capture cycle the chains load the enables. With ``a_men``
       and ``a_ren`` of ``u_nod0_ram`` at 1, ``b_men`` and ``b_wen`` at 1 and
       ``bist_en`` with both of its stages at 0, ``ram_sp`` gives the macro
       B's write, and ``a_load`` loads ``a_q`` with the macro's old output,
       where the two-port form takes the A read. The assertion in ``ram_sp``
       has no mode term and fires. The plan claimed release 1.2's function
       cycle for cycle without naming the modes.
     - The plan states that the equality holds with ``test_mode`` low (func
       and mbist modes), and that in scan capture the macro takes B's
       request, so the derivative's capture response differs from the
       base's there. This is a known difference. The assertion is kept for
       every known request (commit 25bd481 leaves the unknown requests of
       power-up unjudged), and no RTL simulation of capture shows the case.
     - The wrapper proof, which assumes both ports never requested together
       and ``scan_en`` low. The scan shift simulation through all eight
       chains, in which shift shuts both sides.
     - documented

Cases worked without a fault: the phase invariant in operation, since every
enable reloads each cycle from a decode that includes the frame phase and the
unlink and refresh engine runs one job at a time. The initialization writes
only ``u_cfg_ram``, ``u_crd_ram`` and ``u_fre_ram``. A core reset in phase 5
of a slot, MBIST entry and exit (six idle cycles between the passes, the
kit's rule on ``A_BIST_EN`` kept, 20,497 cycles in all) and scan shift, in
which the guard shuts both sides, need no fix. Read against the kit's behavioural
models, ``a_q`` and ``b_q`` follow the two-port outputs across reads, writes,
MBIST and ``rst_n``. The grant loop at the slow corner was budgeted by
estimate only (about 7.9 ns of 10 on the macro read path, about 3.5 ns on the
longest input path). The pad ring of the first run's die fits with 24 pads on the west and south
rows, though its IR drop was not computed. Moving the west row's first IOVDD
pad rather than its second renumbers 29 pads instead of 45, and the freeze
took that up. The first run's core, die and
macro figures, the parts of the power estimate and the ``ID`` 0x41475A53 in
the interface specification, the part package and ``u_regs`` check out.

Review of release 1.3 and Agadez-TM SP 1.1
==========================================

The change set of release 1.3 and Agadez-TM SP 1.1 (*Agadez-TM design plan*,
Release 1.3 and Agadez-TM SP 1.1) was reviewed twice before its sign-off
run. A reading of the released derivative gave S1 to S3, and a reading of the
change plan gave E1 to E5; both ran nothing. S1, S2 and E1 to E3 are taken
here as the project's own rows. The plan's own review then took only the
requirements and the changed plan, worked the cases below through it and ran
nothing (C1 to C10). Its figures are arithmetic on the plan's numbers, and the
rows say where a conclusion rests on an estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - Core mutant 17 of Agadez-TM SP 1.0 (the B side's BIST write enable
       inverted in ``ram_sp``) survives. Under it a second-pass read writes
       the expected word and returns it, so a word changed between a
       second-pass write and its read escapes the memory test.
     - medium
     - ``tests/mbist_flip`` flips bit 17 of word 300 of ``u_nod0_ram``'s
       macro model after its second-pass write and expects ``MBIST_FAIL``
       bit 2 and ``MBIST_ADDR_2`` 300 over SPI. The locked testbench cannot
       take it, so it runs beside it.
     - ``make -f tests/mbist_flip/mbist_flip.mk mbist-flip`` passes on both
       products; ``mbist-flip-fault`` with ``tests/faults/sp_bist_b_wen.patch``
       reads ``MBIST_FAIL`` 0 and fails.
   * - S2
     - In scan capture both logical ports of one single-port memory can be
       requested, and the assertion, with no mode term, fires.
     - low
     - The capture behaviour is written (the macro takes B's request) and
       the assertion is judged with the core's ``test_mode`` low.
     - ``tests/sp_capture`` passes with the scoped assertion and stops on
       the unscoped one; the functional fault still stops 7 of 12 runs.
   * - E1
     - A shut region costs its enable register, its gate's clock pin and
       its tap wire; one region a spare group would add about 0.85 mW.
     - high
     - Twelve regions, derived from the 0.25 mW bound on an opened region
       and the 2% bound on the core's power, each tapped near its region.
     - Sign-off power of each final core against 12.52 and 11.47 mW.
   * - E2
     - A branch hung where the single gate was puts spares 0.9 to 1.4 ns
       after the leaves; taps high enough for an arrival window lose common
       path and, with OCV, hold.
     - medium
     - Taps on the tree builder's nets above or near the neighbours; delay
       buffers behind the shut gate, trimmed on extracted wires.
     - The own spare check's trial at both corners, seen to fail on r21's
       cores.
   * - E3
     - Spares among ``clk_link`` or ``spi_sck`` registers would be judged
       against other clocks' latencies. Release 1.2's link port registers
       keep 22 ps of skew margin.
     - low
     - Judged against ``clk_core`` alone, with the other clocks' neighbours
       listed; release 1.3's link port registers get delay chains.
     - The own spare check's list; the own port skew check at 0.300 ns,
       seen to fail on release 1.2 (0.578 ns).
   * - C1
     - Shift hold into a chained link port register: three buffers of
       about half their 0.13 ns each at the fast corner (estimate) would
       take about 0.11 ns from a 0.089 ns margin, and the stage has no hold
       repair.
     - high
     - The chains stop 0.12 ns short of the mean (36 buffers rather than
       48 in release 1.3), which the stage's report puts at 0.046 ns of
       shift hold at the fast corner.
     - Sign-off hold in shift at the fast corner.
   * - C2
     - The chains delay the capture of ``dsc_data``, ``dsc_valid`` and
       ``gnt_ready`` by up to about 0.2 ns at the fast corner (estimate),
       against the die's input hold.
     - medium
     - None in the plan; the die is judged again with the core's new views.
     - The die's sign-off (pins) and the own flat timing in func and shift.
   * - C3
     - A tap may have 0.16 ns edges at the slow corner before routing and
       keeps them up to 0.2 ns after, while the sign-off allows 0.15 ns at
       the typical corner.
     - medium
     - The stage's bounds stand in at the slow corner only; the sign-off's
       clock check at every corner decides.
     - Sign-off ``clocks`` of both cores.
   * - C4
     - Trimming at the slow corner does not hold a spare at the fast corner
       with OCV and uncertainty; an opened spare beside a gated register is
       clocked in every cycle.
     - medium
     - The trial at both corners lists the spares that are not ready. An
       ECO using a spare beside a gated bank must gate its data with that
       bank's enable (Hand-off, Spare regions).
     - The own spare check; unready spares stay listed.
   * - C5
     - If ``rdata``'s gate opened with ``cmd_addr`` 0 and no read completing,
       the patch would pass the old ``ID`` bits.
     - medium
     - None: the patch selects the tie only when a read completes, which is
       when the RTL loads ``rdata``; otherwise the released logic, which
       holds ``rdata``, stands.
     - ``make change-equivalence`` (equivalent) and the sign-off's equiv
       and rtl checks.
   * - C6
     - A later ``ID`` that changes a bit above bit 2 has no multiplexer.
     - low
     - The plan states the limit.
     - None.
   * - C7
     - A new cell legalized into a gap under a kept wire of another net
       could short it or lose pin access.
     - medium
     - None in the stage beyond the router's own repair of its markers.
     - The router's DRC after the change, and the sign-off's routing, drc
       and lvs.
   * - C8
     - Removing ``spare_clock_enable`` would open a scan chain if it were
       stitched.
     - medium
     - None: the spares and their enable register are placed at the tree
       stage, after stitching, as non-scan ``sg13g2_dfrbpq_1``; the twelve
       new enable registers are non-scan too.
     - The own scan shift simulation through every chain.
   * - C9
     - 2% of 12.28 mW is 0.246 mW; the chains' power is not derived; a
       region opened by a later ECO adds up to 0.25 mW on top of the shut
       cost.
     - low
     - The goals are 12.52 and 11.47 mW. The bound on an opened region is
       measured apart from the 2% of the change set.
     - Sign-off power; ``make change-trial`` (added power of the largest
       region).
   * - C10
     - With one capture pulse the next edge is a shift edge, so ``a_q`` and
       ``b_q`` take scan data, not the macro's word; the derivative's
       section still said the assertion fires in capture.
     - low
     - The plan describes one and two capture pulses and both sections
       agree.
     - ``tests/sp_capture``.

Also found sound by the plan's review: the region arithmetic (at least seven
regions, about 0.12 mW for twelve shut), power-up (the enable registers load
their tie-low at the first edge, and the spares' outputs reach no functional
logic), scan (every region open in shift, shut in capture, and the gating
check seeing the gate and its register from one net), an opened region
(metal and vias only, the same clock in the timer), the ``ID`` bits (0x07 in
both products), the chains' arithmetic, and the wrapper's guard. S3 (the
derivative's supply pad named for the west edge on the east edge) and E4 (the
reset terms of finding Q1, which no test could show) stay out of the change
set; E5 is answered by S1's test.

Review of the changed spare regions
-----------------------------------

Run r25 left 84 of release 1.3's 242 spares and 29 of Agadez-TM SP 1.1's 200 not ready, and the
plan's Spare regions section was rewritten: gates tapped high in the tree, more regions, early
roots, and trims toward the middle of each trial connection's hold window. One reviewer, given the
requirements and the changed section alone, reviewed it by reading, with failing cases; the
findings and their answers follow. Figures marked "development" come from copies of run r25's
released cores built with the stage of that commit and timed with the flow's own extraction; the
sign-off's figures are in the run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 27 25

   * - ID
     - Finding (failing case)
     - Severity
     - Answer
     - Test or run
   * - R1
     - A high tap lengthens the divergent clock paths of a spare and its
       neighbour; with 5% OCV a neighbour clocked at 3.3 ns in a region
       tapped for 1.85 ns could lose its whole hold window.
     - fault (suspected)
     - The stage times each spare's trial connection with the constraints'
       derates and common-path credit, as the spare check does, and trims
       toward the middle of that window, so OCV is in the window it aims at.
     - The own spare check at both corners with OCV; in development every
       spare of both products was ready (5649d4b).
   * - R2
     - A gate may stay on a net whose routed edge at slow is under 0.2 ns
       and still be over 150 ps at typical; the new branches' pins are not
       checked at all.
     - fault
     - Confirmed by run r26 (9c95792), which failed the sign-off's clock
       check: 245 ps at ``spare_enable_17/CLK`` (enable registers on leaf
       nets slowed the leaves) and 185 ps at an early root's flops. Since
       df529f5 the enable registers share a buffer on their tap, early
       roots take six flops, and a moved flop keeps a near, strong driver.
     - The sign-off's clock check at typical; in development the slowest
       spare or enable clock pin was 0.142 ns at typical on the flow's
       extraction.
   * - R3
     - Gates on a tap net slow the released subtree below it and shift the
       released registers' clocks.
     - weakness
     - Seen in development: released registers' clocks moved by -0.011 to
       +0.35 ns at slow, mean +0.056 ns (the most at the link port
       registers, which have chains). Released paths are timed again in
       every mode and corner.
     - ``change_report.tcl`` and the sign-off's slack, port and flat timing
       checks.
   * - R4
     - A cluster's neighbours may spread wider than its narrowest window, and
       a late member may have no trim left.
     - fault (suspected)
     - Each flop is trimmed on its own window; a late one loses its own
       buffer or moves up a stage; a cluster all early or all late is
       trimmed ahead of its buffer.
     - The own spare check.
   * - R5
     - The retap trigger (0.15 ns late at slow) is looser than the fast
       window.
     - weakness
     - Lowered to 0.08 ns (df529f5); the trims themselves work on the fast
       window.
     - The own spare check.
   * - R6
     - The enable register's leaf may have no room, be gated, or come
       before the tap, failing fanout, power-up or the gating hold check.
     - fault (rule as written)
     - Replaced: the enable registers of one tap are clocked by a buffer on
       that tap (its pin counted in the tap's room), which comes after the
       gate's clock on the free tree.
     - The sign-off's electrical (fanout) and slack (gating hold) checks;
       the own four-state check.
   * - R7
     - Shut regions cost about 6 uW each (108 uW for 18); the 2% might be
       read to include an opened region.
     - weakness, question
     - The shut cost is measured by the sign-off's power against the goals.
       The bound on an opened region is measured apart from the 2% of the
       change set (C9). Enable registers stay one a region.
     - Sign-off power of each core.
   * - R8
     - The open-region bound rests on one measured region; delay cells and
       long tap wires vary by region.
     - weakness
     - ``make change-region-power`` opens every region alone. In
       development Agadez-TM SP 1.1's region 1 (18 flops, 70 small buffers)
       added 0.256 mW before 5649d4b and 0.246 mW after; release 1.3's
       largest was 0.189 mW.
     - ``make change-region-power`` on the release build.
   * - R9
     - Each link chain buffer comes off the shift hold margin of the scan
       paths into the port registers.
     - fault (suspected)
     - Unchanged from the plan's review (C1): the chains stop 0.12 ns short
       of the mean, and shift hold is timed.
     - The sign-off's slack in shift at the fast corner.
   * - R10
     - The chains are sized in one pass against a mean that then moves.
     - fault (suspected)
     - The chains are sized on the mean that the stage reads, and the own
       port skew check holds every port register to 0.300 ns after the
       change.
     - The own port skew check.
   * - R11
     - A halved region can split a spare group between two taps, and
       spare-to-spare connections are never tried; region numbering was
       unclear.
     - weakness, question
     - Open as a weakness: in development 3 of release 1.3's 121 flop pairs
       and 7 of Agadez-TM SP 1.1's 100 lie in two regions, and the check
       tries no spare-to-spare connection. The plan now says one half keeps
       the cell's number and the other takes the next after the grid's.
     - None yet.
   * - R12
     - Ready covers only the nearest ``clk_core`` register; a spare used
       beside another register, or on ``clk_link`` or ``spi_sck``, is not
       timed.
     - weakness
     - As the target defines readiness. The other-clock spares are listed
       with their distance to the nearest ``clk_core`` register.
     - The own spare check's list.
   * - R13
     - The trims are timed in functional mode only; every region is open in
       shift.
     - question
     - The spares are non-scan and their D pins are tied (C8), so they
       start or end no timed path in shift or mbist; the extra shift power
       of open regions is not measured.
     - The sign-off's slack in every mode.
   * - R14
     - The cells the change adds could take the spare share under 2%.
     - question
     - The share is measured after the change.
     - The own spare check: 3.42% in development.

Also found sound: the region arithmetic, a register rather than a tie on ``GATE``, opening in metal
alone, the gate's fanout, power-up with an unknown enable on a free clock, an ECO opening a region
while scan runs, delay cells behind a shut gate, and the link chains' effect on insertion and port
timing.

Review of release 1.4 and Agadez-TM SP 1.2
==========================================

Release 1.4 and Agadez-TM SP 1.2 mend two faults at the link ends: ``dsc_ready``
could rise between two flush words, and the lowest-first grant order let
lower ports starve a higher one on a slow grant link. The review took the
requirements, the changed plan (the interface specification, *Pipeline and
memory phases* and the integration notes) and the RTL change, traced the
cases by hand and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - Three ``CTRL`` writes A, B and C: B lands shortly before A's flush
       word leaves, so the receiver toggles ``flush_left`` while the core,
       holding for B, does not answer. C is decoded one core cycle before B's
       flush is loaded, so the core's answer stays shut, and when B's flush
       leaves a second toggle restores the answered level. ``dsc_ready`` is
       then kept low only by C's hold, which can arrive a link cycle late.
     - defect
     - Fixed before the sign-off run: the receiver toggles ``flush_left``
       only while no toggle waits for its answer, so an unanswered report
       stands until the core answers it.
     - None of the testbench's runs makes three writes; the case rests on
       this reading.
   * - M2
     - The core's answer is shut only from the cycle after a write's
       ``soft_rst``, so a write decoded in the cycle before the answer can
       let ``dsc_ready`` rise for a link cycle before its hold arrives, while
       the plan said that any core reset begun before the answer keeps it
       low.
     - document
     - The plan now gives the guarantee for a write that reaches the
       register file before the flush word's last beat is accepted, about
       four core cycles ahead of the answer, and says that a later write
       can find ``dsc_ready`` high for a few link cycles, as during traffic.
     - The reset sweeps (pairs of writes) on the RTL and the netlists.
   * - M3
     - ``ID`` and the Revisions table still named releases 1.3 and SP 1.1,
       and called their behaviour unchanged.
     - document
     - ``ID`` reads 0x41475A35 and 0x41475A55; the Revisions table lists
       both faults under release 1.3 and the releases before it.
     - The testbench reads ``ID`` against its define.
   * - M4
     - The latency table's least figure for a return word (20 ns) lies
       below two synchronizer edges and the pin register, and its greatest
       for admission (26 core cycles) lies well above a count of the stages
       (about 14).
     - document
     - The least figure is 40 ns. The greatest figures are bounds, and the
       table says that they can hold margin over the count; none is
       measured.
     - None.
   * - M5
     - "``dsc_ready`` stays low from the first write": it falls 70 ns to 12
       link cycles after that write.
     - document
     - Worded as staying low once it has fallen for the first core reset.
     - None.

Also found sound: the reset of the new registers from ``rst_n`` in both
domains and their known state after it, the interconnect test (no flush can
leave before it ends), MBIST, a full discard FIFO, the absence of a deadlock
(the core answers in every cycle in which it holds no reset), the rotation's
index arithmetic and reset value, the grant bound on a slow link (a port
stays eligible and is passed over by at most seven grants), the unlink jobs'
lowest-first order (port 7's job ends within about 134 cycles, inside the
160-cycle timer), and the new statements on grant order, FIFO depth,
``PRESCALE``, ``MBIST_START`` alone and ``CTRL.CORE_RESET``. Not examined:
the timing of the longer grant pick path, and the new synchronizers in scan.
