module spi_if (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rdata
);

  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;

  // frame position: opcode 0-7, address 8-23, write data 24-55,
  // read turnaround 24-31 and read data 32-63
  localparam logic [6:0] LAST_OPCODE = 7'd7;
  localparam logic [6:0] LAST_ADDR = 7'd23;
  localparam logic [6:0] LAST_TURN = 7'd31;
  localparam logic [6:0] LAST_WDATA = 7'd55;
  localparam logic [6:0] FRAME_END = 7'd64;

  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  opcode;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic        is_read;
  logic        is_write;
  logic        read_req;
  logic        write_req;
  logic        ack_sync;
  logic [31:0] shift_out;

  assign opcode = {shift_in[6:0], spi_mosi};
  assign addr = {shift_in[14:0], spi_mosi};
  assign wdata = {shift_in[30:0], spi_mosi};
  assign read_req = is_read && (bit_count == LAST_ADDR);
  assign write_req = is_write && (bit_count == LAST_WDATA);

  // shift in
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      is_read <= 1'b0;
      is_write <= 1'b0;
    end else begin
      if (bit_count != FRAME_END) begin
        bit_count <= bit_count + 7'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count == LAST_OPCODE) begin
        is_read <= (opcode == OP_READ);
        is_write <= (opcode == OP_WRITE);
      end
    end
  end

  // request to the core
  // req_toggle rises once per frame and falls with the frame reset, so regs acts on its
  // rising edge. The command fields have no reset because they must outlive the frame
  // until regs has taken them, and they only change at a request.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (read_req || write_req) begin
      req_toggle <= 1'b1;
    end
  end

  // The address and write data load once a frame, so they are gated. The shift registers
  // and the bit count move on most edges of a frame and stay on the free clock.
  logic req_addr_load;
  logic req_addr_clk;
  logic req_wdata_load;
  logic req_wdata_clk;

  assign req_addr_load = (is_read || is_write) && (bit_count == LAST_ADDR);
  assign req_wdata_load = write_req;

  clk_gate u_req_addr_gate (
    .clk        (spi_sck),
    .enable     (req_addr_load),
    .test_enable(scan_en),
    .gclk       (req_addr_clk)
  );

  clk_gate u_req_wdata_gate (
    .clk        (spi_sck),
    .enable     (req_wdata_load),
    .test_enable(scan_en),
    .gclk       (req_wdata_clk)
  );

  always_ff @(posedge req_addr_clk) begin
    req_addr <= addr;
  end

  always_ff @(posedge spi_sck) begin
    if (read_req || write_req) begin
      req_write <= write_req;
    end
  end

  always_ff @(posedge req_wdata_clk) begin
    req_wdata <= wdata;
  end

  // read data, taken at the last turnaround edge once the core has acknowledged
  sync2 #(.WIDTH(1)) u_ack_sync (
    .clk  (spi_sck),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (is_read && (bit_count == LAST_TURN)) begin
      shift_out <= ack_sync ? rdata : 32'd0;
    end else if (bit_count > LAST_TURN) begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // miso changes on the falling edge
  always_ff @(negedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= shift_out[31];
    end
  end

  assign spi_miso_oe = !spi_cs_n;

endmodule
