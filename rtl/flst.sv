module flst
  import agadez_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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

  // Take follows the admission verdict, too late for a gate, so the refill's gates open for
  // the whole phase 4 window and the refill condition stays inside.
  logic refill_window;
  logic read_ptr_load;
  logic read_ptr_clk;
  logic write_ptr_load;
  logic write_ptr_clk;
  logic stored_load;
  logic stored_clk;

  assign refill_window = enable && phase == 3'd4 && !in_flight && stored != 11'd0;
  assign read_ptr_load = !rst_n || soft_rst || init_we || refill_window;
  assign write_ptr_load = !rst_n || soft_rst || init_we || store;
  assign stored_load = !rst_n || soft_rst || init_we || refill_window || store;

  clk_gate u_read_ptr_gate (
    .clk        (clk),
    .enable     (read_ptr_load),
    .test_enable(scan_en),
    .gclk       (read_ptr_clk)
  );

  clk_gate u_write_ptr_gate (
    .clk        (clk),
    .enable     (write_ptr_load),
    .test_enable(scan_en),
    .gclk       (write_ptr_clk)
  );

  clk_gate u_stored_gate (
    .clk        (clk),
    .enable     (stored_load),
    .test_enable(scan_en),
    .gclk       (stored_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (soft_rst) begin
      read_ptr <= '0;
    end else if (init_we) begin
      read_ptr <= '0;
    end else if (refill) begin
      read_ptr <= read_ptr + 10'd1;
    end
  end

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (soft_rst) begin
      write_ptr <= '0;
    end else if (init_we) begin
      write_ptr <= init_addr + 10'd1;
    end else begin
      write_ptr <= write_ptr + 10'd1;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (soft_rst) begin
      stored <= '0;
    end else if (init_we) begin
      stored <= {1'b0, init_addr} + 11'd1;
    end else begin
      if (refill) begin
        stored <= stored - 11'd1;
      end
      if (store) begin
        stored <= stored + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      node_valid <= 1'b0;
      ret_pending <= 1'b0;
    end else if (soft_rst) begin
      in_flight <= 1'b0;
      node_valid <= 1'b0;
      ret_pending <= 1'b0;
    end else if (!init_we) begin
      if (take) begin
        node_valid <= 1'b0;
      end
      if (refill) begin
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
        ret_pending <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_rst || init_we |-> read_ptr_load && write_ptr_load && stored_load);

  // returned and fetched nodes
  logic ret_load;
  logic ret_clk;
  logic node_load;
  logic node_clk;

  assign ret_load = ret_valid;
  assign node_load = phase == 3'd7 && in_flight;

  clk_gate u_ret_gate (
    .clk        (clk),
    .enable     (ret_load),
    .test_enable(scan_en),
    .gclk       (ret_clk)
  );

  clk_gate u_node_gate (
    .clk        (clk),
    .enable     (node_load),
    .test_enable(scan_en),
    .gclk       (node_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_id <= ret_node;
  end

  always_ff @(posedge node_clk) begin
    node_id <= fre_q[NODE_BITS-1:0];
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

  logic addr_load;
  logic addr_clk;
  logic din_load;
  logic din_clk;

  assign addr_load = init_we || refill_window || store;
  assign din_load = init_we || store;

  clk_gate u_addr_gate (
    .clk        (clk),
    .enable     (addr_load),
    .test_enable(scan_en),
    .gclk       (addr_clk)
  );

  clk_gate u_din_gate (
    .clk        (clk),
    .enable     (din_load),
    .test_enable(scan_en),
    .gclk       (din_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (init_we) begin
      fre_addr <= init_addr;
    end else if (refill) begin
      fre_addr <= read_ptr;
    end else if (store) begin
      fre_addr <= write_ptr;
    end
  end

  always_ff @(posedge din_clk) begin
    if (init_we) begin
      fre_din <= {6'b0, init_addr};
    end else begin
      fre_din <= {6'b0, ret_id};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) init_we |-> addr_load && din_load);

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
