module cnt
  import agadez_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [NEVENTS-1:0] events,
  input  logic [4:0]         sel,
  input  logic               clear,
  output logic [31:0]        rdata
);

  logic [NEVENTS-1:0][31:0] count;

  // saturating counters, a clear in the cycle of an event leaves 1
  for (genvar i = 0; i < NEVENTS; i++) begin : g_count
    logic        hit;
    logic        full;
    logic [31:0] next;

    // the incrementer's carry out doubles as the saturation flag
    assign hit = clear && (sel == 5'(i));
    assign {full, next} = {1'b0, count[i]} + 33'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (hit) begin
        count[i] <= {31'd0, events[i]};
      end else if (events[i] && !full) begin
        count[i] <= next;
      end
    end
  end

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (sel < 5'(NEVENTS)) begin
      rdata <= count[sel];
    end else begin
      rdata <= '0;
    end
  end

endmodule
