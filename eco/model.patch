--- a/model/rdo_model_pkg.sv
+++ b/model/rdo_model_pkg.sv
@@ -6,12 +6,18 @@
   localparam int SLOTS = 4;
   localparam int QUEUE_DEPTH = 16;
   localparam int DERAND_WORDS = 1024;
+  localparam int DERAND_OUTPUT = 3;
+  localparam int DERAND_CAPACITY = DERAND_WORDS + DERAND_OUTPUT;
   localparam int DERAND_RESERVE = 2 * QUEUE_DEPTH + 1;
   localparam int BCID_COUNT = 3564;
   localparam int L1ID_COUNT = 4096;
   localparam int HISTORY = 1024;
   localparam int KEEP_RESOLVED = 160;
 
+  // No accept and no transfer for this long, and a busy packer waits for room.
+  // It covers a queue of events with few hit words, as the stalls run gives.
+  localparam int ROOM_WAIT_CYCLES = 1024;
+
   // pixel words of one crossing, pixel 16 x column + row
   typedef logic [PIXELS-1:0][31:0] pixel_words_t;
 
@@ -34,7 +40,7 @@
   localparam int REG_EVENTS_OUT = 'h03C;
   localparam int REG_UNKNOWN_COMMANDS = 'h040;
   localparam int REG_PARTITION_BASE = 'h800;
-  localparam logic [31:0] ID_VALUE = 32'h52444F01;
+  localparam logic [31:0] ID_VALUE = 32'h52444F02;
 
   // counters, in register order
   localparam int CNT_LOST_ACCEPTS = 0;
@@ -113,10 +119,6 @@
     return {2'b01, 4'(column), 4'(row), recorded, record};
   endfunction
 
-  function automatic logic [39:0] trailer_word(int hits, int overflow, logic [5:0] flags, logic [7:0] crc);
-    return {2'b11, 9'(hits), 7'(overflow), 8'h00, flags, crc};
-  endfunction
-
   function automatic logic [7:0] crc8(logic [7:0] crc, logic [39:0] word);
     logic [7:0] value = crc;
     for (int i = 39; i >= 0; i--) begin
@@ -126,6 +128,23 @@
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
@@ -298,6 +317,9 @@
     int inject_bits;
     int events_complete;
     int events_checked;
+    longint full_received;
+    longint watch_index;
+    logic [39:0] watched[$];
 
     function new();
       errors = 0;
@@ -376,6 +398,9 @@
       loose = 0;
       skipping = 0;
       inject_pending = 0;
+      full_received = -1;
+      watch_index = -1;
+      watched.delete();
     endfunction
 
     function void core_release();
@@ -688,6 +713,11 @@
       current = accept;
       events_checked++;
       build_event(accept, accept.candidates[choice], word, flags, position);
+      if (index == watch_index) begin
+        watched.delete();
+        watched.push_back(header_word(accept.l1id, accept.candidates[choice].bcid, accept.flags));
+        foreach (expected[i]) watched.push_back(expected[i]);
+      end
       trim_accepts();
     endfunction
 
@@ -772,8 +802,8 @@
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
@@ -964,8 +994,10 @@
           if (start_state.idle && end_state.idle && start_state.received == end_state.received
               && start_state.accept_count == end_state.accept_count)
             return check_value(data, 0, expectation);
-          expectation = "at most 1024";
-          return data <= DERAND_WORDS;
+          if (start_state.received == full_received && end_state.received == full_received)
+            return check_value(data, DERAND_CAPACITY, expectation);
+          expectation = $sformatf("at most %0d", DERAND_CAPACITY);
+          return data <= DERAND_CAPACITY;
         end
         REG_LOST_ACCEPTS, REG_DROPPED_HITS, REG_ECC_CORRECTED, REG_ECC_FAILED, REG_EVENTS_OUT,
         REG_UNKNOWN_COMMANDS: begin
@@ -1010,9 +1042,21 @@
         expectation = {expectation, " event path empty"};
         if (data[3:0] != 4'hF) good = 0;
       end
+      // A packer still busy with entries queued waits for room. The derandomizer
+      // then holds its capacity until the next transfer.
+      if (!data[STATUS_PACKER_IDLE] && !data[STATUS_QUEUE_EMPTY] && start_state.received == end_state.received
+          && start_state.accept_count == end_state.accept_count && quiet_before(start_state.cycle))
+        full_received = end_state.received;
       return good;
     endfunction
 
+    // neither an accept nor a transfer in the last ROOM_WAIT_CYCLES
+    function bit quiet_before(longint cycle);
+      longint last = transfer_cycles.size() > 0 ? transfer_cycles[$] : 0;
+      if (accepts.size() > 0 && accepts[$].cycle > last) last = accepts[$].cycle;
+      return cycle - last >= ROOM_WAIT_CYCLES;
+    endfunction
+
     function void mbist_finished(longint seen);
       mbist_running = 0;
       mbist_done = 1;
