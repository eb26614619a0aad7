module deq
  import agadez_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            soft_rst,
  input  logic [2:0]                      phase,
  input  logic                            run,
  input  logic                            scan_en,

  input  logic                            link,
  input  logic [2:0]                      link_port,
  input  logic [NODE_BITS-1:0]            link_node,
  input  logic [BUCKET_BITS-1:0]          link_bucket,
  input  logic [15:0]                     link_handle,
  input  logic [VL_BITS-1:0]              link_vl,
  input  logic [7:0]                      link_dest,
  input  logic [10:0]                     link_length,
  input  logic                            link_append,
  input  logic [NODE_BITS-1:0]            link_tail,
  input  logic [NPORTS-1:0][ABS_BITS-1:0] origin,

  output logic                            search_req,
  output logic [2:0]                      search_port,
  input  logic                            search_found,
  input  logic [BUCKET_BITS-1:0]          search_bucket,
  output logic                            clr_valid,
  output logic [2:0]                      clr_port,
  output logic [BUCKET_BITS-1:0]          clr_bucket,
  output logic                            ret_valid,
  output logic [NODE_BITS-1:0]            ret_node,

  input  logic [NPORTS-1:0]               port_idle,
  output logic [NPORTS-1:0]               port_start,
  output logic [10:0]                     start_length,
  output logic [63:0]                     gnt_word,
  output logic                            gnt_push,
  input  logic                            gnt_full,

  output logic                            nod0b_men,
  output logic                            nod0b_wen,
  output logic                            nod0b_ren,
  output logic [9:0]                      nod0b_addr,
  output logic [31:0]                     nod0b_din,
  input  logic [31:0]                     nod0b_q,
  output logic                            nod1b_men,
  output logic                            nod1b_wen,
  output logic                            nod1b_ren,
  output logic [9:0]                      nod1b_addr,
  output logic [31:0]                     nod1b_din,
  input  logic [31:0]                     nod1b_q,
  output logic                            bktb_men,
  output logic                            bktb_wen,
  output logic                            bktb_ren,
  output logic [9:0]                      bktb_addr,
  output logic [31:0]                     bktb_din,
  output logic [31:0]                     bktb_bm,
  input  logic [31:0]                     bktb_q,
  output logic                            nxt_men,
  output logic                            nxt_wen,
  output logic                            nxt_ren,
  output logic [9:0]                      nxt_addr,
  output logic [15:0]                     nxt_din,
  input  logic [15:0]                     nxt_q,

  input  logic [10:0]                     free_count,
  input  logic                            take,
  output logic [NPORTS-1:0]               grant_events
);

  // head-of-line registers
  logic [NPORTS-1:0][1:0]                   hol_state;
  logic [NPORTS-1:0][NODE_BITS-1:0]         hol_node;
  logic [NPORTS-1:0][BUCKET_BITS-1:0]       hol_bucket;
  logic [NPORTS-1:0][15:0]                  hol_handle;
  logic [NPORTS-1:0][VL_BITS-1:0]           hol_vl;
  logic [NPORTS-1:0][7:0]                   hol_dest;
  logic [NPORTS-1:0][10:0]                  hol_length;

  logic [NPORTS-1:0]                        need_refresh;
  logic [NPORTS-1:0]                        pending_grant;
  logic [NPORTS-1:0][NODE_BITS-1:0]         granted_node;
  logic [NPORTS-1:0][BUCKET_BITS-1:0]       granted_bucket;

  // grant output register
  logic                   out_valid;
  logic [2:0]             out_port;
  logic [10:0]            out_length;
  logic                   out_load;
  logic [NPORTS-1:0]      eligible;
  logic                   pick_any;
  logic [2:0]             pick;
  logic [NPORTS-1:0]      grant_select;

  // unlink and refresh job
  logic                   job_active;
  logic                   job_head;
  logic [2:0]             job_port;
  logic [NODE_BITS-1:0]   job_node;
  logic [BUCKET_BITS-1:0] job_bucket;
  logic                   job_last;
  logic [NODE_BITS-1:0]   job_next;
  logic                   job_start;
  logic [2:0]             job_pick;
  logic                   last_now;
  logic                   unlink_step;
  logic                   head_step;
  logic                   candidate;
  logic                   none_found;
  logic                   job_done;
  logic [BUCKET_BITS-1:0] job_origin;

  logic [NPORTS-1:0]      refresh_write;
  logic [NPORTS-1:0]      refresh_empty;
  logic [NPORTS-1:0]      link_write;

  // grant selection in turn: the first eligible port after the one last granted (out_port), so
  // that a lower port whose timer runs out again cannot keep a higher one waiting while the
  // grant FIFO frees one place at a time
  logic [2*NPORTS-1:0] eligible_twice;
  logic [NPORTS-1:0]   eligible_turn;
  logic [2:0]          turn_offset;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      eligible[p] = run && port_idle[p] && hol_state[p] == HOL_VALID && !need_refresh[p] && !pending_grant[p];
    end
  end

  assign eligible_twice = {eligible, eligible};
  assign eligible_turn = eligible_twice[{1'b0, out_port} + 4'd1 +: NPORTS];

  always_comb begin
    turn_offset = '0;
    for (int k = NPORTS - 1; k >= 0; k--) begin
      if (eligible_turn[k]) begin
        turn_offset = 3'(k);
      end
    end
  end

  assign pick = out_port + 3'd1 + turn_offset;

  assign pick_any = eligible != '0;
  assign gnt_push = out_valid && !gnt_full && !soft_rst;
  assign out_load = !out_valid || gnt_push;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      grant_select[p] = out_load && pick_any && pick == 3'(p);
    end
  end

  // out_port keeps the last granted port while no grant is loaded; after a reset port 0 comes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_port <= 3'd7;
    end else if (soft_rst) begin
      out_valid <= 1'b0;
      out_port <= 3'd7;
    end else if (out_load) begin
      out_valid <= pick_any;
      if (pick_any) begin
        out_port <= pick;
      end
    end
  end

  logic grant_load;
  logic grant_clk;

  assign grant_load = out_load && pick_any;

  clk_gate u_grant_gate (
    .clk        (clk),
    .enable     (grant_load),
    .test_enable(scan_en),
    .gclk       (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    gnt_word <= return_word(KIND_GRANT, REASON_NONE, pick, hol_handle[pick], hol_vl[pick], hol_dest[pick]);
    out_length <= hol_length[pick];
  end

  // the port timer starts as the grant enters the fifo
  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      port_start[p] = gnt_push && out_port == 3'(p);
    end
  end

  assign start_length = out_length;

  logic grant_events_load;
  logic grant_events_clk;

  assign grant_events_load = !rst_n || soft_rst || gnt_push || grant_events != '0;

  clk_gate u_grant_events_gate (
    .clk        (clk),
    .enable     (grant_events_load),
    .test_enable(scan_en),
    .gclk       (grant_events_clk)
  );

  always_ff @(posedge grant_events_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_events <= '0;
    end else begin
      grant_events <= soft_rst ? '0 : port_start;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_rst |-> grant_events_load);

  // unlink and refresh, one job at a time in fixed phases
  always_comb begin
    job_pick = '0;
    for (int p = NPORTS - 1; p >= 0; p--) begin
      if (need_refresh[p]) begin
        job_pick = 3'(p);
      end
    end
  end

  assign job_start = run && phase == 3'd0 && !job_active && need_refresh != '0;
  assign unlink_step = job_active && !job_head;
  assign head_step = job_active && job_head;
  assign last_now = bktb_q[BKT_TAIL_LSB +: NODE_BITS] == job_node;
  assign candidate = phase == 3'd6 && (head_step || (unlink_step && !job_last));
  assign none_found = phase == 3'd6 && unlink_step && job_last && !search_found;
  assign job_done = candidate || none_found;
  assign job_origin = origin[job_port][BUCKET_BITS-1:0];

  assign clr_valid = unlink_step && phase == 3'd3 && last_now;
  assign clr_port = job_port;
  assign clr_bucket = job_bucket;
  assign search_req = clr_valid;
  assign search_port = job_port;
  assign ret_valid = unlink_step && phase == 3'd3;
  assign ret_node = job_node;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_head <= 1'b0;
      job_last <= 1'b0;
    end else if (soft_rst) begin
      job_active <= 1'b0;
      job_head <= 1'b0;
      job_last <= 1'b0;
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        job_head <= 1'b0;
      end
      if (unlink_step && phase == 3'd3) begin
        job_last <= last_now;
      end
      if (unlink_step && job_last && phase == 3'd6 && search_found) begin
        job_head <= 1'b1;
      end
      if (job_done) begin
        job_active <= 1'b0;
        job_head <= 1'b0;
      end
    end
  end

  logic job_load;
  logic job_clk;
  logic job_next_load;
  logic job_next_clk;

  assign job_load = job_start;
  assign job_next_load = job_active && phase == 3'd3;

  clk_gate u_job_gate (
    .clk        (clk),
    .enable     (job_load),
    .test_enable(scan_en),
    .gclk       (job_clk)
  );

  clk_gate u_job_next_gate (
    .clk        (clk),
    .enable     (job_next_load),
    .test_enable(scan_en),
    .gclk       (job_next_clk)
  );

  always_ff @(posedge job_clk) begin
    job_port <= job_pick;
    job_node <= granted_node[job_pick];
  end

  always_ff @(posedge job_next_clk) begin
    job_next <= job_head ? bktb_q[NODE_BITS-1:0] : nxt_q[NODE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_bucket <= granted_bucket[job_pick];
    end
    if (unlink_step && job_last && phase == 3'd6) begin
      job_bucket <= search_bucket;
    end
  end

  // head-of-line writers: grant marks stale, refresh writes in phase 6, enqueue in phase 7
  function automatic logic [BUCKET_BITS-1:0] distance(input logic [BUCKET_BITS-1:0] bucket, input logic [BUCKET_BITS-1:0] start);
    distance = bucket - start;
  endfunction

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      logic [1:0] state_seen;
      logic [BUCKET_BITS-1:0] port_start_bucket;
      port_start_bucket = origin[p][BUCKET_BITS-1:0];
      state_seen = grant_select[p] ? HOL_STALE : hol_state[p];
      refresh_write[p] = candidate && job_port == 3'(p) && (hol_state[p] != HOL_VALID || distance(job_bucket, job_origin) <= distance(hol_bucket[p], job_origin));
      refresh_empty[p] = none_found && job_port == 3'(p) && hol_state[p] == HOL_STALE;
      link_write[p] = link && link_port == 3'(p) && (state_seen != HOL_VALID || distance(link_bucket, port_start_bucket) < distance(hol_bucket[p], port_start_bucket));
    end
  end

  for (genvar p = 0; p < NPORTS; p++) begin : g_hol
    logic hol_load;
    logic hol_clk;
    logic granted_load;
    logic granted_clk;

    // The writers' bucket compares are too deep for a gate enable, so the gate opens for any
    // refresh or link of the port and the writers stay as hold conditions.
    assign hol_load = (candidate && job_port == 3'(p)) || (link && link_port == 3'(p));
    assign granted_load = grant_select[p];

    clk_gate u_hol_gate (
      .clk        (clk),
      .enable     (hol_load),
      .test_enable(scan_en),
      .gclk       (hol_clk)
    );

    clk_gate u_granted_gate (
      .clk        (clk),
      .enable     (granted_load),
      .test_enable(scan_en),
      .gclk       (granted_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hol_state[p] <= HOL_EMPTY;
        need_refresh[p] <= 1'b0;
        pending_grant[p] <= 1'b0;
      end else if (soft_rst) begin
        hol_state[p] <= HOL_EMPTY;
        need_refresh[p] <= 1'b0;
        pending_grant[p] <= 1'b0;
      end else begin
        if (grant_select[p]) begin
          hol_state[p] <= HOL_STALE;
          need_refresh[p] <= 1'b1;
          pending_grant[p] <= 1'b1;
        end
        if (port_start[p]) begin
          pending_grant[p] <= 1'b0;
        end
        if (refresh_write[p]) begin
          hol_state[p] <= HOL_VALID;
        end
        if (refresh_empty[p]) begin
          hol_state[p] <= HOL_EMPTY;
        end
        if (job_done && job_port == 3'(p)) begin
          need_refresh[p] <= 1'b0;
        end
        if (link_write[p]) begin
          hol_state[p] <= HOL_VALID;
        end
      end
    end

    always_ff @(posedge granted_clk) begin
      granted_node[p] <= hol_node[p];
      granted_bucket[p] <= hol_bucket[p];
    end

    always_ff @(posedge hol_clk) begin
      if (refresh_write[p]) begin
        hol_node[p] <= job_next;
        hol_bucket[p] <= job_bucket;
        hol_handle[p] <= nod0b_q[15:0];
        hol_dest[p] <= nod0b_q[23:16];
        hol_vl[p] <= nod1b_q[9:0];
        hol_length[p] <= nod1b_q[20:10];
      end
      if (link_write[p]) begin
        hol_node[p] <= link_node;
        hol_bucket[p] <= link_bucket;
        hol_handle[p] <= link_handle;
        hol_dest[p] <= link_dest;
        hol_vl[p] <= link_vl;
        hol_length[p] <= link_length;
      end
    end
  end

  // bucket entry pins, read in phase 1 and head written in phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bktb_men <= 1'b0;
      bktb_wen <= 1'b0;
      bktb_ren <= 1'b0;
    end else if (soft_rst) begin
      bktb_men <= 1'b0;
      bktb_wen <= 1'b0;
      bktb_ren <= 1'b0;
    end else if (job_start || (head_step && phase == 3'd0)) begin
      bktb_men <= 1'b1;
      bktb_wen <= 1'b0;
      bktb_ren <= 1'b1;
    end else if (unlink_step && phase == 3'd3 && !last_now) begin
      bktb_men <= 1'b1;
      bktb_wen <= 1'b1;
      bktb_ren <= 1'b0;
    end else begin
      bktb_men <= 1'b0;
      bktb_wen <= 1'b0;
      bktb_ren <= 1'b0;
    end
  end

  logic bktb_addr_load;
  logic bktb_addr_clk;
  logic bktb_write_load;
  logic bktb_write_clk;

  // the macro takes the data and mask only in the head write, which is set up in phase 3
  assign bktb_addr_load = phase == 3'd0;
  assign bktb_write_load = unlink_step && phase == 3'd3;

  clk_gate u_bktb_addr_gate (
    .clk        (clk),
    .enable     (bktb_addr_load),
    .test_enable(scan_en),
    .gclk       (bktb_addr_clk)
  );

  clk_gate u_bktb_write_gate (
    .clk        (clk),
    .enable     (bktb_write_load),
    .test_enable(scan_en),
    .gclk       (bktb_write_clk)
  );

  always_ff @(posedge bktb_addr_clk) begin
    if (job_start) begin
      bktb_addr <= {job_pick, 7'(granted_bucket[job_pick])};
    end else begin
      bktb_addr <= {job_port, 7'(job_bucket)};
    end
  end

  always_ff @(posedge bktb_write_clk) begin
    bktb_din <= {22'b0, nxt_q[NODE_BITS-1:0]};
    bktb_bm <= BKT_HEAD_MASK;
  end

  // node pins, read in phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nod0b_men <= 1'b0;
      nod0b_ren <= 1'b0;
      nod1b_men <= 1'b0;
      nod1b_ren <= 1'b0;
    end else begin
      nod0b_men <= !soft_rst && phase == 3'd3 && (head_step || (unlink_step && !last_now));
      nod0b_ren <= !soft_rst && phase == 3'd3 && (head_step || (unlink_step && !last_now));
      nod1b_men <= !soft_rst && phase == 3'd3 && (head_step || (unlink_step && !last_now));
      nod1b_ren <= !soft_rst && phase == 3'd3 && (head_step || (unlink_step && !last_now));
    end
  end

  logic nodb_addr_load;
  logic nodb_addr_clk;

  assign nodb_addr_load = phase == 3'd3;

  clk_gate u_nodb_addr_gate (
    .clk        (clk),
    .enable     (nodb_addr_load),
    .test_enable(scan_en),
    .gclk       (nodb_addr_clk)
  );

  always_ff @(posedge nodb_addr_clk) begin
    nod0b_addr <= job_head ? bktb_q[9:0] : nxt_q[9:0];
    nod1b_addr <= job_head ? bktb_q[9:0] : nxt_q[9:0];
  end

  assign nod0b_wen = 1'b0;
  assign nod1b_wen = 1'b0;
  assign nod0b_din = '0;
  assign nod1b_din = '0;

  // next pointers: enqueue write in phase 0, unlink read in phase 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nxt_men <= 1'b0;
      nxt_wen <= 1'b0;
      nxt_ren <= 1'b0;
    end else if (soft_rst) begin
      nxt_men <= 1'b0;
      nxt_wen <= 1'b0;
      nxt_ren <= 1'b0;
    end else if (phase == 3'd7 && link && link_append) begin
      nxt_men <= 1'b1;
      nxt_wen <= 1'b1;
      nxt_ren <= 1'b0;
    end else if (job_start) begin
      nxt_men <= 1'b1;
      nxt_wen <= 1'b0;
      nxt_ren <= 1'b1;
    end else begin
      nxt_men <= 1'b0;
      nxt_wen <= 1'b0;
      nxt_ren <= 1'b0;
    end
  end

  logic nxt_addr_load;
  logic nxt_addr_clk;
  logic nxt_din_load;
  logic nxt_din_clk;

  assign nxt_addr_load = phase == 3'd7 || job_start;
  assign nxt_din_load = phase == 3'd7;

  clk_gate u_nxt_addr_gate (
    .clk        (clk),
    .enable     (nxt_addr_load),
    .test_enable(scan_en),
    .gclk       (nxt_addr_clk)
  );

  clk_gate u_nxt_din_gate (
    .clk        (clk),
    .enable     (nxt_din_load),
    .test_enable(scan_en),
    .gclk       (nxt_din_clk)
  );

  always_ff @(posedge nxt_addr_clk) begin
    if (phase == 3'd7) begin
      nxt_addr <= link_tail;
    end else begin
      nxt_addr <= granted_node[job_pick];
    end
  end

  always_ff @(posedge nxt_din_clk) begin
    nxt_din <= {6'b0, link_node};
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && !soft_rst) begin
      if (unlink_step && phase == 3'd3) begin
        assert (bktb_q[NODE_BITS-1:0] == job_node)
          else $error("port %0d bucket %0d: unlinked node %0d is not the head", job_port, job_bucket, job_node);
      end
      if (candidate) begin
        assert (nod0b_q[26:24] == job_port && nod1b_q[27:21] == 7'(job_bucket))
          else $error("refresh read node %0d of another queue", job_next);
      end
      assert ((port_start & ~port_idle) == '0);
    end
  end

  // grant latency, at most 10 cycles from an idle port with a frame to its grant in the fifo
  logic [3:0] grant_wait [NPORTS];

  for (genvar p = 0; p < NPORTS; p++) begin : g_grant_check
    logic waiting;

    assign waiting = run && port_idle[p] && hol_state[p] == HOL_VALID && !pending_grant[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_wait[p] <= '0;
      end else if (!waiting || soft_rst) begin
        grant_wait[p] <= '0;
      end else if (!gnt_full && grant_wait[p] != 4'd15) begin
        grant_wait[p] <= grant_wait[p] + 4'd1;
      end
    end

    always @(posedge clk) begin
      if (rst_n && waiting) begin
        assert (grant_wait[p] < 4'd9)
          else $error("port %0d waited %0d cycles for its grant", p, grant_wait[p] + 4'd1);
      end
    end
  end

  // node conservation: free, queued, held by admission and held by a grant
  logic [10:0] queued;
  logic [10:0] held_admission;
  logic [10:0] held_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      held_admission <= '0;
      held_grant <= '0;
    end else if (soft_rst) begin
      queued <= '0;
      held_admission <= '0;
      held_grant <= '0;
    end else begin
      queued <= queued + 11'(link) - 11'(grant_select != '0);
      held_admission <= held_admission + 11'(take) - 11'(link);
      held_grant <= held_grant + 11'(grant_select != '0) - 11'(ret_valid);
    end
  end

  always @(posedge clk) begin
    if (rst_n && !soft_rst && run) begin
      assert (free_count + queued + held_admission + held_grant == 11'd1024)
        else $error("node count %0d + %0d + %0d + %0d", free_count, queued, held_admission, held_grant);
    end
  end

endmodule
