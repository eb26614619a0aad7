r15: power baseline of release 1.1, register load duty and SRAM enable duty
=============================================================================

Release 1.1's core draws 38.292 mW over the workload window of the sign-off's power run (r14, typical corner, 310 us from 543887 ns to 853887 ns of ``+test=workload``). Most of it is spent by the clock: the flip-flops take 25.53 mW, of which 25.41 mW is internal power, and the clock tree takes 10.61 mW. The netlist holds no clock-gating cell, so every one of the 6658 flip-flops is clocked on every edge of its clock, while the RTL simulation of the same workload shows that the banks holding 17.0 mW of that flop power take a new value in fewer than 5% of their cycles.

Sources
-------

Two runs feed this record, and each table says which.

- **r14 power run** (read only). The sign-off's power check on release 1.1's final netlist: ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and ``layout/final.v`` under ``build/signoff/agadez_core_eco/``. Its ``report.json`` now gives verdict FAIL from the record check alone (``runs/signoff.csv has no row for agadez_core_eco``). Every other check passes there, and ``power_mw`` equals the 38.292 mW that r14 records, so the folder was taken as r14's power run.
- **r15 RTL simulation** (this run). The locked testbench at commit cc09364, built with Verilator tracing into its own folder, with a bound probe (``tests/power/dump_probe.sv``) that starts a VCD dump of ``agadez_tb.dut.u_core`` at 543000 ns. The run ended with ``BENCH PASS`` and printed the same window as the sign-off (``FIGURE window_start_ns 543887``, ``FIGURE window_end_ns 853887``). The window holds 31000 ``clk_core`` cycles, 15500 link clock cycles and no SPI clock edge.

Commands
--------

.. code-block:: sh

   make -f tb/bench.mk bench-build BENCH_DIR=build/power \
     BENCH_PROBE="tb/core_probe.sv tests/power/dump_probe.sv" \
     BENCH_FLAGS="--trace --trace-max-array 1024 --trace-max-width 1024"
   mkdir -p build/power/logs
   build/power/verilator/Vagadez_tb +test=workload +period_ns=10 +dump_from_ns=543000 \
     +dump_file=build/power/workload.vcd > build/power/logs/test-workload.log 2>&1
   python3 scripts/register_duty.py --vcd build/power/workload.vcd \
     --log build/power/logs/test-workload.log \
     --signoff build/signoff/agadez_core_eco --sram > build/power/register_duty.tsv
   python3 scripts/power_table.py build/signoff/agadez_core_eco \
     --netlist build/signoff/agadez_core_eco/layout/final.v > build/power/power_table.tsv

The traced build took 17 min 27 s (C++ compile on 8 jobs), the simulation 0.9 s for a 75 MB dump, and each script 2 s. Without make, the build is the command below, once the same make file's rule has written the cell models to ``build/power/cells/cells.v``.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 8 --trace --trace-max-array 1024 --trace-max-width 1024 \
     --top-module agadez_tb -Itb -Itb/models -Mdir build/power/verilator build/power/cells/cells.v \
     rtl/agadez_pkg.sv $(ls rtl/*.sv | grep -v agadez_pkg) tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
     tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv \
     tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv model/agadez_model.sv tb/agadez_tb.sv \
     tb/core_probe.sv tests/power/dump_probe.sv

``register_duty.py`` finds the registers in the RTL (every variable assigned with ``<=`` in an ``always_ff``, with the clock and edge of that block), finds them in the dump by instance path, and counts, inside the window, the timestamps at which a bank's value changes, divided by the rising edges of the clock that drives that bank in the dump. Generate copies and unpacked array elements form one bank (``u_ptmr.g_port.count``), and packed arrays of two dimensions are also counted per element (``u_dsel.bitmap`` as 8 rows of 128 bits). For the gate-level columns it groups the r14 netlist's flops by their RTL name, reads each Q pin's transitions per second from ``activity.tcl``, and converts them to transitions per cycle of the bank's clock. The SRAM columns sample the wrapper's ``men``, ``wen`` and ``ren`` and the guarded macro enable before every ``clk_core`` rising edge. Both scripts exit non-zero on a missing file or a line that does not parse. This was tried once for each: ``power_table.py`` with a missing ``instances.tsv`` and with a bad line appended to a copy, ``register_duty.py`` with a bad line in a copy of the dump, two dumps cut short (one mid-line, one before the window end) and a log without the window lines.

