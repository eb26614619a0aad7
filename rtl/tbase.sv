module tbase
  import agadez_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          prescale,
  input  logic [3:0]          granularity,
  output logic [2:0]          phase,
  output logic [15:0]         now_us,
  output logic [ABS_BITS-1:0] cur_bucket
);

  logic [7:0]  divider;
  logic        tick;
  logic [15:0] low_mask;

  // frame phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // microsecond tick, a new prescale value applies after the current tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 8'd100;
      tick <= 1'b0;
    end else if (divider <= 8'd1 || prescale <= 8'd1) begin
      divider <= prescale;
      tick <= 1'b1;
    end else begin
      divider <= divider - 8'd1;
      tick <= 1'b0;
    end
  end

  // time and current bucket
  assign low_mask = (16'd1 << granularity) - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_us <= '0;
      cur_bucket <= '0;
    end else if (tick) begin
      now_us <= now_us + 16'd1;
      if ((now_us & low_mask) == low_mask) begin
        cur_bucket <= cur_bucket + 1'b1;
      end
    end
  end

endmodule
