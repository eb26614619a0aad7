module ptmr
  import agadez_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_rst,
  input  logic [NPORTS-1:0] start,
  input  logic [10:0]       length,
  output logic [NPORTS-1:0] idle
);

  // (length + 20) x 8 cycles of line time
  logic [14:0] load;

  assign load = {12'(length) + 12'd20, 3'b000};

  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    logic [14:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (soft_rst) begin
        count <= '0;
      end else if (start[p]) begin
        count <= load;
      end else if (count != '0) begin
        count <= count - 15'd1;
      end
    end

    assign idle[p] = count == '0;
  end

endmodule
