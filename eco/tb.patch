diff -ruN a/tb/rdo_tb.sv b/tb/rdo_tb.sv
--- a/tb/rdo_tb.sv
+++ b/tb/rdo_tb.sv
@@ -124,7 +124,84 @@
     $display("%t %s", $realtime, text);
   endtask
 
+  // kinds of event seen at the serializer, each of which some test must give
+  localparam int KIND_HITS = 0;
+  localparam int KIND_NO_HITS = 1;
+  localparam int KIND_TRUNCATED = 2;
+  localparam int KIND_FULL = 3;
+  localparam int KIND_NOT_FILLED = 4;
+  localparam int KIND_BUSY = 5;
+  localparam int KIND_TRAILER_WAITED = 6;
+  localparam int KIND_HEADER_WAITED = 7;
+  localparam int KINDS = 8;
+
+  int kinds_seen[KINDS];
+  int event_hit_words = 0;
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_HITS: return "with hits";
+      KIND_NO_HITS: return "without hits";
+      KIND_TRUNCATED: return "truncated";
+      KIND_FULL: return "FULL";
+      KIND_NOT_FILLED: return "NOT_FILLED";
+      KIND_BUSY: return "BUSY";
+      KIND_TRAILER_WAITED: return "trailer waited for room";
+      default: return "header waited for room";
+    endcase
+  endfunction
+
+  function automatic bit [KINDS-1:0] kinds_required(string name);
+    bit [KINDS-1:0] kinds = '0;
+    case (name)
+      "workload": kinds[KIND_HITS] = 1'b1;
+      "resets": kinds[KIND_NOT_FILLED] = 1'b1;
+      "burst": kinds[KIND_BUSY] = 1'b1;
+      "sizes": begin
+        kinds[KIND_HITS] = 1'b1;
+        kinds[KIND_NO_HITS] = 1'b1;
+        kinds[KIND_TRUNCATED] = 1'b1;
+      end
+      "stalls": begin
+        kinds[KIND_FULL] = 1'b1;
+        kinds[KIND_TRAILER_WAITED] = 1'b1;
+        kinds[KIND_HEADER_WAITED] = 1'b1;
+      end
+      default: ;
+    endcase
+    return kinds;
+  endfunction
+
+  function automatic void count_kind(logic [39:0] word);
+    logic [5:0] flags = word[13:8];
+    case (word[39:38])
+      2'b10: event_hit_words = 0;
+      2'b01: event_hit_words++;
+      2'b11: begin
+        if (event_hit_words > 0) kinds_seen[KIND_HITS]++;
+        if (word[37:29] == 0 && !flags[FLAG_NOT_FILLED] && !flags[FLAG_BUSY]) kinds_seen[KIND_NO_HITS]++;
+        if (flags[FLAG_TRUNCATED]) kinds_seen[KIND_TRUNCATED]++;
+        if (flags[FLAG_FULL]) kinds_seen[KIND_FULL]++;
+        if (flags[FLAG_NOT_FILLED]) kinds_seen[KIND_NOT_FILLED]++;
+        if (flags[FLAG_BUSY]) kinds_seen[KIND_BUSY]++;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void check_kinds();
+    bit [KINDS-1:0] required = kinds_required(test_name);
+    string text = "";
+    for (int kind = 0; kind < KINDS; kind++) begin
+      text = {text, $sformatf(", %s %0d", kind_name(kind), kinds_seen[kind])};
+      if (required[kind] && kinds_seen[kind] == 0)
+        fail($sformatf("test %s gave no event of the kind '%s'", test_name, kind_name(kind)));
+    end
+    $display("events by kind%s", text.substr(1, text.len() - 1));
+  endfunction
+
   task automatic finish_run();
