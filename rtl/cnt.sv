module cnt
  import agadez_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [NEVENTS-1:0] events,
  input  logic [4:0]         sel,
  input  logic               clear,
  output logic [31:0]        rdata
);

  logic [NEVENTS-1:0][31:0] count;
  logic [NEVENTS-1:0]       count_load;
  logic [NEVENTS-1:0]       count_clk;

  // saturating counters, a clear in the cycle of an event leaves 1
  for (genvar i = 0; i < NEVENTS; i++) begin : g_count
    logic        hit;
    logic        full;
    logic [31:0] next;

    // the incrementer's carry out doubles as the saturation flag
    assign hit = clear && (sel == 5'(i));
    assign {full, next} = {1'b0, count[i]} + 33'd1;

    // the carry is too late for the gate, so saturation holds inside
    assign count_load[i] = !rst_n || events[i] || hit;

    clk_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load[i]),
      .test_enable(scan_en),
      .gclk       (count_clk[i])
    );

    always_ff @(posedge count_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (hit) begin
        count[i] <= {31'd0, events[i]};
      end else if (!full) begin
        count[i] <= next;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) clear && sel < 5'(NEVENTS) |-> count_load[sel]);

  // read port
  // The read register follows the selected counter a cycle late, so it needs a new value only
  // after a change of select or a load of the selected counter, which read_sel and read_stale record.
  logic [4:0] read_sel;
  logic       read_stale;
  logic       rdata_load;
  logic       rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel <= '0;
      read_stale <= 1'b0;
    end else begin
      read_sel <= sel;
      read_stale <= sel < 5'(NEVENTS) && count_load[sel];
    end
  end

  assign rdata_load = !rst_n || sel != read_sel || read_stale;

  clk_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (sel < 5'(NEVENTS)) begin
      rdata <= count[sel];
    end else begin
      rdata <= '0;
    end
  end

endmodule
