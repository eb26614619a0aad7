// The single-port form of the two-port wrapper's memory (Agadez-TM SP): both logical ports of
// ram_2p on the one port of a single-port macro, by phase. The units never request both ports of
// one memory in a cycle (the memory phases of the pipeline, and the memory test's two passes), so
// each cycle's request, A's or B's, goes to the macro as it comes. The macro's output is shared:
// a_load and b_load, a cycle after a read by their port, open the clock gate of that port's output
// bank in ram_2p, and each bank holds its port's last read as a two-port macro's output does.
module ram_sp #(
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  // functional ports, after ram_2p's enable guard
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [9:0]           a_addr,
  input  logic [DATA_BITS-1:0] a_din,
  input  logic [DATA_BITS-1:0] a_bm,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [9:0]           b_addr,
  input  logic [DATA_BITS-1:0] b_din,
  input  logic [DATA_BITS-1:0] b_bm,
  // memory test ports, after ram_2p's stage and guard
  input  logic                 bist_en,
  input  logic                 bist_a_men,
  input  logic                 bist_a_wen,
  input  logic                 bist_a_ren,
  input  logic                 bist_b_men,
  input  logic                 bist_b_wen,
  input  logic                 bist_b_ren,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_data,
  // the macro's output, and which port's output register takes it
  output logic [DATA_BITS-1:0] dout,
  output logic                 a_load,
  output logic                 b_load
);

  // one port a cycle: B where B asks, else A
  logic                 macro_men;
  logic                 macro_wen;
  logic                 macro_ren;
  logic [9:0]           macro_addr;
  logic [DATA_BITS-1:0] macro_din;
  logic [DATA_BITS-1:0] macro_bm;
  logic                 macro_bist_men;
  logic                 macro_bist_wen;
  logic                 macro_bist_ren;

  assign macro_men = a_men || b_men;
  assign macro_wen = b_men ? b_wen : a_wen;
  assign macro_ren = b_men ? b_ren : a_ren;
  assign macro_addr = b_men ? b_addr : a_addr;
  assign macro_din = b_men ? b_din : a_din;
  assign macro_bm = b_men ? b_bm : a_bm;
  assign macro_bist_men = bist_a_men || bist_b_men;
  assign macro_bist_wen = bist_b_men ? bist_b_wen : bist_a_wen;
  assign macro_bist_ren = bist_b_men ? bist_b_ren : bist_a_ren;

  generate
    if (DATA_BITS == 32) begin : g_macro
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (macro_wen),
        .A_REN      (macro_ren),
        .A_ADDR     (macro_addr),
        .A_DIN      (macro_din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (macro_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (macro_bist_wen),
        .A_BIST_REN (macro_bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN ({DATA_BITS{bist_data}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end else begin : g_macro
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (macro_wen),
        .A_REN      (macro_ren),
        .A_ADDR     (macro_addr),
        .A_DIN      (macro_din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (macro_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (macro_bist_wen),
        .A_BIST_REN (macro_bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN ({DATA_BITS{bist_data}}),
        .A_BIST_BM  ({DATA_BITS{1'b1}})
      );
    end
  endgenerate

  // A read, with or without a write, changes a macro's output; a write alone or no access leaves it
  always_ff @(posedge clk) begin
    a_load <= (a_men && a_ren) || (bist_a_men && bist_a_ren);
    b_load <= (b_men && b_ren) || (bist_b_men && bist_b_ren);
  end

  // The phase invariant: never both logical ports of the memory in one cycle outside test mode. At
  // power-up the BIST stage of ram_2p holds unknowns until its first clock, and a four-state
  // simulation would read them as a request on both sides, so an unknown request is not judged.
  logic a_side;
  logic b_side;

  assign a_side = a_men || bist_a_men;
  assign b_side = b_men || bist_b_men;

  // judged with the core's test_mode low, since a scan capture may load requests on both sides
  assert property (@(posedge clk) disable iff (agadez_core.test_mode) !$isunknown({a_side, b_side}) |-> !(a_side && b_side));

endmodule
