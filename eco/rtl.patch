diff --git a/rtl/agadez_core.sv b/rtl/agadez_core.sv
index ddd2c6e..599e8d4 100644
--- a/rtl/agadez_core.sv
+++ b/rtl/agadez_core.sv
@@ -228,6 +228,7 @@ module agadez_core
 
   logic                soft_rst;
   logic                init_full;
+  logic                flush;
   logic                init_busy;
   logic [7:0]          prescale;
   logic [3:0]          granularity;
@@ -262,6 +263,7 @@ module agadez_core
     .soft_rst      (soft_rst),
     .init_full     (init_full),
     .init_busy     (init_busy),
+    .init_flush    (flush),
     .prescale      (prescale),
     .granularity   (granularity),
     .vl_req        (vl_req),
@@ -517,7 +519,6 @@ module agadez_core
   logic                            init_cfg;
   logic [9:0]                      init_addr;
   logic                            drain;
-  logic                            flush;
   logic                            police;
   logic [VL_BITS-1:0]              police_vl;
   logic [10:0]                     police_length;
diff --git a/rtl/enq.sv b/rtl/enq.sv
index 35b886b..3af089f 100644
--- a/rtl/enq.sv
+++ b/rtl/enq.sv
@@ -320,18 +320,26 @@ module enq
   end
 
   // discard and flush words, pushed in phase 5
-  // a word still in this register when a core reset begins is dropped, and the flush covers its frame
+  // A discard still in this register when a core reset begins is dropped, and the flush covers its
+  // frame. A flush is never dropped, since the receiver has already counted its hold: a core reset
+  // that begins in the flush's cycle or the next one still lets it out.
+  logic flush_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dis_ready <= 1'b0;
-    end else if (soft_rst) begin
-      dis_ready <= 1'b0;
+      flush_q <= 1'b0;
     end else begin
-      dis_ready <= flush || (slot && phase == 3'd4 && !admit);
+      flush_q <= flush;
+      if (soft_rst) begin
+        dis_ready <= flush;
+      end else begin
+        dis_ready <= flush || (slot && phase == 3'd4 && !admit);
+      end
     end
   end
 
-  assign dis_push = dis_ready && !soft_rst;
+  assign dis_push = dis_ready && (!soft_rst || flush_q);
 
   always_ff @(posedge clk) begin
     if (flush) begin
@@ -367,6 +375,7 @@ module enq
       events <= '0;
     end else if (soft_rst) begin
       events <= '0;
+      events[EV_FLUSH] <= flush;
     end else begin
       events <= events_next;
     end
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 1cf1edf..f9297ce 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -13,6 +13,7 @@ module regs
   output logic               soft_rst,
   output logic               init_full,
   input  logic               init_busy,
+  input  logic               init_flush,
   output logic [7:0]         prescale,
   output logic [3:0]         granularity,
   output logic               vl_req,
@@ -57,7 +58,7 @@ module regs
   localparam logic [4:0] MBIST_ADDR_WORD = 5'd17;
   localparam logic [8:0] COUNT_PAGE = 9'h002;
 
-  localparam logic [31:0] ID_VALUE = 32'h41475A31;
+  localparam logic [31:0] ID_VALUE = 32'h41475A32;
   localparam logic [6:0] STRETCH_CYCLES = 7'd64;
 
   // irq bits
@@ -190,6 +191,7 @@ module regs
   logic       mbist_finished;
   logic       init_busy_q;
   logic       init_done;
+  logic       init_end;
 
   assign mbist_finished = mbist_launched && !mbist_start && !mbist_busy;
 
@@ -197,6 +199,10 @@ module regs
   // cycle, so one cut short by a new core reset raises no INIT_DONE.
   assign init_done = init_busy_q && !init_busy && !soft_rst && !soft_rst_q;
 
+  // An initialization ends with its flush word, or without one after rst_n. A core reset that
+  // begins in the same cycle hides its INIT_DONE but not its end.
+  assign init_end = init_flush || (init_busy_q && !init_busy);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stretch <= '0;
@@ -219,15 +225,18 @@ module regs
         stretch <= stretch - 7'd1;
       end
 
+      // An initialization that ends one or two cycles after a CTRL write belongs to the core reset
+      // before that write. The hold is nonzero at such an end only, and the command registers
+      // still hold the write, so the flags that the write has just set stay set.
       if (write_ctrl && cmd_wdata[0]) begin
         core_reset_busy <= 1'b1;
-      end else if (init_done) begin
+      end else if (init_end && (stretch == '0 || !cmd_wdata[0])) begin
         core_reset_busy <= 1'b0;
       end
 
       if (write_ctrl && cmd_wdata[1]) begin
         init_full <= 1'b1;
-      end else if (init_done) begin
+      end else if (init_end && (stretch == '0 || !cmd_wdata[1])) begin
         init_full <= 1'b0;
       end
 
