module lnk_tx
  import agadez_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [15:0] gnt_data,
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic        ready_q,

  input  logic        test_active,
  input  logic        test_done,
  input  logic [15:0] test_data,
  input  logic        test_valid,

  input  logic [63:0] gnt_word,
  input  logic        gnt_empty,
  output logic        gnt_pop,
  input  logic [63:0] dis_word,
  input  logic        dis_empty,
  output logic        dis_pop,

  output logic        flush_sent
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        sending_q;
  logic [1:0]  beat_q;
  logic        from_dis_q;
  logic        started_q;
  logic [47:0] rest_q;
  logic        flush_sent_q;
  logic        advance;
  logic        last_beat;
  logic        start;
  logic        start_dis;
  logic [47:0] head_rest;
  logic [47:0] word_rest;
  logic [1:0]  next_beat;
  logic [15:0] next_data;
  logic        next_sending;
  logic        is_flush;

  // gnt_ready
  // The raw pin decides only whether the beat on the pins moves on. Everything else is
  // prepared from registers in the cycle before, so the pin drives one mux level into the
  // output and state registers and nothing more.
  assign advance = !sending_q || gnt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= gnt_ready;
    end
  end

  // next beat
  // A word's first beat goes to the pins straight from its FIFO. The word is popped and
  // its other three beats copied one cycle later, and started_q selects the FIFO head as
  // their source until then.
  assign last_beat = sending_q && (beat_q == 2'd3);
  assign start_dis = gnt_empty;
  assign start = (!sending_q || last_beat) && test_done && !(gnt_empty && dis_empty);
  assign head_rest = from_dis_q ? dis_word[63:16] : gnt_word[63:16];
  assign word_rest = started_q ? head_rest : rest_q;
  assign next_beat = beat_q + 2'd1;

  always_comb begin
    next_sending = 1'b1;
    next_data = data_q;
    if (start) begin
      next_data = start_dis ? dis_word[15:0] : gnt_word[15:0];
    end else if (sending_q && !last_beat) begin
      case (beat_q)
        2'd0: next_data = word_rest[15:0];
        2'd1: next_data = word_rest[31:16];
        default: next_data = word_rest[47:32];
      endcase
    end else begin
      next_sending = 1'b0;
    end
  end

  // pin and beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      sending_q <= 1'b0;
      beat_q <= '0;
      from_dis_q <= 1'b0;
    end else begin
      if (test_active) begin
        data_q <= test_data;
        valid_q <= test_valid;
      end else if (advance) begin
        data_q <= next_data;
        valid_q <= next_sending;
      end
      if (advance) begin
        sending_q <= next_sending;
        if (start) begin
          beat_q <= 2'd0;
          from_dis_q <= start_dis;
        end else if (next_sending) begin
          beat_q <= next_beat;
        end
      end
    end
  end

  assign gnt_data = data_q;
  assign gnt_valid = valid_q;

  // word copy and pop
  logic rest_load;
  logic rest_clk;

  assign rest_load = !rst_n || started_q;

  clk_gate u_rest_gate (
    .clk        (clk),
    .enable     (rest_load),
    .test_enable(scan_en),
    .gclk       (rest_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= advance && start;
    end
  end

  always_ff @(posedge rest_clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_q <= '0;
    end else begin
      rest_q <= head_rest;
    end
  end

  assign gnt_pop = started_q && !from_dis_q;
  assign dis_pop = started_q && from_dis_q;

  // flush accepted
  assign is_flush = (rest_q[RET_KIND_LSB-16 +: 2] == KIND_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_sent_q <= 1'b0;
    end else begin
      flush_sent_q <= last_beat && gnt_ready && is_flush;
    end
  end

  assign flush_sent = flush_sent_q;

endmodule
