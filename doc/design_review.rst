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
     - planned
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
     - planned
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
     - planned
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
     - planned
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
     - planned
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
     - planned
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
     - planned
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
     - planned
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
     - planned
   * - R10
     - medium
     - Every output pad's Liberty capacitance limit (0.66 to 2.63 pF) lies
       below the 8 pF board load, so the link outputs failed the electrical
       check as plain pads.
     - ``sg13g2_IOPadOut30mA`` (3.9 ns into 8 pF at the slow corner), its pad
       pins listed as macro pins held to the range of their tables.
     - Flow check: the chip-level electrical and timing checks of sign-off.
     - planned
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
     - planned

Cases worked without a fault: the pad count (46 signal and 24 supply pads) and
the west edge's length, the macro area and a core of about 1,920 um at 53%,
the cell budget, the credit read-modify-write of back-to-back frames of one
VL, back-to-back appends to one bucket, the admission latency and a burst of
eight grants when the FIFOs have room, the SRAM read path and SRAM input hold
at the slow corner, the link input window with hold delay, the link output
with a 30 mA pad, the SPI turnaround, and discards when nodes run out during
a multicast.
