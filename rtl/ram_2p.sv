module ram_2p #(
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [9:0]           a_addr,
  input  logic [DATA_BITS-1:0] a_din,
  input  logic [DATA_BITS-1:0] a_bm,
  output logic [DATA_BITS-1:0] a_q,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [9:0]           b_addr,
  input  logic [DATA_BITS-1:0] b_din,
  input  logic [DATA_BITS-1:0] b_bm,
  output logic [DATA_BITS-1:0] b_q,
  input  logic                 scan_en,
  input  logic                 bist_en,
  input  logic                 bist_a_men,
  input  logic                 bist_a_wen,
  input  logic                 bist_a_ren,
  input  logic                 bist_b_men,
  input  logic                 bist_b_wen,
  input  logic                 bist_b_ren,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_data
);

  // bist pipeline stage
  logic       bist_en_q;
  logic       bist_en_q2;
  logic       bist_a_men_q;
  logic       bist_a_wen_q;
  logic       bist_a_ren_q;
  logic       bist_b_men_q;
  logic       bist_b_wen_q;
  logic       bist_b_ren_q;
  logic [9:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_en_q2 <= bist_en_q;
    bist_a_men_q <= bist_a_men;
    bist_a_wen_q <= bist_a_wen;
    bist_a_ren_q <= bist_a_ren;
    bist_b_men_q <= bist_b_men;
    bist_b_wen_q <= bist_b_wen;
    bist_b_ren_q <= bist_b_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // enable guard around a bist_en change, as in ram_1p
  logic func_open;
  logic bist_open;
  logic macro_a_men;
  logic macro_b_men;
  logic macro_bist_a_men;
  logic macro_bist_b_men;

  // Scan shift breaks the stage relation that the guard relies on, so both sides stay shut
  // while scan_en is high.
  assign func_open = !(bist_en || bist_en_q || bist_en_q2 || scan_en);
  assign bist_open = bist_en && bist_en_q && bist_en_q2 && !scan_en;
  assign macro_a_men = a_men && func_open;
  assign macro_b_men = b_men && func_open;
  assign macro_bist_a_men = bist_a_men_q && bist_open;
  assign macro_bist_b_men = bist_b_men_q && bist_open;

  // macro: the part's two-port macro, whose outputs hold each port's last read, or the single-port
  // form with its own output registers
  logic [DATA_BITS-1:0] a_dout;
  logic [DATA_BITS-1:0] b_dout;

  generate
    if (agadez_part::SINGLE_PORT_RAMS) begin : g_single
      // the derivative: both ports on one single-port macro, by phase
      logic [DATA_BITS-1:0] dout;
      logic                 a_load;
      logic                 b_load;
      logic                 a_q_clk;
      logic                 b_q_clk;

      ram_sp #(.DATA_BITS(DATA_BITS)) u_single (
        .clk       (clk),
        .a_men     (macro_a_men),
        .a_wen     (a_wen),
        .a_ren     (a_ren),
        .a_addr    (a_addr),
        .a_din     (a_din),
        .a_bm      (a_bm),
        .b_men     (macro_b_men),
        .b_wen     (b_wen),
        .b_ren     (b_ren),
        .b_addr    (b_addr),
        .b_din     (b_din),
        .b_bm      (b_bm),
        .bist_en   (bist_en_q),
        .bist_a_men(macro_bist_a_men),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_b_men(macro_bist_b_men),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_addr (bist_addr_q),
        .bist_data (bist_data_q),
        .dout      (dout),
        .a_load    (a_load),
        .b_load    (b_load)
      );

      assign a_dout = dout;
      assign b_dout = dout;

      // each output bank loads only after its own port's read, behind a gate
      clk_gate u_a_q_gate (
        .clk        (clk),
        .enable     (a_load),
        .test_enable(scan_en),
        .gclk       (a_q_clk)
      );

      clk_gate u_b_q_gate (
        .clk        (clk),
        .enable     (b_load),
        .test_enable(scan_en),
        .gclk       (b_q_clk)
      );

      always_ff @(posedge a_q_clk) begin
        a_q <= a_dout;
      end

      always_ff @(posedge b_q_clk) begin
        b_q <= b_dout;
      end
    end else if (DATA_BITS == 32) begin : g_macro
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_a_men),
        .A_WEN      (a_wen),
        .A_REN      (a_ren),
        .A_ADDR     (a_addr),
        .A_DIN      (a_din),
        .A_DLY      (1'b1),
        .A_DOUT     (a_dout),
        .A_BM       (a_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (macro_bist_a_men),
        .A_BIST_WEN (bist_a_wen_q),
        .A_BIST_REN (bist_a_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (macro_b_men),
        .B_WEN      (b_wen),
        .B_REN      (b_ren),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       (b_bm),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (bist_en_q),
        .B_BIST_MEN (macro_bist_b_men),
        .B_BIST_WEN (bist_b_wen_q),
        .B_BIST_REN (bist_b_ren_q),
        .B_BIST_ADDR(bist_addr_q),
        .B_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .B_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end else begin : g_macro
      RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_a_men),
        .A_WEN      (a_wen),
        .A_REN      (a_ren),
        .A_ADDR     (a_addr),
        .A_DIN      (a_din),
        .A_DLY      (1'b1),
        .A_DOUT     (a_dout),
        .A_BM       (a_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (macro_bist_a_men),
        .A_BIST_WEN (bist_a_wen_q),
        .A_BIST_REN (bist_a_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (macro_b_men),
        .B_WEN      (b_wen),
        .B_REN      (b_ren),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       (b_bm),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (bist_en_q),
        .B_BIST_MEN (macro_bist_b_men),
        .B_BIST_WEN (bist_b_wen_q),
        .B_BIST_REN (bist_b_ren_q),
        .B_BIST_ADDR(bist_addr_q),
        .B_BIST_DIN ({DATA_BITS{bist_data_q}}),
        .B_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end
  endgenerate

  // output registers at the pin edge
  generate
    if (!agadez_part::SINGLE_PORT_RAMS) begin : g_two_port_q
      always_ff @(posedge clk) begin
        a_q <= a_dout;
        b_q <= b_dout;
      end
    end
  endgenerate

  // no access on either port at the edge before or after a BIST_EN change
  logic any_men;

  assign any_men = macro_a_men || macro_b_men || macro_bist_a_men || macro_bist_b_men;

  assert property (@(posedge clk) (bist_en != bist_en_q) |-> !any_men);
  assert property (@(posedge clk) (bist_en != bist_en_q) |=> !any_men);

endmodule
