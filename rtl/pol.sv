module pol
  import agadez_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               soft_rst,
  input  logic [2:0]         phase,
  input  logic [15:0]        now_us,
  input  logic               enable,
  input  logic               init_we,
  input  logic               init_cfg,
  input  logic [9:0]         init_addr,

  input  logic               police,
  input  logic [VL_BITS-1:0] police_vl,
  input  logic [10:0]        police_length,
  output logic [3:0]         verdict,

  input  logic               vl_req,
  input  logic               vl_we,
  input  logic [VL_BITS-1:0] vl_addr,
  input  logic [63:0]        vl_wdata,
  output logic               vl_ack,
  output logic [63:0]        vl_rdata,

  output logic               cfg_men,
  output logic               cfg_wen,
  output logic               cfg_ren,
  output logic [9:0]         cfg_addr,
  output logic [63:0]        cfg_din,
  input  logic [63:0]        cfg_q,
  output logic               crd_men,
  output logic               crd_wen,
  output logic               crd_ren,
  output logic [9:0]         crd_addr,
  output logic [31:0]        crd_din,
  input  logic [31:0]        crd_q
);

  logic               adm_valid;
  logic [VL_BITS-1:0] adm_vl;
  logic [10:0]        adm_length;
  logic [13:0]        adm_stamp;

  logic               vl_req_q;
  logic               vl_pending;
  logic               vl_write_wait;
  logic               vl_read_wait;

  logic [VL_BITS-1:0] sweep_vl;
  logic               sweep_read;
  logic               sweep_pending;
  logic               sweep_cancel;
  logic [VL_BITS-1:0] sweep_target;
  logic [17:0]        sweep_credit;
  logic [13:0]        sweep_elapsed;
  logic [13:0]        sweep_stamp;
  logic [18:0]        sweep_sum;
  logic [17:0]        sweep_new;

  // vl table entry fields
  logic               entry_enable;
  logic [7:0]         entry_ports;
  logic [2:0]         entry_bag;
  logic [13:0]        entry_jitter;
  logic [10:0]        entry_max;
  logic [10:0]        entry_min;

  // credit arithmetic
  logic [17:0]        credit;
  logic [13:0]        stamp;
  logic               wrap;
  logic [16:0]        bag_us;
  logic [20:0]        total;
  logic [20:0]        over_bag;
  logic [20:0]        over_cap;
  logic [17:0]        cap;
  logic               credit_ok;
  logic               length_ok;
  logic               conform;
  logic [17:0]        new_credit;
  logic [3:0]         reason;

  // admission slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
    end else if (soft_rst) begin
      adm_valid <= 1'b0;
    end else if (police && phase == 3'd0) begin
      adm_valid <= 1'b1;
    end else if (phase == 3'd4) begin
      adm_valid <= 1'b0;
    end
  end

  logic adm_load;
  logic adm_clk;

  assign adm_load = police && phase == 3'd0;

  clk_gate u_adm_gate (
    .clk        (clk),
    .enable     (adm_load),
    .test_enable(scan_en),
    .gclk       (adm_clk)
  );

  always_ff @(posedge adm_clk) begin
    adm_vl <= police_vl;
    adm_length <= police_length;
    adm_stamp <= now_us[13:0];
  end

  assign entry_enable = cfg_q[VL_ENABLE_BIT];
  assign entry_ports = cfg_q[VL_PORTS_LSB +: 8];
  assign entry_bag = cfg_q[VL_BAG_LSB +: 3];
  assign entry_jitter = cfg_q[VL_JITTER_LSB +: 14];
  assign entry_max = cfg_q[VL_MAXLEN_LSB +: 11];
  assign entry_min = cfg_q[VL_MINLEN_LSB +: 11];

  // refresh, cap and verdict in phase 3
  // the sums are written out whole so that synthesis builds one carry-save tree for each
  assign credit = crd_q[CREDIT_BITS-1:0];
  assign stamp = crd_q[CREDIT_BITS +: STAMP_BITS];
  assign wrap = adm_stamp < stamp;
  assign bag_us = 17'd1000 << entry_bag;
  assign total = {3'b0, credit} + {7'b0, adm_stamp} - {7'b0, stamp} + {6'b0, wrap, 14'b0};
  assign over_bag = {3'b0, credit} + {7'b0, adm_stamp} - {7'b0, stamp} + {6'b0, wrap, 14'b0} - {4'b0, bag_us};
  assign over_cap = {3'b0, credit} + {7'b0, adm_stamp} - {7'b0, stamp} + {6'b0, wrap, 14'b0} - {4'b0, bag_us} - {7'b0, entry_jitter};
  assign cap = {1'b0, bag_us} + {4'b0, entry_jitter};
  assign credit_ok = !over_bag[20];
  assign length_ok = adm_length >= entry_min && adm_length <= entry_max;
  assign conform = entry_enable && entry_ports != 8'd0 && length_ok && credit_ok;

  always_comb begin
    if (conform) begin
      new_credit = over_cap[20] ? over_bag[17:0] : {4'b0, entry_jitter};
    end else begin
      new_credit = over_cap[20] ? total[17:0] : cap;
    end
  end

  always_comb begin
    if (!entry_enable) begin
      reason = REASON_DISABLED;
    end else if (entry_ports == 8'd0) begin
      reason = REASON_NO_PORT;
    end else if (!length_ok) begin
      reason = REASON_LENGTH;
    end else if (!credit_ok) begin
      reason = REASON_CREDIT;
    end else begin
      reason = REASON_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict <= REASON_NONE;
    end else if (adm_valid && phase == 3'd3) begin
      verdict <= reason;
    end
  end

  // credit sweep
  assign sweep_sum = {1'b0, sweep_credit} + {5'b0, sweep_elapsed};
  assign sweep_new = sweep_sum[18] ? CREDIT_FULL : sweep_sum[17:0];

  logic sweep_load;
  logic sweep_clk;
  logic sweep_vl_load;
  logic sweep_vl_clk;

  assign sweep_load = phase == 3'd7 && sweep_read;
  assign sweep_vl_load = soft_rst || !enable || sweep_load;

  clk_gate u_sweep_gate (
    .clk        (clk),
    .enable     (sweep_load),
    .test_enable(scan_en),
    .gclk       (sweep_clk)
  );

  clk_gate u_sweep_vl_gate (
    .clk        (clk),
    .enable     (sweep_vl_load),
    .test_enable(scan_en),
    .gclk       (sweep_vl_clk)
  );

  always_ff @(posedge sweep_vl_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_vl <= '0;
    end else if (soft_rst || !enable) begin
      sweep_vl <= '0;
    end else begin
      sweep_vl <= sweep_vl + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_cancel <= 1'b0;
    end else if (soft_rst || !enable) begin
      sweep_read <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_cancel <= 1'b0;
    end else begin
      if (phase == 3'd4) begin
        sweep_read <= 1'b1;
      end

      // an admission write between the sweep's read and write is newer, so the sweep drops its write
      if (phase == 3'd3 && adm_valid && adm_vl == sweep_target) begin
        sweep_cancel <= 1'b1;
      end

      if (phase == 3'd6) begin
        sweep_pending <= 1'b0;
      end

      if (phase == 3'd7 && sweep_read) begin
        sweep_read <= 1'b0;
        sweep_pending <= 1'b1;
        sweep_cancel <= 1'b0;
      end
    end
  end

  always_ff @(posedge sweep_clk) begin
    sweep_target <= sweep_vl;
    sweep_credit <= crd_q[CREDIT_BITS-1:0];
    sweep_elapsed <= now_us[13:0] - crd_q[CREDIT_BITS +: STAMP_BITS];
    sweep_stamp <= now_us[13:0];
  end

  // register access in phase 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_req_q <= 1'b0;
      vl_pending <= 1'b0;
      vl_write_wait <= 1'b0;
      vl_read_wait <= 1'b0;
      vl_ack <= 1'b0;
    end else begin
      vl_req_q <= vl_req;
      vl_ack <= 1'b0;
      if (vl_req && !vl_req_q) begin
        vl_pending <= 1'b1;
      end
      if (phase == 3'd2 && vl_pending && enable && !soft_rst) begin
        vl_pending <= 1'b0;
        vl_write_wait <= vl_we;
        vl_read_wait <= !vl_we;
      end
      if (phase == 3'd3 && vl_write_wait) begin
        vl_write_wait <= 1'b0;
        vl_ack <= 1'b1;
      end
      if (phase == 3'd5 && vl_read_wait) begin
        vl_read_wait <= 1'b0;
        vl_ack <= 1'b1;
      end
    end
  end

  logic vl_rdata_load;
  logic vl_rdata_clk;

  assign vl_rdata_load = phase == 3'd5 && vl_read_wait;

  clk_gate u_vl_rdata_gate (
    .clk        (clk),
    .enable     (vl_rdata_load),
    .test_enable(scan_en),
    .gclk       (vl_rdata_clk)
  );

  always_ff @(posedge vl_rdata_clk) begin
    vl_rdata <= cfg_q;
  end

  // vl table pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_men <= 1'b0;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b0;
    end else if (soft_rst) begin
      cfg_men <= 1'b0;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b0;
    end else if (init_we) begin
      cfg_men <= init_cfg;
      cfg_wen <= init_cfg;
      cfg_ren <= 1'b0;
    end else if (police && phase == 3'd0) begin
      cfg_men <= 1'b1;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b1;
    end else if (phase == 3'd2 && vl_pending && enable) begin
      cfg_men <= 1'b1;
      cfg_wen <= vl_we;
      cfg_ren <= !vl_we;
    end else begin
      cfg_men <= 1'b0;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b0;
    end
  end

  logic cfg_addr_load;
  logic cfg_addr_clk;
  logic cfg_din_load;
  logic cfg_din_clk;

  assign cfg_addr_load = init_we || (police && phase == 3'd0) || phase == 3'd2;
  assign cfg_din_load = init_we || phase == 3'd2;

  clk_gate u_cfg_addr_gate (
    .clk        (clk),
    .enable     (cfg_addr_load),
    .test_enable(scan_en),
    .gclk       (cfg_addr_clk)
  );

  clk_gate u_cfg_din_gate (
    .clk        (clk),
    .enable     (cfg_din_load),
    .test_enable(scan_en),
    .gclk       (cfg_din_clk)
  );

  always_ff @(posedge cfg_addr_clk) begin
    if (init_we) begin
      cfg_addr <= init_addr;
    end else if (police && phase == 3'd0) begin
      cfg_addr <= police_vl;
    end else begin
      cfg_addr <= vl_addr;
    end
  end

  always_ff @(posedge cfg_din_clk) begin
    if (init_we) begin
      cfg_din <= '0;
    end else begin
      cfg_din <= vl_wdata;
    end
  end

  // credit pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_men <= 1'b0;
      crd_wen <= 1'b0;
      crd_ren <= 1'b0;
    end else if (soft_rst) begin
      crd_men <= 1'b0;
      crd_wen <= 1'b0;
      crd_ren <= 1'b0;
    end else if (init_we) begin
      crd_men <= 1'b1;
      crd_wen <= 1'b1;
      crd_ren <= 1'b0;
    end else if (police && phase == 3'd0) begin
      crd_men <= 1'b1;
      crd_wen <= 1'b0;
      crd_ren <= 1'b1;
    end else if (adm_valid && phase == 3'd3) begin
      crd_men <= 1'b1;
      crd_wen <= 1'b1;
      crd_ren <= 1'b0;
    end else if (enable && phase == 3'd4) begin
      crd_men <= 1'b1;
      crd_wen <= 1'b0;
      crd_ren <= 1'b1;
    end else if (sweep_pending && !sweep_cancel && phase == 3'd6) begin
      crd_men <= 1'b1;
      crd_wen <= 1'b1;
      crd_ren <= 1'b0;
    end else begin
      crd_men <= 1'b0;
      crd_wen <= 1'b0;
      crd_ren <= 1'b0;
    end
  end

  logic crd_addr_load;
  logic crd_addr_clk;
  logic crd_din_load;
  logic crd_din_clk;

  assign crd_addr_load = init_we || (police && phase == 3'd0) || phase == 3'd3 || phase == 3'd4 || phase == 3'd6;
  assign crd_din_load = init_we || phase == 3'd3 || phase == 3'd6;

  clk_gate u_crd_addr_gate (
    .clk        (clk),
    .enable     (crd_addr_load),
    .test_enable(scan_en),
    .gclk       (crd_addr_clk)
  );

  clk_gate u_crd_din_gate (
    .clk        (clk),
    .enable     (crd_din_load),
    .test_enable(scan_en),
    .gclk       (crd_din_clk)
  );

  always_ff @(posedge crd_addr_clk) begin
    if (init_we) begin
      crd_addr <= init_addr;
    end else if (police && phase == 3'd0) begin
      crd_addr <= police_vl;
    end else if (phase == 3'd3) begin
      crd_addr <= adm_vl;
    end else if (phase == 3'd4) begin
      crd_addr <= sweep_vl;
    end else begin
      crd_addr <= sweep_target;
    end
  end

  always_ff @(posedge crd_din_clk) begin
    if (init_we) begin
      crd_din <= {now_us[13:0], CREDIT_FULL};
    end else if (phase == 3'd3) begin
      crd_din <= {adm_stamp, new_credit};
    end else begin
      crd_din <= {sweep_stamp, sweep_new};
    end
  end

  // outside initialization the admission's phase 1 is a read
  logic init_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 1'b0;
    end else begin
      init_q <= init_we;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !soft_rst && !init_q && crd_men) begin
      assert (crd_wen != crd_ren);
      assert (phase != 3'd1 || crd_ren);
    end
  end

  // core reset, engine stop and initialization writes open their gates
  assert property (@(posedge clk) disable iff (!rst_n) (soft_rst || !enable) |-> sweep_vl_load);
  assert property (@(posedge clk) disable iff (!rst_n) init_we |-> cfg_addr_load && cfg_din_load);
  assert property (@(posedge clk) disable iff (!rst_n) init_we |-> crd_addr_load && crd_din_load);

endmodule
