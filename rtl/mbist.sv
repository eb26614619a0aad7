module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic [6:0]      fail,
  output logic [6:0][9:0] fail_addr,
  output logic            bist_en,
  output logic [9:0]      bist_addr,
  output logic            bist_data,
  output logic [9:0]      bist_men,
  output logic [9:0]      bist_wen,
  output logic [9:0]      bist_ren,
  input  logic [63:0]     cfg_q,
  input  logic [31:0]     crd_q,
  input  logic [31:0]     nod0a_q,
  input  logic [31:0]     nod0b_q,
  input  logic [31:0]     nod1a_q,
  input  logic [31:0]     nod1b_q,
  input  logic [15:0]     nxt_q,
  input  logic [15:0]     fre_q,
  input  logic [31:0]     bkta_q,
  input  logic [31:0]     bktb_q
);

  // enables in the wrappers' bit order: cfg, crd, nod0 a, nod0 b, nod1 a, nod1 b, nxt, fre,
  // bkt a, bkt b. The first pass takes every single port and the A ports, the second the
  // B ports of the two-port macros.
  localparam logic [9:0] PORTS_A = 10'b01_1101_0111;
  localparam logic [9:0] PORTS_B = 10'b10_0010_1000;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [9:0] TOP_ADDR = 10'd1023;

  // a read issued in cycle n is in q in cycle n + 3 (wrapper stage, macro, q register)
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [2:0] LEAVE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       port_b;
  logic [2:0] element;
  logic       op;
  logic [9:0] addr;

  // current operation
  logic down;
  logic two_ops;
  logic last_op;
  logic last_addr;
  logic is_write;
  logic data_bit;
  logic next_down;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign last_op = !two_ops || op;
  assign last_addr = down ? (addr == '0) : (addr == TOP_ADDR);
  assign is_write = (element == 3'd0) || (two_ops && op);
  assign data_bit = ((element == 3'd1) || (element == 3'd3)) ? op : (((element == 3'd2) || (element == 3'd4)) ? !op : 1'b0);
  assign next_down = (element == 3'd2) || (element == 3'd3);

  // bist_en changes at the end of this cycle
  logic enter_bist;
  logic leave_bist;

  assign enter_bist = (state == IDLE) && start;
  assign leave_bist = (state == DRAIN) && (wait_count == 3'd1) && port_b;

  // Every register stands still in IDLE, so one gate takes the whole unit. The read
  // pipeline and the failure rows have settled long before LEAVE ends.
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

  logic bist_load;
  logic bist_clk;

  assign bist_load = reset_hold || (state != IDLE) || start;

  clk_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_load),
    .test_enable(scan_en),
    .gclk       (bist_clk)
  );

  // sequencer
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      port_b <= 1'b0;
      element <= '0;
      op <= 1'b0;
      addr <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (enter_bist) begin
            state <= ENTER;
            busy <= 1'b1;
            done <= 1'b0;
            bist_en <= 1'b1;
            port_b <= 1'b0;
          end
        end
        ENTER: begin
          state <= RUN;
          element <= '0;
          op <= 1'b0;
          addr <= '0;
        end
        RUN: begin
          if (!last_op) begin
            op <= 1'b1;
          end else begin
            op <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 10'd1 : addr + 10'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              addr <= next_down ? TOP_ADDR : '0;
            end else begin
              state <= DRAIN;
              wait_count <= DRAIN_CYCLES;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            if (leave_bist) begin
              state <= LEAVE;
              bist_en <= 1'b0;
              wait_count <= LEAVE_CYCLES;
            end else begin
              state <= RUN;
              port_b <= 1'b1;
              element <= '0;
              addr <= '0;
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // issue registers
  logic [9:0] ports;

  assign ports = port_b ? PORTS_B : PORTS_A;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else if (state == RUN) begin
      bist_men <= ports;
      bist_wen <= is_write ? ports : '0;
      bist_ren <= is_write ? '0 : ports;
      bist_addr <= addr;
      bist_data <= data_bit;
    end else begin
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
    end
  end

  // read pipeline to the q registers
  logic [2:0]      read_pipe;
  logic [2:0]      expect_pipe;
  logic [2:0][9:0] addr_pipe;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      expect_pipe <= '0;
      addr_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], |bist_ren};
      expect_pipe <= {expect_pipe[1:0], bist_data};
      addr_pipe <= {addr_pipe[1:0], bist_addr};
    end
  end

  // compare
  logic       expected;
  logic [6:0] mismatch;
  logic [6:0] mismatch_q;
  logic [9:0] mismatch_addr;

  assign expected = expect_pipe[2];

  always_comb begin
    mismatch = '0;
    if (port_b) begin
      mismatch[2] = nod0b_q != {32{expected}};
      mismatch[3] = nod1b_q != {32{expected}};
      mismatch[6] = bktb_q != {32{expected}};
    end else begin
      mismatch[0] = cfg_q != {64{expected}};
      mismatch[1] = crd_q != {32{expected}};
      mismatch[2] = nod0a_q != {32{expected}};
      mismatch[3] = nod1a_q != {32{expected}};
      mismatch[4] = nxt_q != {16{expected}};
      mismatch[5] = fre_q != {16{expected}};
      mismatch[6] = bkta_q != {32{expected}};
    end
  end

  // first failure per macro
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      mismatch_addr <= '0;
      fail <= '0;
      fail_addr <= '0;
    end else begin
      mismatch_q <= read_pipe[2] ? mismatch : '0;
      mismatch_addr <= addr_pipe[2];
      if (enter_bist) begin
        fail <= '0;
        fail_addr <= '0;
      end else begin
        for (int m = 0; m < 7; m++) begin
          if (mismatch_q[m] && !fail[m]) begin
            fail[m] <= 1'b1;
            fail_addr[m] <= mismatch_addr;
          end
        end
      end
    end
  end

  // enables are low in the cycle before and after bist_en changes
  assert property (@(posedge clk) disable iff (!rst_n) (enter_bist || leave_bist) |-> (bist_men == '0));
  assert property (@(posedge clk) disable iff (!rst_n) (enter_bist || leave_bist) |=> (bist_men == '0));

  // a start clears the failure rows
  assert property (@(posedge clk) disable iff (!rst_n) enter_bist |-> bist_load);

endmodule