Power by group (r14)
--------------------

The sum of ``instances.tsv`` matches ``report.json`` for the total and the internal, switching and leakage parts.

======================  ========
group                   mW
======================  ========
total                   38.2923
clock                   10.6165
sequential              25.5386
combinational           0.7544
macro                   1.3828
pad                     0.0000
internal                31.5943
switching               6.6826
leakage                 0.0154
======================  ========

=========================  ======  ===========  ============  ==========  ========
cell kind                  cells   internal mW  switching mW  leakage mW  total mW
=========================  ======  ===========  ============  ==========  ========
flip-flops                 6658    25.4117      0.1158        0.0045      25.5321
clock buffers/inverters    2015    4.5972       6.0104        0.0005      10.6081
SRAMs                      7       1.3772       0.0022        0.0035      1.3828
combinational              34645   0.2017       0.5542        0.0039      0.7598
latches                    2       0.0065       0.0000        0.0000      0.0065
fill, decap, tie, antenna  150586  -0.0000      0.0000        0.0030      0.0030
=========================  ======  ===========  ============  ==========  ========

The clock tree row holds every ``clkbuf*`` and ``sram_clock_*`` cell at the top of the netlist (10.6081 mW), 0.008 mW short of the report's clock group, whose exact membership was not reproduced. Of the tree, the ``clk_core`` leaf buffers take 6.85 mW (1502 cells), its trunk 3.08 mW (291 cells), the link clock's leaves and trunk 0.61 mW and the seven SRAM clock buffers 0.07 mW.

Power by unit (r14)
-------------------

A unit is the first level of an instance name. Tie and fill cells inside a unit are counted in the fill row, and the spares' tie cells in the spare row. "Flops' share" is the power of the flip-flops of that unit over the unit's total.

=========================  ======  =====  ========  ======  ============
unit                       cells   flops  total mW  share   flops' share
=========================  ======  =====  ========  ======  ============
clock tree                 2015    0      10.6081   0.2770  -
``u_dsel``                 10410   1277   5.2635    0.1375  0.997
``u_deq``                  4531    914    3.4848    0.0910  0.994
``u_cnt``                  3019    608    2.5159    0.0657  0.999
``u_dis_fifo``             2017    544    2.1424    0.0559  0.993
``u_gnt_fifo``             1988    544    2.1241    0.0555  0.999
``u_enq``                  1572    380    1.5526    0.0405  0.970
``u_crd_ram``              54      48     1.4394    0.0376  0.150
``u_pol``                  1611    300    1.4033    0.0366  0.916
spare cells                3146    242    1.2806    0.0334  0.999
``u_regs``                 1057    206    0.8884    0.0232  1.000
``u_mbist``                927     195    0.8394    0.0219  0.998
``u_dsc_fifo``             1196    328    0.6437    0.0168  0.976
``u_ptmr``                 604     120    0.5711    0.0149  0.952
``u_cfg_ram``              87      80     0.4798    0.0125  0.694
top level: buffers         7762    0      0.4240    0.0111  -
``u_nod0_ram``             91      83     0.3436    0.0090  0.992
``u_flst``                 481     94     0.3422    0.0089  0.989
``u_nod1_ram``             91      83     0.3405    0.0089  0.992
``u_bkt_ram``              91      83     0.3318    0.0087  0.981
``u_ixt``                  465     117    0.2578    0.0067  0.980
``u_tbase``                198     47     0.2104    0.0055  0.963
``u_lnk_tx``               352     72     0.2008    0.0052  0.917
``u_lnk_rx``               225     79     0.1952    0.0051  0.963
``u_nxt_ram``              38      32     0.1359    0.0035  0.992
``u_fre_ram``              38      32     0.1317    0.0034  0.986
``u_eng_ctl``              119     21     0.0907    0.0024  0.998
top level: other           469     0      0.0181    0.0005  -
``u_scan_out_mux``         8       0      0.0119    0.0003  -
``u_core_rst_sync``        3       2      0.0089    0.0002  1.000
``u_link_rst_sync``        3       2      0.0044    0.0001  1.000
``u_link_clk_mux``         1       0      0.0040    0.0001  -
fill, decap, tie, antenna  148892  0      0.0029    0.0001  -
``u_spi``                  349     125    0.0006    0.0000  0.963
``u_spi_rst``              2       0      0.0000    0.0000  -
``u_spi_clk_mux``          1       0      0.0000    0.0000  -
=========================  ======  =====  ========  ======  ============

