include = "signoff/agadez_chip.limits.toml"

# the pads' Liberty beside the kit's cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the memories inside the core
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

# the workload run's steady window gives the activity
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/agadez_chip.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/agadez_chip_shift.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/agadez_chip_mbist.sdc"]

# drivers of the clock and reset pins, and the board's load on irq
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
load_ff = 8000

[[timing.macro_pin]]
name = ["u_pad_w_24_dsc_ready/pad", "u_pad_s_*_gnt_data_*/pad", "u_pad_s_22_gnt_valid/pad", "u_pad_e_03_spi_miso/pad", "u_pad_e_07_irq/pad"]
reason = "output pads drive the 8 pF board load, above their Liberty capacitance limits (2.63 pF for sg13g2_IOPadOut30mA, 2.10 and 2.22 pF for the 16 mA pads); their delay tables reach 30, 15 and 10 pF"

# the chip reset enters the core, which releases it through a synchronizer in each clock domain
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
modes = ["func", "mbist"]
reason = "chip reset into the hardened core, which releases it by its own reset synchronizers u_core_rst_sync and u_link_rst_sync, and by spi_cs_n in the SPI domain; the core's own crossing check covers them"
