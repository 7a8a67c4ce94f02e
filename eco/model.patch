--- a/model/rdo_model_pkg.sv
+++ b/model/rdo_model_pkg.sv
@@ -34,7 +34,7 @@
   localparam int REG_EVENTS_OUT = 'h03C;
   localparam int REG_UNKNOWN_COMMANDS = 'h040;
   localparam int REG_PARTITION_BASE = 'h800;
-  localparam logic [31:0] ID_VALUE = 32'h52444F01;
+  localparam logic [31:0] ID_VALUE = 32'h52444F02;
 
   // counters, in register order
   localparam int CNT_LOST_ACCEPTS = 0;
@@ -113,10 +113,6 @@
     return {2'b01, 4'(column), 4'(row), recorded, record};
   endfunction
 
-  function automatic logic [39:0] trailer_word(int hits, int overflow, logic [5:0] flags, logic [7:0] crc);
-    return {2'b11, 9'(hits), 7'(overflow), 8'h00, flags, crc};
-  endfunction
-
   function automatic logic [7:0] crc8(logic [7:0] crc, logic [39:0] word);
     logic [7:0] value = crc;
     for (int i = 39; i >= 0; i--) begin
@@ -126,6 +122,23 @@
     return value;
   endfunction
 
+  // the event's CRC ends with the trailer's bits 39:8, all but its own field
+  function automatic logic [7:0] crc8_trailer(logic [7:0] crc, logic [39:0] word);
+    logic [7:0] value = crc;
+    for (int i = 39; i >= 8; i--) begin
+      logic feedback = value[7] ^ word[i];
+      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
+    end
+    return value;
+  endfunction
+
+  // crc is that of the header and the hit words
+  function automatic logic [39:0] trailer_word(int hits, int overflow, logic [5:0] flags, logic [7:0] crc);
+    logic [39:0] word = {2'b11, 9'(hits), 7'(overflow), 8'h00, flags, 8'h00};
+    word[7:0] = crc8_trailer(crc, word);
+    return word;
+  endfunction
+
   function automatic int saturate(longint value);
     return value > 'hFFFF ? 'hFFFF : int'(value);
   endfunction
@@ -772,8 +785,8 @@
         loose_crc = crc8(loose_crc, word);
         return;
       end
-      if (word[39:38] != 2'b11 || word[13:8] != loose_header[5:0] || word[7:0] != loose_crc
-          || word[21:14] != 0) begin
+      if (word[39:38] != 2'b11 || word[13:8] != loose_header[5:0] || word[21:14] != 0
+          || word[7:0] != crc8_trailer(loose_crc, word)) begin
         error($sformatf("event L1ID %0d of an undefined crossing ends with %010h", current.l1id, word));
         current.ok = 0;
       end
