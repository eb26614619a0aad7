module cnt_proof
  import agadez_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [NEVENTS-1:0] events,
  input logic [4:0]         sel,
  input logic               clear
);

  logic [31:0] rdata;
  logic [31:0] rdata_base;

  cnt u_cnt (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .events (events),
    .sel    (sel),
    .clear  (clear),
    .rdata  (rdata)
  );

  cnt_release_1_1 u_base (
    .clk   (clk),
    .rst_n (rst_n),
    .events(events),
    .sel   (sel),
    .clear (clear),
    .rdata (rdata_base)
  );

  // reset for the first four ticks
  logic [2:0] ticks = '0;

  always_ff @(posedge clk) begin
    if (ticks != 3'd4) begin
      ticks <= ticks + 3'd1;
    end
  end

  always_comb begin
    if (ticks != 3'd4) begin
      assume (!rst_n);
    end
  end

  // Release 1.2 reloads rdata only after a new select or a load of the selected counter, so
  // while read_stale is low rdata must already hold the counter that read_sel names.
  logic [31:0] selected;

  assign selected = u_cnt.read_sel < 5'(NEVENTS) ? u_cnt.count[u_cnt.read_sel] : '0;

  always_comb begin
    assert (ticks <= 3'd4);
    output_equal: assert (rdata == rdata_base);
    for (int i = 0; i < NEVENTS; i++) begin
      assert (u_cnt.count[i] == u_base.count[i]);
    end
    if (!u_cnt.read_stale) begin
      assert (rdata == selected);
    end
  end

endmodule
