--- a/model/rdo_model_pkg.sv
+++ b/model/rdo_model_pkg.sv
@@ -40,7 +40,7 @@
   localparam int REG_EVENTS_OUT = 'h03C;
   localparam int REG_UNKNOWN_COMMANDS = 'h040;
   localparam int REG_PARTITION_BASE = 'h800;
-  localparam logic [31:0] ID_VALUE = 32'h52444F02;
+  localparam logic [31:0] ID_VALUE = 32'h52444F03;
 
   // counters, in register order
   localparam int CNT_LOST_ACCEPTS = 0;
--- a/tb/rdo_tb_tests.svh
+++ b/tb/rdo_tb_tests.svh
@@ -316,7 +316,7 @@
   power_on();
 
   step("top reset values");
-  expect_register(REG_ID, 32'h52444F02);
+  expect_register(REG_ID, 32'h52444F03);
   expect_register(REG_CONTROL, 32'h0);
   expect_register(REG_LATENCY, 32'd128);
   expect_register(REG_MAX_HITS, 32'd256);
