// sustained accepts at 1 MHz with 32 hits a crossing
task automatic run_workload();
  localparam int ACCEPTS = 200;
  localparam int GAP_MIN = 10;
  localparam int GAP_MEAN = 40;
  int gaps[ACCEPTS];
  real raw[ACCEPTS];
  real total = 0.0;
  int extra = 0;
  real start_ns;
  real end_ns;
  real trigger_ns;
  bit reading = 1'b1;
  deadline_ns = 650_000.0;

  power_on();
  start_crossings();
  bc0_on_wrap = 1'b1;
  hit_mode = HITS_WORKLOAD;
  ready_mode = READY_CROSSING;
  write_register(REG_CONTROL, 32'h1);
  wait_crossings(model.latency + 12);

  // gaps of at least ten crossings that add up to exactly one microsecond an accept
  foreach (raw[i]) begin
    raw[i] = -$ln((real'(random32()) + 1.0) / 4294967297.0);
    total += raw[i];
  end
  foreach (gaps[i]) begin
    gaps[i] = GAP_MIN + int'($floor(raw[i] * (GAP_MEAN - GAP_MIN) * ACCEPTS / total));
    extra += gaps[i] - GAP_MIN;
  end
  while (extra < (GAP_MEAN - GAP_MIN) * ACCEPTS) begin
    gaps[random_below(ACCEPTS)]++;
    extra++;
  end

  start_ns = $realtime + period_ns * 4.0;
  fork
    begin
      for (int i = 0; i < ACCEPTS; i++) begin
        commands.push_back(CMD_L1A);
        wait_crossings(gaps[i]);
      end
      end_ns = $realtime;
      reading = 1'b0;
    end
    begin
      logic [31:0] data;
      while (reading) begin
        #(20_000.0);
        if (!reading) break;
        read_register(REG_BCID, data);
        read_register(REG_L1ID, data);
        read_register(hit_count_address(random_below(PIXELS)), data);
        read_register(REG_STATUS, data);
      end
    end
  join
  $display("FIGURE workload_start_ns %0d", longint'(start_ns));
  $display("FIGURE workload_end_ns %0d", longint'(end_ns));

  drain();

  // complete events per microsecond of trigger time, in kHz
  trigger_ns = 4.0 * period_ns * GAP_MEAN * ACCEPTS;
  $display("FIGURE l1_sustained_khz %0d", longint'(model.events_complete * 1.0e6 / trigger_ns));
  if (model.events_complete != ACCEPTS)
    fail($sformatf("%0d of %0d workload events complete", model.events_complete, ACCEPTS));
  hit_mode = HITS_NONE;
  wait_crossings(4);
  check_counters();
  check_hit_counts();
endtask

// one transfer to MAX_HITS with a reset that falls in a chosen half of an APB cycle of it
task automatic reset_in_transfer(bit core, bit apb, int position, bit write);
  logic [31:0] rdata;
  logic [31:0] data;
  bit error_seen;
  bit completed;
  bit ready_seen = 1'b0;
  bit running = 1'b1;
  bit overlapped = 1'b0;
  real asserted_ns;
  int old_value = model.max_hits;
  int new_value = random_range(1, 255);
  fork
    begin
      apb_transfer(write, REG_MAX_HITS, 32'(new_value), 1'b0, rdata, error_seen, completed);
      running = 1'b0;
    end
    begin
      @(negedge apb_pclk);
      repeat (position / 2) @(negedge apb_pclk);
      if (position % 2) @(posedge apb_pclk);
      #(period_ns * (1 + position % 3));
      ready_seen = apb_pready === 1'b1;
      overlapped = apb_active;
      asserted_ns = $realtime;
      if (apb) apb_presetn = 1'b0;
      if (core) core_reset_assert();
      if (apb) begin
        #(APB_RESET_NS);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;

        // first cycle after the APB reset ends
        if (!core && !running) read_register(REG_LATENCY, data, 1'b1);
      end
      if (core) begin
        #(CORE_RESET_NS - ($realtime - asserted_ns));
        core_reset_release();
        if (!running) read_register(REG_MAX_HITS, data, 1'b1);
      end
    end
  join

  if (core) begin
    if (!apb && overlapped && !ready_seen && (!completed || !error_seen))
      fail($sformatf("%s of MAX_HITS with rst_n falling in step %0d: completed %b apb_pslverr %b",
                     write ? "write" : "read", position, completed, error_seen));
    expect_register(REG_MAX_HITS, 32'd256);
  end else begin
    if (overlapped && completed && !ready_seen)
      fail($sformatf("%s of MAX_HITS with apb_presetn falling in step %0d completed",
                     write ? "write" : "read", position));

    // an abandoned write may or may not have been performed
    apb_transfer(1'b0, REG_MAX_HITS, 32'h0, 1'b0, data, error_seen, completed);
    if (error_seen || !(data == 32'(old_value) || (write && data == 32'(new_value))))
      fail($sformatf("MAX_HITS %0d after a %s of %0d over %0d", data, write ? "write" : "read", new_value,
                     old_value));
    model.max_hits = data;
    write_register(REG_MAX_HITS, 32'd256);
  end
endtask

// The clock stops while the core acknowledges a write of MAX_HITS and the
// queue loses an accept in every cycle, and rst_n pulses with no clock edge
// at all. In test mode the reset reaches every flop raw, so the first edge
// after the clock restarts already runs the core. It must start from reset
// values alone, so the write is not replayed and no lost accept is counted.
task automatic reset_clock_stopped();
  write_register(REG_CONTROL, 32'h1);
  ready_mode = READY_LOW;
  @(posedge clk);
  stray_sync = 1'b1;
  repeat (200) @(posedge clk);

  // request rises at the second APB edge of the transfer, and the core has
  // acknowledged it five core cycles later
  fork
    write_register(REG_MAX_HITS, 32'd77);
    begin
      wait (apb_psel === 1'b1);
      repeat (2) @(posedge apb_pclk);
      #(5.6 * period_ns);
      clk_stopped = 1'b1;
    end
  join

  test_mode = 1'b1;
  core_reset_assert();
  #(CORE_RESET_NS);
  rst_n = 1'b1;
  model.core_release();
  core_release_ns = $realtime;
  release_cycle = cycle;
  stray_sync = 1'b0;
  last_valid = 1'b0;
  #(100.0);
  clk_stopped = 1'b0;
  repeat (40) @(posedge clk);
  test_mode = 1'b0;
  ready_mode = READY_HIGH;
  repeat (20) @(posedge apb_pclk);
  expect_register(REG_MAX_HITS, 32'd256);
  expect_register(REG_LOST_ACCEPTS, 32'h0);
  check_counters();
endtask

task automatic run_resets();
  logic [31:0] data;
  int length;
  real asserted_ns;
  deadline_ns = 400_000.0;

  step("a fcmd_sync inside the hold-off is ignored, and no hit before the first crossing counts");
  idle_noise = 1'b1;
  power_on(1'b0);
  for (int offset = 4; offset <= 16; offset += 6) begin
    while (cycle < release_cycle + offset) @(posedge clk);
    stray_sync = 1'b1;
    @(posedge clk);
    stray_sync = 1'b0;
  end
  expect_register(REG_STATUS, 32'h0000_000F);
  expect_register(REG_BCID, 32'h0);
  check_hit_counts();

  step("accepts in the first crossings after rst_n at latency 2");
  write_register(REG_LATENCY, 32'd2);
  write_register(REG_CONTROL, 32'h1);
  hit_mode = HITS_RANDOM;
  hit_density = 12;
  noise_percent = 10;
  commands = '{CMD_IDLE, CMD_L1A, CMD_L1A, CMD_L1A, CMD_IDLE, CMD_L1A};
  start_crossings();
  wait_crossings(8);
  expect_register(REG_STATUS, 32'h80, 32'h80);
  drain();

  step("traffic");
  write_register(REG_LATENCY, 32'd10);
  ready_mode = READY_RANDOM;
  ready_percent = 60;
  accept_gap_low = 4;
  accept_gap_high = 14;
  accepts_on = 1'b1;
  wait_crossings(200);

  step("APB reset alone: the core keeps running with its configuration");
  apb_reset();
  read_register(REG_LATENCY, data, 1'b1);
  expect_register(REG_LATENCY, 32'd10);
  expect_register(REG_CONTROL, 32'h1);
  wait_crossings(100);

  step("core reset alone in mid-traffic, with an access while it is low");
  fork
    core_reset();
    begin
      #(2.0 * 2.0 * APB_HALF_NS);
      read_register(REG_ID, data);
    end
  join
  read_register(REG_ID, data, 1'b1);
  accepts_on = 1'b0;
  expect_register(REG_CONTROL, 32'h0);
  expect_register(REG_LATENCY, 32'd128);

  step("accepts in the first crossings after rst_n at latency 250");
  write_register(REG_LATENCY, 32'd250);
  write_register(REG_CONTROL, 32'h1);
  start_crossings();
  for (int n = 1; n <= 255; n++) begin
    if (n <= 2 || n == 100 || n >= 248) commands.push_back(CMD_L1A);
    else commands.push_back(CMD_IDLE);
  end
  while (commands.size() > 0) @(crossing_started);
  drain();

  step("both resets together");
  write_register(REG_LATENCY, 32'd10);
  accepts_on = 1'b1;
  wait_crossings(150);
  apb_presetn = 1'b0;
  core_reset_assert();
  asserted_ns = $realtime;
  #(APB_RESET_NS);
  @(negedge apb_pclk);
  apb_presetn = 1'b1;
  read_register(REG_ID, data, 1'b1);
  #(CORE_RESET_NS - ($realtime - asserted_ns));
  core_reset_release();
  read_register(REG_ID, data, 1'b1);
  accepts_on = 1'b0;
  write_register(REG_LATENCY, 32'd3);
  write_register(REG_CONTROL, 32'h1);
  commands = '{CMD_IDLE, CMD_L1A, CMD_L1A, CMD_L1A, CMD_L1A};
  start_crossings();
  wait_crossings(8);
  drain();

  step("resets falling in each APB cycle of a transfer");
  write_register(REG_MAX_HITS, 32'd200);
  length = last_transfer_cycles;
  write_register(REG_MAX_HITS, 32'd256);
  for (int position = 0; position <= 2 * length + 1; position++) begin
    reset_in_transfer(1'b1, 1'b0, position, position % 2 == 0);
    reset_in_transfer(1'b0, 1'b1, position, position % 2 == 1);
    reset_in_transfer(1'b1, 1'b1, position, position % 2 == 0);
  end

  step("a reset in test mode with the core clock stopped, a write in flight and accepts being lost");
  reset_clock_stopped();

  step("the core runs normally after all of it");
  write_register(REG_LATENCY, 32'd6);
  write_register(REG_CONTROL, 32'h1);
  start_crossings();
  accept_gap_low = 6;
  accept_gap_high = 20;
  accepts_on = 1'b1;
  wait_crossings(200);
  stop_accepts();
  drain();
  check_counters();
  check_hit_counts(16);
  interface_mbist_resets();
endtask

task automatic run_registers();
  logic [31:0] data;
  int address;
  real core_period_ns;
  int latencies[] = '{2, 250, 85, 170};
  int bad_latencies[] = '{0, 1, 251, 255};
  int limits[] = '{0, 256, 170, 85};
  int bad_limits[] = '{257, 300, 511};
  int read_only[] = '{REG_ID, REG_STATUS, REG_MBIST_FAIL, REG_BCID, REG_L1ID, REG_OCCUPANCY};
  int unmapped[] = '{'h044, 'h048, 'h100, 'h3FC, 'h7FC};
  int unmapped_words[] = '{'h0C, 'h10, 'h20, 'h3F};
  deadline_ns = 900_000.0;
  power_on();

  step("top reset values");
  expect_register(REG_ID, 32'h52444F02);
  expect_register(REG_CONTROL, 32'h0);
  expect_register(REG_LATENCY, 32'd128);
  expect_register(REG_MAX_HITS, 32'd256);
  expect_register(REG_STATUS, 32'h0000_000F);
  expect_register(REG_MBIST_START, 32'h0);
  expect_register(REG_MBIST_FAIL, 32'h0);
  expect_register(REG_ECC_INJECT, 32'h0);
  expect_register(REG_BCID, 32'h0);
  expect_register(REG_L1ID, 32'h0);
  expect_register(REG_OCCUPANCY, 32'h0);
  for (int i = 0; i < COUNTERS; i++) expect_register(counter_address(i), 32'h0);

  step("partition reset values");
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    expect_register(mask_address(column), 32'h0);
    expect_register(toa_window_address(column), 32'h03FF_0000);
    expect_register(tot_window_address(column), 32'h01FF_0000);
  end
  check_hit_counts();

  step("top registers, with the unused bits set");
  write_register(REG_CONTROL, 32'hFFFF_FFFF);
  expect_register(REG_CONTROL, 32'h1);
  write_register(REG_CONTROL, 32'hFFFF_FFFE);
  expect_register(REG_CONTROL, 32'h0);
  foreach (latencies[i]) begin
    write_register(REG_LATENCY, 32'(latencies[i]));
    expect_register(REG_LATENCY, 32'(latencies[i]));
  end
  foreach (bad_latencies[i]) begin
    write_register(REG_LATENCY, 32'(bad_latencies[i]));
    expect_register(REG_LATENCY, 32'd170);
  end
  foreach (limits[i]) begin
    write_register(REG_MAX_HITS, 32'(limits[i]));
    expect_register(REG_MAX_HITS, 32'(limits[i]));
  end
  foreach (bad_limits[i]) begin
    write_register(REG_MAX_HITS, 32'(bad_limits[i]));
    expect_register(REG_MAX_HITS, 32'd85);
  end
  write_register(REG_LATENCY, 32'd128);
  write_register(REG_MAX_HITS, 32'd256);
  write_register(REG_ECC_INJECT, 32'hFFFF_FFFF);
  expect_register(REG_ECC_INJECT, 32'h0000_7F7F);
  write_register(REG_ECC_INJECT, 32'h0000_2A15);
  expect_register(REG_ECC_INJECT, 32'h0000_2A15);
  write_register(REG_ECC_INJECT, 32'h0);

  step("read-only registers ignore writes");
  foreach (read_only[i]) begin
    write_register(read_only[i], 32'hA5A5_5A5A);
    read_register(read_only[i], data);
  end
  write_register(REG_MBIST_START, 32'h0);
  expect_register(REG_MBIST_START, 32'h0);

  step("counters load their low half");
  for (int i = 0; i < COUNTERS; i++) begin
    write_register(counter_address(i), 32'hFFFF_0000 | 32'(16'h1234 + 16'h1111 * i));
    expect_register(counter_address(i), 32'(16'h1234 + 16'h1111 * i));
    write_register(counter_address(i), 32'h0000_ABCD ^ 32'(i));
    read_register(counter_address(i), data);
    write_register(counter_address(i), 32'h0);
  end

  step("unmapped addresses, and the ignored low address bits");
  foreach (unmapped[i]) begin
    write_register(unmapped[i], 32'hFFFF_FFFF);
    expect_register(unmapped[i], 32'h0);
  end
  write_register(REG_LATENCY + 3, 32'd77);
  expect_register(REG_LATENCY + 1, 32'd77);
  expect_register(REG_LATENCY + 2, 32'd77);
  write_register(REG_LATENCY, 32'd128);

  step("partition configuration in all four partitions");
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    write_register(mask_address(column), 32'hFFFF_0000 | 32'(16'h0101 * column ^ 16'hA5C3));
    write_register(toa_window_address(column), 32'(random32()));
    write_register(tot_window_address(column), 32'(random32()));
  end
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    read_register(mask_address(column), data);
    read_register(toa_window_address(column), data);
    read_register(tot_window_address(column), data);
  end
  for (int partition = 0; partition < 4; partition++) begin
    foreach (unmapped_words[i]) begin
      write_register(partition_address(partition, unmapped_words[i]), 32'hFFFF_FFFF);
      expect_register(partition_address(partition, unmapped_words[i]), 32'h0);
    end
  end
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    write_register(mask_address(column), 32'hFFFF_FFFF);
    expect_register(mask_address(column), 32'h0000_FFFF);
    write_register(toa_window_address(column), 32'hFFFF_FFFF);
    expect_register(toa_window_address(column), 32'h03FF_03FF);
    write_register(tot_window_address(column), 32'hFFFF_FFFF);
    expect_register(tot_window_address(column), 32'h01FF_01FF);
    write_register(mask_address(column), 32'h0);
    write_register(toa_window_address(column), 32'h03FF_0000);
    write_register(tot_window_address(column), 32'h01FF_0000);
  end

  step("every pixel counter takes its own value");
  for (int pixel = 0; pixel < PIXELS; pixel++)
    write_register(hit_count_address(pixel), 32'h5A00_0000 | 32'(pixel * 257 + 3));
  check_hit_counts();

  step("counters carry and saturate: reserved codes and trailers");
  start_crossings();
  write_register(REG_UNKNOWN_COMMANDS, 32'h0FFF);
  send(3'd4);
  send(3'd6);
  wait_crossings(2);
  expect_register(REG_UNKNOWN_COMMANDS, 32'h1001);
  write_register(REG_UNKNOWN_COMMANDS, 32'h7FFF);
  send(3'd5);
  wait_crossings(2);
  expect_register(REG_UNKNOWN_COMMANDS, 32'h8000);
  write_register(REG_UNKNOWN_COMMANDS, 32'hFFFE);
  send(3'd4);
  send(3'd5);
  send(3'd7);
  send(3'd6);
  wait_crossings(2);
  expect_register(REG_UNKNOWN_COMMANDS, 32'hFFFF);
  set_run(1'b1);
  write_register(REG_EVENTS_OUT, 32'h00FF);
  send(CMD_L1A);
  drain();
  expect_register(REG_EVENTS_OUT, 32'h0100);
  write_register(REG_EVENTS_OUT, 32'hFFFD);
  commands = '{CMD_L1A, CMD_IDLE, CMD_L1A, CMD_L1A, CMD_IDLE, CMD_IDLE, CMD_L1A};
  wait_crossings(10);
  drain();
  expect_register(REG_EVENTS_OUT, 32'hFFFF);
  expect_register(REG_L1ID, 32'd5);
  check_counters();
  expect_register(REG_STATUS, 32'h0000_008F);

  // at 160 MHz the core's acknowledge has fallen before the next request
  // can rise, which a slower core clock changes
  step("back-to-back accesses with the core clock at the APB clock's rate");
  core_period_ns = period_ns;
  period_ns = 2.0 * APB_HALF_NS;
  for (int i = 0; i < 6; i++) begin
    write_register(REG_MAX_HITS, 32'(37 * i + 5));
    expect_register(REG_MAX_HITS, 32'(37 * i + 5));
    write_register(mask_address(3 * i), 32'(16'h1357 * (i + 1)));
    expect_register(mask_address(3 * i), 32'(16'h1357 * (i + 1)));
    expect_register(REG_MAX_HITS, 32'(37 * i + 5));
  end
  write_register(REG_MAX_HITS, 32'd256);
  for (int i = 0; i < 6; i++) write_register(mask_address(3 * i), 32'h0);
  period_ns = core_period_ns;
endtask

task automatic run_latency();
  int values[] = '{40, 7, 200, 2, 128, 33};
  deadline_ns = 100_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_RANDOM;
  hit_density = 10;
  noise_percent = 10;
  ready_mode = READY_HIGH;
  set_run(1'b1);
  wait_crossings(20);

  step("latency 2: accepts in every crossing around the write");
  fork
    write_register(REG_LATENCY, 32'd2);
    repeat (16) commands.push_back(CMD_L1A);
  join
  while (commands.size() > 0) @(crossing_started);
  drain();
  for (int i = 0; i < 10; i++) begin
    wait_crossings(random_range(2, 9));
    send(CMD_L1A);
  end
  drain();

  step("latency 250");
  stop_accepts();
  write_register(REG_LATENCY, 32'd250);
  for (int i = 0; i < 14; i++) begin
    wait_crossings(i < 10 ? 25 : 3);
    send(CMD_L1A);
  end
  wait_crossings(12);
  for (int i = 0; i < 6; i++) begin
    send(CMD_L1A);
    wait_crossings(3);
  end
  drain();

  step("latency writes while accepts run");
  hit_density = 4;
  accept_gap_low = 3;
  accept_gap_high = 9;
  accepts_on = 1'b1;
  wait_crossings(20);
  foreach (values[i]) begin
    write_register(REG_LATENCY, 32'(values[i]));
    wait_crossings(values[i] + random_range(5, 40));
  end
  stop_accepts();
  drain();
  check_counters();
endtask

// accepts in consecutive cycles, each in a crossing cut to one beat
task automatic send_consecutive(int count);
  wait_crossings(1);
  cut_beats = 1;
  cut_count = count;
  repeat (count) commands.push_back(CMD_L1A);
  while (commands.size() > 0) @(crossing_started);
endtask

task automatic run_burst();
  logic [31:0] status;
  longint first_crossing;
  bit waiting = 1'b0;
  int queued = 0;
  int lost = 0;
  deadline_ns = 650_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_WORKLOAD;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd20);
  set_run(1'b1);
  wait_crossings(30);

  step("accepts in consecutive crossings until the slots and the queue are full");
  repeat (72) commands.push_back(CMD_L1A);
  while (commands.size() > 0) @(crossing_started);
  drain();
  check_counters();
  write_register(REG_LOST_ACCEPTS, 32'h0);

  step("serializer held off for 100 us at 1 MHz, with an ECR in the middle");
  ready_mode = READY_LOW;
  for (int i = 0; i < 100; i++) begin
    commands.push_back(i == 50 ? CMD_ECR : CMD_L1A);
    wait_crossings(40);
  end
  expect_register(REG_STATUS, 32'h80, 32'hFF);
  ready_mode = READY_HIGH;
  drain(60_000);
  check_counters();

  step("the next event carries LOST when the last accepts were lost");
  send(CMD_L1A);
  drain();

  step("the lost-accept counter saturates");
  write_register(REG_LOST_ACCEPTS, 32'hFFFE);
  ready_mode = READY_LOW;
  repeat (40) commands.push_back(CMD_L1A);
  while (commands.size() > 0) @(crossing_started);
  wait_crossings(8);
  ready_mode = READY_HIGH;
  drain(60_000);
  send(CMD_L1A);
  drain();
  expect_register(REG_LOST_ACCEPTS, 32'hFFFF);
  check_counters();

  step("exactly 16 entries wait: the event being packed and the 15 behind it");
  write_register(REG_MAX_HITS, 32'd0);
  write_register(REG_LOST_ACCEPTS, 32'h0);
  ready_mode = READY_LOW;

  // two-word events until the packer waits for room
  repeat (500) begin
    commands.push_back(CMD_L1A);
    wait_crossings(2);
  end
  for (int i = 0; i < 40 && !waiting; i++) begin
    send(CMD_L1A);
    wait_crossings(8);
    read_register(REG_STATUS, status);
    waiting = !status[STATUS_PACKER_IDLE] && !status[STATUS_QUEUE_EMPTY] && !status[STATUS_DERAND_EMPTY];
  end
  if (!waiting) fail("the packer never waited for room in the derandomizer");

  // every slot is held by now, so the consecutive accepts read no row. The
  // second and third meet the accept before them in the queue's push stage.
  first_crossing = model.crossing;
  repeat (13) begin
    send(CMD_L1A);
    wait_crossings(1);
  end
  send_consecutive(3);
  repeat (4) begin
    wait_crossings(1);
    send(CMD_L1A);
  end
  wait_crossings(8);
  drain(60_000);

  // the stuck event and 15 more, in order
  foreach (model.accepts[k]) begin
    if (model.accepts[k].crossing <= first_crossing) continue;
    if (model.accepts[k].lost != (queued == 15))
      fail($sformatf("accept L1ID %0d %s with %0d entries ahead of it in the queue", model.accepts[k].l1id,
                     model.accepts[k].lost ? "lost" : "queued", queued + 1));
    if (!model.accepts[k].lost) queued++;
    else lost++;
  end
  $display("%0d accepts queued behind the waiting event, %0d lost", queued, lost);
  if (queued != 15 || lost != 5) fail("the queue holds other than 16 entries");
  expect_register(REG_LOST_ACCEPTS, 32'd5);
  write_register(REG_MAX_HITS, 32'd256);
  send(CMD_L1A);
  drain();
  check_counters();

  step("L1 ID wraps after 4096 accepts");
  hit_mode = HITS_NONE;
  write_register(REG_LOST_ACCEPTS, 32'h0);
  repeat (4200) commands.push_back(CMD_L1A);
  while (commands.size() > 0) @(crossing_started);
  drain();
  expect_register(REG_L1ID, 32'((model.l1id)));
  check_counters();
endtask

task automatic run_sizes();
  pixel_words_t pattern;
  longint number;
  int sizes[] = '{0, 1, 32, 33, 256};
  int limits[] = '{32, 0, 255, 256, 100, 1};
  deadline_ns = 200_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_NONE;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd12);
  set_run(1'b1);
  wait_crossings(16);

  step("events of 0, 1, 32, 33 and 256 hits");
  foreach (sizes[i]) begin
    pattern_hits(pattern, sizes[i]);
    send_pattern(pattern, number);
    trigger_crossing(number);
    drain();
  end

  step("one column with eight and with sixteen hits");
  for (int count = 8; count <= 16; count += 8) begin
    pattern = '0;
    for (int row = 0; row < count; row++) pattern[16 * (count == 8 ? 3 : 14) + row] = random_pixel(3, 0);
    send_pattern(pattern, number);
    trigger_crossing(number);
    drain();
  end

  step("truncation at MAX_HITS");
  foreach (limits[i]) begin
    write_register(REG_MAX_HITS, 32'(limits[i]));
    for (int j = 0; j < 4; j++) begin
      int count = j < 3 ? limits[i] - 1 + j : 256;
      if (count < 0 || count > 256) continue;
      pattern_hits(pattern, count);
      send_pattern(pattern, number);
      trigger_crossing(number);
    end
    drain();
  end
  check_counters();

  step("the dropped-hit counter carries and saturates");
  write_register(REG_MAX_HITS, 32'd0);
  write_register(REG_DROPPED_HITS, 32'h7F80);
  pattern_hits(pattern, 200);
  send_pattern(pattern, number);
  trigger_crossing(number);
  drain();
  expect_register(REG_DROPPED_HITS, 32'h8048);
  write_register(REG_DROPPED_HITS, 32'hFF80);
  pattern_hits(pattern, 256);
  send_pattern(pattern, number);
  trigger_crossing(number);
  drain();
  expect_register(REG_DROPPED_HITS, 32'hFFFF);
  write_register(REG_MAX_HITS, 32'd256);
  check_counters();
  interface_max_hits_meets_events();
endtask

task automatic run_stalls();
  logic [31:0] occupancy;
  logic [31:0] status;
  longint base;
  pixel_words_t pattern;
  longint number;
  deadline_ns = 400_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_WORKLOAD;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd16);
  set_run(1'b1);
  wait_crossings(24);

  step("a full derandomizer: the serializer takes nothing while 40 events arrive");
  ready_mode = READY_LOW;
  wait_crossings(2);
  base = model.received;
  for (int i = 0; i < 40; i++) begin
    commands.push_back(CMD_L1A);
    wait_crossings(10);
  end
  repeat (600) @(posedge clk);
  read_register(REG_OCCUPANCY, occupancy);
  read_register(REG_STATUS, status);
  if (status[STATUS_DERAND_EMPTY] || !status[STATUS_QUEUE_EMPTY] || !status[STATUS_PACKER_IDLE]
      || !status[STATUS_SLOTS_FREE])
    fail($sformatf("STATUS %08h with a full derandomizer and nothing else waiting", status));
  ready_mode = READY_RANDOM;
  ready_percent = 30;
  drain();
  if (occupancy != model.received - base && occupancy != model.received - base - 1)
    fail($sformatf("OCCUPANCY %0d with %0d words waiting", occupancy, model.received - base));
  model.check_fill_decisions(base, occupancy);
  check_counters();

  // With the serializer stopped the derandomizer holds 1027 words, its 1024
  // and three at the output, so events of two words leave a header last and
  // its trailer waiting for room.
  step("a trailer that waits for room: the serializer stopped and events of two words");
  hit_mode = HITS_NONE;
  ready_mode = READY_LOW;
  wait_crossings(2);
  base = model.received;
  repeat (540) begin
    commands.push_back(CMD_L1A);
    wait_crossings(2);
  end
  repeat (ROOM_WAIT_CYCLES + 100) @(posedge clk);
  read_register(REG_STATUS, status);
  if (status[STATUS_PACKER_IDLE] || status[STATUS_QUEUE_EMPTY])
    fail($sformatf("STATUS %08h with events waiting for a full derandomizer", status));
  read_register(REG_OCCUPANCY, occupancy);
  waited_index = base + occupancy - 1;
  ready_mode = READY_HIGH;
  drain();
  if (waited_word[39:38] == 2'b10) kinds_seen[KIND_TRAILER_WAITED]++;
  else fail($sformatf("word %0d, the last of a full derandomizer, is %010h and not a header", waited_index,
                      waited_word));
  waited_index = -1;
  check_counters();

  // An event of three words ahead of them leaves a trailer last, so the next
  // header waits for room.
  step("a header that waits for room: one event with a hit word, then events of two words");
  hit_mode = HITS_NONE;
  ready_mode = READY_LOW;
  wait_crossings(2);
  base = model.received;
  pattern_hits(pattern, 1);
  send_pattern(pattern, number);
  trigger_crossing(number);
  repeat (540) begin
    commands.push_back(CMD_L1A);
    wait_crossings(2);
  end
  repeat (ROOM_WAIT_CYCLES + 100) @(posedge clk);
  read_register(REG_STATUS, status);
  if (status[STATUS_PACKER_IDLE] || status[STATUS_QUEUE_EMPTY])
    fail($sformatf("STATUS %08h with events waiting for a full derandomizer", status));
  read_register(REG_OCCUPANCY, occupancy);
  waited_index = base + occupancy - 1;
  watched_seen.delete();
  model.watch_index = base + occupancy;
  ready_mode = READY_HIGH;
  drain();
  if (waited_word[39:38] != 2'b11)
    fail($sformatf("word %0d, the last of a full derandomizer, is %010h and not a trailer", waited_index,
                   waited_word));
  else if (watched_seen.size() == 0 || watched_seen.size() != model.watched.size())
    fail($sformatf("the event after word %0d has %0d words at the serializer and %0d in the model", waited_index,
                   watched_seen.size(), model.watched.size()));
  else begin
    int mismatches = 0;
    foreach (watched_seen[i]) begin
      $display("header waited for room: word %0d seen %010h, expected %010h", i, watched_seen[i], model.watched[i]);
      if (watched_seen[i] !== model.watched[i]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("%0d words of the event whose header waited differ", mismatches));
    else kinds_seen[KIND_HEADER_WAITED]++;
  end
  waited_index = -1;
  model.watch_index = -1;
  check_counters();

  step("random stalls of the serializer");
  hit_mode = HITS_RANDOM;
  hit_density = 24;
  noise_percent = 5;
  accept_gap_low = 6;
  accept_gap_high = 30;
  accepts_on = 1'b1;
  for (int phase = 0; phase < 24; phase++) begin
    ready_mode = random_below(4) == 0 ? READY_LOW : READY_RANDOM;
    ready_percent = random_range(5, 100);
    wait_crossings(random_range(20, 120));
  end
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  stop_accepts();
  drain();
  check_counters();
endtask

task automatic run_commands();
  logic [31:0] data;
  pixel_words_t pattern;
  longint number;
  longint origin;
  int offsets[] = '{1, 2, 15, 28, 29, 30, 31, 45};
  int reserved[] = '{4, 5, 6, 7, 7, 4};
  deadline_ns = 150_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_RANDOM;
  hit_density = 8;
  noise_percent = 10;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd30);
  set_run(1'b1);
  wait_until_crossing(300);

  step("BC0 at an unexpected BCID, then accepts within the latency");
  send(CMD_BC0);
  origin = model.crossing;
  expect_register(REG_STATUS, 32'h80, 32'h80);
  foreach (offsets[i]) begin
    wait_until_crossing(origin + offsets[i] - 1);
    send(CMD_L1A);
  end
  wait_crossings(2);
  send(CMD_BC0);
  origin = model.crossing;
  for (int offset = 3; offset < 36; offset += 4) begin
    wait_until_crossing(origin + offset - 1);
    send(CMD_L1A);
  end
  drain();
  read_register(REG_BCID, data);

  step("ECR, and accepts that RUN ignores");
  send(CMD_ECR);
  expect_register(REG_L1ID, 32'h0);
  repeat (3) begin
    send(CMD_L1A);
    wait_crossings(3);
  end
  drain();
  expect_register(REG_L1ID, 32'd3);
  set_run(1'b0);
  repeat (3) send(CMD_L1A);
  wait_crossings(40);
  expect_register(REG_L1ID, 32'd3);
  send(CMD_ECR);
  expect_register(REG_L1ID, 32'h0);
  set_run(1'b1);

  step("reserved codes");
  foreach (reserved[i]) send(3'(reserved[i]));
  wait_crossings(2);
  expect_register(REG_UNKNOWN_COMMANDS, 32'd6);
  write_register(REG_UNKNOWN_COMMANDS, 32'hFFFE);
  send(3'd5);
  send(3'd6);
  send(3'd4);
  wait_crossings(2);
  expect_register(REG_UNKNOWN_COMMANDS, 32'hFFFF);

  step("fcmd_sync out of phase: a crossing cut short after one, two and three beats");
  for (int beats = 1; beats <= 3; beats++) begin
    quiet = 1'b1;
    wait_crossings(2);
    cut_beats = beats;
    if (beats == 2) commands.push_back(CMD_L1A);
    wait_crossings(3);
    quiet = 1'b0;
    for (int i = 0; i < 6; i++) begin
      wait_crossings(random_range(4, 12));
      send(CMD_L1A);
    end
    drain();
  end

  step("a crossing cut after three beats between crossings with hits, and hits in its beat 2");
  hit_mode = HITS_PATTERN;
  for (int i = 0; i < 3; i++) begin
    pattern_hits(pattern, 48);

    // the cut crossing never sends its beat 3
    if (i == 1) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        if (pixel % 16 >= 12) pattern[pixel] = '0;
        if (pixel % 16 == 9) pattern[pixel] = random_pixel(pixel / 16, 0);
      end
    end
    patterns.push_back(pattern);
  end
  while (patterns.size() > 1) @(crossing_started);
  cut_beats = 3;
  number = model.crossing;
  while (patterns.size() > 0) @(crossing_started);
  hit_mode = HITS_RANDOM;
  for (longint n = number - 1; n <= number + 1; n++) trigger_crossing(n);
  drain();
  quiet = 1'b1;
  wait_crossings(3);
  check_hit_counts(4);
  quiet = 1'b0;
  read_register(REG_BCID, data);
  read_register(REG_L1ID, data);
  check_counters();
  interface_command_meets();
  interface_run_meets_accepts();
endtask

// run time of the last controller, the top's, and the delay of STATUS bit 5
// after it
localparam int MBIST_CYCLES = 2823;
localparam int MBIST_DONE_CYCLES = 16;

task automatic start_mbist(output longint first, output longint last);
  first = cycle;
  write_register(REG_MBIST_START, 32'h1);
  last = cycle;
endtask

// the start lands somewhere in its write and each read samples STATUS
// somewhere in its own transfer, so the bounds take the far ends of both
task automatic poll_mbist(longint start_first, longint start_last);
  logic [31:0] data;
  longint read_first;
  forever begin
    read_first = cycle;
    read_register(REG_STATUS, data);
    if (data[STATUS_MBIST_DONE]) begin
      if (cycle < start_first + MBIST_CYCLES)
        fail($sformatf("MBIST finished within %0d cycles of its start", cycle - start_first));
      $display("MBIST finished within %0d to %0d cycles", read_first - start_last, cycle - start_first);
      return;
    end
    if (read_first > start_last + MBIST_CYCLES + MBIST_DONE_CYCLES) begin
      fail($sformatf("MBIST still running %0d cycles after its start", read_first - start_last));
      return;
    end
  end
endtask

// MBIST_FAIL and STATUS after a run: the bit of exactly the macro that the
// memory models were told to fail in this run, or none
task automatic check_mbist_result();
  logic [31:0] data;
  read_register(REG_MBIST_FAIL, data);
  expect_register(REG_STATUS, (model.mbist_fail != 0 ? 32'h60 : 32'h20), 32'h70);
  if (model.mbist_fail != 0)
    $display("MBIST_FAIL %08h, macro %0d failed as planted", data, $clog2(model.mbist_fail));
endtask

task automatic run_mbist();
  logic [31:0] data;
  longint start_first;
  longint start_last;
  deadline_ns = 200_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_RANDOM;
  hit_density = 6;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd40);

  step("refused while RUN is set");
  set_run(1'b1);
  write_register(REG_MBIST_START, 32'h1);
  expect_register(REG_STATUS, 32'h0, 32'h30);

  step("refused while events wait in the derandomizer");
  wait_until_crossing(60);
  ready_mode = READY_LOW;
  send(CMD_L1A);
  send(CMD_L1A);
  wait_crossings(30);
  set_run(1'b0);
  write_register(REG_MBIST_START, 32'h1);
  expect_register(REG_STATUS, 32'h0, 32'h34);
  ready_mode = READY_HIGH;
  drain();

  step("a run, with the requests that it must refuse");
  start_mbist(start_first, start_last);
  read_register(REG_STATUS, data);
  write_register(REG_MBIST_START, 32'h1);
  write_register(REG_CONTROL, 32'h1);
  expect_register(REG_CONTROL, 32'h0);
  expect_register(REG_MBIST_START, 32'h0);
  interface_mbist_writes();
  poll_mbist(start_first, start_last);
  check_mbist_result();

  step("the first events after it");
  set_run(1'b1);
  for (int i = 0; i < 12; i++) begin
    send(CMD_L1A);
    wait_crossings(i < 4 ? 1 : 7);
  end
  drain();

  step("a second run clears the finished bit at its start");
  set_run(1'b0);
  write_register(REG_LATENCY, 32'd250);
  wait_crossings(260);
  start_mbist(start_first, start_last);
  expect_register(REG_STATUS, 32'h10, 32'h30);
  poll_mbist(start_first, start_last);
  check_mbist_result();
  set_run(1'b1);
  for (int i = 0; i < 24; i++) begin
    send(CMD_L1A);
    wait_crossings(i < 20 ? random_range(8, 16) : 2);
  end
  drain();
  check_counters();
  check_hit_counts(8);

  step("a third run, which replaces the result of the one before");
  set_run(1'b0);
  drain();
  start_mbist(start_first, start_last);
  poll_mbist(start_first, start_last);
  check_mbist_result();
  set_run(1'b1);
  for (int i = 0; i < 8; i++) begin
    send(CMD_L1A);
    wait_crossings(random_range(8, 16));
  end
  drain();
  check_counters();

  step("a run in test mode that partition 1 finishes last, long after the top");
  set_run(1'b0);
  drain();
  mbist_partition_last();
endtask

// Partition 1 takes the start with the top, then runs at a quarter of the
// top's rate. Partitions 2 and 3 never see the start and keep done from the
// run before, so the end must wait for partition 1 alone, and a fault that
// only its last read finds must be in the result.
task automatic mbist_partition_last();
  logic [31:0] data;
  longint start_first;
  longint start_last;
  wait_crossings(2);
  @(posedge clk);
  engine_on = 1'b0;
  stray_sync = 1'b1;
  test_mode = 1'b1;
  repeat (8) @(posedge clk);

  phase_period = 2;
  start_mbist(start_first, start_last);
  phase_period = 4;
  forever begin
    read_register(REG_STATUS, data);
    if (data[STATUS_MBIST_DONE]) break;
    if (cycle > start_last + 4 * MBIST_CYCLES + 200) begin
      fail($sformatf("MBIST in test mode still running %0d cycles after its start", cycle - start_last));
      break;
    end
  end
  $display("MBIST in test mode finished within %0d cycles of its start", cycle - start_first);
  if (cycle < start_first + 4 * (MBIST_CYCLES - MBIST_DONE_CYCLES))
    fail($sformatf("MBIST in test mode finished within %0d cycles, before partition 1", cycle - start_first));
  check_mbist_result();

  phase_period = 0;
  stray_sync = 1'b0;
  @(posedge clk);
  test_mode = 1'b0;
endtask

task automatic run_ecc();
  int cases[] = '{'h0040, 'h0051, 'h0067, 'h0068, 'h0069, 'h006F, 'h5900, 'h5E43, 'h6C45, 'h6D6A,
                  'h4C66, 'h4940, 'h6740};
  int saturating[] = '{'h0053, 'h4A41, 'h4B42};
  logic [31:0] data;
  deadline_ns = 120_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_RANDOM;
  hit_density = 6;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd10);
  set_run(1'b1);
  wait_crossings(20);

  step("single errors are corrected, double errors leave as stored");
  foreach (cases[i]) begin
    drain();
    write_register(REG_ECC_INJECT, 32'(cases[i]));
    read_register(REG_ECC_INJECT, data);
    send(CMD_L1A);
    drain();
    read_register(REG_ECC_INJECT, data);
    read_register(REG_ECC_CORRECTED, data);
    read_register(REG_ECC_FAILED, data);
  end
  expect_register(REG_ECC_CORRECTED, 32'd7);
  expect_register(REG_ECC_FAILED, 32'd6);

  step("counters carry");
  write_register(REG_ECC_CORRECTED, 32'h00FF);
  write_register(REG_ECC_FAILED, 32'h0FFF);
  foreach (saturating[i]) begin
    write_register(REG_ECC_INJECT, 32'(saturating[i]));
    send(CMD_L1A);
    drain();
  end
  expect_register(REG_ECC_CORRECTED, 32'h0100);
  expect_register(REG_ECC_FAILED, 32'h1001);

  step("both counters saturate");
  write_register(REG_ECC_CORRECTED, 32'hFFFF);
  write_register(REG_ECC_FAILED, 32'hFFFE);
  foreach (saturating[i]) begin
    write_register(REG_ECC_INJECT, 32'(saturating[i]));
    send(CMD_L1A);
    drain();
  end
  expect_register(REG_ECC_CORRECTED, 32'hFFFF);
  expect_register(REG_ECC_FAILED, 32'hFFFF);

  step("traffic after it");
  accepts_on = 1'b1;
  wait_crossings(300);
  interface_ecc_in_traffic();
  stop_accepts();
  drain();
  check_counters();
endtask

task automatic run_pixels();
  logic [31:0] data;
  pixel_words_t pattern;
  longint number;
  int saturated[$];
  deadline_ns = 450_000.0;
  power_on();
  start_crossings();
  hit_mode = HITS_RANDOM;
  hit_density = 48;
  noise_percent = 20;
  ready_mode = READY_HIGH;
  write_register(REG_LATENCY, 32'd8);
  set_run(1'b1);

  step("masks and windows, with single-value and empty windows among them");
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    int toa_low = random_below(400);
    int toa_high = random_range(600, 1023);
    int tot_low = random_below(200);
    int tot_high = random_range(300, 511);
    if (column == 5) toa_high = toa_low;
    if (column == 9) tot_high = tot_low;
    if (column == 12) toa_high = toa_low - 1;
    if (column == 0) toa_low = 0;
    if (column == 15) tot_high = 511;
    write_config(mask_address(column), 32'(random32() & random32()));
    write_config(toa_window_address(column), {6'h0, 10'(toa_high), 6'h0, 10'(toa_low)});
    write_config(tot_window_address(column), {7'h0, 9'(tot_high), 7'h0, 9'(tot_low)});
  end
  accept_gap_low = 30;
  accept_gap_high = 50;
  accepts_on = 1'b1;
  wait_crossings(500);

  step("a second configuration while accepts run");
  for (int column = 0; column < SENSOR_COLUMNS; column += 3)
    write_config(mask_address(column), 32'(random32()));
  write_config(toa_window_address(7), {6'h0, 10'd1023, 6'h0, 10'd1023});
  write_config(tot_window_address(7), {7'h0, 9'd0, 7'h0, 9'd0});
  wait_crossings(300);
  stop_accepts();
  drain();
  quiet = 1'b1;
  wait_crossings(3);
  check_hit_counts();

  step("saturation from 0xFFFD");
  for (int column = 0; column < SENSOR_COLUMNS; column++) saturated.push_back(16 * column + random_below(16));
  for (int row = 0; row < 16; row++) if (row != saturated[6] % 16) saturated.push_back(16 * 6 + row);
  foreach (saturated[i])
    write_register(hit_count_address(saturated[i]), i % 4 == 3 ? 32'h00FE : i % 4 == 2 ? 32'h7FFD : 32'hFFFD);
  for (int column = 0; column < SENSOR_COLUMNS; column++) begin
    write_register(mask_address(column), 32'h0);
    write_register(toa_window_address(column), 32'h03FF_0000);
    write_register(tot_window_address(column), 32'h01FF_0000);
  end
  for (int i = 0; i < 5; i++) begin
    pattern = '0;
    foreach (saturated[j]) if (i != 1 || j % 2 == 0) pattern[saturated[j]] = random_pixel(saturated[j] / 16, 0);
    send_pattern(pattern, number);
  end
  trigger_crossing(number);
  drain();
  wait_crossings(3);
  foreach (saturated[i]) begin
    if (i % 4 < 2) expect_register(hit_count_address(saturated[i]), 32'hFFFF);
    else read_register(hit_count_address(saturated[i]), data);
  end
  check_hit_counts(5);
  check_counters();
  interface_pixel_meets();

  // Every pixel counter has saturation logic of its own. Each is loaded one,
  // two or three below 0xFFFF, so that a counter that stops early or wraps
  // on its way up reads wrong at 0xFFFF, and one that wraps or moves at
  // 0xFFFF reads wrong after the further hits.
  step("every pixel counter from 0xFFFC, 0xFFFD or 0xFFFE to 0xFFFF by counted hits");
  begin
    int below[PIXELS];
    int offset = random_below(3);
    deadline_ns = $realtime + 350_000.0;
    for (int column = 0; column < SENSOR_COLUMNS; column++) begin
      write_register(mask_address(column), 32'h0);
      write_register(toa_window_address(column), 32'h03FF_0000);
      write_register(tot_window_address(column), 32'h01FF_0000);
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      below[pixel] = 1 + (pixel + offset) % 3;
      write_register(hit_count_address(pixel), 32'hFFFF - below[pixel]);
    end
    // crossing i hits the pixels that stand at least 3 - i below 0xFFFF, so
    // that the third brings every counter to 0xFFFF exactly
    for (int i = 0; i < 3; i++) begin
      pattern = '0;
      for (int pixel = 0; pixel < PIXELS; pixel++)
        if (below[pixel] >= 3 - i) pattern[pixel] = random_pixel(pixel / 16, 0);
      send_pattern(pattern, number);
    end
    wait_crossings(3);
    for (int pixel = 0; pixel < PIXELS; pixel++) expect_register(hit_count_address(pixel), 32'hFFFF);
    step("two further hits on every pixel counter at 0xFFFF");
    for (int i = 0; i < 2; i++) begin
      pattern = '0;
      for (int pixel = 0; pixel < PIXELS; pixel++) pattern[pixel] = random_pixel(pixel / 16, 0);
      send_pattern(pattern, number);
    end
    wait_crossings(3);
    for (int pixel = 0; pixel < PIXELS; pixel++) expect_register(hit_count_address(pixel), 32'hFFFF);
    check_counters();
  end
endtask

task automatic run_random();
  logic [31:0] data;
  deadline_ns = 1_500_000.0;
  power_on();
  start_crossings();
  ready_mode = READY_HIGH;
  set_run(1'b1);

  for (int phase = 0; phase < 14; phase++) begin
    int choice = random_below(10);
    step($sformatf("phase %0d, choice %0d", phase, choice));
    hit_mode = random_below(4) == 0 ? HITS_WORKLOAD : HITS_RANDOM;
    hit_density = random_below(3) == 0 ? random_below(100) : random_below(24);
    noise_percent = random_below(30);
    ready_mode = random_below(3) == 0 ? READY_CROSSING : READY_RANDOM;
    ready_percent = random_range(10, 100);
    accept_gap_low = random_range(1, 20);
    accept_gap_high = accept_gap_low + random_below(60);
    bc0_on_wrap = random_below(2);

    // configuration for the phase
    if (choice < 3) write_register(REG_LATENCY, 32'(random_below(4) == 0 ? random_range(2, 250)
                                                    : random_range(2, 40)));
    if (choice == 3 || choice == 4) write_register(REG_MAX_HITS, 32'(random_below(2) ? 256 : random_below(257)));
    if (choice >= 4 && choice < 7) begin
      for (int k = 0; k < 4; k++) begin
        int column = random_below(SENSOR_COLUMNS);
        write_config(mask_address(column), random_below(2) ? 32'h0 : 32'(random32()));
        write_config(toa_window_address(column), {6'h0, 10'(random_range(500, 1023)), 6'h0,
                                                  10'(random_below(500))});
        write_config(tot_window_address(column), {7'h0, 9'(random_range(250, 511)), 7'h0,
                                                  9'(random_below(250))});
      end
    end
    if (choice == 7) begin
      int column = random_below(SENSOR_COLUMNS);
      quiet = 1'b1;
      wait_crossings(2);
      write_register(hit_count_address(16 * column + random_below(16)), 32'(random32()));
      quiet_until = model.crossing + 3;
      quiet = 1'b0;
    end

    // traffic with a few commands between the accepts
    accepts_on = 1'b1;
    for (int step = 0; step < 8; step++) begin
      wait_crossings(random_range(20, 160));
      case (random_below(8))
        0: commands.push_back(CMD_ECR);
        1: commands.push_back(3'(random_range(4, 7)));
        2: if (random_below(4) == 0) commands.push_back(CMD_BC0);
        3: read_register(REG_BCID, data);
        4: read_register(REG_L1ID, data);
        5: begin
          if (random_below(3) == 0) write_register(REG_LATENCY, 32'(random_range(2, 60)));
        end
        6: begin
          repeat (random_range(2, 12)) commands.push_back(CMD_L1A);
        end
        default: read_register(REG_STATUS, data);
      endcase
    end
    stop_accepts();
    drain(60_000);

    // quiet checks between phases
    if (random_below(3) == 0) begin
      quiet = 1'b1;
      wait_crossings(3);
      check_hit_counts(16);
      quiet = 1'b0;
    end
    check_counters();
    if (random_below(6) == 0) begin
      apb_reset();
      read_register(REG_CONTROL, data, 1'b1);
    end
    if (random_below(8) == 0) begin
      core_reset();
      start_crossings();
      set_run(1'b1);
    end
  end
  quiet = 1'b1;
  wait_crossings(3);
  check_hit_counts(4);
endtask