Register banks (r15 load duty, r14 gate activity and power)
-----------------------------------------------------------

"Load" is the fraction of the bank's own clock cycles in which any bit of the bank takes a new value (r15). "Element mean" is the mean of the same fraction for each element of an array or generate copy, with the element count. "Q max" and "Q sum" are the largest and the summed Q transitions per cycle of the bank's flops in r14's activity, "flop mW" their total power from ``instances.tsv``, and "enable" tells whether synthesis gave the bank's flops a load enable (``$_DFFE`` cells, a feedback multiplexer at D) or none. No gate-level Q maximum exceeds the RTL load duty of its bank. Banks that synthesis kept smaller than the RTL (``u_dsc_fifo.store_q`` 296 of 512 bits, ``u_tbase.now_us`` 15 of 16) show the netlist's flop count. Seven RTL banks have no flop under their name in the netlist (``u_deq.grant_wait``, ``held_admission``, ``held_grant`` and ``queued``, ``u_enq.slot_age`` and ``flush_q``, ``u_pol.init_q``), so their gate columns are empty. The full table of 350 banks is the output of ``register_duty.py``.

========================  ====  =====  ==========  ====================  =====  ======  ======  =======  ======
bank                      bits  clock  load (RTL)  element mean (count)  flops  Q max   Q sum   flop mW  enable
========================  ====  =====  ==========  ====================  =====  ======  ======  =======  ======
``u_dsel.bitmap``         1024  core   0.0100      0.0013 (8)            1024   0.0001  0.010   4.2515   yes
``u_cnt.count``           576   core   0.2498      0.0142 (18)           576    0.1217  0.509   2.3813   yes
``u_dis_fifo.store_q``    512   core   0.1134      0.0142 (8)            512    0.0131  0.572   2.0412   yes
``u_dsc_fifo.store_q``    512   link   0.2439      0.0305 (8)            296    0.0305  2.202   0.5404   yes
``u_gnt_fifo.store_q``    512   core   0.0065      0.0008 (8)            512    0.0006  0.057   2.0445   yes
``u_dsel.origin``         160   core   0.0135      0.0017 (8)            160    0.0024  0.027   0.6394   yes
``u_deq.hol_handle``      128   core   0.0067      0.0008 (8)            128    0.0006  0.026   0.4785   yes
``u_ptmr.g_port.count``   120   core   1.0000      0.9992 (8)            120    0.9985  15.974  0.5435   yes
``u_deq.hol_length``      88    core   0.0067      0.0008 (8)            88     0.0007  0.028   0.3135   yes
``u_deq.granted_node``    80    core   0.0065      0.0008 (8)            80     0.0006  0.023   0.2749   yes
``u_deq.hol_node``        80    core   0.0067      0.0008 (8)            80     0.0006  0.025   0.2745   yes
``u_deq.hol_vl``          80    core   0.0015      0.0002 (8)            80     0.0003  0.001   0.3369   yes
``u_mbist.fail_addr``     70    core   0.0000      0.0000 (7)            70     0.0000  0.000   0.3005   yes
``u_cfg_ram.q``           64    core   0.0411      -                     64     0.0243  0.678   0.2644   no
``u_deq.gnt_word``        64    core   0.0065      -                     64     0.0039  0.064   0.2573   yes
``u_deq.hol_dest``        64    core   0.0000      0.0000 (8)            64     0.0000  0.000   0.2752   yes
``u_enq.dis_word``        64    core   0.1217      -                     64     0.1217  0.608   0.2581   yes
``u_pol.cfg_din``         64    core   0.0000      -                     64     0.0000  0.000   0.2766   yes
``u_pol.vl_rdata``        64    core   0.0000      -                     64     0.0000  0.000   0.2750   yes
``u_regs.vl_wdata``       64    core   0.0000      -                     64     0.0000  0.000   0.2772   yes
``u_deq.granted_bucket``  56    core   0.0053      0.0007 (8)            56     0.0006  0.012   0.1907   yes
``u_deq.hol_bucket``      56    core   0.0055      0.0007 (8)            56     0.0005  0.013   0.1917   yes
``u_lnk_rx.beats_q``      48    link   0.5698      -                     48     0.2438  2.186   0.0963   yes
``u_lnk_tx.rest_q``       48    link   0.0857      -                     48     0.0606  0.843   0.1021   yes
``u_bkt_ram.a_q``         32    core   0.0057      -                     32     0.0031  0.047   0.1227   no
``u_bkt_ram.b_q``         32    core   0.0117      -                     32     0.0063  0.091   0.1212   no
``u_cnt.rdata``           32    core   0.0009      -                     32     0.0009  0.002   0.1321   no
``u_crd_ram.q``           32    core   0.2466      -                     32     0.2386  4.270   0.1442   no
``u_deq.bktb_bm``         32    core   0.0000      -                     32     0.0000  0.000   0.1382   no
``u_deq.bktb_din``        32    core   0.0023      -                     32     0.0014  0.009   0.1349   no
``u_deq.grant_wait``      32    core   0.0131      0.0016 (8)            -      -       -       -        -
``u_dsel.all_first``      32    core   0.0095      0.0056 (8)            32     0.0045  0.078   0.1164   no
``u_dsel.upper_first``    32    core   0.0116      0.0024 (8)            32     0.0044  0.034   0.1282   no
``u_enq.bkta_bm``         32    core   0.0129      -                     32     0.0129  0.129   0.1299   yes
``u_enq.bkta_din``        32    core   0.0084      -                     32     0.0084  0.033   0.1224   yes
``u_enq.nod0a_din``       32    core   0.0084      -                     32     0.0053  0.050   0.1244   yes
``u_enq.nod1a_din``       32    core   0.0083      -                     32     0.0045  0.073   0.1249   yes
``u_nod0_ram.a_q``        32    core   0.0000      -                     32     0.0000  0.000   0.1375   no
``u_nod0_ram.b_q``        32    core   0.0065      -                     32     0.0040  0.051   0.1217   no
``u_nod1_ram.a_q``        32    core   0.0000      -                     32     0.0000  0.000   0.1372   no
``u_nod1_ram.b_q``        32    core   0.0065      -                     32     0.0039  0.054   0.1190   no
``u_pol.crd_din``         32    core   0.2500      -                     32     0.2500  4.203   0.1429   yes
``u_regs.cmd_wdata``      32    core   0.0000      -                     32     0.0000  0.000   0.1374   yes
``u_regs.rdata``          32    core   0.0000      -                     32     0.0000  0.000   0.1377   yes
``u_spi.req_wdata``       32    SPI    no clock    -                     32     0/s     0/s     0.0000   yes
``u_spi.shift_out``       32    SPI    no clock    -                     32     0/s     0/s     0.0000   yes
``u_spi.shift_in``        31    SPI    no clock    -                     31     0/s     0/s     0.0000   no
``u_mbist.addr_pipe``     30    core   0.0000      0.0000 (3)            30     0.0000  0.000   0.1288   no
``u_enq.arrival_bucket``  20    core   0.0156      -                     20     0.0156  0.031   0.0747   yes
``u_tbase.cur_bucket``    20    core   0.0156      -                     20     0.0156  0.031   0.0747   yes
``u_ixt.foreign_q``       18    link   0.0000      -                     18     0.0000  0.000   0.0387   yes
``u_ixt.one_q``           18    link   0.0000      -                     18     0.0000  0.000   0.0392   yes
``u_ixt.short_q``         18    link   0.0000      -                     18     0.0000  0.000   0.0386   yes
``u_ixt.stuck0_q``        18    link   0.0000      -                     18     0.0000  0.000   0.0387   yes
``u_ixt.stuck1_q``        18    link   0.0000      -                     18     0.0000  0.000   0.0386   yes
``u_ixt.zero_q``          18    link   0.0000      -                     18     0.0000  0.000   0.0392   yes
``u_pol.sweep_credit``    18    core   0.0026      -                     18     0.0014  0.014   0.0788   yes
``u_enq.offset``          17    core   0.0335      -                     17     0.0166  0.085   0.0718   yes
``u_deq.hol_state``       16    core   0.0130      0.0016 (8)            16     0.0018  0.026   0.0684   yes
``u_deq.nxt_din``         16    core   0.0084      -                     16     0.0084  0.017   0.0613   yes
``u_enq.handle``          16    core   0.1217      -                     16     0.1217  0.243   0.0592   yes
``u_enq.time_low``        16    core   0.1217      -                     16     0.1187  0.212   0.0672   yes
``u_flst.fre_din``        16    core   0.0065      -                     16     0.0035  0.026   0.0601   yes
``u_fre_ram.q``           16    core   0.0084      -                     16     0.0084  0.017   0.0612   no
``u_lnk_rx.data_q``       16    link   0.9752      -                     16     0.4984  5.441   0.0540   no
``u_lnk_tx.data_q``       16    link   0.9574      -                     16     0.6280  5.957   0.0572   yes
``u_nxt_ram.q``           16    core   0.0023      -                     16     0.0014  0.009   0.0662   no
``u_regs.cmd_addr``       16    core   0.0000      -                     16     0.0000  0.000   0.0693   yes
``u_spi.req_addr``        16    SPI    no clock    -                     16     0/s     0/s     0.0000   yes
``u_tbase.now_us``        16    core   1.0000      -                     15     1.0000  2.000   0.0645   yes
280 banks under 16 bits   967                                            927                    3.5446
========================  ====  =====  ==========  ====================  =====  ======  ======  =======  ======

