module ram_1p #(
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [9:0]           addr,
  input  logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] bm,
  output logic [DATA_BITS-1:0] q,
  input  logic                 scan_en,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_data
);

  // bist pipeline stage
  logic       bist_en_q;
  logic       bist_en_q2;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [9:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_en_q2 <= bist_en_q;
    bist_men_q <= bist_men;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // enable guard around a bist_en change
  // The functional side opens only when bist_en has been low at the input and both
  // stages, the bist side only when it has been high in all three, so both enables are
  // low at the macro edge before and after BIST_EN changes.
  logic func_open;
  logic bist_open;
  logic macro_men;
  logic macro_bist_men;

  // Scan shift breaks the stage relation that the guard relies on, so both sides stay shut
  // while scan_en is high.
  assign func_open = !(bist_en || bist_en_q || bist_en_q2 || scan_en);
  assign bist_open = bist_en && bist_en_q && bist_en_q2 && !scan_en;
  assign macro_men = men && func_open;
  assign macro_bist_men = bist_men_q && bist_open;

  // macro
  logic [DATA_BITS-1:0] dout;

  generate
    if (DATA_BITS == 64) begin : g_macro
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end else if (DATA_BITS == 32) begin : g_macro
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end else begin : g_macro
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end
  endgenerate

  // output register at the pin edge
  always_ff @(posedge clk) begin
    q <= dout;
  end

  // no access at the edge before or after a BIST_EN change
  logic any_men;

  assign any_men = macro_men || macro_bist_men;

  assert property (@(posedge clk) (bist_en != bist_en_q) |-> !any_men);
  assert property (@(posedge clk) (bist_en != bist_en_q) |=> !any_men);

endmodule
