module mbist_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [63:0] cfg_q,
  input logic [31:0] crd_q,
  input logic [31:0] nod0a_q,
  input logic [31:0] nod0b_q,
  input logic [31:0] nod1a_q,
  input logic [31:0] nod1b_q,
  input logic [15:0] nxt_q,
  input logic [15:0] fre_q,
  input logic [31:0] bkta_q,
  input logic [31:0] bktb_q
);

  typedef struct packed {
    logic            busy;
    logic            done;
    logic [6:0]      fail;
    logic [6:0][9:0] fail_addr;
    logic            bist_en;
    logic [9:0]      bist_addr;
    logic            bist_data;
    logic [9:0]      bist_men;
    logic [9:0]      bist_wen;
    logic [9:0]      bist_ren;
  } outputs_t;

  outputs_t outputs;
  outputs_t outputs_base;

  mbist u_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .busy     (outputs.busy),
    .done     (outputs.done),
    .fail     (outputs.fail),
    .fail_addr(outputs.fail_addr),
    .bist_en  (outputs.bist_en),
    .bist_addr(outputs.bist_addr),
    .bist_data(outputs.bist_data),
    .bist_men (outputs.bist_men),
    .bist_wen (outputs.bist_wen),
    .bist_ren (outputs.bist_ren),
    .cfg_q    (cfg_q),
    .crd_q    (crd_q),
    .nod0a_q  (nod0a_q),
    .nod0b_q  (nod0b_q),
    .nod1a_q  (nod1a_q),
    .nod1b_q  (nod1b_q),
    .nxt_q    (nxt_q),
    .fre_q    (fre_q),
    .bkta_q   (bkta_q),
    .bktb_q   (bktb_q)
  );

  mbist_release_1_1 u_base (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (outputs_base.busy),
    .done     (outputs_base.done),
    .fail     (outputs_base.fail),
    .fail_addr(outputs_base.fail_addr),
    .bist_en  (outputs_base.bist_en),
    .bist_addr(outputs_base.bist_addr),
    .bist_data(outputs_base.bist_data),
    .bist_men (outputs_base.bist_men),
    .bist_wen (outputs_base.bist_wen),
    .bist_ren (outputs_base.bist_ren),
    .cfg_q    (cfg_q),
    .crd_q    (crd_q),
    .nod0a_q  (nod0a_q),
    .nod0b_q  (nod0b_q),
    .nod1a_q  (nod1a_q),
    .nod1b_q  (nod1b_q),
    .nxt_q    (nxt_q),
    .fre_q    (fre_q),
    .bkta_q   (bkta_q),
    .bktb_q   (bktb_q)
  );

  // reset for the first four ticks
  logic [2:0] ticks = '0;

  always_ff @(posedge clk) begin
    if (ticks != 3'd4) begin
      ticks <= ticks + 3'd1;
    end
  end

  always_comb begin
    if (ticks != 3'd4) begin
      assume (!rst_n);
    end
  end

  // state codes of the sequencer
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;

  logic [2:0] state;
  logic [2:0] wait_count;
  logic       settled;

  assign state = u_base.state;
  assign wait_count = u_base.wait_count;

  // Release 1.2's pipelines stand still in IDLE, so what release 1.1 shifts there must not
  // matter: the issue registers, the read pipeline and the mismatch row are empty before IDLE.
  assign settled = u_base.bist_men == '0 && u_base.bist_wen == '0 && u_base.bist_ren == '0
                   && u_base.read_pipe == '0 && u_base.mismatch_q == '0;

  always_comb begin
    assert (ticks <= 3'd4);
    output_equal: assert (outputs == outputs_base);

    // registers in step
    assert (u_mbist.state == u_base.state);
    assert (u_mbist.wait_count == u_base.wait_count);
    assert (u_mbist.port_b == u_base.port_b);
    assert (u_mbist.element == u_base.element);
    assert (u_mbist.op == u_base.op);
    assert (u_mbist.addr == u_base.addr);
    assert (u_mbist.read_pipe == u_base.read_pipe);
    assert (u_mbist.mismatch_q == u_base.mismatch_q);

    // pipeline slots that carry a read
    for (int j = 0; j < 3; j++) begin
      if (u_base.read_pipe[j]) begin
        assert (u_mbist.expect_pipe[j] == u_base.expect_pipe[j]);
        assert (u_mbist.addr_pipe[j] == u_base.addr_pipe[j]);
      end
    end
    if (u_base.mismatch_q != '0) begin
      assert (u_mbist.mismatch_addr == u_base.mismatch_addr);
    end

    // the drain empties the pipeline stage by stage
    assert (state <= LEAVE);
    if (state == DRAIN) begin
      assert (wait_count >= 3'd1 && wait_count <= 3'd6);
      if (wait_count <= 3'd5) begin
        assert (u_base.bist_ren == '0 && u_base.bist_men == '0 && u_base.bist_wen == '0);
      end
      if (wait_count <= 3'd4) begin
        assert (!u_base.read_pipe[0]);
      end
      if (wait_count <= 3'd3) begin
        assert (u_base.read_pipe[1:0] == '0);
      end
      if (wait_count <= 3'd2) begin
        assert (u_base.read_pipe == '0);
      end
      if (wait_count == 3'd1) begin
        assert (settled);
      end
    end
    if (state == LEAVE) begin
      assert (wait_count >= 3'd1 && wait_count <= 3'd4);
      assert (settled);
    end
    if (state == IDLE || state == ENTER) begin
      assert (settled);
    end
  end

endmodule