SRAM enables (r15, with r14's macro pin duty)
---------------------------------------------

Fractions of the 31000 core cycles. "Access" counts cycles with the enable and a read or write enable high. The guarded macro enable had the same duty as the wrapper's ``men``, because MBIST and scan stay off in the workload. The r14 columns are the duty (fraction of time high) at the macro pins, and they agree with the RTL figures to four places.

==============  ====  =========  ======  ======  ======  ==================  ==========  ==========  ==========
SRAM            port  MEN (RTL)  access  write   read    MEN without access  MEN (gate)  WEN (gate)  REN (gate)
==============  ====  =========  ======  ======  ======  ==================  ==========  ==========  ==========
``u_bkt_ram``   A     0.0167     0.0167  0.0084  0.0084  0.0000              0.0167      0.0084      0.0084
``u_bkt_ram``   B     0.0131     0.0131  0.0013  0.0117  0.0000              0.0131      0.0013      0.0117
``u_cfg_ram``   A     0.1217     0.1217  0.0000  0.1217  0.0000              0.1217      0.0000      0.1217
``u_crd_ram``   A     0.4933     0.4933  0.2466  0.2467  0.0000              0.4933      0.2466      0.2467
``u_fre_ram``   A     0.0149     0.0149  0.0065  0.0084  0.0000              0.0149      0.0065      0.0084
``u_nod0_ram``  A     0.0084     0.0084  0.0084  0.0000  0.0000              0.0084      0.0084      0.0000
``u_nod0_ram``  B     0.0065     0.0065  0.0000  0.0065  0.0000              0.0065      0.0000      0.0065
``u_nod1_ram``  A     0.0084     0.0084  0.0084  0.0000  0.0000              0.0084      0.0084      0.0000
``u_nod1_ram``  B     0.0065     0.0065  0.0000  0.0065  0.0000              0.0065      0.0000      0.0065
``u_nxt_ram``   A     0.0101     0.0101  0.0035  0.0065  0.0000              0.0101      0.0035      0.0065
==============  ====  =========  ======  ======  ======  ==================  ==========  ==========  ==========

No SRAM holds its enable without an access. The read data of every macro passes through an output register (``q``, ``a_q``, ``b_q``) that loads on every clock edge with no enable. Port A of ``u_nod0_ram`` and ``u_nod1_ram`` is never read in function (its ``a_q`` goes to MBIST alone), so those two 32-bit registers never change in the window. For the other ports the RTL was not traced far enough to tell in which cycles the registered read data is used.

Waste
-----

- **Rarely loaded banks, clocked every cycle.** Banks with an RTL load duty under 5% hold 17.01 mW of flop power. The largest are ``u_dsel.bitmap`` (1024 flops, 4.25 mW, loaded in 1.0% of cycles and each 128-bit row in 0.13%), ``u_gnt_fifo.store_q`` and ``u_dis_fifo.store_q`` (512 flops and 2.04 mW each, each slot loaded in 0.08% and 1.4% of cycles), ``u_cnt.count`` (576 flops, 2.38 mW, each counter in 1.4% of cycles on average), ``u_dsel.origin`` (0.64 mW), the ``u_deq`` head-of-line arrays (``hol_*`` and ``granted_*``, 2.40 mW together) and ``u_mbist``, ``u_regs`` and ``u_pol`` configuration and BIST registers that never change in the window.
- **Registers that reload every cycle without an enable.** Banks without a load enable hold 3.55 mW. Among them, the SRAM output registers (``u_cfg_ram.q`` 0.26 mW, ``u_crd_ram.q`` 0.14 mW, the ``a_q``/``b_q`` of ``u_nod0_ram``, ``u_nod1_ram`` and ``u_bkt_ram`` about 0.12 to 0.14 mW each), ``u_deq.bktb_bm`` and ``u_deq.bktb_din``, ``u_cnt.rdata``, ``u_dsel.upper_first`` and ``all_first``, ``u_mbist.addr_pipe`` and the BIST pipeline registers of every SRAM wrapper change in at most 4.2% of cycles (``u_crd_ram.q`` is the exception, at 25%).
- **Spare flip-flops.** The 242 spare flops take 1.280 mW, all of it internal power (their D and Q pins are tied and never toggle), and 65 leaf clock buffers that drive nothing but spare cells take another 0.216 mW. That is 3.9% of the core for cells with no function.
- **Clock tree.** The 20 clock cells of largest power are all ``sg13g2_buf_16`` trunk buffers of ``clk_core`` (0.026 to 0.083 mW each, 0.70 mW together) that drive only other clock buffers, one to seven each. The tree's power sits in its 1502 leaf buffers (6.85 mW), whose loads are the always-clocked flops above.

==========================  ======  ======  =====  =============
clock cell                  cell    mW      loads  drives
==========================  ======  ======  =====  =============
``clkbuf_2_0_0_clk_core``   buf_16  0.0825  6      6 clock cells
``clkbuf_3_2_0_clk_core``   buf_16  0.0447  5      5 clock cells
``clkbuf_3_0_0_clk_core``   buf_16  0.0417  4      4 clock cells
``clkbuf_3_1_0_clk_core``   buf_16  0.0399  4      4 clock cells
``clkbuf_4_6_0_clk_core``   buf_16  0.0394  5      5 clock cells
``clkbuf_4_4_0_clk_core``   buf_16  0.0386  5      5 clock cells
``clkbuf_4_3_0_clk_core``   buf_16  0.0364  6      6 clock cells
``clkbuf_4_5_0_clk_core``   buf_16  0.0340  5      5 clock cells
``clkbuf_4_8_0_clk_core``   buf_16  0.0326  4      4 clock cells
``clkbuf_4_1_0_clk_core``   buf_16  0.0318  5      5 clock cells
``clkbuf_4_7_0_clk_core``   buf_16  0.0308  4      4 clock cells
``clkbuf_4_0_0_clk_core``   buf_16  0.0300  4      4 clock cells
``clkbuf_1_0_0_clk_core``   buf_16  0.0293  1      1 clock cells
``clkbuf_5_9_0_clk_core``   buf_16  0.0290  7      7 clock cells
``clkbuf_5_19_0_clk_core``  buf_16  0.0284  7      7 clock cells
``clkbuf_5_32_0_clk_core``  buf_16  0.0279  7      7 clock cells
``clkbuf_5_38_0_clk_core``  buf_16  0.0276  7      7 clock cells
``clkbuf_5_22_0_clk_core``  buf_16  0.0267  7      7 clock cells
``clkbuf_4_2_0_clk_core``   buf_16  0.0262  3      3 clock cells
``clkbuf_0_clk_core``       buf_16  0.0261  1      1 clock cells
==========================  ======  ======  =====  =============

- **Not waste, for the record.** ``u_ptmr.g_port.count`` (counting down in 99.9% of cycles), ``u_tbase.now_us`` and ``phase`` (every cycle) and the link-side shift registers (``u_lnk_rx.data_q``, ``u_lnk_tx.data_q``, 96 to 98% of link cycles) load in nearly every cycle and gain nothing from gating. ``u_crd_ram`` is accessed in 49% of cycles and its macro takes 1.22 mW of the 1.38 mW macro group.

Not measured
------------

- The SPI domain had no clock edge in the window, so its banks (``u_spi.*``) show "no clock" and no duty.
- The RTL load duty counts cycles in which a value changes. A load that writes the same value again cannot be seen in the dump and is counted as no load.
- No power was computed from the r15 simulation. Every power figure is r14's, with the gate-level activity of r14's own simulation of the netlist.
- Whether the registered read data of each SRAM port is used in a given cycle was not determined, except for the two never-read ports named above.
- The membership of the report's clock group was not reproduced (0.008 mW apart from the clock tree row).
