`timescale 1ns/1ps

// The flipped memory: u_nod0_ram by default (macro 2), whose model instance the design file's part
// picks, or with MBIST_FLIP_BKT the base part's u_bkt_ram (macro 6, two-port).
`ifdef MBIST_FLIP_BKT
`define FLIP_MEMORY dut.u_core.u_bkt_ram.g_macro.u_macro.core.memory
`define FLIP_NAME "u_bkt_ram"
`define FLIP_MACRO 6
`elsif MBIST_FLIP_SINGLE_PORT
`define FLIP_MEMORY dut.u_core.u_nod0_ram.g_single.u_single.g_macro.u_macro.core.memory
`define FLIP_NAME "u_nod0_ram"
`define FLIP_MACRO 2
`else
`define FLIP_MEMORY dut.u_core.u_nod0_ram.g_macro.u_macro.core.memory
`define FLIP_NAME "u_nod0_ram"
`define FLIP_MACRO 2
`endif

module mbist_flip_tb;

  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_MBIST_FAIL = 16'h0040;
  // MBIST_ADDR_m at 0x0044 + 4 m
  localparam bit [15:0] REG_MBIST_ADDR_FLIP = 16'(16'h0044 + 4 * `FLIP_MACRO);
  localparam bit [7:0] OP_WRITE = 8'h02;
  localparam bit [7:0] OP_READ = 8'h03;

  // the flipped cell, and its memory's bit of MBIST_FAIL
  localparam int FLIP_MACRO = `FLIP_MACRO;
  localparam int FLIP_ADDR = 300;
  localparam int FLIP_BIT = 17;

  // The flip lands while the second pass's read-1 element (March element 2, upward) is 64 words
  // short of the flipped word. Element 1 wrote ones there long before, and element 2 reads it
  // about 130 cycles later.
  localparam int FLIP_LEAD = 64;

  real spi_period_ns = 100.0;
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  tri1  spi_miso;
  wire  irq;
  wire        dsc_ready;
  wire [15:0] gnt_data;
  wire        gnt_valid;

  always #5.0 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #10.0 clk_link = ~clk_link;
  end

  agadez_chip dut (
    .clk_core (clk_core),
    .clk_link (clk_link),
    .spi_sck  (spi_sck),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .dsc_data (16'h0000),
    .dsc_valid(1'b0),
    .dsc_ready(dsc_ready),
    .gnt_data (gnt_data),
    .gnt_valid(gnt_valid),
    .gnt_ready(1'b1),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("MBIST FLIP FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  // mode 0, most significant bit first: 56 rising edges for a write, 64 for a read
  task automatic spi_frame(input bit [7:0] opcode, input bit [15:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata);
    bit [63:0] out;
    int        edges;
    edges = opcode == OP_READ ? 64 : 56;
    out = opcode == OP_READ ? {opcode, addr, 40'h0} : {opcode, addr, wdata, 8'h0};
    rdata = '0;
    spi_cs_n = 1'b0;
    spi_mosi = out[63];
    #(spi_period_ns / 2.0);
    for (int i = 0; i < edges; i++) begin
      spi_sck = 1'b1;
      if (opcode == OP_READ && i >= 32)
        rdata = {rdata[30:0], spi_miso};
      #(spi_period_ns / 2.0);
      spi_sck = 1'b0;
      if (i < 63)
        spi_mosi = out[62 - i];
      #(spi_period_ns / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200.0;
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    spi_frame(OP_WRITE, addr, data, unused);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    spi_frame(OP_READ, addr, 32'h0, data);
  endtask

  // second pass, element 2 a few words before the flipped one
  bit flipped = 0;

  initial begin
    logic [31:0] original;
    @(posedge clk_core iff (dut.u_core.u_mbist.busy === 1'b1 && dut.u_core.u_mbist.port_b === 1'b1 &&
                            dut.u_core.u_mbist.element === 3'd2 &&
                            dut.u_core.u_mbist.addr === 10'(FLIP_ADDR - FLIP_LEAD)));
    @(negedge clk_core);
    original = `FLIP_MEMORY[FLIP_ADDR];
    `FLIP_MEMORY[FLIP_ADDR][FLIP_BIT] = ~original[FLIP_BIT];
    flipped = 1;
    $display("mbist_flip: %0.1f ns, second pass, word %0d of %s %08h, bit %0d flipped to %08h",
             $realtime, FLIP_ADDR, `FLIP_NAME, original, FLIP_BIT, `FLIP_MEMORY[FLIP_ADDR]);
  end

  initial begin
    bit [31:0] value;
    bit        busy_seen;
    real       started;

    #100.0;
    rst_n = 1'b1;

    // power-up initialization
    started = $realtime;
    do begin
      #2000.0;
      reg_read(REG_STATUS, value);
    end while (value[0] && $realtime - started < 50000.0);
    if (value[0])
      fail($sformatf("STATUS %08h, initialization still busy after 50 us", value));

    // memory test
    reg_write(REG_CTRL, 32'h2);
    started = $realtime;
    busy_seen = 0;
    do begin
      #5000.0;
      reg_read(REG_STATUS, value);
      busy_seen |= value[1];
    end while ((value[1] || !value[2]) && $realtime - started < 300000.0);
    $display("mbist_flip: STATUS %08h %0.1f us after MBIST_START", value, ($realtime - started) / 1000.0);
    if (!busy_seen || value[1] || !value[2])
      fail($sformatf("STATUS %08h, the memory test did not run to its end", value));
    if (!flipped)
      fail("the word was never flipped");
    if (value[3])
      fail($sformatf("STATUS %08h, MBIST_PASS set after a flipped word", value));

    reg_read(REG_MBIST_FAIL, value);
    $display("mbist_flip: MBIST_FAIL %08h", value);
    if (value != 32'(1 << FLIP_MACRO))
      fail($sformatf("MBIST_FAIL reads %08h, expected %08h (%s)", value, 32'(1 << FLIP_MACRO), `FLIP_NAME));
    reg_read(REG_MBIST_ADDR_FLIP, value);
    $display("mbist_flip: MBIST_ADDR_%0d %08h", FLIP_MACRO, value);
    if (value != 32'(FLIP_ADDR))
      fail($sformatf("MBIST_ADDR_%0d reads %0d, expected %0d", FLIP_MACRO, value, FLIP_ADDR));

    if (errors == 0)
      $display("MBIST FLIP PASS");
    $finish;
  end

  initial begin
    #1000000.0;
    fail("time-out at 1 ms");
    $finish;
  end

endmodule
