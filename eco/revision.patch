--- a/rtl/rdo_pkg.sv
+++ b/rtl/rdo_pkg.sv
@@ -47,7 +47,7 @@
   localparam logic [7:0] LATENCY_MIN = 8'd2;
   localparam logic [7:0] LATENCY_MAX = 8'd250;
   localparam logic [8:0] MAX_HITS_RESET = 9'd256;
-  localparam logic [31:0] ID_VALUE = 32'h52444F02;
+  localparam logic [31:0] ID_VALUE = 32'h52444F03;
 
   // column record in a latency-buffer row
   typedef struct packed {
