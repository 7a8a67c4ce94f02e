// serializer words taken while the model is detached
bit detached = 1'b0;
logic [39:0] detached_words[$];
longint detached_cycles[$];

always @(posedge clk) begin
  if (detached && rst_n && ser_valid === 1'b1 && ser_ready) begin
    detached_words.push_back(ser_data);
    detached_cycles.push_back(cycle);
  end
end

// crossings of a stream, counted by where they start against one APB transfer
localparam int BEFORE = 0;
localparam int DURING = 1;
localparam int AFTER = 2;

int stream_phase = BEFORE;
int stream_count[3];
longint stream_write_first;
longint stream_write_last;
bit streaming = 1'b0;

// one item each crossing: a command code, or a hit pattern when code is IDLE
task automatic stream(logic [2:0] code, pixel_words_t pattern, int spacing = 1);
  stream_count = '{0, 0, 0};
  while (streaming) begin
    if (code == CMD_IDLE) patterns.push_back(pattern);
    else commands.push_back(code);
    @(crossing_started);
    stream_count[stream_phase]++;
    repeat (spacing - 1) @(crossing_started);
  end
endtask

task automatic raw_read(int address, output logic [31:0] data);
  bit error_seen;
  bit completed;
  apb_transfer(1'b0, address, 32'h0, 1'b0, data, error_seen, completed);
  if (!completed || error_seen)
    fail($sformatf("read of %03h: completed %b apb_pslverr %b", address, completed, error_seen));
endtask

task automatic raw_write(int address, logic [31:0] data);
  logic [31:0] rdata;
  bit error_seen;
  bit completed;
  apb_transfer(1'b1, address, data, 1'b0, rdata, error_seen, completed);
  if (!completed || error_seen)
    fail($sformatf("write of %08h to %03h: completed %b apb_pslverr %b", data, address, completed, error_seen));
endtask

// a write in the middle of a stream: items start before it, during it and
// for a few crossings after it
task automatic write_in_stream(int address, logic [31:0] data, logic [2:0] code, pixel_words_t pattern,
                               bit model_sees = 1'b1, int spacing = 1, int lead = 3, int trail = 3);
  streaming = 1'b1;
  stream_phase = BEFORE;
  fork
    stream(code, pattern, spacing);
    begin
      wait_crossings(lead);
      stream_phase = DURING;
      stream_write_first = cycle;
      if (model_sees) write_register(address, data);
      else raw_write(address, data);
      stream_phase = AFTER;
      stream_write_last = cycle;
      wait_crossings(trail);
      streaming = 1'b0;
    end
  join
endtask

// a model-checked read while the stream runs
task automatic read_in_stream(int address, pixel_words_t pattern, logic [2:0] code = CMD_IDLE);
  logic [31:0] data;
  streaming = 1'b1;
  stream_phase = BEFORE;
  fork
    stream(code, pattern);
    begin
      wait_crossings(3);
      read_register(address, data);
      wait_crossings(2);
      streaming = 1'b0;
    end
  join
endtask

function automatic bit between(int value, int low, int high);
  return value >= low && value <= high;
endfunction

// wait until the event path is empty, read from the registers alone
task automatic wait_path_empty();
  logic [31:0] status;
  for (int i = 0; i < 200; i++) begin
    repeat (64) @(posedge clk);
    raw_read(REG_STATUS, status);
    if (status[3:0] == 4'hF) return;
  end
  fail("the event path never emptied");
endtask

// Counters and masks written while they count. The APB period is exactly
// eight core cycles, so every write lands in the same beat. One pixel in
// each beat makes one of the four counter writes meet its increment in the
// same cycle.
task automatic interface_pixel_meets();
  localparam int COUNT_COLUMN = 2;
  localparam int MASK_COLUMN = 9;
  logic [31:0] data;
  logic [31:0] counts[4];
  logic [31:0] bases[4];
  pixel_words_t pattern = '0;
  int mode = hit_mode;
  int low;
  int high;

  step("pixel counters written and read while they count, one pixel in each beat");
  hit_mode = HITS_PATTERN;
  patterns.delete();
  foreach (counts[b]) begin
    int count_pixel = 16 * COUNT_COLUMN + 4 * b;
    int mask_pixel = 16 * MASK_COLUMN + 4 * b + 1;
    pattern[count_pixel] = random_pixel(COUNT_COLUMN, 0);
    pattern[mask_pixel] = random_pixel(MASK_COLUMN, 0);
  end
  for (int column = COUNT_COLUMN; column <= MASK_COLUMN; column += MASK_COLUMN - COUNT_COLUMN) begin
    write_register(mask_address(column), 32'h0);
    write_register(toa_window_address(column), 32'h03FF_0000);
    write_register(tot_window_address(column), 32'h01FF_0000);
  end
  for (int b = 0; b < 4; b++) begin
    write_register(hit_count_address(16 * COUNT_COLUMN + 4 * b), 32'h1000);
    write_register(hit_count_address(16 * MASK_COLUMN + 4 * b + 1), 32'h2000);
  end

  // a top access and a partition write take four wait states, a partition read five
  read_register(REG_L1ID, data);
  if (last_transfer_cycles != 6) fail($sformatf("top register read in %0d APB cycles", last_transfer_cycles));
  read_register(hit_count_address(16 * COUNT_COLUMN), data);
  if (last_transfer_cycles != 7) fail($sformatf("partition read in %0d APB cycles", last_transfer_cycles));

  for (int b = 0; b < 4; b++) begin
    int pixel = 16 * COUNT_COLUMN + 4 * b;
    read_in_stream(hit_count_address(pixel), pattern);
    write_in_stream(hit_count_address(pixel), 32'h3000 + 32'h100 * b, CMD_IDLE, pattern);
    raw_read(hit_count_address(pixel), counts[b]);
    low = 'h3000 + 'h100 * b + stream_count[AFTER];
    high = low + stream_count[DURING];
    if (!between(counts[b], low, high))
      fail($sformatf("HIT_COUNT of pixel %0d written while it counts: %04h, expected %04h to %04h", pixel,
                     counts[b], low, high));
    model.hit_count[pixel] = counts[b];
  end

  // the beats before the write are counted with the old mask, those after it with the new one
  for (int b = 0; b < 4; b++) read_register(hit_count_address(16 * MASK_COLUMN + 4 * b + 1), bases[b]);
  write_in_stream(mask_address(MASK_COLUMN), 32'h2222, CMD_IDLE, pattern);
  for (int b = 0; b < 4; b++) begin
    int pixel = 16 * MASK_COLUMN + 4 * b + 1;
    raw_read(hit_count_address(pixel), counts[b]);
    model.hit_count[pixel] = counts[b];
    counts[b] -= bases[b];
    if (!between(counts[b], stream_count[BEFORE], stream_count[BEFORE] + stream_count[DURING]))
      fail($sformatf("pixel %0d counted %0d hits in a stream masked on its way, expected %0d to %0d", pixel,
                     counts[b], stream_count[BEFORE], stream_count[BEFORE] + stream_count[DURING]));
    if (b > 0 && (counts[b] > counts[b - 1] || counts[b] + 1 < counts[0]))
      fail($sformatf("pixel %0d of beat %0d counted %0d hits, and the pixel of beat %0d %0d", pixel, b,
                     counts[b], b - 1, counts[b - 1]));
  end
  write_register(mask_address(MASK_COLUMN), 32'h0);
  check_hit_counts(4);
  hit_mode = mode;
endtask

// Reserved codes in every crossing while UNKNOWN_COMMANDS is read and
// written. A crossing cut to three beats moves the next write by one cycle
// against the increments, so one of the four writes meets an increment.
task automatic interface_command_meets();
  pixel_words_t none = '0;
  logic [31:0] value;
  int low;

  step("UNKNOWN_COMMANDS read and written while it counts, at four phases of the crossing");
  quiet = 1'b1;
  for (int shift = 0; shift < 4; shift++) begin
    if (shift > 0) begin
      cut_beats = 3;
      wait_crossings(3);
    end
    read_in_stream(REG_UNKNOWN_COMMANDS, none, 3'(4 + shift));
    write_in_stream(REG_UNKNOWN_COMMANDS, 32'h0100 * (shift + 1), 3'(4 + shift), none);
    raw_read(REG_UNKNOWN_COMMANDS, value);
    low = 'h0100 * (shift + 1) + stream_count[AFTER];
    if (!between(value, low, low + stream_count[DURING]))
      fail($sformatf("UNKNOWN_COMMANDS written while it counts: %04h, expected %04h to %04h", value, low,
                     low + stream_count[DURING]));
    model.counter[CNT_UNKNOWN_COMMANDS] = value;
  end
  quiet = 1'b0;
  check_counters();
endtask

// L1 accepts in every crossing while RUN changes, with the model detached:
// the L1 ID, the lost accepts and the events seen tell which were decoded
task automatic interface_run_meets_accepts();
  pixel_words_t none = '0;
  logic [31:0] l1id_before;
  logic [31:0] lost_before;
  logic [31:0] l1id_after;
  logic [31:0] lost_after;
  int decoded;
  int lost;
  int headers;
  int trailers;
  int low;
  int high;
  int mode = hit_mode;

  step("RUN set and cleared while an L1 accept comes in every crossing");
  set_run(1'b0);
  hit_mode = HITS_NONE;
  ready_mode = READY_HIGH;
  drain();
  checking = 1'b0;
  detached = 1'b1;
  for (int value = 1; value >= 0; value--) begin
    raw_read(REG_L1ID, l1id_before);
    raw_read(REG_LOST_ACCEPTS, lost_before);
    detached_words.delete();
    detached_cycles.delete();
    write_in_stream(REG_CONTROL, 32'(value), CMD_L1A, none, 1'b0, 1, 4, 4);
    wait_path_empty();
    raw_read(REG_L1ID, l1id_after);
    raw_read(REG_LOST_ACCEPTS, lost_after);
    decoded = (l1id_after - l1id_before) % 4096;
    lost = lost_after - lost_before;
    headers = 0;
    trailers = 0;
    foreach (detached_words[i]) begin
      logic [39:0] word = detached_words[i];
      if (word[39:38] == 2'b10) begin
        if (((word[37:26] - l1id_before) % 4096) >= decoded)
          fail($sformatf("header %010h outside the %0d L1 IDs decoded from %0d", word, decoded, l1id_before));
        headers++;
      end
      if (word[39:38] == 2'b11) trailers++;
    end
    low = value ? stream_count[AFTER] : stream_count[BEFORE];
    high = low + stream_count[DURING];
    $display("RUN %0d written: %0d of %0d + %0d accepts decoded, %0d events, %0d lost", value, decoded, low,
             stream_count[DURING], headers, lost);
    if (!between(decoded, low, high))
      fail($sformatf("%0d accepts decoded while RUN was written to %0d, expected %0d to %0d", decoded, value, low,
                     high));
    if (headers != trailers || headers + lost != decoded)
      fail($sformatf("%0d headers, %0d trailers and %0d lost accepts for %0d decoded", headers, trailers, lost,
                     decoded));
    model.l1id = l1id_after;
    model.counter[CNT_LOST_ACCEPTS] = lost_after;
    model.counter[CNT_EVENTS_OUT] = saturate(model.counter[CNT_EVENTS_OUT] + trailers);
  end
  detached = 1'b0;
  checking = 1'b1;
  hit_mode = mode;
  expect_register(REG_L1ID, model.l1id);
  check_counters();
endtask

// writes that MBIST does not refuse, each landing while it runs
task automatic interface_mbist_writes();
  step("writes while MBIST runs: RUN cleared, configuration and counters");
  write_register(REG_CONTROL, 32'h0);
  write_register(REG_MAX_HITS, 32'd100);
  expect_register(REG_MAX_HITS, 32'd100);
  write_register(REG_LATENCY, 32'd36);
  expect_register(REG_LATENCY, 32'd36);
  write_register(mask_address(3), 32'h8001);
  expect_register(mask_address(3), 32'h8001);
  write_register(REG_UNKNOWN_COMMANDS, 32'h0042);
  expect_register(REG_UNKNOWN_COMMANDS, 32'h0042);
  expect_register(REG_STATUS, 32'h10, 32'h30);
  write_register(mask_address(3), 32'h0);
  write_register(REG_MAX_HITS, 32'd256);
endtask

task automatic interface_mbist_resets();
  longint start_first;
  longint start_last;
  logic [31:0] data;

  step("an APB reset while MBIST runs leaves it running to the end");
  write_register(REG_CONTROL, 32'h0);
  start_mbist(start_first, start_last);
  apb_reset();
  read_register(REG_STATUS, data, 1'b1);
  poll_mbist(start_first, start_last);
  read_register(REG_MBIST_FAIL, data);

  step("a core reset while MBIST runs ends it without a result");
  start_mbist(start_first, start_last);
  repeat (1000) @(posedge clk);
  expect_register(REG_STATUS, 32'h10, 32'h30);
  core_reset();
  repeat (10) @(posedge apb_pclk);
  expect_register(REG_STATUS, 32'h0F);
  read_register(REG_MBIST_FAIL, data);
  start_crossings();
  write_register(REG_LATENCY, 32'd20);
  set_run(1'b1);
  wait_crossings(24);
  repeat (8) begin
    send(CMD_L1A);
    wait_crossings(5);
  end
  drain();
  check_counters();
endtask

// MAX_HITS written while events of 40 hits are packed, with the model
// detached: every event keeps 40 or 8 hit words, and once one keeps 8 so
// does every later one
task automatic interface_max_hits_meets_events();
  localparam int HITS = 40;
  localparam int LIMIT = 8;
  pixel_words_t pattern;
  pixel_words_t none = '0;
  logic [31:0] l1id_before;
  logic [31:0] l1id_after;
  logic [31:0] dropped_before;
  logic [31:0] dropped_after;
  int mode = hit_mode;
  int events = 0;
  int limited = 0;
  int accepts;
  int words;
  longint header_cycle;
  logic [5:0] header_flags;
  bit filling = 1'b1;

  step("MAX_HITS written while events are packed");
  write_register(REG_MAX_HITS, 32'd256);
  drain();
  pattern_hits(pattern, HITS);
  hit_mode = HITS_PATTERN;
  patterns.delete();
  raw_read(REG_L1ID, l1id_before);
  raw_write(REG_DROPPED_HITS, 32'h0);
  raw_read(REG_DROPPED_HITS, dropped_before);
  model.run = 0;
  checking = 1'b0;
  detached = 1'b1;
  detached_words.delete();
  detached_cycles.delete();
  fork
    while (filling) begin
      if (patterns.size() < 2) patterns.push_back(pattern);
      @(crossing_started);
    end
    begin
      wait_crossings(model.latency + 2);
      write_in_stream(REG_MAX_HITS, LIMIT, CMD_L1A, none, 1'b0, 12, 54, 60);
      wait_path_empty();
      filling = 1'b0;
    end
  join
  patterns.delete();
  raw_read(REG_L1ID, l1id_after);
  raw_read(REG_DROPPED_HITS, dropped_after);
  accepts = stream_count[BEFORE] + stream_count[DURING] + stream_count[AFTER];

  foreach (detached_words[i]) begin
    logic [39:0] word = detached_words[i];
    case (word[39:38])
      2'b10: begin
        words = 0;
        header_cycle = detached_cycles[i];
        header_flags = word[5:0];
      end
      2'b01: words++;
      2'b11: begin
        bit cut = words == LIMIT;
        logic [5:0] flags = cut ? 6'b010000 : 6'b000000;
        if (word[37:29] != HITS || word[13:8] != flags || header_flags != flags || (!cut && words != HITS))
          fail($sformatf("event %0d with %0d hit words ends with %010h", events, words, word));
        if (!cut && limited > 0) fail($sformatf("event %0d keeps %0d hits after one kept %0d", events, words, LIMIT));
        if (cut && header_cycle < stream_write_first)
          fail($sformatf("event %0d, sent before the write, keeps %0d hits", events, words));
        if (!cut && events >= stream_count[BEFORE] + stream_count[DURING])
          fail($sformatf("event %0d, accepted after the write, keeps %0d hits", events, words));
        if (cut) limited++;
        events++;
      end
      default: fail($sformatf("word %010h of unknown kind", word));
    endcase
  end
  $display("MAX_HITS written: %0d of %0d events (%0d + %0d + %0d accepts) keep %0d hits", limited, events,
           stream_count[BEFORE], stream_count[DURING], stream_count[AFTER], LIMIT);
  if (events != accepts || (l1id_after - l1id_before) % 4096 != accepts)
    fail($sformatf("%0d events and L1 ID %0d to %0d for %0d accepts", events, l1id_before, l1id_after, accepts));
  if (dropped_after - dropped_before != (HITS - LIMIT) * limited)
    fail($sformatf("DROPPED_HITS %04h to %04h for %0d events that keep %0d", dropped_before, dropped_after, limited,
                   LIMIT));

  model.l1id = l1id_after;
  model.max_hits = LIMIT;
  model.counter[CNT_DROPPED_HITS] = dropped_after;
  model.counter[CNT_EVENTS_OUT] = saturate(model.counter[CNT_EVENTS_OUT] + events);
  model.run = 1;
  detached = 1'b0;
  checking = 1'b1;
  hit_mode = mode;
  write_register(REG_MAX_HITS, 32'd256);
  check_counters();
endtask

// single-bit errors put in while the packer writes: each is corrected once
task automatic interface_ecc_in_traffic();
  step("single-bit errors injected while events are written");
  repeat (4) begin
    write_register(REG_ECC_INJECT, 32'h40 | 32'(random_below(48)));
    wait_crossings(60);
  end
endtask
