module dsel
  import agadez_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            soft_rst,
  input  logic [ABS_BITS-1:0]             cur_bucket,

  input  logic                            set_valid,
  input  logic [2:0]                      set_port,
  input  logic [BUCKET_BITS-1:0]          set_bucket,
  input  logic                            clr_valid,
  input  logic [2:0]                      clr_port,
  input  logic [BUCKET_BITS-1:0]          clr_bucket,
  input  logic                            hold,
  input  logic [2:0]                      hold_port,

  input  logic [2:0]                      query_port,
  input  logic [BUCKET_BITS-1:0]          query_bucket,
  output logic                            query_bit,

  input  logic                            search_req,
  input  logic [2:0]                      search_port,
  output logic                            search_found,
  output logic [BUCKET_BITS-1:0]          search_bucket,

  output logic [NPORTS-1:0][ABS_BITS-1:0] origin
);

  localparam int GROUPS = NBUCKETS / BUCKET_GROUP;
  localparam int GROUP_BITS = $clog2(BUCKET_GROUP);

  logic [NPORTS-1:0][NBUCKETS-1:0] bitmap;

  function automatic logic [GROUP_BITS-1:0] first_set(input logic [BUCKET_GROUP-1:0] bits);
    first_set = '0;
    for (int i = BUCKET_GROUP - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = GROUP_BITS'(i);
      end
    end
  endfunction

  // bucket bitmaps, one gate per port
  logic [NPORTS-1:0] bitmap_load;
  logic [NPORTS-1:0] bitmap_clk;

  // The clear's valid comes from the bucket memory's read data, too late for the gate. The gate
  // opens instead for the unlink job's port while that bitmap holds a bit, and the valid stays inside.
  for (genvar p = 0; p < NPORTS; p++) begin : g_bitmap
    assign bitmap_load[p] = !rst_n || soft_rst || (set_valid && set_port == 3'(p)) || (clr_port == 3'(p) && bitmap[p] != '0);

    clk_gate u_bitmap_gate (
      .clk        (clk),
      .enable     (bitmap_load[p]),
      .test_enable(scan_en),
      .gclk       (bitmap_clk[p])
    );

    always_ff @(posedge bitmap_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        bitmap[p] <= '0;
      end else if (soft_rst) begin
        bitmap[p] <= '0;
      end else begin
        if (set_valid && set_port == 3'(p)) begin
          bitmap[p][set_bucket] <= 1'b1;
        end
        if (clr_valid && clr_port == 3'(p)) begin
          bitmap[p][clr_bucket] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_rst |-> &bitmap_load);
  assert property (@(posedge clk) disable iff (!rst_n) clr_valid && bitmap[clr_port] != '0 |-> bitmap_load[clr_port]);

  assign query_bit = bitmap[query_port][query_bucket];

  // origins follow the current bucket and stop at the first non-empty one
  logic [NPORTS-1:0] origin_load;
  logic [NPORTS-1:0] origin_clk;

  // An origin equal to the current bucket keeps its value on every branch, the core reset's
  // included, so the gate opens only while the two differ.
  for (genvar p = 0; p < NPORTS; p++) begin : g_origin
    logic                empty;
    logic                occupied;
    logic                frozen;
    logic [ABS_BITS-1:0] distance;
    logic                behind;

    assign empty = bitmap[p] == '0;
    assign occupied = bitmap[p][origin[p][BUCKET_BITS-1:0]];
    assign frozen = hold && hold_port == 3'(p);
    assign distance = cur_bucket - origin[p];
    assign behind = !distance[ABS_BITS-1] && distance != '0;
    assign origin_load[p] = !rst_n || origin[p] != cur_bucket;

    clk_gate u_origin_gate (
      .clk        (clk),
      .enable     (origin_load[p]),
      .test_enable(scan_en),
      .gclk       (origin_clk[p])
    );

    always_ff @(posedge origin_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        origin[p] <= '0;
      end else if (soft_rst) begin
        origin[p] <= cur_bucket;
      end else if (!frozen) begin
        if (empty) begin
          origin[p] <= cur_bucket;
        end else if (behind && !occupied) begin
          origin[p] <= origin[p] + 1'b1;
        end
      end
    end
  end

  // earliest-bucket search, request then groups then result
  logic                       request_valid;
  logic [2:0]                 request_port;
  logic [NBUCKETS-1:0]        vector;
  logic [NBUCKETS-1:0]        upper;
  logic [BUCKET_BITS-1:0]     start;
  logic                       groups_valid;
  logic [GROUPS-1:0]          upper_any;
  logic [GROUPS-1:0]          all_any;
  logic [GROUP_BITS-1:0]      upper_first [GROUPS];
  logic [GROUP_BITS-1:0]      all_first [GROUPS];
  logic [BUCKET_BITS-1:0]     found_bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_port <= '0;
    end else begin
      request_valid <= search_req && !soft_rst;
      request_port <= search_port;
    end
  end

  assign vector = bitmap[request_port];
  assign start = origin[request_port][BUCKET_BITS-1:0];
  assign upper = vector & ({NBUCKETS{1'b1}} << start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_valid <= 1'b0;
    end else begin
      groups_valid <= request_valid && !soft_rst;
    end
  end

  // group registers load only behind a request
  logic groups_load;
  logic groups_clk;

  assign groups_load = request_valid;

  clk_gate u_groups_gate (
    .clk        (clk),
    .enable     (groups_load),
    .test_enable(scan_en),
    .gclk       (groups_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge groups_clk) begin
      upper_any[g] <= upper[g*BUCKET_GROUP +: BUCKET_GROUP] != '0;
      all_any[g] <= vector[g*BUCKET_GROUP +: BUCKET_GROUP] != '0;
      upper_first[g] <= first_set(upper[g*BUCKET_GROUP +: BUCKET_GROUP]);
      all_first[g] <= first_set(vector[g*BUCKET_GROUP +: BUCKET_GROUP]);
    end
  end

  always_comb begin
    found_bucket = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (all_any[g]) begin
        found_bucket = {(BUCKET_BITS-GROUP_BITS)'(g), all_first[g]};
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (upper_any[g]) begin
        found_bucket = {(BUCKET_BITS-GROUP_BITS)'(g), upper_first[g]};
      end
    end
  end

  // search result
  logic search_load;
  logic search_clk;

  assign search_load = !rst_n || groups_valid;

  clk_gate u_search_gate (
    .clk        (clk),
    .enable     (search_load),
    .test_enable(scan_en),
    .gclk       (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_found <= 1'b0;
      search_bucket <= '0;
    end else begin
      search_found <= all_any != '0;
      search_bucket <= found_bucket;
    end
  end

  // the bucket index wraps by truncation
  initial begin
    assert (NBUCKETS == (1 << BUCKET_BITS) && NBUCKETS >= 64 && NBUCKETS <= 128);
  end

endmodule
