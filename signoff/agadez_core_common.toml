include = "signoff/agadez_core.limits.toml"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv"]
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

# the pads' Liberty at each corner, for the testbench, which runs the core inside the die's pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, the eight chains, their lockup latches and the scan-out muxes' chain inputs are added by the layout flow after synthesis; functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps between clock-tree branches or clock domains"

# modes and the core's own port budgets, derived in the timing constraints document
# the workload run's steady window gives the activity
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/agadez_core.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/agadez_core_shift.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/agadez_core_mbist.sdc"]

[[timing.port]]
name = "dsc_*"
modes = ["func", "mbist"]
input_ns = [1.8, 13.8]
output_ns = [0.0, 12.9]
driver = "sg13g2_buf_4"
load_ff = 100
against = "pin"
[[timing.port]]
name = "gnt_*"
modes = ["func", "mbist"]
input_ns = [1.8, 13.8]
output_ns = [0.0, 12.9]
driver = "sg13g2_buf_4"
load_ff = 100
against = "pin"
[[timing.port]]
name = "spi_*"
modes = ["func", "mbist"]
input_ns = [-0.2, 40.8]
output_ns = [0.0, 44.9]
driver = "sg13g2_buf_4"
load_ff = 100
against = "pin"
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.8, 10.8]
output_ns = [0.0, 14.9]
driver = "sg13g2_buf_4"
load_ff = 100
against = "pin"
[[timing.port]]
name = "clk_*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
load_ff = 100

# synchronisers: one foreign signal into each sync2 first stage
[[crossing]]
scheme = "synchroniser"
from = ["u_dsc_fifo/wr_gray_q", "u_gnt_fifo/wr_gray_q", "u_dis_fifo/wr_gray_q"]
reason = "Gray-coded write pointer of an asynchronous FIFO, one bit changes per write; taken by the read side's u_wr_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsc_fifo/rd_gray_q", "u_gnt_fifo/rd_gray_q", "u_dis_fifo/rd_gray_q"]
reason = "Gray-coded read pointer of an asynchronous FIFO, one bit changes per read; taken by the write side's u_rd_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_eng_ctl/link_hold"]
reason = "link_hold level from the core, held until link_held answers; taken by u_lnk_rx/u_hold_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lnk_rx/held_q"]
reason = "link_held level from the link domain, held until link_hold falls; taken by u_eng_ctl/u_held_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lnk_rx/flush_left_q"]
reason = "flush_left level from the link domain, toggled when the last outstanding flush word has left; taken by u_eng_ctl/u_left_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_eng_ctl/flush_seen"]
reason = "flush_seen level from the core, set to the synchronized flush_left while no link hold is wanted; taken by u_lnk_rx/u_seen_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ixt/done_q"]
reason = "ixt_done level, set once when the interconnect test ends; taken by u_regs/u_ixt_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi/req_toggle"]
reason = "SPI request level, rises once per frame and falls with the frame reset; taken by u_regs/u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/ack_toggle"]
reason = "SPI acknowledge level, rises when the reply is ready and falls after the request does; taken by u_spi/u_ack_sync"

# qualified data
[[crossing]]
scheme = "qualified"
from = ["u_dsc_fifo/store_q", "u_gnt_fifo/store_q", "u_dis_fifo/store_q"]
reason = "FIFO words, read from the write side's flops only after the synchronized write pointer has passed them, and not rewritten until the synchronized read pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_spi/req_write", "u_spi/req_addr", "u_spi/req_wdata"]
reason = "SPI command fields, loaded before req_toggle rises and held until the next frame's request; taken by u_regs when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs/rdata"]
reason = "SPI read data, loaded before ack_toggle rises and held until the next request; taken by u_spi only when its synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ixt/stuck0_q", "u_ixt/stuck1_q", "u_ixt/short_q"]
reason = "interconnect test results, still from before ixt_done rises until the next rst_n; u_regs reads them only through the synchronized ixt_done"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi/*"]
modes = ["func", "mbist"]
reason = "the SPI frame reset is rst_n and spi_cs_n high together (u_spi_rst); its release comes with spi_cs_n falling while spi_sck is idle, so rst_n needs no synchronizer in the spi_sck domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through u_core_rst_sync and u_link_rst_sync"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in every mode and changed only while the clocks are stopped"
