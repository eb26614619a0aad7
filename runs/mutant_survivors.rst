Surviving mutants
=================

Each mutant that survived a draw of the sign-off's mutant check is listed here, with the test
that now catches it or the reason why no test at the pins can tell it apart. The draws were
repeated on the testbench of this change with the RTL unchanged, at both levels
(``signoff run signoff/agadez_chip.toml --only mutants`` and the same for the core). In those
repeated draws the order run left out the port-timer check across a core reset, because that
check fails on the present RTL and the mutant check needs every run to pass without a mutant.

.. list-table::
   :header-rows: 1

   * - level
     - all drawn, caught
     - control, caught
   * - die, before
     - 26 of 30
     - 15 of 20
   * - die, after
     - 27 of 30
     - 16 of 20
   * - core, after
     - 29 of 30
     - 19 of 20

Caught by new tests
-------------------

``rtl/scan_out_mux.sv:60``, ``scan_data[4]`` inverted at pin A1 of ``u_mux_4`` (die, 21)
   The capture run now shifts zeros into every chain for 2,048 cycles, longer than any chain,
   and then expects 0 on every scan output for 256 cycles. That holds on the RTL, where the
   chain ends are tied low, and on the netlist with its chains stitched. The mutant drives
   ``gnt_data[4]`` high and fails the capture run.

``rtl/enq.sv:139``, ``start_new`` stuck at 1 as the condition of the arrival bucket (die, 103)
   The order run sends an eight-port multicast behind a unicast on port 7, with a tick every
   cycle and 1 us buckets. The multicast's deadline is 22 buckets before the unicast's, so its
   last slot must be granted first. The mutant stamps each slot at its own start, files the
   last slot about 56 buckets late and fails the order run.

Not visible at the pins
-----------------------

``rtl/flst.sv:88``, ``phase == 3'd7`` stuck at 1 in the load of ``node_id`` (die, 1)
   The prefetch register then also loads in the two cycles before phase 7 of a free-list
   read. In those cycles it holds no valid node, and the free list's read data still shows the
   previous read, so the register reloads the node that it already holds. Phase 7 loads the
   right node in both cases. The multicast, backpressure and churn runs, which use every node,
   pass with the mutant.

``rtl/ram_1p.sv:30``, ``bist_ren_q`` of ``u_nxt_ram`` stuck at 1 (die, 14)
   The read enable then also rises in the memory test's write cycles, so the macro's output
   follows the written word. The test compares the output only after its read cycles. The
   MBIST run with a cell of ``u_nxt_ram`` stuck at 1 (word 341, bit 3), and by hand at 0 and
   at words 0 and 1023, reports the same macro and address with the mutant.

``rtl/deq.sv:211``, core reset stuck at 0 for ``job_head`` (die, 24)
   A core reset then leaves ``job_head`` set when it falls in the frame after an unlink that
   emptied a bucket. The flag acts only together with ``job_active``, which the core reset
   clears, and the next job start clears the flag in the cycle that sets ``job_active``. The
   reset runs, which put core resets in traffic and in every slot of a multicast, pass with
   the mutant.

``rtl/enq.sv:115``, ``!dis_push`` stuck at 1 in the start of a follow-on slot (die, 97)
   A slot's discard is pushed in phase 5, so a push in phase 0 can only be the flush word.
   The flush ends a core reset, which has cleared the admission register, so no follow-on slot
   is pending when it is pushed. The backpressure run's test of an eight-port multicast behind
   five to nine discards, with the grant link stopped and no free node, gets all eight
   discards once with the mutant.

``rtl/regs.sv:350``, the read-data load stuck at 1 (die, 104)
   The SPI read data then follows the addressed register in every core cycle instead of
   being loaded once. The part takes it at rising edge 32, so the value returned is that of a
   core cycle near the end of the turnaround, which the specification allows (SPI frame). No
   register changes on a read. The SPI run and the counter reads under traffic pass with the
   mutant.

