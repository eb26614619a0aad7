module ptmr
  import agadez_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [NPORTS-1:0] start,
  input  logic [10:0]       length,
  output logic [NPORTS-1:0] idle
);

  // (length + 20) x 8 cycles of line time
  logic [14:0]       load;
  logic [NPORTS-1:0] counting;
  logic [NPORTS-1:0] count_load;
  logic [NPORTS-1:0] count_clk;

  assign load = {12'(length) + 12'd20, 3'b000};

  // Only rst_n clears a timer. A core reset and MBIST leave it counting, because the
  // FPGA still sends the frame of a grant that entered the grant fifo before them.
  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    logic [14:0] count;

    assign count_load[p] = !rst_n || start[p] || count != '0;

    clk_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load[p]),
      .test_enable(scan_en),
      .gclk       (count_clk[p])
    );

    always_ff @(posedge count_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (start[p]) begin
        count <= load;
      end else begin
        count <= count - 15'd1;
      end
    end

    assign idle[p] = count == '0;
    assign counting[p] = count > 15'd1;
  end

  // A timer runs out only by counting down. The check stands outside the generate loop,
  // because Verilator shares an assertion's sampled values between the loop's iterations.
  assert property (@(posedge clk) disable iff (!rst_n) ($past(counting) & idle) == '0);

endmodule
