module lnk_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] dsc_data,
  input  logic        dsc_valid,
  output logic        dsc_ready,
  output logic [16:0] rx_lines,

  input  logic        test_active,
  input  logic        test_done,
  input  logic        test_ready,

  input  logic        hold_async,
  output logic        held,
  input  logic        flush_sent,
  output logic        flush_left,
  input  logic        flush_seen_async,

  output logic        push,
  output logic [63:0] word,
  input  logic        full
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        ready_q;
  logic        open_q;
  logic        open_seen_q;
  logic [1:0]  beat_q;
  logic [47:0] beats_q;
  logic        hold;
  logic        quiet_q;
  logic        held_q;
  logic        first_held_q;
  logic [3:0]  flush_due_q;
  logic        take;
  logic        word_end;
  logic [2:0]  known;
  logic [2:0]  possible;
  logic        room_ok;
  logic        word_ok;
  logic        open_next;
  logic        quiet;
  logic        held_next;
  logic        flush_add;
  logic        flush_done;
  logic        flush_left_q;
  logic        flush_seen;
  logic        confirm_wait;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q <= dsc_data;
      valid_q <= dsc_valid;
    end
  end

  assign rx_lines = {valid_q, data_q};

  // beat accounting
  // open_seen_q is the ready that the pin showed in the cycle that valid_q was sampled in,
  // so take marks exactly the beats that the sender saw accepted.
  assign take = valid_q && open_seen_q;
  assign word_end = take && (beat_q == 2'd3);
  assign word = {data_q, beats_q};

  // A word that ends during a hold is not pushed, because the core drops every descriptor
  // of a hold anyway. Finishing it must not wait for FIFO room, or a full FIFO would stall
  // the hold handshake.
  assign push = word_end && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (take) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // one gate for each of the first three beats of a word
  // The gates are open during reset, so the reset also reaches their registers in a
  // simulation that starts with rst_n already low.
  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic beat_load;
    logic beat_clk;

    assign beat_load = !rst_n || (take && (beat_q == 2'(b)));

    clk_gate u_beat_gate (
      .clk        (clk),
      .enable     (beat_load),
      .test_enable(scan_en),
      .gclk       (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        beats_q[16*b +: 16] <= '0;
      end else begin
        beats_q[16*b +: 16] <= data_q;
      end
    end
  end

  // ready for the next cycle
  // The next cycle's ready is set before this cycle's beat is seen. known counts the beats
  // held, the one in the pin register included, and possible adds the beat that may be on
  // the pins now. A word that could complete before the full flag shows its push is only
  // allowed while the FIFO has room. During a hold only the rest of a started word is.
  assign known = {1'b0, beat_q} + {2'b00, take};
  assign possible = known + {2'b00, open_q};
  assign room_ok = word_end || (possible < 3'd3) || !full;
  assign word_ok = (known != 3'd0) && !word_end && (possible < 3'd4);
  assign open_next = test_done && !test_active && (flush_due_q == '0) && !confirm_wait &&
                     (hold ? word_ok : room_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      open_seen_q <= 1'b0;
    end else begin
      ready_q <= test_active ? test_ready : open_next;
      open_q <= open_next;
      open_seen_q <= open_q;
    end
  end

  assign dsc_ready = ready_q;

  // link hold
  sync2 #(.WIDTH(1)) u_hold_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hold_async),
    .q    (hold)
  );

  // Held waits two quiet cycles, so a word pushed just before the hold was seen reaches the
  // core's side of the FIFO before held does, and the core drops it.
  assign quiet = hold && !open_q && !open_seen_q && (beat_q == 2'd0);
  assign held_next = quiet && quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
      held_q <= held_next;
    end
  end

  assign held = held_q;

  // flush accounting
  // Every hold after the first one after rst_n ends with one flush word, and ready stays
  // low until every such flush has been accepted. The first hold covers the initialization
  // after rst_n and sends no flush. At most ten flushes can be outstanding (eight in the
  // discard FIFO, one being sent, one waiting to enter).
  assign flush_add = held_next && !held_q && first_held_q;
  assign flush_done = flush_sent && (flush_due_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held_q <= 1'b0;
      flush_due_q <= '0;
    end else begin
      if (held_next && !held_q) begin
        first_held_q <= 1'b1;
      end
      if (flush_add && !flush_done) begin
        flush_due_q <= flush_due_q + 4'd1;
      end else if (flush_done && !flush_add) begin
        flush_due_q <= flush_due_q - 4'd1;
      end
    end
  end

  // flush confirmation
  // A core reset that begins just before the last outstanding flush word leaves raises its hold
  // in the core, which reaches this domain a few cycles later. So when the last flush word has
  // left, flush_left toggles, and ready stays low until the core answers on flush_seen with the
  // same level. A toggle still unanswered is not repeated, since a second one would cancel it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left_q <= 1'b0;
    end else if (flush_done && !flush_add && flush_due_q == 4'd1 && !confirm_wait) begin
      flush_left_q <= !flush_left_q;
    end
  end

  assign flush_left = flush_left_q;

  sync2 #(.WIDTH(1)) u_seen_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (flush_seen_async),
    .q    (flush_seen)
  );

  assign confirm_wait = flush_left_q != flush_seen;

  // a word is pushed only where the ready rule left room for it
  assert property (@(posedge clk) push |-> !full);

endmodule
