Protocol models
===============

Two Murphi models check the ordering rules that the queue engine and the return-word protocol depend on. They are run by ``make model`` with Rumur, outside CI, and each finishes in about a second. Both are written at the smallest size at which requests collide.

Return words and core resets
----------------------------

``model/murphi/words.m`` holds the FPGA's view of its frame buffers, the descriptor FIFO, the admission register with multicast slots, two ports' queues, the grant and discard FIFOs and the link transmitter's priority, and the core reset sequence of the interface specification (section "Resets"). It has two frame handles, two ports and FIFOs of two words. Policing verdicts, free nodes and the moment of every reset are chosen freely.

The FPGA model raises an error on any word that its state does not expect: a word for a buffer that is not outstanding, a second word for one port, a word for a port outside the frame's mask, a change of the mask between words, or a flush that the receiver is not waiting for. An invariant requires every buffer to be free once the part is quiet, so a frame that gets no word is also found.

The model found one fault in the first version of the reset sequence. With a single pending-flush flag in ``lnk_rx``, two core resets in a row queue two flush words, and ``dsc_ready`` rose after the first of them had been sent. A descriptor accepted then was dropped by the second flush and answered later:

.. code-block:: text

   descriptor h1, core reset, receiver holds, flush queued,
   core reset, receiver holds, flush queued, first flush sent,
   descriptor h1 (mask 11), admission, discard h1 port 0 queued,
   second flush sent, discard h1 port 0 sent   -> word for a frame that is not outstanding

The receiver therefore counts the flush words that it waits for, one for each hold that it enters after the first one after ``rst_n``, and raises ``dsc_ready`` only when the count is zero and the hold is released. The first hold covers the power-up initialization, including a core reset written during it, and sends no flush because the link has not yet opened. The count needs four bits for the 8-word discard FIFO. Setting ``HOLD_HANDSHAKE`` to false gives the sequence without the hold handshake, in which descriptors still in the FIFO or accepted during the reset are answered after the flush. That counterexample is the case of a core reset with descriptors waiting, listed in the design review.

The model starts after the power-up initialization, and a core reset begins in it only while the core runs, so a core reset written during another's hold, which only extends that hold, is not modelled. It interleaves the hold handshake freely, with the receiver taking every hold as one step of its own. A hold pulse so short that the link domain misses it therefore cannot occur in the model. The RTL excludes it by the four-phase rule (``link_hold`` rises again only after ``link_held`` has been seen low), not by anything that the model checks.

Left out: beat-level link timing, credit and deadline values, port timers, the power-up hold, and the synchronizer delays of the hold handshake, which are modelled as a free interleaving of the reset, receiver and transmitter steps.

Queue of one port
-----------------

``model/murphi/queue.m`` steps one port's queue cycle by cycle through the 8-cycle frame with the phases of the pipeline document. It holds the bucket entries (head and tail), the next pointers, the bitmap, the node's bucket, the free nodes and the nodes on their way back to the free list, the admission slot (node taken in phase 4, bucket entry read in phase 5, bitmap bit read in phase 6, entry, bitmap and head-of-line register written in phase 7, the old tail's next pointer written in phase 0 of the next frame), the head-of-line register with its empty, valid and stale states, and the unlink and refresh path on bucket port B (entry and next pointer read in phase 1, an emptied bucket's bit cleared in phase 3, the head written in phase 4, the search in phase 4, the register written in phase 6, the found bucket's head read in phase 1 of the next frame). It runs with three nodes and two buckets, and again with four nodes and three buckets. A descriptor may start in any frame and the port may go idle in any cycle in which its register is valid and the previous refresh has finished, which the port's busy time guarantees.

It checks that every node is free, returning, queued, in admission or in the unlink exactly once, that every bucket list ends at its tail, that a grant is always the head of the earliest non-empty bucket, that an idle port's register holds that head, that the single-port next-pointer macro is never read and written in one cycle, and that the two ports of the bucket macro never reach one entry in one cycle. The phases of the unlink path are constants of the model. Its reads must fall in phases 1 to 4: in phase 0 the next-pointer macro is busy with admission's write of the frame before, and in phases 5 to 7 admission owns the bucket entry. Moving the unlink's read to phase 0 or 5, or its head write to phase 7, makes the model fail.

A first version of the model used an earlier schedule (unlink read in phase 0, next pointer written in phase 7). Rerun on the pipeline's own phases, it passes (4,168 states; 90,245 with four nodes and three buckets).

Left out: the bucket origin and index wrap, the horizon clamp, several ports (ports share no bucket entry, only the unlink engine's time), and node contents other than the bucket.
