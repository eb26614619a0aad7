module regs
  import agadez_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               req_toggle,
  input  logic               req_write,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  output logic               ack_toggle,
  output logic [31:0]        rdata,
  output logic               irq,
  output logic               soft_rst,
  output logic               init_full,
  input  logic               init_busy,
  input  logic               init_flush,
  output logic [7:0]         prescale,
  output logic [3:0]         granularity,
  output logic               vl_req,
  output logic               vl_we,
  output logic [VL_BITS-1:0] vl_addr,
  output logic [63:0]        vl_wdata,
  input  logic               vl_ack,
  input  logic [63:0]        vl_rdata,
  input  logic [10:0]        nodes_free,
  output logic [4:0]         cnt_sel,
  output logic               cnt_clear,
  input  logic [31:0]        cnt_rdata,
  output logic               mbist_start,
  input  logic               mbist_busy,
  input  logic               mbist_done,
  input  logic [6:0]         mbist_fail,
  input  logic [6:0][9:0]    mbist_fail_addr,
  input  logic               ixt_done_async,
  input  logic [17:0]        ixt_stuck0,
  input  logic [17:0]        ixt_stuck1,
  input  logic [17:0]        ixt_short
);

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PRESCALE = 16'h000C;
  localparam logic [15:0] ADDR_GRANULARITY = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] ADDR_VL_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_VL_DATA_LO = 16'h0024;
  localparam logic [15:0] ADDR_VL_DATA_HI = 16'h0028;
  localparam logic [15:0] ADDR_VL_CMD = 16'h002C;
  localparam logic [15:0] ADDR_IXT_STUCK0 = 16'h0030;
  localparam logic [15:0] ADDR_IXT_STUCK1 = 16'h0034;
  localparam logic [15:0] ADDR_IXT_SHORT = 16'h0038;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0040;

  // word index of MBIST_ADDR_0 (0x0044) and the counters' page (0x0100)
  localparam logic [4:0] MBIST_ADDR_WORD = 5'd17;
  localparam logic [8:0] COUNT_PAGE = 9'h002;

  localparam logic [31:0] ID_VALUE = agadez_part::ID_VALUE;
  localparam logic [6:0] STRETCH_CYCLES = 7'd64;

  // irq bits
  localparam int IRQ_INIT_DONE = 0;
  localparam int IRQ_MBIST_DONE = 1;
  localparam int IRQ_IXT_DONE = 2;
  localparam int IRQ_IXT_FAULT = 3;
  localparam int IRQ_MBIST_FAIL = 4;

  // request from spi
  logic req_sync;
  logic req_seen;
  logic new_req;

  sync2 #(.WIDTH(1)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (req_sync)
  );

  assign new_req = req_sync && !req_seen;

  // command capture
  logic        cmd_valid;
  logic        cmd_done;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_load;
  logic        cmd_clk;

  // reset_hold opens the gates through reset and the first cycle after it, so the reset also
  // reaches their registers in a simulation that starts with rst_n already low. It keeps the
  // reset net out of the enables, and the banks keep their holds for that first cycle.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  assign cmd_load = reset_hold || new_req;

  clk_gate u_cmd_gate (
    .clk        (clk),
    .enable     (cmd_load),
    .test_enable(scan_en),
    .gclk       (cmd_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      req_seen <= req_sync;
      cmd_valid <= new_req;
      cmd_done <= cmd_valid;
    end
  end

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else if (new_req) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // decode
  logic            write_strobe;
  logic            is_count;
  logic            is_fail_addr;
  logic [2:0]      fail_index;
  logic [7:0][9:0] fail_addr_table;

  assign write_strobe = cmd_valid && cmd_write;
  assign is_count = (cmd_addr[15:7] == COUNT_PAGE) && (cmd_addr[1:0] == 2'b00) && (cmd_addr[6:2] < 5'(NEVENTS));
  assign is_fail_addr = (cmd_addr[15:7] == '0) && (cmd_addr[1:0] == 2'b00) && (cmd_addr[6:2] >= MBIST_ADDR_WORD) && (cmd_addr[6:2] < MBIST_ADDR_WORD + 5'd7);
  assign fail_index = 3'(cmd_addr[6:2] - MBIST_ADDR_WORD);
  assign fail_addr_table = {10'd0, mbist_fail_addr};

  logic write_ctrl;
  logic write_irq_status;

  assign write_ctrl = write_strobe && (cmd_addr == ADDR_CTRL);
  assign write_irq_status = write_strobe && (cmd_addr == ADDR_IRQ_STATUS);

  // counters
  assign cnt_sel = cmd_addr[6:2];
  assign cnt_clear = write_strobe && is_count && (cmd_wdata == '0);

  // plain registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 8'd100;
      granularity <= 4'd6;
    end else if (write_strobe) begin
      if (cmd_addr == ADDR_PRESCALE) begin
        prescale <= cmd_wdata[7:0];
      end
      if (cmd_addr == ADDR_GRANULARITY) begin
        granularity <= cmd_wdata[3:0];
      end
    end
  end

  // vl table access, fields frozen while the request is out
  logic vl_addr_load;
  logic vl_addr_clk;
  logic vl_wdata_load;
  logic vl_wdata_clk;

  // the two data words share a gate, which a read of the entry opens for both
  assign vl_addr_load = reset_hold || (!vl_req && write_strobe && (cmd_addr == ADDR_VL_INDEX));
  assign vl_wdata_load = reset_hold || (vl_req && vl_ack && !vl_we) || (!vl_req && write_strobe && (cmd_addr == ADDR_VL_DATA_LO || cmd_addr == ADDR_VL_DATA_HI));

  clk_gate u_vl_addr_gate (
    .clk        (clk),
    .enable     (vl_addr_load),
    .test_enable(scan_en),
    .gclk       (vl_addr_clk)
  );

  clk_gate u_vl_wdata_gate (
    .clk        (clk),
    .enable     (vl_wdata_load),
    .test_enable(scan_en),
    .gclk       (vl_wdata_clk)
  );

  always_ff @(posedge vl_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_addr <= '0;
    end else if (!vl_req && write_strobe && (cmd_addr == ADDR_VL_INDEX)) begin
      vl_addr <= cmd_wdata[VL_BITS-1:0];
    end
  end

  always_ff @(posedge vl_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_wdata <= '0;
    end else if (vl_req) begin
      if (vl_ack && !vl_we) begin
        vl_wdata <= vl_rdata;
      end
    end else if (write_strobe) begin
      if (cmd_addr == ADDR_VL_DATA_LO) begin
        vl_wdata[31:0] <= cmd_wdata;
      end
      if (cmd_addr == ADDR_VL_DATA_HI) begin
        vl_wdata[63:32] <= cmd_wdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_req <= 1'b0;
      vl_we <= 1'b0;
    end else if (vl_req) begin
      if (vl_ack) begin
        vl_req <= 1'b0;
      end
    end else if (write_strobe) begin
      if ((cmd_addr == ADDR_VL_CMD) && (cmd_wdata == 32'd1)) begin
        vl_req <= 1'b1;
        vl_we <= 1'b1;
      end
      if ((cmd_addr == ADDR_VL_CMD) && (cmd_wdata == 32'd2)) begin
        vl_req <= 1'b1;
        vl_we <= 1'b0;
      end
    end
  end

  // core reset and mbist sequence
  logic [6:0] stretch;
  logic       soft_rst_q;
  logic       core_reset_busy;
  logic       mbist_pending;
  logic       mbist_launched;
  logic       mbist_finished;
  logic       init_busy_q;
  logic       init_done;
  logic       init_end;

  assign mbist_finished = mbist_launched && !mbist_start && !mbist_busy;

  // An initialization counts as finished only with soft_rst low in this and the previous
  // cycle, so one cut short by a new core reset raises no INIT_DONE.
  assign init_done = init_busy_q && !init_busy && !soft_rst && !soft_rst_q;

  // An initialization ends with its flush word, or without one after rst_n. A core reset that
  // begins in the same cycle hides its INIT_DONE but not its end.
  assign init_end = init_flush || (init_busy_q && !init_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch <= '0;
      soft_rst <= 1'b0;
      soft_rst_q <= 1'b0;
      core_reset_busy <= 1'b0;
      mbist_pending <= 1'b0;
      mbist_launched <= 1'b0;
      mbist_start <= 1'b0;
      init_full <= 1'b1;
      init_busy_q <= 1'b0;
    end else begin
      init_busy_q <= init_busy;
      soft_rst <= (stretch != '0) || mbist_pending;
      soft_rst_q <= soft_rst;

      if (write_ctrl && (cmd_wdata[0] || cmd_wdata[1])) begin
        stretch <= STRETCH_CYCLES;
      end else if (stretch != '0) begin
        stretch <= stretch - 7'd1;
      end

      // An initialization that ends one or two cycles after a CTRL write belongs to the core reset
      // before that write. The hold is nonzero at such an end only, and the command registers
      // still hold the write, so the flags that the write has just set stay set.
      if (write_ctrl && cmd_wdata[0]) begin
        core_reset_busy <= 1'b1;
      end else if (init_end && (stretch == '0 || !cmd_wdata[0])) begin
        core_reset_busy <= 1'b0;
      end

      if (write_ctrl && cmd_wdata[1]) begin
        init_full <= 1'b1;
      end else if (init_end && (stretch == '0 || !cmd_wdata[1])) begin
        init_full <= 1'b0;
      end

      mbist_start <= 1'b0;
      if (write_ctrl && cmd_wdata[1]) begin
        mbist_pending <= 1'b1;
      end else if (mbist_pending && !mbist_launched && (stretch == '0)) begin
        mbist_start <= 1'b1;
        mbist_launched <= 1'b1;
      end else if (mbist_finished) begin
        mbist_pending <= 1'b0;
        mbist_launched <= 1'b0;
      end
    end
  end

  // interconnect test result from the link domain
  logic ixt_done_sync;
  logic ixt_done_q;
  logic ixt_fault;
  logic ixt_pass;

  sync2 #(.WIDTH(1)) u_ixt_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ixt_done_async),
    .q    (ixt_done_sync)
  );

  assign ixt_fault = (|ixt_stuck0) || (|ixt_stuck1) || (|ixt_short);
  assign ixt_pass = ixt_done_sync && !ixt_fault;

  // interrupts
  logic       mbist_done_q;
  logic       mbist_ended;
  logic       mbist_seen;
  logic       mbist_pass;
  logic [4:0] irq_event;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;

  assign mbist_ended = mbist_done && !mbist_done_q;
  assign mbist_pass = mbist_done && (mbist_fail == '0);

  always_comb begin
    irq_event = '0;
    irq_event[IRQ_INIT_DONE] = init_done;
    irq_event[IRQ_MBIST_DONE] = mbist_ended;
    irq_event[IRQ_IXT_DONE] = ixt_done_sync && !ixt_done_q;
    irq_event[IRQ_IXT_FAULT] = ixt_done_sync && !ixt_done_q && ixt_fault;
    irq_event[IRQ_MBIST_FAIL] = mbist_ended && (mbist_fail != '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_q <= 1'b0;
      mbist_seen <= 1'b0;
      ixt_done_q <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      mbist_done_q <= mbist_done;
      if (mbist_ended) begin
        mbist_seen <= 1'b1;
      end
      ixt_done_q <= ixt_done_sync;
      if (write_irq_status) begin
        irq_status <= (irq_status & ~cmd_wdata[4:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (write_strobe && (cmd_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= cmd_wdata[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, mbist_pending, core_reset_busy};
      ADDR_STATUS: read_value = {5'd0, nodes_free, 10'd0, ixt_pass, ixt_done_sync, mbist_pass, mbist_seen, mbist_pending || mbist_busy, init_busy};
      ADDR_PRESCALE: read_value = {24'd0, prescale};
      ADDR_GRANULARITY: read_value = {28'd0, granularity};
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_VL_INDEX: read_value = {{(32-VL_BITS){1'b0}}, vl_addr};
      ADDR_VL_DATA_LO: read_value = vl_wdata[31:0];
      ADDR_VL_DATA_HI: read_value = vl_wdata[63:32];
      ADDR_VL_CMD: read_value = {31'd0, vl_req};
      ADDR_IXT_STUCK0: read_value = ixt_done_sync ? {14'd0, ixt_stuck0} : 32'd0;
      ADDR_IXT_STUCK1: read_value = ixt_done_sync ? {14'd0, ixt_stuck1} : 32'd0;
      ADDR_IXT_SHORT: read_value = ixt_done_sync ? {14'd0, ixt_short} : 32'd0;
      ADDR_MBIST_FAIL: read_value = {25'd0, mbist_fail};
      default: begin
        if (is_fail_addr) begin
          read_value = {22'd0, fail_addr_table[fail_index]};
        end
        if (is_count) begin
          read_value = cnt_rdata;
        end
      end
    endcase
  end

  // the counter read data is registered in cnt, so rdata and the acknowledge follow a
  // cycle after the decode
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = reset_hold || (cmd_done && !cmd_write);

  clk_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (cmd_done && !cmd_write) begin
      rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      if (cmd_done) begin
        ack_toggle <= 1'b1;
      end else if (!req_sync) begin
        ack_toggle <= 1'b0;
      end
    end
  end

endmodule
