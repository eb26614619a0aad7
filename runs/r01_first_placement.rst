r01: first synthesis and placement at full size
===============================================

The whole RTL was synthesized for the first time at 10 ns against the slow library and placed on the planned floorplan (commit 31bc7e0, ``make ci-flow``). Synthesis gave 32,572 cells without buffers (6,416 registers, 0.553 mm²), and 3,119 buffers more (0.028 mm²). The bucket bitmaps are the largest unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - u_dsel
     - 10,436
     - 6,500
   * - u_deq
     - 4,771
     - 3,500
   * - u_cnt
     - 3,042
     - 2,000
   * - three FIFOs
     - 5,224
     - 3,000
   * - u_enq, u_pol, u_flst, u_tbase, u_ptmr, u_eng_ctl
     - 4,764
     - 7,100
   * - u_regs, u_spi, u_mbist
     - 2,328
     - 6,300
   * - link units, wrappers, top level
     - 2,007
     - 3,700
   * - total
     - 32,572
     - 32,000

NBUCKETS stays at 128. The count at 128 lies 1.8% above the planned 32,000 cells. At 64 the bitmaps, origins and search would shrink by about half (an estimate from the unit's structure, not a synthesis), which puts the total near 27,000, further from the plan.

The core side follows from the measured area: (1.356 mm² of macros + 1.15 × 0.581 mm² of cells with buffers) / 0.53 gives 1,965.6 µm, with 1.15 allowing for scan, the clock tree and repair. Placement reached 53.2% utilization before the clock tree.

Timing after placement, with ideal clocks: the functional worst slack is +0.52 ns (spi_sck, ``u_spi`` falling-edge flop to ``spi_miso``), +1.57 ns on clk_core (SRAM read of ``u_nod1_ram`` into its output register, clock-to-output 7.80 ns) and +3.72 ns on clk_link. The unfiltered report shows -7.17 ns, all on scan data pins (SCD) of the first flop of each chain, which the func mode times because the library's scan checks carry no scan-enable condition. Those checks need an exception in the func and mbist constraints.

The trial global route used 15.9% of the resources with 78 tracks of overflow, the tightest spot at 105% around (1,108 µm, 1,209 µm) in the bitmaps' cluster.

Not run: clock trees, hold, detailed routing and the sign-off's timing.
