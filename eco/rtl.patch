diff --git a/rtl/rdo_event_packer.sv b/rtl/rdo_event_packer.sv
index ad264fe..cd92824 100644
--- a/rtl/rdo_event_packer.sv
+++ b/rtl/rdo_event_packer.sv
@@ -66,6 +66,8 @@ module rdo_event_packer
   logic        room;
   logic [7:0]  crc;
   logic [7:0]  crc_now;
+  logic [31:0] trailer_fields;
+  logic [7:0]  crc_trailer;
 
   logic        hit_valid;
   logic [3:0]  hit_column;
@@ -99,6 +101,30 @@ module rdo_event_packer
 
   localparam logic [7:0][47:0] CRC_TAPS = crc_taps();
 
+  // the same crc-8 over the trailer's bits 39:8, behind the running crc
+  function automatic logic [7:0] crc_serial_fields(input logic [39:0] crc_and_fields);
+    logic [7:0] value;
+    value = crc_and_fields[39:32];
+    for (int i = 31; i >= 0; i--) begin
+      value = {value[6:0], 1'b0} ^ ({8{value[7] ^ crc_and_fields[i]}} & 8'h07);
+    end
+    return value;
+  endfunction
+
+  function automatic logic [7:0][39:0] crc_trailer_taps();
+    logic [7:0][39:0] taps;
+    logic [7:0]       column;
+    for (int k = 0; k < 40; k++) begin
+      column = crc_serial_fields(40'd1 << k);
+      for (int j = 0; j < 8; j++) begin
+        taps[j][k] = column[j];
+      end
+    end
+    return taps;
+  endfunction
+
+  localparam logic [7:0][39:0] CRC_TRAILER_TAPS = crc_trailer_taps();
+
   // crc over the word on the write port
   always_comb begin
     crc_now = crc;
@@ -109,6 +135,16 @@ module rdo_event_packer
     end
   end
 
+  // the event's crc covers the header, the hit words and the trailer's
+  // bits 39:8, each most significant bit first
+  assign trailer_fields = {KIND_TRAILER, hits, overflow, 8'd0, flags};
+
+  always_comb begin
+    for (int j = 0; j < 8; j++) begin
+      crc_trailer[j] = ^({crc_now, trailer_fields} & CRC_TRAILER_TAPS[j]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       crc <= '0;
@@ -237,7 +273,7 @@ module rdo_event_packer
           if (room) begin
             wr_valid <= 1'b1;
             wr_last <= 1'b1;
-            wr_word <= {KIND_TRAILER, hits, overflow, 8'd0, flags, crc_now};
+            wr_word <= {trailer_fields, crc_trailer};
             entry_pop <= 1'b1;
             slot_release <= slot_entry;
             dropped_add <= flags[FLAG_FULL] ? hits : excess;
diff --git a/rtl/rdo_pkg.sv b/rtl/rdo_pkg.sv
index 54e736e..7d9d1fb 100644
--- a/rtl/rdo_pkg.sv
+++ b/rtl/rdo_pkg.sv
@@ -47,7 +47,7 @@ package rdo_pkg;
   localparam logic [7:0] LATENCY_MIN = 8'd2;
   localparam logic [7:0] LATENCY_MAX = 8'd250;
   localparam logic [8:0] MAX_HITS_RESET = 9'd256;
-  localparam logic [31:0] ID_VALUE = 32'h52444F01;
+  localparam logic [31:0] ID_VALUE = 32'h52444F02;
 
   // column record in a latency-buffer row
   typedef struct packed {