+    check_kinds();
     $display("FIGURE cycles %0d", cycle);
     if (model != null)
       $display("events checked %0d, complete %0d, errors %0d", model.events_checked, model.events_complete,
@@ -341,6 +418,13 @@
     endcase
   end
 
+  // the last word in a full derandomizer, once it reaches the serializer
+  longint waited_index = -1;
+  logic [39:0] waited_word = '0;
+
+  // the event that starts with the next word, up to its trailer
+  logic [39:0] watched_seen[$];
+
   bit last_valid = 1'b0;
   bit last_ready = 1'b0;
   logic [39:0] last_data = '0;
@@ -364,6 +448,11 @@
           fail($sformatf("ser_valid high %0d cycles after a transfer", cycle - last_transfer));
         if (ser_valid === 1'b1 && ser_ready) begin
           last_transfer = cycle;
+          if (model.received == waited_index) waited_word = ser_data;
+          if (model.watch_index >= 0 && model.received >= model.watch_index
+              && (watched_seen.size() == 0 || watched_seen[$][39:38] != 2'b11))
+            watched_seen.push_back(ser_data);
+          count_kind(ser_data);
           model.receive(ser_data, cycle);
         end
         last_valid = ser_valid === 1'b1;
diff -ruN a/tb/rdo_tb_tests.svh b/tb/rdo_tb_tests.svh
--- a/tb/rdo_tb_tests.svh
+++ b/tb/rdo_tb_tests.svh
@@ -316,7 +316,7 @@
   power_on();
 
   step("top reset values");
-  expect_register(REG_ID, ID_VALUE);
+  expect_register(REG_ID, 32'h52444F02);
   expect_register(REG_CONTROL, 32'h0);
   expect_register(REG_LATENCY, 32'd128);
   expect_register(REG_MAX_HITS, 32'd256);
@@ -717,7 +717,9 @@
   logic [31:0] occupancy;
   logic [31:0] status;
   longint base;
-  deadline_ns = 300_000.0;
+  pixel_words_t pattern;
+  longint number;
+  deadline_ns = 400_000.0;
   power_on();
   start_crossings();
   hit_mode = HITS_WORKLOAD;
@@ -748,6 +750,75 @@
   model.check_fill_decisions(base, occupancy);
   check_counters();
 
+  // With the serializer stopped the derandomizer holds 1027 words, its 1024
+  // and three at the output, so events of two words leave a header last and
+  // its trailer waiting for room.
+  step("a trailer that waits for room: the serializer stopped and events of two words");
+  hit_mode = HITS_NONE;
+  ready_mode = READY_LOW;
+  wait_crossings(2);
+  base = model.received;
+  repeat (540) begin
+    commands.push_back(CMD_L1A);
+    wait_crossings(2);
+  end
+  repeat (ROOM_WAIT_CYCLES + 100) @(posedge clk);
+  read_register(REG_STATUS, status);
+  if (status[STATUS_PACKER_IDLE] || status[STATUS_QUEUE_EMPTY])
+    fail($sformatf("STATUS %08h with events waiting for a full derandomizer", status));
+  read_register(REG_OCCUPANCY, occupancy);
+  waited_index = base + occupancy - 1;
+  ready_mode = READY_HIGH;
+  drain();
+  if (waited_word[39:38] == 2'b10) kinds_seen[KIND_TRAILER_WAITED]++;
+  else fail($sformatf("word %0d, the last of a full derandomizer, is %010h and not a header", waited_index,
+                      waited_word));
+  waited_index = -1;
+  check_counters();
+
+  // An event of three words ahead of them leaves a trailer last, so the next
+  // header waits for room.
+  step("a header that waits for room: one event with a hit word, then events of two words");
+  hit_mode = HITS_NONE;
+  ready_mode = READY_LOW;
+  wait_crossings(2);
+  base = model.received;
+  pattern_hits(pattern, 1);
+  send_pattern(pattern, number);
+  trigger_crossing(number);
+  repeat (540) begin
+    commands.push_back(CMD_L1A);
+    wait_crossings(2);
+  end
+  repeat (ROOM_WAIT_CYCLES + 100) @(posedge clk);
+  read_register(REG_STATUS, status);
+  if (status[STATUS_PACKER_IDLE] || status[STATUS_QUEUE_EMPTY])
+    fail($sformatf("STATUS %08h with events waiting for a full derandomizer", status));
+  read_register(REG_OCCUPANCY, occupancy);
+  waited_index = base + occupancy - 1;
+  watched_seen.delete();
+  model.watch_index = base + occupancy;
+  ready_mode = READY_HIGH;
+  drain();
+  if (waited_word[39:38] != 2'b11)
+    fail($sformatf("word %0d, the last of a full derandomizer, is %010h and not a trailer", waited_index,
+                   waited_word));
+  else if (watched_seen.size() == 0 || watched_seen.size() != model.watched.size())
+    fail($sformatf("the event after word %0d has %0d words at the serializer and %0d in the model", waited_index,
+                   watched_seen.size(), model.watched.size()));
+  else begin
+    int mismatches = 0;
+    foreach (watched_seen[i]) begin
+      $display("header waited for room: word %0d seen %010h, expected %010h", i, watched_seen[i], model.watched[i]);
+      if (watched_seen[i] !== model.watched[i]) mismatches++;
+    end
+    if (mismatches > 0) fail($sformatf("%0d words of the event whose header waited differ", mismatches));
+    else kinds_seen[KIND_HEADER_WAITED]++;
+  end
+  waited_index = -1;
+  model.watch_index = -1;
+  check_counters();
+
   step("random stalls of the serializer");
   hit_mode = HITS_RANDOM;
   hit_density = 24;
diff -ruN a/tb/unit/rdo_event_packer_tb.sv b/tb/unit/rdo_event_packer_tb.sv
--- a/tb/unit/rdo_event_packer_tb.sv
+++ b/tb/unit/rdo_event_packer_tb.sv
@@ -280,6 +280,7 @@
     event_t      expected;
     logic [39:0] header;
     logic [39:0] trailer;
+    logic [39:0] want;
     logic [5:0]  flags;
     logic [7:0]  crc;
     int          kept;
@@ -347,15 +348,19 @@
       end
     end
 
+    // the CRC ends with the trailer's bytes above its own field
+    want = {KIND_TRAILER, 9'(slot_event ? expected.hits : 0), 7'(slot_event ? expected.overflow : 0), 8'd0, flags,
+            8'd0};
     crc = 8'h00;
     for (int i = 0; i < words.size() - 1; i++) begin
       crc = crc_word(crc, words[i]);
     end
-    if (trailer != {KIND_TRAILER, 9'(slot_event ? expected.hits : 0), 7'(slot_event ? expected.overflow : 0),
-                    8'd0, flags, crc}) begin
-      $error("event %0d trailer %h, expected %h", events_checked, trailer,
-             {KIND_TRAILER, 9'(slot_event ? expected.hits : 0), 7'(slot_event ? expected.overflow : 0),
-              8'd0, flags, crc});
+    for (int b = 4; b >= 1; b--) begin
+      crc = crc_byte(crc, want[8*b +: 8]);
+    end
+    want[7:0] = crc;
+    if (trailer != want) begin
+      $error("event %0d trailer %h, expected %h", events_checked, trailer, want);
       errors++;
     end
 
diff -ruN a/tb/unit/rdo_top_regs_tb.sv b/tb/unit/rdo_top_regs_tb.sv
--- a/tb/unit/rdo_top_regs_tb.sv
+++ b/tb/unit/rdo_top_regs_tb.sv
@@ -277,7 +277,7 @@
     check(run === 1'b0 && latency === 8'd128 && max_hits === 9'd256, "configuration outputs after reset");
     check(ecc_inject_mask === '0 && !restart && !mbist_start && !mbist_running && !mbist_end, "outputs after reset");
     check(cfg_sel === '0, "cfg_sel after reset");
-    expect_register(ID, 32'h52444F01);
+    expect_register(ID, 32'h52444F02);
     check(last_latency == 1, "a top register answers in one cycle");
     expect_register(CONTROL, 0);
     expect_register(LATENCY, 128);
@@ -363,7 +363,7 @@
     write_register(BCID, 0);
     write_register(L1ID, 0);
     write_register(OCCUPANCY, 0);
-    expect_register(ID, 32'h52444F01);
+    expect_register(ID, 32'h52444F02);
     expect_register(MBIST_FAIL, 0);
     expect_register(BCID, 3563);
     expect_register(LATENCY, 77);
diff -ruN a/tb/unit/rdo_top_smoke_tb.sv b/tb/unit/rdo_top_smoke_tb.sv
--- a/tb/unit/rdo_top_smoke_tb.sv
+++ b/tb/unit/rdo_top_smoke_tb.sv
@@ -157,6 +157,16 @@
     return crc;
   endfunction
 
+  // the trailer's CRC takes its own bits 39:8 last
+  function automatic logic [39:0] trailer_word(input logic [7:0] crc, input logic [39:0] word);
+    logic feedback;
+    for (int i = 39; i >= 8; i--) begin
+      feedback = crc[7] ^ word[i];
+      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
+    end
+    return {word[39:8], crc};
+  endfunction
+
   logic [39:0] expected_words [$];
 
   task automatic expect_event(input int l1id, input int accept_crossing);
@@ -195,7 +205,7 @@
         overflow += (column_hits > 8) ? 7 : column_hits - 1;
       end
     end
-    expected_words.push_back({KIND_TRAILER, 9'(count), 7'(overflow), 8'd0, flags, crc});
+    expected_words.push_back(trailer_word(crc, {KIND_TRAILER, 9'(count), 7'(overflow), 8'd0, flags, 8'd0}));
   endtask
 
   // serializer: print and compare every word
@@ -262,7 +272,7 @@
     end
 
     apb_read(12'h000, data);
-    if (data !== ID_VALUE) begin
+    if (data !== 32'h52444F02) begin
       fail("ID register");
     end
     apb_write(12'h008, LATENCY);
