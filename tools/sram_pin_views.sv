// Release 1.2 loads the data, mask and address registers of the macros only when an access
// uses them, so the macros are read here in place of their Liberty cells, on both sides. The
// kit's model of these macros takes the BIST pins while BIST_EN is high, writes DIN under BM only
// when MEN and WEN are high at the clock edge, reads ADDR only when MEN and WEN or REN are high,
// and holds DOUT otherwise, and its timing checks guard the same pins under the same conditions.
// Each port passes its pins to a box with what the macro cannot see set to zero.

(* blackbox *)
module sram_port_box_16 (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] dout
);
endmodule

(* blackbox *)
module sram_port_box_32 (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout
);
endmodule

(* blackbox *)
module sram_port_box_64 (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);
endmodule

module sram_port_view #(
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [9:0]           addr,
  input  logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] bm,
  input  logic                 bist_clk,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [9:0]           bist_addr,
  input  logic [DATA_BITS-1:0] bist_din,
  input  logic [DATA_BITS-1:0] bist_bm,
  output logic [DATA_BITS-1:0] dout
);

  logic                 port_clk;
  logic                 port_men;
  logic                 write;
  logic                 read;
  logic [9:0]           port_addr;
  logic [DATA_BITS-1:0] port_din;
  logic [DATA_BITS-1:0] port_bm;
  logic [9:0]           seen_addr;
  logic [DATA_BITS-1:0] seen_din;
  logic [DATA_BITS-1:0] seen_bm;

  // functional or BIST pins
  assign port_clk = bist_en ? bist_clk : clk;
  assign port_men = bist_en ? bist_men : men;
  assign write = port_men && (bist_en ? bist_wen : wen);
  assign read = port_men && (bist_en ? bist_ren : ren);
  assign port_addr = bist_en ? bist_addr : addr;
  assign port_din = bist_en ? bist_din : din;
  assign port_bm = bist_en ? bist_bm : bm;

  // what the macro takes
  assign seen_addr = (write || read) ? port_addr : '0;
  assign seen_din = write ? port_din & port_bm : '0;
  assign seen_bm = write ? port_bm : '0;

  if (DATA_BITS == 64) begin : g_box
    sram_port_box_64 u_box (
      .clk  (port_clk),
      .write(write),
      .read (read),
      .addr (seen_addr),
      .din  (seen_din),
      .bm   (seen_bm),
      .dout (dout)
    );
  end else if (DATA_BITS == 32) begin : g_box
    sram_port_box_32 u_box (
      .clk  (port_clk),
      .write(write),
      .read (read),
      .addr (seen_addr),
      .din  (seen_din),
      .bm   (seen_bm),
      .dout (dout)
    );
  end else begin : g_box
    sram_port_box_16 u_box (
      .clk  (port_clk),
      .write(write),
      .read (read),
      .addr (seen_addr),
      .din  (seen_din),
      .bm   (seen_bm),
      .dout (dout)
    );
  end

endmodule

module sram_1p_view #(
  parameter int DATA_BITS = 32
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [9:0]           A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [9:0]           A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM
);

  sram_port_view #(.DATA_BITS(DATA_BITS)) u_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM),
    .dout     (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_1p_view #(.DATA_BITS(64)) u_view (.*);

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_1p_view #(.DATA_BITS(32)) u_view (.*);

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_1p_view #(.DATA_BITS(16)) u_view (.*);

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_port_view #(.DATA_BITS(32)) u_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM),
    .dout     (A_DOUT)
  );

  sram_port_view #(.DATA_BITS(32)) u_b (
    .clk      (B_CLK),
    .men      (B_MEN),
    .wen      (B_WEN),
    .ren      (B_REN),
    .addr     (B_ADDR),
    .din      (B_DIN),
    .bm       (B_BM),
    .bist_clk (B_BIST_CLK),
    .bist_en  (B_BIST_EN),
    .bist_men (B_BIST_MEN),
    .bist_wen (B_BIST_WEN),
    .bist_ren (B_BIST_REN),
    .bist_addr(B_BIST_ADDR),
    .bist_din (B_BIST_DIN),
    .bist_bm  (B_BIST_BM),
    .dout     (B_DOUT)
  );

endmodule
