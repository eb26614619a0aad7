module flst
  import agadez_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 soft_rst,
  input  logic [2:0]           phase,
  input  logic                 enable,
  input  logic                 init_we,
  input  logic [9:0]           init_addr,

  input  logic                 take,
  output logic                 node_valid,
  output logic [NODE_BITS-1:0] node_id,
  input  logic                 ret_valid,
  input  logic [NODE_BITS-1:0] ret_node,
  output logic [10:0]          free_count,
  output logic [10:0]          nodes_free,

  output logic                 fre_men,
  output logic                 fre_wen,
  output logic                 fre_ren,
  output logic [9:0]           fre_addr,
  output logic [15:0]          fre_din,
  input  logic [15:0]          fre_q
);

  logic [9:0]           read_ptr;
  logic [9:0]           write_ptr;
  logic [10:0]          stored;
  logic                 in_flight;
  logic                 ret_pending;
  logic [NODE_BITS-1:0] ret_id;
  logic                 refill;
  logic                 store;

  // refill read in phase 5, return write in phase 6
  assign refill = enable && phase == 3'd4 && (!node_valid || take) && !in_flight && stored != 11'd0;
  assign store = enable && phase == 3'd5 && ret_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
      in_flight <= 1'b0;
      node_valid <= 1'b0;
      ret_pending <= 1'b0;
    end else if (soft_rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
      in_flight <= 1'b0;
      node_valid <= 1'b0;
      ret_pending <= 1'b0;
    end else if (init_we) begin
      read_ptr <= '0;
      write_ptr <= init_addr + 10'd1;
      stored <= {1'b0, init_addr} + 11'd1;
    end else begin
      if (take) begin
        node_valid <= 1'b0;
      end
      if (refill) begin
        read_ptr <= read_ptr + 10'd1;
        stored <= stored - 11'd1;
        in_flight <= 1'b1;
      end
      if (phase == 3'd7 && in_flight) begin
        node_valid <= 1'b1;
        in_flight <= 1'b0;
      end
      if (ret_valid) begin
        ret_pending <= 1'b1;
      end
      if (store) begin
        write_ptr <= write_ptr + 10'd1;
        stored <= stored + 11'd1;
        ret_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      ret_id <= ret_node;
    end
    if (phase == 3'd7 && in_flight) begin
      node_id <= fre_q[NODE_BITS-1:0];
    end
  end

  // free list pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fre_men <= 1'b0;
      fre_wen <= 1'b0;
      fre_ren <= 1'b0;
    end else if (soft_rst) begin
      fre_men <= 1'b0;
      fre_wen <= 1'b0;
      fre_ren <= 1'b0;
    end else begin
      fre_men <= init_we || refill || store;
      fre_wen <= init_we || store;
      fre_ren <= refill && !init_we;
    end
  end

  always_ff @(posedge clk) begin
    if (init_we) begin
      fre_addr <= init_addr;
      fre_din <= {6'b0, init_addr};
    end else if (refill) begin
      fre_addr <= read_ptr;
    end else if (store) begin
      fre_addr <= write_ptr;
      fre_din <= {6'b0, ret_id};
    end
  end

  // free nodes, counting the prefetch, a read in flight and a pending return
  assign free_count = stored + 11'(node_valid) + 11'(in_flight) + 11'(ret_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nodes_free <= '0;
    end else begin
      nodes_free <= free_count;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !soft_rst && !init_we) begin
      assert (free_count <= 11'd1024);
      assert (!(take && !node_valid));
      assert (!(ret_valid && ret_pending));
    end
  end

endmodule
