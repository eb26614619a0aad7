module agadez_core
  import agadez_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [15:0] dsc_data,
  input  logic        dsc_valid,
  output logic        dsc_ready,

  output logic [15:0] gnt_data,
  output logic        gnt_valid,
  input  logic        gnt_ready,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq
);

  // clocks
  logic clk_link_int;
  logic spi_sck_int;

  clk_mux u_link_clk_mux (
    .clk_func (clk_link),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_link_int)
  );

  clk_mux u_spi_clk_mux (
    .clk_func (spi_sck),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (spi_sck_int)
  );

  // resets
  logic rst_core_n;
  logic rst_link_n;
  logic rst_spi_n;

  rst_sync u_core_rst_sync (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  rst_sync u_link_rst_sync (
    .clk      (clk_link_int),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_link_n)
  );

  // spi frame reset: chip reset or chip select high, asynchronous on both
  spi_rst u_spi_rst (
    .rst_n    (rst_n),
    .spi_cs_n (spi_cs_n),
    .test_mode(test_mode),
    .rst_out_n(rst_spi_n)
  );

  // link domain
  logic [63:0] rx_word;
  logic        rx_push;
  logic        rx_full;
  logic [63:0] tx_gnt_word;
  logic        tx_gnt_empty;
  logic        tx_gnt_pop;
  logic [63:0] tx_dis_word;
  logic        tx_dis_empty;
  logic        tx_dis_pop;
  logic [16:0] rx_lines;
  logic        rx_gnt_ready;
  logic        ixt_active;
  logic        ixt_done;
  logic [15:0] ixt_gnt_data;
  logic        ixt_gnt_valid;
  logic        ixt_dsc_ready;
  logic [17:0] ixt_stuck0;
  logic [17:0] ixt_stuck1;
  logic [17:0] ixt_short;
  logic        flush_sent;
  logic        link_hold;
  logic        link_held;
  logic        flush_left;
  logic        flush_seen;
  logic [15:0] gnt_data_func;

  lnk_rx u_lnk_rx (
    .clk          (clk_link_int),
    .rst_n        (rst_link_n),
    .scan_en      (scan_en),
    .dsc_data     (dsc_data),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (dsc_ready),
    .rx_lines     (rx_lines),
    .test_active  (ixt_active),
    .test_done    (ixt_done),
    .test_ready   (ixt_dsc_ready),
    .hold_async   (link_hold),
    .held         (link_held),
    .flush_sent   (flush_sent),
    .flush_left   (flush_left),
    .flush_seen_async(flush_seen),
    .push         (rx_push),
    .word         (rx_word),
    .full         (rx_full)
  );

  lnk_tx u_lnk_tx (
    .clk          (clk_link_int),
    .rst_n        (rst_link_n),
    .scan_en      (scan_en),
    .gnt_data     (gnt_data_func),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .ready_q      (rx_gnt_ready),
    .test_active  (ixt_active),
    .test_done    (ixt_done),
    .test_data    (ixt_gnt_data),
    .test_valid   (ixt_gnt_valid),
    .gnt_word     (tx_gnt_word),
    .gnt_empty    (tx_gnt_empty),
    .gnt_pop      (tx_gnt_pop),
    .dis_word     (tx_dis_word),
    .dis_empty    (tx_dis_empty),
    .dis_pop      (tx_dis_pop),
    .flush_sent   (flush_sent)
  );

  ixt u_ixt (
    .clk          (clk_link_int),
    .rst_n        (rst_link_n),
    .scan_en      (scan_en),
    .rx_lines     ({rx_gnt_ready, rx_lines}),
    .active       (ixt_active),
    .done         (ixt_done),
    .drive_gnt_data (ixt_gnt_data),
    .drive_gnt_valid(ixt_gnt_valid),
    .drive_dsc_ready(ixt_dsc_ready),
    .stuck0       (ixt_stuck0),
    .stuck1       (ixt_stuck1),
    .short        (ixt_short)
  );

  // scan out on the grant data pins
  scan_out_mux u_scan_out_mux (
    .test_mode(test_mode),
    .func_data(gnt_data_func[7:0]),
    .data_out (gnt_data[7:0])
  );
  assign gnt_data[15:8] = gnt_data_func[15:8];

  // crossing fifos
  logic [63:0] dsc_word;
  logic        dsc_empty;
  logic        dsc_pop;
  logic [63:0] gnt_word;
  logic        gnt_full;
  logic        gnt_push;
  logic [63:0] dis_word;
  logic        dis_full;
  logic        dis_push;

  afifo u_dsc_fifo (
    .wr_clk  (clk_link_int),
    .wr_rst_n(rst_link_n),
    .scan_en (scan_en),
    .wr_push (rx_push),
    .wr_data (rx_word),
    .wr_full (rx_full),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_pop  (dsc_pop),
    .rd_data (dsc_word),
    .rd_empty(dsc_empty)
  );

  afifo u_gnt_fifo (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .scan_en (scan_en),
    .wr_push (gnt_push),
    .wr_data (gnt_word),
    .wr_full (gnt_full),
    .rd_clk  (clk_link_int),
    .rd_rst_n(rst_link_n),
    .rd_pop  (tx_gnt_pop),
    .rd_data (tx_gnt_word),
    .rd_empty(tx_gnt_empty)
  );

  afifo u_dis_fifo (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .scan_en (scan_en),
    .wr_push (dis_push),
    .wr_data (dis_word),
    .wr_full (dis_full),
    .rd_clk  (clk_link_int),
    .rd_rst_n(rst_link_n),
    .rd_pop  (tx_dis_pop),
    .rd_data (tx_dis_word),
    .rd_empty(tx_dis_empty)
  );

  // spi and registers
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_rdata;

  spi_if u_spi (
    .spi_sck    (spi_sck_int),
    .rst_n      (rst_spi_n),
    .scan_en    (scan_en),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_miso_oe(spi_miso_oe),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .ack_toggle (spi_ack_toggle),
    .rdata      (spi_rdata)
  );

  logic                soft_rst;
  logic                init_full;
  logic                flush;
  logic                init_busy;
  logic [7:0]          prescale;
  logic [3:0]          granularity;
  logic                vl_req;
  logic                vl_we;
  logic [VL_BITS-1:0]  vl_addr;
  logic [63:0]         vl_wdata;
  logic                vl_ack;
  logic [63:0]         vl_rdata;
  logic [10:0]         nodes_free;
  logic [NEVENTS-1:0]  events;
  logic [4:0]          cnt_sel;
  logic                cnt_clear;
  logic [31:0]         cnt_rdata;
  logic                mbist_start;
  logic                mbist_busy;
  logic                mbist_done;
  logic [6:0]          mbist_fail;
  logic [6:0][9:0]     mbist_fail_addr;
  logic                ixt_done_core;

  regs u_regs (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .req_toggle    (spi_req_toggle),
    .req_write     (spi_req_write),
    .req_addr      (spi_req_addr),
    .req_wdata     (spi_req_wdata),
    .ack_toggle    (spi_ack_toggle),
    .rdata         (spi_rdata),
    .irq           (irq),
    .soft_rst      (soft_rst),
    .init_full     (init_full),
    .init_busy     (init_busy),
    .init_flush    (flush),
    .prescale      (prescale),
    .granularity   (granularity),
    .vl_req        (vl_req),
    .vl_we         (vl_we),
    .vl_addr       (vl_addr),
    .vl_wdata      (vl_wdata),
    .vl_ack        (vl_ack),
    .vl_rdata      (vl_rdata),
    .nodes_free    (nodes_free),
    .cnt_sel       (cnt_sel),
    .cnt_clear     (cnt_clear),
    .cnt_rdata     (cnt_rdata),
    .mbist_start   (mbist_start),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_fail_addr(mbist_fail_addr),
    .ixt_done_async(ixt_done),
    .ixt_stuck0    (ixt_stuck0),
    .ixt_stuck1    (ixt_stuck1),
    .ixt_short     (ixt_short)
  );

  cnt u_cnt (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .scan_en(scan_en),
    .events(events),
    .sel   (cnt_sel),
    .clear (cnt_clear),
    .rdata (cnt_rdata)
  );

  // memories
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_en;
  logic [9:0]  bist_men;
  logic [9:0]  bist_wen;
  logic [9:0]  bist_ren;

  logic        cfg_men, cfg_wen, cfg_ren;
  logic [9:0]  cfg_addr;
  logic [63:0] cfg_din, cfg_q;
  logic        crd_men, crd_wen, crd_ren;
  logic [9:0]  crd_addr;
  logic [31:0] crd_din, crd_q;
  logic        nxt_men, nxt_wen, nxt_ren;
  logic [9:0]  nxt_addr;
  logic [15:0] nxt_din, nxt_q;
  logic        fre_men, fre_wen, fre_ren;
  logic [9:0]  fre_addr;
  logic [15:0] fre_din, fre_q;
  logic        nod0a_men, nod0a_wen, nod0a_ren, nod0b_men, nod0b_wen, nod0b_ren;
  logic [9:0]  nod0a_addr, nod0b_addr;
  logic [31:0] nod0a_din, nod0b_din, nod0a_q, nod0b_q;
  logic        nod1a_men, nod1a_wen, nod1a_ren, nod1b_men, nod1b_wen, nod1b_ren;
  logic [9:0]  nod1a_addr, nod1b_addr;
  logic [31:0] nod1a_din, nod1b_din, nod1a_q, nod1b_q;
  logic        bkta_men, bkta_wen, bkta_ren, bktb_men, bktb_wen, bktb_ren;
  logic [9:0]  bkta_addr, bktb_addr;
  logic [31:0] bkta_din, bktb_din, bkta_bm, bktb_bm, bkta_q, bktb_q;

  ram_1p #(.DATA_BITS(64)) u_cfg_ram (
    .clk     (clk_core),
    .men     (cfg_men),
    .wen     (cfg_wen),
    .ren     (cfg_ren),
    .addr    (cfg_addr),
    .din     (cfg_din),
    .bm      ({64{1'b1}}),
    .q       (cfg_q),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  ram_1p #(.DATA_BITS(32)) u_crd_ram (
    .clk     (clk_core),
    .men     (crd_men),
    .wen     (crd_wen),
    .ren     (crd_ren),
    .addr    (crd_addr),
    .din     (crd_din),
    .bm      ({32{1'b1}}),
    .q       (crd_q),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  ram_2p #(.DATA_BITS(32)) u_nod0_ram (
    .clk       (clk_core),
    .a_men     (nod0a_men),
    .a_wen     (nod0a_wen),
    .a_ren     (nod0a_ren),
    .a_addr    (nod0a_addr),
    .a_din     (nod0a_din),
    .a_bm      ({32{1'b1}}),
    .a_q       (nod0a_q),
    .b_men     (nod0b_men),
    .b_wen     (nod0b_wen),
    .b_ren     (nod0b_ren),
    .b_addr    (nod0b_addr),
    .b_din     (nod0b_din),
    .b_bm      ({32{1'b1}}),
    .b_q       (nod0b_q),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_a_men(bist_men[2]),
    .bist_a_wen(bist_wen[2]),
    .bist_a_ren(bist_ren[2]),
    .bist_b_men(bist_men[3]),
    .bist_b_wen(bist_wen[3]),
    .bist_b_ren(bist_ren[3]),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  ram_2p #(.DATA_BITS(32)) u_nod1_ram (
    .clk       (clk_core),
    .a_men     (nod1a_men),
    .a_wen     (nod1a_wen),
    .a_ren     (nod1a_ren),
    .a_addr    (nod1a_addr),
    .a_din     (nod1a_din),
    .a_bm      ({32{1'b1}}),
    .a_q       (nod1a_q),
    .b_men     (nod1b_men),
    .b_wen     (nod1b_wen),
    .b_ren     (nod1b_ren),
    .b_addr    (nod1b_addr),
    .b_din     (nod1b_din),
    .b_bm      ({32{1'b1}}),
    .b_q       (nod1b_q),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_a_men(bist_men[4]),
    .bist_a_wen(bist_wen[4]),
    .bist_a_ren(bist_ren[4]),
    .bist_b_men(bist_men[5]),
    .bist_b_wen(bist_wen[5]),
    .bist_b_ren(bist_ren[5]),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  ram_1p #(.DATA_BITS(16)) u_nxt_ram (
    .clk     (clk_core),
    .men     (nxt_men),
    .wen     (nxt_wen),
    .ren     (nxt_ren),
    .addr    (nxt_addr),
    .din     (nxt_din),
    .bm      ({16{1'b1}}),
    .q       (nxt_q),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen[6]),
    .bist_ren(bist_ren[6]),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  ram_1p #(.DATA_BITS(16)) u_fre_ram (
    .clk     (clk_core),
    .men     (fre_men),
    .wen     (fre_wen),
    .ren     (fre_ren),
    .addr    (fre_addr),
    .din     (fre_din),
    .bm      ({16{1'b1}}),
    .q       (fre_q),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_men(bist_men[7]),
    .bist_wen(bist_wen[7]),
    .bist_ren(bist_ren[7]),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  ram_2p #(.DATA_BITS(32)) u_bkt_ram (
    .clk       (clk_core),
    .a_men     (bkta_men),
    .a_wen     (bkta_wen),
    .a_ren     (bkta_ren),
    .a_addr    (bkta_addr),
    .a_din     (bkta_din),
    .a_bm      (bkta_bm),
    .a_q       (bkta_q),
    .b_men     (bktb_men),
    .b_wen     (bktb_wen),
    .b_ren     (bktb_ren),
    .b_addr    (bktb_addr),
    .b_din     (bktb_din),
    .b_bm      (bktb_bm),
    .b_q       (bktb_q),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_a_men(bist_men[8]),
    .bist_a_wen(bist_wen[8]),
    .bist_a_ren(bist_ren[8]),
    .bist_b_men(bist_men[9]),
    .bist_b_wen(bist_wen[9]),
    .bist_b_ren(bist_ren[9]),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  mbist u_mbist (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .start    (mbist_start),
    .busy     (mbist_busy),
    .done     (mbist_done),
    .fail     (mbist_fail),
    .fail_addr(mbist_fail_addr),
    .bist_en  (bist_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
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

  // queue engine
  // ENGINE-BEGIN
  logic [2:0]                      phase;
  logic [15:0]                     now_us;
  logic [ABS_BITS-1:0]             cur_bucket;
  logic                            engine_run;
  logic                            engine_enable;
  logic                            init_we;
  logic                            init_cfg;
  logic [9:0]                      init_addr;
  logic                            drain;
  logic                            police;
  logic [VL_BITS-1:0]              police_vl;
  logic [10:0]                     police_length;
  logic [3:0]                      verdict;
  logic [NPORTS-1:0][ABS_BITS-1:0] origin;
  logic                            hold;
  logic [2:0]                      hold_port;
  logic [2:0]                      query_port;
  logic [BUCKET_BITS-1:0]          query_bucket;
  logic                            query_bit;
  logic                            set_valid;
  logic [2:0]                      set_port;
  logic [BUCKET_BITS-1:0]          set_bucket;
  logic                            clr_valid;
  logic [2:0]                      clr_port;
  logic [BUCKET_BITS-1:0]          clr_bucket;
  logic                            search_req;
  logic [2:0]                      search_port;
  logic                            search_found;
  logic [BUCKET_BITS-1:0]          search_bucket;
  logic                            node_valid;
  logic [NODE_BITS-1:0]            node_id;
  logic                            take;
  logic                            ret_valid;
  logic [NODE_BITS-1:0]            ret_node;
  logic [10:0]                     free_count;
  logic                            link;
  logic [2:0]                      link_port;
  logic [NODE_BITS-1:0]            link_node;
  logic [BUCKET_BITS-1:0]          link_bucket;
  logic [15:0]                     link_handle;
  logic [VL_BITS-1:0]              link_vl;
  logic [7:0]                      link_dest;
  logic [10:0]                     link_length;
  logic                            link_append;
  logic [NODE_BITS-1:0]            link_tail;
  logic [NPORTS-1:0]               port_idle;
  logic [NPORTS-1:0]               port_start;
  logic [10:0]                     start_length;
  logic [EV_FLUSH:0]               admission_events;
  logic [NPORTS-1:0]               grant_events;

  assign events = {grant_events, admission_events};

  eng_ctl u_eng_ctl (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .soft_rst (soft_rst),
    .init_full(init_full),
    .link_held(link_held),
    .flush_left_async(flush_left),
    .dsc_empty(dsc_empty),
    .dis_full (dis_full),
    .run      (engine_run),
    .enable   (engine_enable),
    .init_busy(init_busy),
    .init_we  (init_we),
    .init_cfg (init_cfg),
    .init_addr(init_addr),
    .drain    (drain),
    .flush    (flush),
    .link_hold(link_hold),
    .flush_seen(flush_seen)
  );

  tbase u_tbase (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .prescale   (prescale),
    .granularity(granularity),
    .phase      (phase),
    .now_us     (now_us),
    .cur_bucket (cur_bucket)
  );

  pol u_pol (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .soft_rst     (soft_rst),
    .phase        (phase),
    .now_us       (now_us),
    .enable       (engine_enable),
    .init_we      (init_we),
    .init_cfg     (init_cfg),
    .init_addr    (init_addr),
    .police       (police),
    .police_vl    (police_vl),
    .police_length(police_length),
    .verdict      (verdict),
    .vl_req       (vl_req),
    .vl_we        (vl_we),
    .vl_addr      (vl_addr),
    .vl_wdata     (vl_wdata),
    .vl_ack       (vl_ack),
    .vl_rdata     (vl_rdata),
    .cfg_men      (cfg_men),
    .cfg_wen      (cfg_wen),
    .cfg_ren      (cfg_ren),
    .cfg_addr     (cfg_addr),
    .cfg_din      (cfg_din),
    .cfg_q        (cfg_q),
    .crd_men      (crd_men),
    .crd_wen      (crd_wen),
    .crd_ren      (crd_ren),
    .crd_addr     (crd_addr),
    .crd_din      (crd_din),
    .crd_q        (crd_q)
  );

  enq u_enq (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .soft_rst     (soft_rst),
    .phase        (phase),
    .run          (engine_run),
    .drain        (drain),
    .flush        (flush),
    .scan_en      (scan_en),
    .dsc_word     (dsc_word),
    .dsc_empty    (dsc_empty),
    .dsc_pop      (dsc_pop),
    .dis_word     (dis_word),
    .dis_push     (dis_push),
    .dis_full     (dis_full),
    .now_us       (now_us),
    .cur_bucket   (cur_bucket),
    .granularity  (granularity),
    .police       (police),
    .police_vl    (police_vl),
    .police_length(police_length),
    .cfg_q        (cfg_q),
    .verdict      (verdict),
    .origin       (origin),
    .hold         (hold),
    .hold_port    (hold_port),
    .query_port   (query_port),
    .query_bucket (query_bucket),
    .query_bit    (query_bit),
    .set_valid    (set_valid),
    .set_port     (set_port),
    .set_bucket   (set_bucket),
    .node_valid   (node_valid),
    .node_id      (node_id),
    .take         (take),
    .nod0a_men    (nod0a_men),
    .nod0a_wen    (nod0a_wen),
    .nod0a_ren    (nod0a_ren),
    .nod0a_addr   (nod0a_addr),
    .nod0a_din    (nod0a_din),
    .nod1a_men    (nod1a_men),
    .nod1a_wen    (nod1a_wen),
    .nod1a_ren    (nod1a_ren),
    .nod1a_addr   (nod1a_addr),
    .nod1a_din    (nod1a_din),
    .bkta_men     (bkta_men),
    .bkta_wen     (bkta_wen),
    .bkta_ren     (bkta_ren),
    .bkta_addr    (bkta_addr),
    .bkta_din     (bkta_din),
    .bkta_bm      (bkta_bm),
    .bkta_q       (bkta_q),
    .link         (link),
    .link_port    (link_port),
    .link_node    (link_node),
    .link_bucket  (link_bucket),
    .link_handle  (link_handle),
    .link_vl      (link_vl),
    .link_dest    (link_dest),
    .link_length  (link_length),
    .link_append  (link_append),
    .link_tail    (link_tail),
    .events       (admission_events)
  );

  flst u_flst (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .soft_rst  (soft_rst),
    .phase     (phase),
    .enable    (engine_enable),
    .init_we   (init_we),
    .init_addr (init_addr),
    .take      (take),
    .node_valid(node_valid),
    .node_id   (node_id),
    .ret_valid (ret_valid),
    .ret_node  (ret_node),
    .free_count(free_count),
    .nodes_free(nodes_free),
    .fre_men   (fre_men),
    .fre_wen   (fre_wen),
    .fre_ren   (fre_ren),
    .fre_addr  (fre_addr),
    .fre_din   (fre_din),
    .fre_q     (fre_q)
  );

  dsel u_dsel (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .soft_rst     (soft_rst),
    .cur_bucket   (cur_bucket),
    .set_valid    (set_valid),
    .set_port     (set_port),
    .set_bucket   (set_bucket),
    .clr_valid    (clr_valid),
    .clr_port     (clr_port),
    .clr_bucket   (clr_bucket),
    .hold         (hold),
    .hold_port    (hold_port),
    .query_port   (query_port),
    .query_bucket (query_bucket),
    .query_bit    (query_bit),
    .search_req   (search_req),
    .search_port  (search_port),
    .search_found (search_found),
    .search_bucket(search_bucket),
    .origin       (origin)
  );

  deq u_deq (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .soft_rst     (soft_rst),
    .phase        (phase),
    .run          (engine_run),
    .scan_en      (scan_en),
    .link         (link),
    .link_port    (link_port),
    .link_node    (link_node),
    .link_bucket  (link_bucket),
    .link_handle  (link_handle),
    .link_vl      (link_vl),
    .link_dest    (link_dest),
    .link_length  (link_length),
    .link_append  (link_append),
    .link_tail    (link_tail),
    .origin       (origin),
    .search_req   (search_req),
    .search_port  (search_port),
    .search_found (search_found),
    .search_bucket(search_bucket),
    .clr_valid    (clr_valid),
    .clr_port     (clr_port),
    .clr_bucket   (clr_bucket),
    .ret_valid    (ret_valid),
    .ret_node     (ret_node),
    .port_idle    (port_idle),
    .port_start   (port_start),
    .start_length (start_length),
    .gnt_word     (gnt_word),
    .gnt_push     (gnt_push),
    .gnt_full     (gnt_full),
    .nod0b_men    (nod0b_men),
    .nod0b_wen    (nod0b_wen),
    .nod0b_ren    (nod0b_ren),
    .nod0b_addr   (nod0b_addr),
    .nod0b_din    (nod0b_din),
    .nod0b_q      (nod0b_q),
    .nod1b_men    (nod1b_men),
    .nod1b_wen    (nod1b_wen),
    .nod1b_ren    (nod1b_ren),
    .nod1b_addr   (nod1b_addr),
    .nod1b_din    (nod1b_din),
    .nod1b_q      (nod1b_q),
    .bktb_men     (bktb_men),
    .bktb_wen     (bktb_wen),
    .bktb_ren     (bktb_ren),
    .bktb_addr    (bktb_addr),
    .bktb_din     (bktb_din),
    .bktb_bm      (bktb_bm),
    .bktb_q       (bktb_q),
    .nxt_men      (nxt_men),
    .nxt_wen      (nxt_wen),
    .nxt_ren      (nxt_ren),
    .nxt_addr     (nxt_addr),
    .nxt_din      (nxt_din),
    .nxt_q        (nxt_q),
    .free_count   (free_count),
    .take         (take),
    .grant_events (grant_events)
  );

  ptmr u_ptmr (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .scan_en(scan_en),
    .start (port_start),
    .length(start_length),
    .idle  (port_idle)
  );
  // ENGINE-END

endmodule
