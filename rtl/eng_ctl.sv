module eng_ctl
  import agadez_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       soft_rst,
  input  logic       init_full,
  input  logic       link_held,
  input  logic       flush_left_async,
  input  logic       dsc_empty,
  input  logic       dis_full,

  output logic       run,
  output logic       enable,
  output logic       init_busy,
  output logic       init_we,
  output logic       init_cfg,
  output logic [9:0] init_addr,
  output logic       drain,
  output logic       flush,
  output logic       link_hold,
  output logic       flush_seen
);

  typedef enum logic [2:0] {
    HELD,
    GAP,
    CLEAR,
    SETTLE,
    FLUSH,
    RUN
  } state_t;

  state_t      state;
  logic        full;
  logic        after_core_reset;
  logic        first_q;
  logic        hold_want;
  logic [9:0]  count;
  logic        held;

  sync2 #(.WIDTH(1)) u_held_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (link_held),
    .q    (held)
  );

  // flush_seen answers the receiver's flush_left only while no hold is wanted or raised, so a core
  // reset that began before the flush left holds the link first
  logic left;

  sync2 #(.WIDTH(1)) u_left_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (flush_left_async),
    .q    (left)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else if (!hold_want && !link_hold && !soft_rst) begin
      flush_seen <= left;
    end
  end

  // after rst_n the link stays held through a full initialization, with no flush
  // Every later hold ends with one flush word, and lnk_rx counts one flush for each hold
  // that it enters after the first. A new hold is raised only once held has fallen, so
  // the receiver sees every hold, and a core reset inside a hold extends it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GAP;
      full <= 1'b1;
      after_core_reset <= 1'b0;
      first_q <= 1'b1;
      hold_want <= 1'b1;
      link_hold <= 1'b1;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (hold_want && !link_hold && !held) begin
        link_hold <= 1'b1;
      end
      if (soft_rst) begin
        state <= HELD;
        hold_want <= 1'b1;
        if (!first_q) begin
          after_core_reset <= 1'b1;
        end
      end else begin
        case (state)
          HELD: begin
            full <= init_full;
            state <= GAP;
          end

          // one idle cycle for the memory enables after the bist enable falls
          GAP: begin
            if (count[0]) begin
              state <= CLEAR;
            end
          end

          CLEAR: begin
            if (count == 10'd1023) begin
              state <= SETTLE;
            end
          end

          // two frames for the first free-list prefetch
          SETTLE: begin
            if (count == 10'd15) begin
              if (after_core_reset) begin
                state <= FLUSH;
              end else begin
                state <= RUN;
                link_hold <= 1'b0;
                hold_want <= 1'b0;
                first_q <= 1'b0;
              end
            end
          end

          FLUSH: begin
            if (link_hold && held && dsc_empty && !dis_full) begin
              flush <= 1'b1;
              link_hold <= 1'b0;
              hold_want <= 1'b0;
              after_core_reset <= 1'b0;
              state <= RUN;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // cycle count
  logic count_load;
  logic count_clk;

  assign count_load = soft_rst || state == GAP || state == CLEAR || state == SETTLE;

  clk_gate u_count_gate (
    .clk        (clk),
    .enable     (count_load),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (soft_rst) begin
      count <= '0;
    end else if ((state == GAP && count[0]) || (state == SETTLE && count == 10'd15)) begin
      count <= '0;
    end else begin
      // the clear pass wraps from 1023 to 0
      count <= count + 10'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_rst |-> count_load);

  assign init_we = state == CLEAR;
  assign init_cfg = full;
  assign init_addr = count;
  assign run = state == RUN;
  assign enable = state == SETTLE || state == FLUSH || state == RUN;
  assign init_busy = state != RUN || flush;
  assign drain = after_core_reset;

endmodule
