# Release 1.1 patch on the routed core of release 1.0, in spare cells and metal.
# A net is named by a pin of the release 1.0 netlist ({pin INST PIN}), by its own name
# ({net NAME}) or as a new net ({new NAME}). A gate takes the nearest free spare of its master
# to its anchor, and inputs that the patch leaves out stay on the spare's own tie cell.

# flush kept through a core reset that begins in its cycle or the next; the flush flop already
# drives six loads, so the new ones in the admission unit hang on a buffer of their own
eco_gate flush_fanout sg13g2_buf_1 {u_enq/dis_ready$_DFF_PN0_} {
  A {pin u_eng_ctl/flush$_DFF_PN0_ Q}
  X {new eco_flush}
}
eco_gate flush_hold sg13g2_dfrbpq_1 {u_enq/dis_ready$_DFF_PN0_} {
  D       {net eco_flush}
  RESET_B {pin u_enq/dis_ready$_DFF_PN0_ RESET_B}
  Q       {new eco_flush_q}
}
eco_gate flush_load sg13g2_mux2_1 {u_enq/dis_ready$_DFF_PN0_} {
  A0 {pin u_enq/dis_ready$_DFF_PN0_ D}
  A1 {net eco_flush}
  S  {net eco_flush}
  X  {new eco_dis_ready_next}
}
eco_rewire {u_enq/dis_ready$_DFF_PN0_} D {net eco_dis_ready_next}

# discard push blocked by the core reset, unless the word is a flush
eco_gate push_block sg13g2_nor2_1 {u_enq/_1416_} {
  A {pin u_enq/_2783_ B_N}
  B {net eco_flush_q}
  Y {new eco_push_block}
}
eco_rewire u_enq/_1416_ A {net eco_push_block}

# the flush counter strobe, whatever the core reset
eco_rewire {u_enq/events[9]$_DFF_PN0_} D {net eco_flush}

# CORE_RESET and the full-initialization flag cleared at the end of an initialization, its flush or
# the fall of INIT_BUSY, unless a CTRL write that set them came one or two cycles before
eco_gate init_end sg13g2_mux2_1 {u_regs/init_full$_DFFE_PN1P_} {
  S  {pin u_regs/_1136_ C}
  A0 {pin {u_regs/init_busy_q$_DFF_PN0_} Q}
  A1 {pin u_eng_ctl/flush$_DFF_PN0_ Q}
  X  {new eco_init_end}
}
eco_gate core_reset_keep sg13g2_mux2_1 {u_regs/core_reset_busy$_DFFE_PN0P_} {
  S  {pin u_regs/_1816_ A}
  A0 {pin u_regs/_0981_ A}
  A1 {pin u_regs/_1816_ A}
  X  {new eco_core_reset_clear_ok}
}
eco_gate core_reset_clear sg13g2_nand2_1 {u_regs/core_reset_busy$_DFFE_PN0P_} {
  A {net eco_init_end}
  B {net eco_core_reset_clear_ok}
  Y {new eco_core_reset_hold}
}
eco_rewire u_regs/_1834_ A1 {net eco_core_reset_hold}
eco_gate full_keep sg13g2_mux2_1 {u_regs/init_full$_DFFE_PN1P_} {
  S  {pin u_regs/_1816_ A}
  A0 {pin u_regs/_0987_ A}
  A1 {pin u_regs/_1816_ A}
  X  {new eco_full_clear_ok}
}
eco_gate full_clear sg13g2_nand2_1 {u_regs/init_full$_DFFE_PN1P_} {
  A {net eco_init_end}
  B {net eco_full_clear_ok}
  Y {new eco_full_hold}
}
eco_rewire u_regs/_1841_ A1 {net eco_full_hold}

# ID 0x41475A32: bit 0 cleared and bit 1 set when ID is read
eco_gate id_read sg13g2_nor2_1 {u_regs/rdata[1]$_DFFE_PN0P_} {
  A {pin u_regs/_1484_ A}
  B {pin u_regs/_0944_ Y}
  Y {new eco_id_read}
}
eco_gate id_bit1 sg13g2_mux2_1 {u_regs/rdata[1]$_DFFE_PN0P_} {
  A0 {pin u_regs/rdata[1]$_DFFE_PN0P_ D}
  A1 {net eco_id_read}
  S  {net eco_id_read}
  X  {new eco_rdata1_next}
}
eco_rewire {u_regs/rdata[1]$_DFFE_PN0P_} D {net eco_rdata1_next}
eco_gate id_bit0 sg13g2_mux2_1 {u_regs/rdata[0]$_DFFE_PN0P_} {
  A0 {pin u_regs/rdata[0]$_DFFE_PN0P_ D}
  S  {net eco_id_read}
  X  {new eco_rdata0_next}
}
eco_rewire {u_regs/rdata[0]$_DFFE_PN0P_} D {net eco_rdata0_next}
