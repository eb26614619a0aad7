module sp_wrapper_proof #(
  parameter bit ASSUME_ONE_PORT = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input logic        clk,
  input logic        a_men,
  input logic        a_wen,
  input logic        a_ren,
  input logic [9:0]  a_addr,
  input logic [31:0] a_din,
  input logic [31:0] a_bm,
  input logic        b_men,
  input logic        b_wen,
  input logic        b_ren,
  input logic [9:0]  b_addr,
  input logic [31:0] b_din,
  input logic [31:0] b_bm,
  input logic        scan_en,
  input logic        bist_en,
  input logic        bist_a_men,
  input logic        bist_a_wen,
  input logic        bist_a_ren,
  input logic        bist_b_men,
  input logic        bist_b_wen,
  input logic        bist_b_ren,
  input logic [9:0]  bist_addr,
  input logic        bist_data,
  input logic [9:0]  watch
);

  logic [31:0] a_q_base;
  logic [31:0] b_q_base;
  logic [31:0] a_q_sp;
  logic [31:0] b_q_sp;

  ram_2p_base #(.DATA_BITS(32)) u_base (
    .clk       (clk),
    .a_men     (a_men),
    .a_wen     (a_wen),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_din     (a_din),
    .a_bm      (a_bm),
    .a_q       (a_q_base),
    .b_men     (b_men),
    .b_wen     (b_wen),
    .b_ren     (b_ren),
    .b_addr    (b_addr),
    .b_din     (b_din),
    .b_bm      (b_bm),
    .b_q       (b_q_base),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  ram_2p_sp #(.DATA_BITS(32)) u_sp (
    .clk       (clk),
    .a_men     (a_men),
    .a_wen     (a_wen),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_din     (a_din),
    .a_bm      (a_bm),
    .a_q       (a_q_sp),
    .b_men     (b_men),
    .b_wen     (b_wen),
    .b_ren     (b_ren),
    .b_addr    (b_addr),
    .b_din     (b_din),
    .b_bm      (b_bm),
    .b_q       (b_q_sp),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // names inside the wrappers
  logic [31:0] word_base;
  logic [31:0] read_a_base;
  logic [31:0] read_b_base;
  logic [31:0] word_sp;
  logic [31:0] read_sp;
  logic        a_load_sp;
  logic        b_load_sp;
  logic        a_request;
  logic        b_request;
  logic [8:0]  stage_base;
  logic [8:0]  stage_sp;
  logic [9:0]  stage_addr_base;
  logic [9:0]  stage_addr_sp;

  assign word_base = u_base.g_macro.u_macro.word;
  assign read_a_base = u_base.g_macro.u_macro.read_a;
  assign read_b_base = u_base.g_macro.u_macro.read_b;
  assign word_sp = u_sp.g_single.u_single.g_macro.u_macro.word;
  assign read_sp = u_sp.g_single.u_single.g_macro.u_macro.read_q;
  assign a_load_sp = u_sp.g_single.a_load;
  assign b_load_sp = u_sp.g_single.b_load;
  assign a_request = u_sp.g_single.u_single.a_men || u_sp.g_single.u_single.bist_a_men;
  assign b_request = u_sp.g_single.u_single.b_men || u_sp.g_single.u_single.bist_b_men;
  assign stage_base = {u_base.bist_en_q, u_base.bist_en_q2, u_base.bist_a_men_q, u_base.bist_a_wen_q,
                       u_base.bist_a_ren_q, u_base.bist_b_men_q, u_base.bist_b_wen_q, u_base.bist_b_ren_q,
                       u_base.bist_data_q};
  assign stage_sp = {u_sp.bist_en_q, u_sp.bist_en_q2, u_sp.bist_a_men_q, u_sp.bist_a_wen_q,
                     u_sp.bist_a_ren_q, u_sp.bist_b_men_q, u_sp.bist_b_wen_q, u_sp.bist_b_ren_q,
                     u_sp.bist_data_q};
  assign stage_addr_base = u_base.bist_addr_q;
  assign stage_addr_sp = u_sp.bist_addr_q;

  // one watched address for the whole trace
  logic       started = 1'b0;
  logic [9:0] watch_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watch_q <= watch;
  end

  // Both wrappers start from one state, as after a cycle with no read: equal stages, output
  // registers and watched words, no load pending, and each two-port output equal to its register.
  always_comb begin
    if (!started) begin
      assume (stage_base == stage_sp && stage_addr_base == stage_addr_sp);
      assume (a_q_base == a_q_sp && b_q_base == b_q_sp);
      assume (word_base == word_sp);
      assume (!a_load_sp && !b_load_sp);
      assume (read_a_base == a_q_base && read_b_base == b_q_base);
    end else begin
      assume (watch == watch_q);
    end
  end

  // The single-port form's output banks sit behind clock gates that scan_en opens, so in scan shift
  // both banks take the shared output at every edge. The flops shift the chain then, so scan_en is
  // held low and the functional and memory test modes are compared.
  always_comb begin
    assume (!scan_en);
  end

  // the phase rule at the single-port form's pins
  always_comb begin
    if (ASSUME_ONE_PORT) begin
      assume (!(a_request && b_request));
    end
  end

  always_comb begin
    a_equal: assert (a_q_sp == a_q_base);
    b_equal: assert (b_q_sp == b_q_base);
    word_equal: assert (word_sp == word_base);
  end

  // A load pending in the single-port form carries its port's read, and with none pending the
  // two-port output already equals the output register.
  always_comb begin
    if (INVARIANTS) begin
      assert (stage_base == stage_sp && stage_addr_base == stage_addr_sp);
      assert (a_load_sp ? read_sp == read_a_base : a_q_sp == read_a_base);
      assert (b_load_sp ? read_sp == read_b_base : b_q_sp == read_b_base);
    end
  end

endmodule
