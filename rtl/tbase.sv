module tbase
  import agadez_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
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
  logic now_load;
  logic now_clk;
  logic bucket_load;
  logic bucket_clk;

  assign low_mask = (16'd1 << granularity) - 16'd1;
  assign now_load = !rst_n || tick;
  assign bucket_load = !rst_n || (tick && (now_us & low_mask) == low_mask);

  clk_gate u_now_gate (
    .clk        (clk),
    .enable     (now_load),
    .test_enable(scan_en),
    .gclk       (now_clk)
  );

  clk_gate u_bucket_gate (
    .clk        (clk),
    .enable     (bucket_load),
    .test_enable(scan_en),
    .gclk       (bucket_clk)
  );

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_us <= '0;
    end else begin
      now_us <= now_us + 16'd1;
    end
  end

  always_ff @(posedge bucket_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_bucket <= '0;
    end else begin
      cur_bucket <= cur_bucket + 1'b1;
    end
  end

endmodule
