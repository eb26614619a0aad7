{
 "top": "agadez_chip",
 "files": [
  "rtl/agadez_pkg.sv",
  "rtl/part/agadez_part_sp.sv",
  "rtl/afifo.sv",
  "rtl/agadez_core.sv",
  "rtl/clk_gate.sv",
  "rtl/clk_mux.sv",
  "rtl/cnt.sv",
  "rtl/deq.sv",
  "rtl/dsel.sv",
  "rtl/eng_ctl.sv",
  "rtl/enq.sv",
  "rtl/flst.sv",
  "rtl/ixt.sv",
  "rtl/lnk_rx.sv",
  "rtl/lnk_tx.sv",
  "rtl/mbist.sv",
  "rtl/pol.sv",
  "rtl/ptmr.sv",
  "rtl/ram_1p.sv",
  "rtl/ram_2p.sv",
  "rtl/ram_sp.sv",
  "rtl/regs.sv",
  "rtl/rst_sync.sv",
  "rtl/scan_out_mux.sv",
  "rtl/spi_if.sv",
  "rtl/spi_rst.sv",
  "rtl/sync2.sv",
  "rtl/tbase.sv",
  "rtl/agadez_chip.sv"
 ],
 "inc": [
  "tb/models"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_link",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "spi_sck",
   "period_ns": 100,
   "target_ns": 100
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "agadez_tb",
  "files": [
   "model/agadez_model.sv",
   "tb/agadez_tb.sv"
  ],
  "inc": [
   "tb",
   "tb/models"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=conformance",
   "+test=order",
   "+test=multicast",
   "+test=backpressure",
   "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +sweep",
   "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
   "+test=ixt+spi",
   "+test=mbist",
   "+test=mbist +stuck_ram=u_nxt_ram +stuck_addr=341 +stuck_bit=3 +stuck_value=1",
   "+test=churn",
   "+test=capture"
  ],
  "defines": [
   "BENCH_ID_VALUE=32'h41475A55"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/agadez_model.sv",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_1024x16_c2_bm_bist",
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "agadez_core"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/chip/setup.tcl",
  "sdc": [
   "constraints/agadez_chip.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Fast diagnosis algorithm for interconnect faults on system buses"
  ]
 }
}
