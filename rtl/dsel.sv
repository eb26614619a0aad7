module dsel
  import agadez_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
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

  // bucket bitmaps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap <= '0;
    end else if (soft_rst) begin
      bitmap <= '0;
    end else begin
      if (set_valid) begin
        bitmap[set_port][set_bucket] <= 1'b1;
      end
      if (clr_valid) begin
        bitmap[clr_port][clr_bucket] <= 1'b0;
      end
    end
  end

  assign query_bit = bitmap[query_port][query_bucket];

  // origins follow the current bucket and stop at the first non-empty one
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

    always_ff @(posedge clk or negedge rst_n) begin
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

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_found <= 1'b0;
      search_bucket <= '0;
    end else if (groups_valid) begin
      search_found <= all_any != '0;
      search_bucket <= found_bucket;
    end
  end

  // the bucket index wraps by truncation
  initial begin
    assert (NBUCKETS == (1 << BUCKET_BITS) && NBUCKETS >= 64 && NBUCKETS <= 128);
  end

endmodule
