// Proof models of the two memories, after the testbench's models: a write, a read, a write with
// read that returns the written word, and an output that holds the last read. BIST_EN selects the
// memory test's pins. Each model keeps only the word at the miter's watched address, and a read
// of any other word returns zero, so the watched word stands for every word of the memory.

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

  logic [9:0]  watch;
  logic [31:0] word;
  logic [31:0] read_a;
  logic [31:0] read_b;

  assign watch = sp_wrapper_proof.watch;

  // port a
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [9:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        a_hit;
  logic [31:0] a_next;

  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_hit = a_addr == watch;
  assign a_next = (word & ~a_bm) | (a_din & a_bm);

  // port b
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [9:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic        b_hit;
  logic [31:0] b_next;

  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_hit = b_addr == watch;
  assign b_next = (word & ~b_bm) | (b_din & b_bm);

  // Both clocks of each port are the wrapper's clk. The testbench's model leaves a word that
  // both ports write in one cycle undefined; here port B's write is kept.
  always_ff @(posedge A_CLK) begin
    if (a_men && a_wen && a_hit) begin
      word <= a_next;
    end
    if (b_men && b_wen && b_hit) begin
      word <= b_next;
    end
    if (a_men && a_ren) begin
      read_a <= !a_hit ? '0 : a_wen ? a_next : word;
    end
    if (b_men && b_ren) begin
      read_b <= !b_hit ? '0 : b_wen ? b_next : word;
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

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

  logic [9:0]  watch;
  logic [31:0] word;
  logic [31:0] read_q;

  assign watch = sp_wrapper_proof.watch;

  logic        men;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [31:0] din;
  logic [31:0] bm;
  logic        hit;
  logic [31:0] next;

  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign hit = addr == watch;
  assign next = (word & ~bm) | (din & bm);

  always_ff @(posedge A_CLK) begin
    if (men && wen && hit) begin
      word <= next;
    end
    if (men && ren) begin
      read_q <= !hit ? '0 : wen ? next : word;
    end
  end

  assign A_DOUT = read_q;

endmodule
