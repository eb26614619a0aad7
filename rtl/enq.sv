module enq
  import agadez_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               soft_rst,
  input  logic [2:0]                         phase,
  input  logic                               run,
  input  logic                               drain,
  input  logic                               flush,
  input  logic                               scan_en,

  input  logic [63:0]                        dsc_word,
  input  logic                               dsc_empty,
  output logic                               dsc_pop,
  output logic [63:0]                        dis_word,
  output logic                               dis_push,
  input  logic                               dis_full,

  input  logic [15:0]                        now_us,
  input  logic [ABS_BITS-1:0]                cur_bucket,
  input  logic [3:0]                         granularity,

  output logic                               police,
  output logic [VL_BITS-1:0]                 police_vl,
  output logic [10:0]                        police_length,
  input  logic [63:0]                        cfg_q,
  input  logic [3:0]                         verdict,

  input  logic [NPORTS-1:0][ABS_BITS-1:0]    origin,
  output logic                               hold,
  output logic [2:0]                         hold_port,
  output logic [2:0]                         query_port,
  output logic [BUCKET_BITS-1:0]             query_bucket,
  input  logic                               query_bit,
  output logic                               set_valid,
  output logic [2:0]                         set_port,
  output logic [BUCKET_BITS-1:0]             set_bucket,

  input  logic                               node_valid,
  input  logic [NODE_BITS-1:0]               node_id,
  output logic                               take,

  output logic                               nod0a_men,
  output logic                               nod0a_wen,
  output logic                               nod0a_ren,
  output logic [9:0]                         nod0a_addr,
  output logic [31:0]                        nod0a_din,
  output logic                               nod1a_men,
  output logic                               nod1a_wen,
  output logic                               nod1a_ren,
  output logic [9:0]                         nod1a_addr,
  output logic [31:0]                        nod1a_din,
  output logic                               bkta_men,
  output logic                               bkta_wen,
  output logic                               bkta_ren,
  output logic [9:0]                         bkta_addr,
  output logic [31:0]                        bkta_din,
  output logic [31:0]                        bkta_bm,
  input  logic [31:0]                        bkta_q,

  output logic                               link,
  output logic [2:0]                         link_port,
  output logic [NODE_BITS-1:0]               link_node,
  output logic [BUCKET_BITS-1:0]             link_bucket,
  output logic [15:0]                        link_handle,
  output logic [VL_BITS-1:0]                 link_vl,
  output logic [7:0]                         link_dest,
  output logic [10:0]                        link_length,
  output logic                               link_append,
  output logic [NODE_BITS-1:0]               link_tail,

  output logic [EV_FLUSH:0]                  events
);

  logic                   slot;
  logic                   first;
  logic [15:0]            handle;
  logic [VL_BITS-1:0]     vl;
  logic [10:0]            length;
  logic [15:0]            time_low;
  logic [ABS_BITS-1:0]    arrival_bucket;
  logic [3:0]             width;
  logic [7:0]             dest;
  logic [7:0]             remaining;
  logic [2:0]             port;
  logic [16:0]            offset;
  logic [3:0]             verdict_q;
  logic                   accepted;
  logic [NODE_BITS-1:0]   node;
  logic [BUCKET_BITS-1:0] bucket;
  logic                   late;
  logic                   horizon;
  logic                   was_empty;
  logic                   dis_ready;

  logic                   start_new;
  logic                   start_more;
  logic [7:0]             source_mask;
  logic [2:0]             next_port;
  logic [15:0]            budget;
  logic [16:0]            deadline_sum;
  logic [3:0]             slot_reason;
  logic                   single_word;
  logic                   admit;
  logic [ABS_BITS-1:0]    port_origin;
  logic [ABS_BITS-1:0]    deadline_bucket;
  logic [ABS_BITS-1:0]    relative;
  logic                   late_now;
  logic                   horizon_now;
  logic [BUCKET_BITS-1:0] bucket_now;
  logic [3:0]             word_reason;
  logic [EV_FLUSH:0]      events_next;

  // slot start in phase 0
  assign start_more = run && phase == 3'd0 && remaining != 8'd0 && !dis_full && !dis_push && !flush;
  assign start_new = run && phase == 3'd0 && remaining == 8'd0 && !dsc_empty && !dis_full && !dis_push && !flush;
  assign dsc_pop = start_new || (drain && !dsc_empty);

  assign police = start_new;
  assign police_vl = dsc_word[DSC_VL_LSB +: VL_BITS];
  assign police_length = dsc_word[DSC_LENGTH_LSB +: 11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      first <= 1'b0;
    end else if (soft_rst) begin
      slot <= 1'b0;
      first <= 1'b0;
    end else if (start_new || start_more) begin
      slot <= 1'b1;
      first <= start_new;
    end else if (phase == 3'd7) begin
      slot <= 1'b0;
    end
  end

  logic desc_load;
  logic desc_clk;

  assign desc_load = start_new;

  clk_gate u_desc_gate (
    .clk        (clk),
    .enable     (desc_load),
    .test_enable(scan_en),
    .gclk       (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    handle <= dsc_word[DSC_HANDLE_LSB +: 16];
    vl <= dsc_word[DSC_VL_LSB +: VL_BITS];
    length <= dsc_word[DSC_LENGTH_LSB +: 11];
    time_low <= now_us & ((16'd1 << granularity) - 16'd1);
    arrival_bucket <= cur_bucket;
    width <= granularity;
  end

  // phase 3: port and deadline offset
  assign source_mask = first ? cfg_q[VL_PORTS_LSB +: 8] : remaining;
  assign budget = cfg_q[VL_BUDGET_LSB +: 16];
  assign deadline_sum = {1'b0, time_low} + {1'b0, budget};

  always_comb begin
    next_port = 3'd0;
    for (int i = NPORTS - 1; i >= 0; i--) begin
      if (source_mask[i]) begin
        next_port = 3'(i);
      end
    end
  end

  logic remaining_load;
  logic remaining_clk;
  logic route_load;
  logic route_clk;

  assign remaining_load = !rst_n || soft_rst || (slot && phase == 3'd3) || (slot && phase == 3'd4 && single_word);
  assign route_load = slot && phase == 3'd3 && first;

  clk_gate u_remaining_gate (
    .clk        (clk),
    .enable     (remaining_load),
    .test_enable(scan_en),
    .gclk       (remaining_clk)
  );

  clk_gate u_route_gate (
    .clk        (clk),
    .enable     (route_load),
    .test_enable(scan_en),
    .gclk       (route_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (soft_rst) begin
      remaining <= '0;
    end else if (phase == 3'd3) begin
      remaining <= source_mask & ~(8'd1 << next_port);
    end else begin
      remaining <= '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_rst |-> remaining_load);

  always_ff @(posedge clk) begin
    if (slot && phase == 3'd3) begin
      port <= next_port;
    end
  end

  always_ff @(posedge route_clk) begin
    dest <= cfg_q[VL_PORTS_LSB +: 8];
    offset <= deadline_sum >> width;
  end

  // phase 4: verdict, bucket and node
  assign slot_reason = first ? verdict : verdict_q;
  assign single_word = slot_reason == REASON_DISABLED || slot_reason == REASON_NO_PORT;
  assign admit = slot_reason == REASON_NONE && node_valid;
  assign take = slot && phase == 3'd4 && admit;
  assign word_reason = slot_reason == REASON_NONE ? REASON_NO_NODE : slot_reason;

  assign port_origin = origin[port];
  assign deadline_bucket = arrival_bucket + ABS_BITS'(offset);
  assign relative = arrival_bucket + ABS_BITS'(offset) - port_origin;
  assign late_now = relative[ABS_BITS-1];
  assign horizon_now = !late_now && relative[ABS_BITS-2:BUCKET_BITS] != '0;

  always_comb begin
    if (late_now) begin
      bucket_now = port_origin[BUCKET_BITS-1:0];
    end else if (horizon_now) begin
      bucket_now = port_origin[BUCKET_BITS-1:0] - 1'b1;
    end else begin
      bucket_now = deadline_bucket[BUCKET_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else if (soft_rst) begin
      accepted <= 1'b0;
    end else if (slot && phase == 3'd4) begin
      accepted <= admit;
    end else if (phase == 3'd7) begin
      accepted <= 1'b0;
    end
  end

  logic queue_load;
  logic queue_clk;

  assign queue_load = slot && phase == 3'd4;

  clk_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_load),
    .test_enable(scan_en),
    .gclk       (queue_clk)
  );

  always_ff @(posedge clk) begin
    if (slot && phase == 3'd4 && first) begin
      verdict_q <= verdict;
    end
  end

  always_ff @(posedge queue_clk) begin
    node <= node_id;
    bucket <= bucket_now;
    late <= late_now;
    horizon <= horizon_now;
  end

  // phase 6: bucket state ahead of the write in phase 7
  assign query_port = port;
  assign query_bucket = bucket;

  logic bkta_write_load;
  logic bkta_write_clk;

  assign bkta_write_load = phase == 3'd6;

  clk_gate u_bkta_write_gate (
    .clk        (clk),
    .enable     (bkta_write_load),
    .test_enable(scan_en),
    .gclk       (bkta_write_clk)
  );

  always_ff @(posedge bkta_write_clk) begin
    was_empty <= !query_bit;
  end

  // phase 7: link, bitmap and head-of-line update
  assign set_valid = slot && accepted && phase == 3'd7;
  assign set_port = port;
  assign set_bucket = bucket;
  assign hold = slot && phase[2];
  assign hold_port = port;

  assign link = set_valid;
  assign link_port = port;
  assign link_node = node;
  assign link_bucket = bucket;
  assign link_handle = handle;
  assign link_vl = vl;
  assign link_dest = dest;
  assign link_length = length;
  assign link_append = !was_empty;
  assign link_tail = bkta_q[BKT_TAIL_LSB +: NODE_BITS];

  // node pins, written in phase 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nod0a_men <= 1'b0;
      nod0a_wen <= 1'b0;
      nod1a_men <= 1'b0;
      nod1a_wen <= 1'b0;
    end else begin
      nod0a_men <= take && !soft_rst;
      nod0a_wen <= take && !soft_rst;
      nod1a_men <= take && !soft_rst;
      nod1a_wen <= take && !soft_rst;
    end
  end

  assign nod0a_ren = 1'b0;
  assign nod1a_ren = 1'b0;

  logic nod_write_load;
  logic nod_write_clk;

  assign nod_write_load = take;

  clk_gate u_nod_write_gate (
    .clk        (clk),
    .enable     (nod_write_load),
    .test_enable(scan_en),
    .gclk       (nod_write_clk)
  );

  always_ff @(posedge nod_write_clk) begin
    nod0a_addr <= node_id;
    nod0a_din <= {5'b0, port, dest, handle};
    nod1a_addr <= node_id;
    nod1a_din <= {4'b0, 7'(bucket_now), length, vl};
  end

  // bucket entry pins, read in phase 5 and written in phase 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bkta_men <= 1'b0;
      bkta_wen <= 1'b0;
      bkta_ren <= 1'b0;
    end else if (soft_rst) begin
      bkta_men <= 1'b0;
      bkta_wen <= 1'b0;
      bkta_ren <= 1'b0;
    end else if (take) begin
      bkta_men <= 1'b1;
      bkta_wen <= 1'b0;
      bkta_ren <= 1'b1;
    end else if (slot && accepted && phase == 3'd6) begin
      bkta_men <= 1'b1;
      bkta_wen <= 1'b1;
      bkta_ren <= 1'b0;
    end else begin
      bkta_men <= 1'b0;
      bkta_wen <= 1'b0;
      bkta_ren <= 1'b0;
    end
  end

  logic bkta_addr_load;
  logic bkta_addr_clk;

  assign bkta_addr_load = phase == 3'd4;

  clk_gate u_bkta_addr_gate (
    .clk        (clk),
    .enable     (bkta_addr_load),
    .test_enable(scan_en),
    .gclk       (bkta_addr_clk)
  );

  always_ff @(posedge bkta_addr_clk) begin
    bkta_addr <= {port, 7'(bucket_now)};
  end

  always_ff @(posedge bkta_write_clk) begin
    bkta_din <= {6'b0, node, 6'b0, node};
    bkta_bm <= query_bit ? BKT_TAIL_MASK : (BKT_HEAD_MASK | BKT_TAIL_MASK);
  end

  // discard and flush words, pushed in phase 5
  // A discard still in this register when a core reset begins is dropped, and the flush covers its
  // frame. A flush is never dropped, since the receiver has already counted its hold: a core reset
  // that begins in the flush's cycle or the next one still lets it out.
  logic flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dis_ready <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
      if (soft_rst) begin
        dis_ready <= flush;
      end else begin
        dis_ready <= flush || (slot && phase == 3'd4 && !admit);
      end
    end
  end

  assign dis_push = dis_ready && (!soft_rst || flush_q);

  logic dis_word_load;
  logic dis_word_clk;

  assign dis_word_load = flush || (slot && phase == 3'd4);

  clk_gate u_dis_word_gate (
    .clk        (clk),
    .enable     (dis_word_load),
    .test_enable(scan_en),
    .gclk       (dis_word_clk)
  );

  always_ff @(posedge dis_word_clk) begin
    if (flush) begin
      dis_word <= return_word(KIND_FLUSH, REASON_NONE, 3'd0, 16'd0, '0, 8'd0);
    end else if (single_word) begin
      dis_word <= return_word(KIND_DISCARD, word_reason, 3'd0, handle, vl, 8'd0);
    end else begin
      dis_word <= return_word(KIND_DISCARD, word_reason, port, handle, vl, dest);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) flush |-> dis_word_load);

  // counter strobes
  always_comb begin
    events_next = '0;
    events_next[EV_DESC] = start_new;
    events_next[EV_ADMIT] = set_valid;
    events_next[EV_LATE] = set_valid && late;
    events_next[EV_HORIZON] = set_valid && horizon;
    events_next[EV_FLUSH] = flush;
    if (slot && phase == 3'd4) begin
      events_next[EV_DROP_DISABLED] = first && slot_reason == REASON_DISABLED;
      events_next[EV_DROP_NO_PORT] = first && slot_reason == REASON_NO_PORT;
      events_next[EV_DROP_LENGTH] = first && slot_reason == REASON_LENGTH;
      events_next[EV_DROP_CREDIT] = first && slot_reason == REASON_CREDIT;
      events_next[EV_DROP_NO_NODE] = slot_reason == REASON_NONE && !node_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else if (soft_rst) begin
      events <= '0;
      events[EV_FLUSH] <= flush;
    end else begin
      events <= events_next;
    end
  end

  // admission latency, from a slot's start to its bitmap bit
  logic [4:0] slot_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age <= '0;
    end else if (start_new || start_more) begin
      slot_age <= 5'd1;
    end else if (slot_age != 5'd31) begin
      slot_age <= slot_age + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && set_valid) begin
      assert (slot_age + 5'd1 <= 5'd12)
        else $error("admission took %0d cycles", slot_age + 5'd1);
    end
  end

  always @(posedge clk) begin
    if (rst_n && !soft_rst && start_new) begin
      assert (!dis_full);
    end
  end

endmodule
