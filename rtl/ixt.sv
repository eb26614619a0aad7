module ixt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [17:0] rx_lines,
  output logic        active,
  output logic        done,
  output logic [15:0] drive_gnt_data,
  output logic        drive_gnt_valid,
  output logic        drive_dsc_ready,
  output logic [17:0] stuck0,
  output logic [17:0] stuck1,
  output logic [17:0] short
);

  localparam int LINES = 18;

  // count_q is the link cycle number less one, taking cycle 0 as the one that starts at the
  // first clk_link edge after rst_n rises at the pin. The two-stage reset synchronizer holds
  // it at 0 through cycle 1.
  localparam logic [7:0] PIN_DELAY = 8'd2;
  localparam logic [7:0] FIRST_CYCLE = 8'd4;
  localparam logic [7:0] FPGA_CYCLE = 8'd76;
  localparam logic [7:0] LAST_SAMPLE = 8'd146;

  logic [7:0]       count_q;
  logic             done_q;
  logic [7:0]       pin_cycle;
  logic [5:0]       drive_step;
  logic [LINES-1:0] drive;
  logic [5:0]       sample_step;
  logic             sample;
  logic             sample_load;
  logic [LINES-1:0] own_line;
  logic [LINES-1:0] one_q;
  logic [LINES-1:0] zero_q;
  logic [LINES-1:0] foreign_q;
  logic [LINES-1:0] one_next;
  logic [LINES-1:0] zero_next;
  logic [LINES-1:0] foreign_next;
  logic [LINES-1:0] stuck0_q;
  logic [LINES-1:0] stuck1_q;
  logic [LINES-1:0] short_q;

  // cycle count
  // The gates are open during reset, so the reset also reaches their registers in a
  // simulation that starts with rst_n already low.
  logic count_load;
  logic count_clk;

  assign count_load = !rst_n || !done_q;

  clk_gate u_count_gate (
    .clk        (clk),
    .enable     (count_load),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      done_q <= 1'b0;
    end else begin
      count_q <= count_q + 8'd1;
      done_q <= count_q == LAST_SAMPLE;
    end
  end

  assign done = done_q;
  assign active = !done_q;

  // part walk
  // The pin registers in lnk_tx and lnk_rx add a cycle, so the drive is decoded for the
  // cycle after this one. Step s is on the pins in cycles 4s+4 to 4s+7.
  assign pin_cycle = count_q + PIN_DELAY;
  assign drive_step = pin_cycle[7:2] - 6'd1;
  assign drive = (pin_cycle >= FIRST_CYCLE && pin_cycle < FPGA_CYCLE) ? (LINES'(1) << drive_step) : '0;
  assign drive_gnt_data = drive[15:0];
  assign drive_gnt_valid = drive[16];
  assign drive_dsc_ready = drive[17];

  // sampling
  // rx_lines is one register behind the pins, so the third cycle of step s (4s+6) is seen
  // here when count_q is 4s+6.
  assign sample_step = count_q[7:2] - 6'd1;
  assign sample = !done_q && (count_q[1:0] == 2'd2) && (count_q[7:2] >= 6'd1);
  assign own_line = (sample_step >= 6'(LINES)) ? (LINES'(1) << (sample_step - 6'(LINES))) : '0;
  assign one_next = one_q | rx_lines;
  assign zero_next = zero_q | ~rx_lines;
  assign foreign_next = foreign_q | (rx_lines & ~own_line);

  logic sample_clk;

  assign sample_load = !rst_n || sample;

  clk_gate u_sample_gate (
    .clk        (clk),
    .enable     (sample_load),
    .test_enable(scan_en),
    .gclk       (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      one_q <= '0;
      zero_q <= '0;
      foreign_q <= '0;
    end else begin
      one_q <= one_next;
      zero_q <= zero_next;
      foreign_q <= foreign_next;
    end
  end

  // results
  // Loaded once, with the last sample, so they stand still before done can be seen in
  // the core domain.
  logic result_load;
  logic result_clk;

  assign result_load = !rst_n || (sample && (count_q == LAST_SAMPLE));

  clk_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      stuck0_q <= '0;
      stuck1_q <= '0;
      short_q <= '0;
    end else begin
      stuck0_q <= ~one_next;
      stuck1_q <= ~zero_next;
      short_q <= foreign_next & zero_next;
    end
  end

  assign stuck0 = stuck0_q;
  assign stuck1 = stuck1_q;
  assign short = short_q;

endmodule
