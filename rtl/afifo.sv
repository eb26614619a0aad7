module afifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0]    store_q [DEPTH];
  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_gray_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                write;
  logic                read;

  // write side
  assign wr_full = (wr_gray_q == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]});
  assign write = wr_push && !wr_full;
  assign wr_bin_next = wr_bin_q + PTR_BITS'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage, one gate per slot
  logic [DEPTH-1:0] store_load;
  logic [DEPTH-1:0] store_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign store_load[i] = !wr_rst_n || (write && wr_bin_q[ADDR_BITS-1:0] == ADDR_BITS'(i));

    clk_gate u_store_gate (
      .clk        (wr_clk),
      .enable     (store_load[i]),
      .test_enable(scan_en),
      .gclk       (store_clk[i])
    );

    always_ff @(posedge store_clk[i] or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        store_q[i] <= '0;
      end else begin
        store_q[i] <= wr_data;
      end
    end
  end

  sync2 #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray_q),
    .q    (rd_gray_sync)
  );

  // read side
  // Words are read from the write side's flops without synchronizers. A slot is selected
  // only after the synchronized write pointer has passed it, and it is not written again
  // until the read pointer has left it, so it is stable while selected.
  assign rd_empty = (rd_gray_q == wr_gray_sync);
  assign read = rd_pop && !rd_empty;
  assign rd_bin_next = rd_bin_q + PTR_BITS'(1);
  assign rd_data = store_q[rd_bin_q[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (read) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync2 #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray_q),
    .q    (wr_gray_sync)
  );

endmodule