``rtl/ram_2p.sv:43``, ``bist_b_wen_q`` of ``u_bkt_ram`` stuck at 1 (die, 106)
   Every read of the memory test on the B port then also writes the data background that the
   read expects. The word read is the word written, and a cell fault of the memory model shows
   on the A port, which is tested first. The MBIST run with a cell of ``u_bkt_ram`` stuck (word
   341 bit 3 at 1, word 0 bit 0 at 0, word 1023 bit 31 at 1, run by hand) reports the same
   macro and address with the mutant. A word that changes between its second-pass write and
   read does show it: ``make -f tests/mbist_flip/mbist_flip.mk mbist-flip MBIST_FLIP_MEMORY=bkt``
   runs the memory test on the base part's RTL beside the locked testbench, flips bit 17 of word
   300 of ``u_bkt_ram``'s macro model while the second pass's read-1 element is 64 words short of
   it, and reads ``MBIST_FAIL`` 0x00000040 and ``MBIST_ADDR_6`` 300 (``MBIST FLIP PASS``, 1.9 s).
   With ``tests/faults/bkt_bist_b_wen.patch``, which holds the register at 1 in ``u_bkt_ram``
   alone, the same run reads ``MBIST_PASS`` set, ``MBIST_FAIL`` 0 and ``MBIST_ADDR_6`` 0, so
   ``mbist-flip-fault MBIST_FLIP_MEMORY=bkt`` sees the failure (run on release 1.4's RTL at the
   commit that added the test). The sign-off's draw still leaves the mutant, since its benches
   are the locked testbench's; it survived release 1.4's draw as die mutant 104.

``rtl/regs.sv:134``, ``new_req`` stuck at 1 as the load condition of ``cmd_addr`` (die, 109 of release 1.4)
   The command registers sit behind ``u_cmd_gate``, whose enable is ``reset_hold || new_req``,
   so with the mutant they load in one more cycle only: the first cycle after reset, when
   ``reset_hold`` opens the gate. They then take the SPI side's request registers, which the
   same reset has cleared, so they hold what the reset gave them. Even a loaded value is not
   used: ``cmd_valid`` and ``cmd_done``, which every use of the command waits for, follow
   ``new_req`` alone, and the next request loads the registers again first. No pin and no
   register that any output reads differs. Reasoned from the RTL; no run was made for it.

``rtl/pol.sv:234``, ``phase == 3'd5`` stuck at 1 in the load of ``vl_rdata`` (die, 109)
   The VL read data then loads in phases 3 and 4 as well as in phase 5 of a read command.
   Phase 5 loads last and writes the same word as without the mutant, and the register file
   takes the word only with the acknowledge after phase 5. The conformance run's VL reads under
   traffic pass with the mutant.

``rtl/flst.sv:115``, bit 7 of ``fre_addr`` inverted (core, 2)
   The inversion applies to every access of the free list, so the initialization, the returns
   and the refills all see the same permutation of addresses. The nodes come out in another
   order, and no node number appears in a word. The backpressure run now starts from a fresh
   free list, takes the first eight nodes and returns them, and then fills every node and
   eight more. An inversion on the refill reads alone would hand out eight nodes that are
   still queued there. The run passes with the mutant, which confirms that every access sees
   the same permutation.

``rtl/cnt.sv:30``, bit 20 of ``COUNT_6`` stuck at 0 (core, 94)
   ``COUNT_6`` is ``EV_DROP_NO_NODE``. Each of its events is a discard word, and the grant link
   carries one word every 8 core cycles, so 2^20 events take at least 8.4 million core cycles.
   The testbench's ``+test=counter`` run keeps every node queued behind 2,047-byte frames and
   feeds eight-port multicasts, and it checks ``COUNT_6`` exactly against the discards seen
   at the pins. It passed with 1,048,720 events in 8,523,260 core cycles (85 ms), at 2.79 ms of
   simulated time per second, in 30.6 s. Run by hand on the core's mutant build, it fails with
   the mutant (``COUNT_6 reads 144 after 1048720 discards with reason 5``, in 82.6 s). The
   twelve sign-off runs took 13.8 s and 22.0 s together in two runs on the same shared
   machine, so the counter run would bring them to 44 s or more, over the 40 s allowed, and the
   gate-level simulations and mutant runs repeat every run. It is therefore not one of the sign-off runs,
   and the mutant stays a survivor of the sign-off's draw.

