# clock-domain crossings
# The three clocks are asynchronous. Every path between them ends on a synchronizer's first stage or
# carries data that a synchronized pointer or handshake holds still, so each is bounded by one clk_core
# period from its launching flop and has no hold check.

# core_prefix is the core's instance path with its trailing /, empty when the core is timed alone
if {![info exists core_prefix]} {
  set core_prefix ""
}

# descriptor fifo, clk_link to clk_core
# Gray write pointer into the read side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_dsc_fifo/u_wr_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_dsc_fifo/u_wr_ptr_sync/stage1_q*/D]
# Gray read pointer into the write side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_dsc_fifo/u_rd_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_dsc_fifo/u_rd_ptr_sync/stage1_q*/D]
# words are read from the write side's flops only after the synchronized write pointer has passed them
set_max_delay 10.0 -ignore_clock_latency -from [get_cells ${core_prefix}u_dsc_fifo/store_q*] -to [get_clocks clk_core]
# no hold check on words that stand still while they are read
set_false_path -hold -from [get_cells ${core_prefix}u_dsc_fifo/store_q*] -to [get_clocks clk_core]

# grant fifo, clk_core to clk_link
# Gray write pointer into the read side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_gnt_fifo/u_wr_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_gnt_fifo/u_wr_ptr_sync/stage1_q*/D]
# Gray read pointer into the write side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_gnt_fifo/u_rd_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_gnt_fifo/u_rd_ptr_sync/stage1_q*/D]
# words are read from the write side's flops only after the synchronized write pointer has passed them
set_max_delay 10.0 -ignore_clock_latency -from [get_cells ${core_prefix}u_gnt_fifo/store_q*] -to [get_clocks clk_link]
# no hold check on words that stand still while they are read
set_false_path -hold -from [get_cells ${core_prefix}u_gnt_fifo/store_q*] -to [get_clocks clk_link]

# discard fifo, clk_core to clk_link
# Gray write pointer into the read side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_dis_fifo/u_wr_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_dis_fifo/u_wr_ptr_sync/stage1_q*/D]
# Gray read pointer into the write side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_dis_fifo/u_rd_ptr_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_dis_fifo/u_rd_ptr_sync/stage1_q*/D]
# words are read from the write side's flops only after the synchronized write pointer has passed them
set_max_delay 10.0 -ignore_clock_latency -from [get_cells ${core_prefix}u_dis_fifo/store_q*] -to [get_clocks clk_link]
# no hold check on words that stand still while they are read
set_false_path -hold -from [get_cells ${core_prefix}u_dis_fifo/store_q*] -to [get_clocks clk_link]

# link hold handshake
# link_hold level from the core into the link domain's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_lnk_rx/u_hold_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_lnk_rx/u_hold_sync/stage1_q*/D]
# link_held level from the link domain into the core's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_eng_ctl/u_held_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_eng_ctl/u_held_sync/stage1_q*/D]

# flush confirmation handshake
# flush_left level from the link domain into the core's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_eng_ctl/u_left_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_eng_ctl/u_left_sync/stage1_q*/D]
# flush_seen level from the core into the link domain's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_lnk_rx/u_seen_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_lnk_rx/u_seen_sync/stage1_q*/D]

# interconnect test results
# ixt_done level from the link domain into the register file's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_regs/u_ixt_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_regs/u_ixt_sync/stage1_q*/D]
# the fault flags stop changing before ixt_done rises, and the register file reads them only after its synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells "${core_prefix}u_ixt/stuck0* ${core_prefix}u_ixt/stuck1* ${core_prefix}u_ixt/short*"] -to [get_clocks clk_core]
# no hold check on flags that stand still while they are read
set_false_path -hold -from [get_cells "${core_prefix}u_ixt/stuck0* ${core_prefix}u_ixt/stuck1* ${core_prefix}u_ixt/short*"] -to [get_clocks clk_core]

# spi request, spi_sck to clk_core
# request toggle into the register file's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_regs/u_req_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_regs/u_req_sync/stage1_q*/D]
# command fields change only at a request, before the toggle, and stay until the next frame's request
set_max_delay 10.0 -ignore_clock_latency -from [get_cells "${core_prefix}u_spi/req_write* ${core_prefix}u_spi/req_addr* ${core_prefix}u_spi/req_wdata*"] -to [get_clocks clk_core]
# no hold check on command fields that stand still while they are taken
set_false_path -hold -from [get_cells "${core_prefix}u_spi/req_write* ${core_prefix}u_spi/req_addr* ${core_prefix}u_spi/req_wdata*"] -to [get_clocks clk_core]

# spi reply, clk_core to spi_sck
# acknowledge toggle into the spi side's synchronizer
set_max_delay 10.0 -ignore_clock_latency -to [get_pins ${core_prefix}u_spi/u_ack_sync/stage1_q*/D]
# no hold check into an asynchronous synchronizer
set_false_path -hold -to [get_pins ${core_prefix}u_spi/u_ack_sync/stage1_q*/D]
# read data is loaded before the acknowledge toggles and is taken only after its synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells ${core_prefix}u_regs/rdata*] -to [get_clocks spi_sck]
# no hold check on read data that stands still while it is taken
set_false_path -hold -from [get_cells ${core_prefix}u_regs/rdata*] -to [get_clocks spi_sck]
