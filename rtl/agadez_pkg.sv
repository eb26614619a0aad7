package agadez_pkg;

  // sizing
  localparam int NPORTS = 8;
  localparam int NBUCKETS = 128;
  localparam int BUCKET_BITS = $clog2(NBUCKETS);
  localparam int NODES = 1024;
  localparam int NODE_BITS = 10;
  localparam int VL_BITS = 10;

  // descriptor word, four beats of 16 bits, beat 0 first
  localparam int DSC_HANDLE_LSB = 0;
  localparam int DSC_VL_LSB = 16;
  localparam int DSC_LENGTH_LSB = 32;

  // return word kinds
  localparam logic [1:0] KIND_GRANT = 2'd1;
  localparam logic [1:0] KIND_DISCARD = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // return word fields
  localparam int RET_HANDLE_LSB = 0;
  localparam int RET_PORT_LSB = 16;
  localparam int RET_REASON_LSB = 20;
  localparam int RET_KIND_LSB = 30;
  localparam int RET_VL_LSB = 32;
  localparam int RET_DEST_LSB = 48;

  // discard reasons
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_DISABLED = 4'd1;
  localparam logic [3:0] REASON_NO_PORT = 4'd2;
  localparam logic [3:0] REASON_LENGTH = 4'd3;
  localparam logic [3:0] REASON_CREDIT = 4'd4;
  localparam logic [3:0] REASON_NO_NODE = 4'd5;

  // VL table entry
  localparam int VL_ENABLE_BIT = 0;
  localparam int VL_PORTS_LSB = 1;
  localparam int VL_BAG_LSB = 9;
  localparam int VL_JITTER_LSB = 12;
  localparam int VL_BUDGET_LSB = 26;
  localparam int VL_MAXLEN_LSB = 42;
  localparam int VL_MINLEN_LSB = 53;

  // credit word
  localparam int CREDIT_BITS = 18;
  localparam int STAMP_BITS = 14;

  // event strobes into the counters
  localparam int EV_DESC = 0;
  localparam int EV_ADMIT = 1;
  localparam int EV_DROP_DISABLED = 2;
  localparam int EV_DROP_NO_PORT = 3;
  localparam int EV_DROP_LENGTH = 4;
  localparam int EV_DROP_CREDIT = 5;
  localparam int EV_DROP_NO_NODE = 6;
  localparam int EV_LATE = 7;
  localparam int EV_HORIZON = 8;
  localparam int EV_FLUSH = 9;
  localparam int EV_GRANT0 = 10;
  localparam int NEVENTS = EV_GRANT0 + NPORTS;

  // queue engine
  localparam int ABS_BITS = 20;
  localparam int BUCKET_GROUP = 16;
  localparam logic [1:0] HOL_EMPTY = 2'd0;
  localparam logic [1:0] HOL_VALID = 2'd1;
  localparam logic [1:0] HOL_STALE = 2'd2;
  localparam int BKT_TAIL_LSB = 16;
  localparam logic [31:0] BKT_HEAD_MASK = 32'h0000_03ff;
  localparam logic [31:0] BKT_TAIL_MASK = 32'h03ff_0000;
  localparam logic [17:0] CREDIT_FULL = 18'h3ffff;

  function automatic logic [63:0] return_word(
    input logic [1:0]  kind,
    input logic [3:0]  reason,
    input logic [2:0]  port,
    input logic [15:0] handle,
    input logic [9:0]  vl,
    input logic [7:0]  dest
  );
    logic [63:0] word;
    word = '0;
    word[RET_HANDLE_LSB +: 16] = handle;
    word[RET_PORT_LSB +: 3] = port;
    word[RET_REASON_LSB +: 4] = reason;
    word[RET_KIND_LSB +: 2] = kind;
    word[RET_VL_LSB +: 10] = vl;
    word[RET_DEST_LSB +: 8] = dest;
    return word;
  endfunction

endpackage
