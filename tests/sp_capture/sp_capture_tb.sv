`timescale 1ns/1ps

`define NOD0 dut.u_nod0_ram
`define NOD0_SP dut.u_nod0_ram.g_single.u_single
`define NOD0_MACRO dut.u_nod0_ram.g_single.u_single.g_macro.u_macro.core
`define BKT dut.u_bkt_ram
`define BKT_SP dut.u_bkt_ram.g_single.u_single
`define BKT_MACRO dut.u_bkt_ram.g_single.u_single.g_macro.u_macro.core

// A scan-loaded register: forced after the last shift edge and released before the capture edge,
// so that it holds the value through the capture cycle and loads its D input at the edge.
`define LOAD(target, value) force target = value;
`define UNLOAD(target) release target;

module sp_capture_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;

  wire        dsc_ready;
  wire [15:0] gnt_data;
  wire        gnt_valid;
  wire        spi_miso;
  wire        spi_miso_oe;
  wire        irq;

  always #5.0 clk_core = ~clk_core;

  // in test mode every clock tree takes clk_core
  agadez_core dut (
    .clk_core   (clk_core),
    .clk_link   (1'b0),
    .spi_sck    (1'b0),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .dsc_data   (16'h0000),
    .dsc_valid  (1'b0),
    .dsc_ready  (dsc_ready),
    .gnt_data   (gnt_data),
    .gnt_valid  (gnt_valid),
    .gnt_ready  (1'b1),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .spi_miso_oe(spi_miso_oe),
    .irq        (irq)
  );

  int errors = 0;

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("SP CAPTURE FAIL at %0.1f ns: %s is %08h, expected %08h", $realtime, what, seen, expected);
    end else begin
      $display("sp_capture: %s: %08h", what, seen);
    end
  endtask

  // shift cycles before each capture, in which ram_2p's guard shuts both sides
  task automatic shift(input int cycles);
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk_core);
    scan_en = 1'b0;
  endtask

  initial begin
    // reset acts directly in test mode
    #100.0;
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // u_nod0_ram: port A writes word 0x0c3, port B reads word 0x1f0
    shift(4);
    `NOD0_MACRO.memory[10'h0c3] = 32'h1111_1111;
    `NOD0_MACRO.memory[10'h1f0] = 32'h2222_2222;
    `NOD0_MACRO.read_q = 32'h3333_3333;
    `LOAD(dut.u_enq.nod0a_men, 1'b1)
    `LOAD(dut.u_enq.nod0a_wen, 1'b1)
    `LOAD(dut.u_enq.nod0a_addr, 10'h0c3)
    `LOAD(dut.u_enq.nod0a_din, 32'h0a5a_5a5a)
    `LOAD(dut.u_deq.nod0b_men, 1'b1)
    `LOAD(dut.u_deq.nod0b_ren, 1'b1)
    `LOAD(dut.u_deq.nod0b_addr, 10'h1f0)
    `LOAD(`NOD0_SP.a_load, 1'b1)
    `LOAD(`NOD0_SP.b_load, 1'b0)
    `LOAD(`NOD0.a_q, 32'h4444_4444)
    `LOAD(`NOD0.b_q, 32'h5555_5555)
    #3.0;
    `UNLOAD(dut.u_enq.nod0a_men)
    `UNLOAD(dut.u_enq.nod0a_wen)
    `UNLOAD(dut.u_enq.nod0a_addr)
    `UNLOAD(dut.u_enq.nod0a_din)
    `UNLOAD(dut.u_deq.nod0b_men)
    `UNLOAD(dut.u_deq.nod0b_ren)
    `UNLOAD(dut.u_deq.nod0b_addr)
    `UNLOAD(`NOD0_SP.a_load)
    `UNLOAD(`NOD0_SP.b_load)
    `UNLOAD(`NOD0.a_q)
    `UNLOAD(`NOD0.b_q)
    if (!(`NOD0_SP.a_men && `NOD0_SP.b_men)) begin
      errors++;
      $display("SP CAPTURE FAIL: u_nod0_ram's sides not both requested at ram_sp");
    end

    // capture edge
    @(posedge clk_core);
    #1.0;
    expect_word("nod0 word 0x0c3 (A's write is lost)", `NOD0_MACRO.memory[10'h0c3], 32'h1111_1111);
    expect_word("nod0 word 0x1f0 (B read it)", `NOD0_MACRO.memory[10'h1f0], 32'h2222_2222);
    expect_word("nod0 macro output (B's read)", `NOD0_SP.dout, 32'h2222_2222);
    expect_word("nod0 a_load (A has no read)", 32'(`NOD0_SP.a_load), 32'h0);
    expect_word("nod0 b_load", 32'(`NOD0_SP.b_load), 32'h1);
    expect_word("nod0 a_q (loaded flag, old output)", `NOD0.a_q, 32'h3333_3333);
    expect_word("nod0 b_q (held)", `NOD0.b_q, 32'h5555_5555);

    // a second capture edge: the banks load by the flags of the first
    @(posedge clk_core);
    #1.0;
    expect_word("nod0 a_q after the next edge (held)", `NOD0.a_q, 32'h3333_3333);
    expect_word("nod0 b_q after the next edge (B's word)", `NOD0.b_q, 32'h2222_2222);

    // u_bkt_ram: port A reads word 0x205, port B writes the low half of word 0x37f
    shift(4);
    `BKT_MACRO.memory[10'h205] = 32'h6666_6666;
    `BKT_MACRO.memory[10'h37f] = 32'h7777_7777;
    `BKT_MACRO.read_q = 32'h8888_8888;
    `LOAD(dut.u_enq.bkta_men, 1'b1)
    `LOAD(dut.u_enq.bkta_wen, 1'b0)
    `LOAD(dut.u_enq.bkta_ren, 1'b1)
    `LOAD(dut.u_enq.bkta_addr, 10'h205)
    `LOAD(dut.u_deq.bktb_men, 1'b1)
    `LOAD(dut.u_deq.bktb_wen, 1'b1)
    `LOAD(dut.u_deq.bktb_ren, 1'b0)
    `LOAD(dut.u_deq.bktb_addr, 10'h37f)
    `LOAD(dut.u_deq.bktb_din, 32'hcafe_f00d)
    `LOAD(dut.u_deq.bktb_bm, 32'h0000_ffff)
    `LOAD(`BKT_SP.a_load, 1'b0)
    `LOAD(`BKT_SP.b_load, 1'b1)
    `LOAD(`BKT.a_q, 32'h9999_9999)
    `LOAD(`BKT.b_q, 32'haaaa_aaaa)
    #3.0;
    `UNLOAD(dut.u_enq.bkta_men)
    `UNLOAD(dut.u_enq.bkta_wen)
    `UNLOAD(dut.u_enq.bkta_ren)
    `UNLOAD(dut.u_enq.bkta_addr)
    `UNLOAD(dut.u_deq.bktb_men)
    `UNLOAD(dut.u_deq.bktb_wen)
    `UNLOAD(dut.u_deq.bktb_ren)
    `UNLOAD(dut.u_deq.bktb_addr)
    `UNLOAD(dut.u_deq.bktb_din)
    `UNLOAD(dut.u_deq.bktb_bm)
    `UNLOAD(`BKT_SP.a_load)
    `UNLOAD(`BKT_SP.b_load)
    `UNLOAD(`BKT.a_q)
    `UNLOAD(`BKT.b_q)
    if (!(`BKT_SP.a_men && `BKT_SP.b_men)) begin
      errors++;
      $display("SP CAPTURE FAIL: u_bkt_ram's sides not both requested at ram_sp");
    end

    @(posedge clk_core);
    #1.0;
    expect_word("bkt word 0x205 (A's read is dropped)", `BKT_MACRO.memory[10'h205], 32'h6666_6666);
    expect_word("bkt word 0x37f (B's masked write)", `BKT_MACRO.memory[10'h37f], 32'h7777_f00d);
    expect_word("bkt macro output (unchanged)", `BKT_SP.dout, 32'h8888_8888);
    expect_word("bkt a_load", 32'(`BKT_SP.a_load), 32'h1);
    expect_word("bkt b_load (B has no read)", 32'(`BKT_SP.b_load), 32'h0);
    expect_word("bkt a_q (held)", `BKT.a_q, 32'h9999_9999);
    expect_word("bkt b_q (loaded flag, old output)", `BKT.b_q, 32'h8888_8888);

    @(posedge clk_core);
    #1.0;
    expect_word("bkt a_q after the next edge (stale output)", `BKT.a_q, 32'h8888_8888);
    expect_word("bkt b_q after the next edge (held)", `BKT.b_q, 32'h8888_8888);

    shift(4);
    if (errors == 0)
      $display("SP CAPTURE PASS");
    $finish;
  end

endmodule