Release 1.2
-----------

The draw of run r18 on release 1.2's gated RTL caught 29 of 30 and 19 of 20 at the core and 28 of
30 and 17 of 20 at the die. The core's survivors are the two above (bit 7 of the free list's
address, bit 20 of an event counter), now at ``rtl/flst.sv:224`` and ``rtl/cnt.sv:43``. The
mutants that the draw set aside by rule include changes seen only in scan mode, such as a gate's
test enable stuck at 0. During the gating, an RTL whose per-port rows were written on separate gated
clocks was read as a memory that the prover could not model, and such a mutant survived then (run
r16).

The counter survivor was tried again on release 1.2's RTL at commit 4ab00ec, outside the sign-off.
``tests/faults/count6_bit20.patch`` holds bit 20 of ``COUNT_6`` at 0 on every increment, as the
mutant does, and ``make -f tests/faults/bench_fault.mk counter FAULT=tests/faults/count6_bit20.patch
FAULT_EXPECT="COUNT_6 reads"`` builds the bench on a patched copy and runs ``+test=counter``. It
failed as expected, in 74.0 s of simulation:

.. code-block:: text

   test=counter     74.03 s  BENCH FAIL: test counter with 0 model and 1 bench errors
     BENCH FAIL at 85182523.3 ns: COUNT_6 reads 144 after 1048720 discards with reason 5

The same run on the unpatched RTL, with the bench that ``make -f tests/faults/bench_fault.mk sweep
FAULT=`` built at 4ab00ec and started by hand, ended ``BENCH PASS`` in 76.0 s (``COUNT_6 reads
1048720``).

Agadez-TM SP
------------

The draws of run r21 on the derivative caught 28 of 30 and 19 of 20 at the core and 28 of 30 and
17 of 20 at the die. The die's draw and the core's control draw equal release 1.2's (r19); the
core's draw of all mutants caught one fewer, which misses the derivative's target of at least
r19's 29 of 30. Its survivors are the free list's address bit (above) and one of the wrapper:

``rtl/ram_sp.sv:58``, ``bist_b_wen`` of ``u_nod0_ram`` inverted at the macro's BIST write enable (core, 17)
   Only the memory test's second pass uses the B side. With the mutant, each of its reads
   becomes a write of the data background with a read (the macro returns the word it writes),
   and each of its writes becomes an access without a read or a write, which changes nothing. A
   read then returns the word that the test expects, and a cell fault of the memory model still
   shows in such a read. In the single-port form both passes reach the same macro through the
   same port, so the first pass has already tested every cell, and the first failure that the
   status registers keep comes from it. The memory ends the test with every word 0 either way,
   and the functional side reads no word of these memories before writing it. No pin and no
   register shows the mutant. It is the counterpart of die survivor 106 of the base part
   (``bist_b_wen_q`` of ``u_bkt_ram`` stuck at 1), which the derivative's die draw also left
   (104). In Agadez-TM SP 1.1 ``tests/mbist_flip`` catches it beside the locked testbench: it flips
   bit 17 of word 300 of ``u_nod0_ram``'s macro model after that word's second-pass write and
   reads ``MBIST_FAIL`` and ``MBIST_ADDR_2`` over SPI. On the RTL it reads 0x00000004 and 300
   (``MBIST FLIP PASS``); with ``tests/faults/sp_bist_b_wen.patch``, which makes the mutant in that
   instance, ``MBIST_FAIL reads 00000000, expected 00000004`` and ``MBIST_ADDR_2 reads 0, expected
   300``, so ``make -f tests/mbist_flip/mbist_flip.mk mbist-flip-fault`` sees the failure. The
   sign-off's draw of run r25 still leaves it, since its benches are the locked testbench's.
