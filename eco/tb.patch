diff --git a/tb/agadez_tb.sv b/tb/agadez_tb.sv
index 653f6b2..b352535 100644
--- a/tb/agadez_tb.sv
+++ b/tb/agadez_tb.sv
@@ -22,7 +22,7 @@ module agadez_tb;
   localparam bit [15:0] REG_MBIST_ADDR = 16'h0044;
   localparam bit [15:0] REG_COUNT = 16'h0100;
 
-  localparam bit [31:0] ID_VALUE = 32'h41475A31;
+  localparam bit [31:0] ID_VALUE = 32'h41475A32;
 
   localparam int IRQ_INIT_DONE = 0;
   localparam int IRQ_MBIST_DONE = 1;
