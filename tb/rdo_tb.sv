`timescale 1ns/1ps

module rdo_tb;
  import rdo_model_pkg::*;

  // hit patterns of the crossings
  localparam int HITS_NONE = 0;
  localparam int HITS_WORKLOAD = 1;
  localparam int HITS_RANDOM = 2;
  localparam int HITS_PATTERN = 3;

  // serializer ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_CROSSING = 2;
  localparam int READY_RANDOM = 3;

  localparam real APB_HALF_NS = 25.0;
  localparam real APB_OFFSET_NS = 11.3;
  localparam real CORE_RESET_NS = 400.0;
  localparam real APB_RESET_NS = 200.0;
  localparam int SYNC_AFTER_RESET = 20;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  bit clk_stopped = 1'b0;

  // a stopped clock rests low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever #(period_ns / 2.0) clk = clk_stopped ? 1'b0 : ~clk;
  end

  initial begin
    #(APB_OFFSET_NS);
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // design ports
  logic rst_n = 1'b1;
  logic [2047:0] fe_data = '0;
  logic fcmd_sync = 1'b0;
  logic [2:0] fcmd_code = '0;
  logic [39:0] ser_data;
  logic ser_valid;
  logic ser_ready = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [rdo_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [rdo_pkg::SCAN_CHAINS-1:0] scan_out;

  rdo_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_data(fe_data),
    .fcmd_sync(fcmd_sync),
    .fcmd_code(fcmd_code),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_ready(ser_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int seed = 1;
  rdo_model model;
  longint cycle = 0;
  bit checking = 1'b0;
  int bench_errors = 0;
  real deadline_ns = 0.0;
  longint unsigned random_state = 64'h243F6A8885A308D3;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int count);
    return count <= 1 ? 0 : int'(random32() % count);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int error_count();
    if (model == null) return bench_errors;
    return bench_errors + model.errors;
  endfunction

  task automatic step(string text);
    $display("%t %s", $realtime, text);
  endtask

  // kinds of event seen at the serializer, each of which some test must give
  localparam int KIND_HITS = 0;
  localparam int KIND_NO_HITS = 1;
  localparam int KIND_TRUNCATED = 2;
  localparam int KIND_FULL = 3;
  localparam int KIND_NOT_FILLED = 4;
  localparam int KIND_BUSY = 5;
  localparam int KIND_TRAILER_WAITED = 6;
  localparam int KIND_HEADER_WAITED = 7;
  localparam int KINDS = 8;

  int kinds_seen[KINDS];
  int event_hit_words = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_HITS: return "with hits";
      KIND_NO_HITS: return "without hits";
      KIND_TRUNCATED: return "truncated";
      KIND_FULL: return "FULL";
      KIND_NOT_FILLED: return "NOT_FILLED";
      KIND_BUSY: return "BUSY";
      KIND_TRAILER_WAITED: return "trailer waited for room";
      default: return "header waited for room";
    endcase
  endfunction

  function automatic bit [KINDS-1:0] kinds_required(string name);
    bit [KINDS-1:0] kinds = '0;
    case (name)
      "workload": kinds[KIND_HITS] = 1'b1;
      "resets": kinds[KIND_NOT_FILLED] = 1'b1;
      "burst": kinds[KIND_BUSY] = 1'b1;
      "sizes": begin
        kinds[KIND_HITS] = 1'b1;
        kinds[KIND_NO_HITS] = 1'b1;
        kinds[KIND_TRUNCATED] = 1'b1;
      end
      "stalls": begin
        kinds[KIND_FULL] = 1'b1;
        kinds[KIND_TRAILER_WAITED] = 1'b1;
        kinds[KIND_HEADER_WAITED] = 1'b1;
      end
      default: ;
    endcase
    return kinds;
  endfunction

  function automatic void count_kind(logic [39:0] word);
    logic [5:0] flags = word[13:8];
    case (word[39:38])
      2'b10: event_hit_words = 0;
      2'b01: event_hit_words++;
      2'b11: begin
        if (event_hit_words > 0) kinds_seen[KIND_HITS]++;
        if (word[37:29] == 0 && !flags[FLAG_NOT_FILLED] && !flags[FLAG_BUSY]) kinds_seen[KIND_NO_HITS]++;
        if (flags[FLAG_TRUNCATED]) kinds_seen[KIND_TRUNCATED]++;
        if (flags[FLAG_FULL]) kinds_seen[KIND_FULL]++;
        if (flags[FLAG_NOT_FILLED]) kinds_seen[KIND_NOT_FILLED]++;
        if (flags[FLAG_BUSY]) kinds_seen[KIND_BUSY]++;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_kinds();
    bit [KINDS-1:0] required = kinds_required(test_name);
    string text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      text = {text, $sformatf(", %s %0d", kind_name(kind), kinds_seen[kind])};
      if (required[kind] && kinds_seen[kind] == 0)
        fail($sformatf("test %s gave no event of the kind '%s'", test_name, kind_name(kind)));
    end
    $display("events by kind%s", text.substr(1, text.len() - 1));
  endfunction

  task automatic finish_run();
    check_kinds();
    $display("FIGURE cycles %0d", cycle);
    if (model != null)
      $display("events checked %0d, complete %0d, errors %0d", model.events_checked, model.events_complete,
               error_count());
    if (error_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    wait (deadline_ns > 0.0);
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    end
  end

  // crossings and fast commands
  bit engine_on = 1'b0;
  bit stray_sync = 1'b0;
  bit idle_noise = 1'b0;
  int beat = 3;
  int cut_beats = 0;
  int cut_count = 1;
  logic [2:0] commands[$];
  pixel_words_t words;
  pixel_words_t patterns[$];
  event crossing_started;
  int hit_mode = HITS_NONE;
  int hit_density = 8;
  int noise_percent = 0;
  bit quiet = 1'b0;
  longint quiet_until = 0;
  bit bc0_on_wrap = 1'b0;
  longint last_accept_cycle = 0;

  function automatic logic [31:0] random_pixel(int column, bit edges);
    int toa = random_below(1024);
    int tot = random_below(512);
    if (edges) begin
      case (random_below(6))
        0: toa = model.toa_low[column] - 1;
        1: toa = model.toa_low[column];
        2: toa = model.toa_high[column];
        3: toa = model.toa_high[column] + 1;
        default: ;
      endcase
      case (random_below(6))
        0: tot = model.tot_low[column] - 1;
        1: tot = model.tot_low[column];
        2: tot = model.tot_high[column];
        3: tot = model.tot_high[column] + 1;
        default: ;
      endcase
      if (toa < 0 || toa > 1023) toa = random_below(1024);
      if (tot < 0 || tot > 511) tot = random_below(512);
    end
    return {1'b1, 10'(toa), 9'(tot), 10'(random32()), 2'(random32())};
  endfunction

  function automatic void make_crossing();
    words = '0;
    if (hit_mode == HITS_PATTERN) begin
      if (patterns.size() > 0) words = patterns.pop_front();
      return;
    end
    if (quiet || model.crossing < quiet_until) return;
    case (hit_mode)
      HITS_WORKLOAD: begin
        for (int column = 0; column < SENSOR_COLUMNS; column++) begin
          int first = random_below(16);
          int second = (first + 1 + random_below(15)) % 16;
          words[16 * column + first] = random_pixel(column, 0);
          words[16 * column + second] = random_pixel(column, 0);
        end
      end
      HITS_RANDOM: begin
        for (int i = 0; i < hit_density; i++) begin
          int pixel = random_below(PIXELS);
          words[pixel] = random_pixel(pixel / 16, 1);
        end
        if (noise_percent > 0) begin
          for (int p = 0; p < PIXELS; p++) begin
            int draw = random_below(100);
            if (!words[p][31] && draw < noise_percent) words[p] = {1'b0, 31'(random32())};
          end
        end
      end
      default: ;
    endcase
  endfunction

  // hits on the buses while no crossing runs, which no counter may see
  function automatic logic [2047:0] noise_bus();
    logic [2047:0] bus;
    for (int i = 0; i < 64; i++) bus[32 * i +: 32] = random32();
    return bus;
  endfunction

  function automatic logic [2047:0] beat_bus(int number);
    logic [2047:0] bus;
    for (int column = 0; column < SENSOR_COLUMNS; column++)
      for (int i = 0; i < 4; i++)
        bus[128 * column + 32 * i +: 32] = words[16 * column + 4 * number + i];
    return bus;
  endfunction

  always @(negedge clk) begin
    bit cut;
    logic [2:0] code;
    if (!engine_on) begin
      beat = 3;
      cut_beats = 0;
      cut_count = 1;
      fcmd_sync <= stray_sync;
      fcmd_code <= stray_sync ? CMD_L1A : 3'(random32());
      fe_data <= idle_noise ? noise_bus() : '0;
    end else begin
      cut = cut_beats > 0 && beat == cut_beats - 1;
      beat = cut ? 0 : (beat + 1) % 4;
      if (cut) cut_count--;
      if (cut && cut_count == 0) begin
        cut_beats = 0;
        cut_count = 1;
      end
      if (beat == 0) begin
        code = CMD_IDLE;
        if (commands.size() > 0) code = commands.pop_front();
        if (bc0_on_wrap && code == CMD_IDLE && model.started && model.bcid == BCID_COUNT - 1) code = CMD_BC0;
        if (code == CMD_L1A) last_accept_cycle = cycle + 1;
        model.start_crossing(code, cycle + 1, cut);
        make_crossing();
        model.crossing_data(words);
        fcmd_code <= code;
        -> crossing_started;
      end else begin
        fcmd_code <= 3'(random32());
      end
      fcmd_sync <= beat == 0;
      fe_data <= beat_bus(beat);
    end
  end

  // with the engine off and test_mode high, fcmd_sync low in one cycle of
  // every phase_period gives partition 1 that cycle's pulse, and the top and
  // partition 0 the others. Partitions 2 and 3 get none.
  int phase_period = 0;
  int phase_count = 0;

  always @(posedge clk) begin
    if (phase_period > 0) begin
      phase_count = (phase_count + 1) % phase_period;
      stray_sync = phase_count != 0;
    end
  end

  task automatic wait_crossings(int count);
    repeat (count) @(crossing_started);
  endtask

  task automatic wait_until_crossing(longint number);
    while (model.crossing < number) @(crossing_started);
  endtask

  task automatic send(logic [2:0] code);
    commands.push_back(code);
    while (commands.size() > 0) @(crossing_started);
  endtask

  // the accept that reads crossing number at the current latency
  task automatic trigger_crossing(longint number);
    wait_until_crossing(number + model.latency - 1);
    send(CMD_L1A);
  endtask

  task automatic send_pattern(pixel_words_t pattern, output longint number);
    int mode = hit_mode;
    hit_mode = HITS_PATTERN;
    patterns.push_back(pattern);
    while (patterns.size() > 0) @(crossing_started);
    number = model.crossing;
    hit_mode = mode;
  endtask

  function automatic void pattern_hits(output pixel_words_t pattern, input int count);
    int order[PIXELS];
    foreach (order[i]) order[i] = i;
    for (int i = PIXELS - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    pattern = '0;
    for (int i = 0; i < count && i < PIXELS; i++) pattern[order[i]] = random_pixel(order[i] / 16, 0);
  endfunction

  // serializer side
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_phase = 0;

  always @(negedge clk) begin
    ready_phase = (ready_phase + 1) % 4;
    case (ready_mode)
      READY_HIGH: ser_ready <= 1'b1;
      READY_LOW: ser_ready <= 1'b0;
      READY_CROSSING: ser_ready <= ready_phase == 0;
      default: ser_ready <= random_below(100) < ready_percent;
    endcase
  end

  // the last word in a full derandomizer, once it reaches the serializer
  longint waited_index = -1;
  logic [39:0] waited_word = '0;

  // the event that starts with the next word, up to its trailer
  logic [39:0] watched_seen[$];

  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [39:0] last_data = '0;
  longint last_transfer = -100;

  always @(posedge clk) begin
    cycle++;
    if (model != null) model.now = cycle;
    if (checking) begin
      if (!rst_n) begin
        if (ser_valid !== 1'b0 || ser_data !== '0)
          fail($sformatf("ser_valid %b ser_data %h while the core is in reset", ser_valid, ser_data));
        last_valid = 1'b0;
      end else begin
        if (ser_valid !== 1'b0 && ser_valid !== 1'b1) fail("ser_valid unknown");
        if (ser_valid !== 1'b1 && ser_data !== '0) fail($sformatf("ser_data %h while ser_valid is low", ser_data));
        if (last_valid && !last_ready && (ser_valid !== 1'b1 || ser_data !== last_data))
          fail($sformatf("word %h withdrawn or changed before its transfer (now %b %h)", last_data, ser_valid,
                         ser_data));
        if (ser_valid === 1'b1 && cycle - last_transfer <= 3)
          fail($sformatf("ser_valid high %0d cycles after a transfer", cycle - last_transfer));
        if (ser_valid === 1'b1 && ser_ready) begin
          last_transfer = cycle;
          if (model.received == waited_index) waited_word = ser_data;
          if (model.watch_index >= 0 && model.received >= model.watch_index
              && (watched_seen.size() == 0 || watched_seen[$][39:38] != 2'b11))
            watched_seen.push_back(ser_data);
          count_kind(ser_data);
          model.receive(ser_data, cycle);
        end
        last_valid = ser_valid === 1'b1;
      end
      last_ready = ser_ready;
      last_data = ser_data;
      if (error_count() >= model.error_limit) begin
        $display("stopping after %0d errors", error_count());
        finish_run();
      end
    end
  end

  // APB master
  real core_release_ns = 0.0;
  int last_transfer_cycles = 0;

  bit apb_active = 1'b0;

  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data, input bit aligned,
                              output logic [31:0] rdata, output bit error_seen, output bit completed);
    int waits = 0;
    completed = 1'b0;
    rdata = '0;
    error_seen = 1'b0;
    if (!aligned) @(negedge apb_pclk);
    if (!apb_presetn) return;
    apb_active = 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= 12'(address);
    apb_pwdata <= write ? data : 32'(random32());
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    if (!apb_presetn) return;
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        apb_active = 1'b0;
        return;
      end
      waits++;
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at %03h", address));
      if (waits > 400) begin
        fail($sformatf("APB access to %03h never completes", address));
        finish_run();
      end
    end
    if (waits == 1) fail($sformatf("APB access to %03h completed without a wait state", address));
    apb_active = 1'b0;
    last_transfer_cycles = waits + 1;
    rdata = apb_prdata;
    error_seen = apb_pslverr;
    completed = 1'b1;
    if (^rdata === 1'bx && !write) fail($sformatf("apb_prdata unknown at %03h", address));
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown");
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  always @(negedge apb_presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_active = 1'b0;
  end

  // an access near the core reset release may complete either way
  function automatic bit near_release(real start_ns);
    return core_release_ns > 0.0 && start_ns - core_release_ns < 8.0 * 2.0 * APB_HALF_NS + APB_HALF_NS;
  endfunction

  task automatic write_register(int address, logic [31:0] data, bit aligned = 1'b0);
    logic [31:0] rdata;
    bit error_seen;
    bit completed;
    real start_ns = $realtime;
    longint first = model.crossing;
    if ((address & 'hFFC) == REG_LATENCY) model.latency_announced(data, first);
    apb_transfer(1'b1, address, data, aligned, rdata, error_seen, completed);
    if (!completed) begin
      fail($sformatf("write of %08h to %03h abandoned", data, address));
      model.latency_withdrawn();
      return;
    end
    if (near_release(start_ns) && error_seen) begin
      model.latency_withdrawn();
      return;
    end
    if (!model.write_register(address, data, error_seen, first, model.crossing))
      fail($sformatf("write of %08h to %03h answered with apb_pslverr %b", data, address, error_seen));
  endtask

  bit read_normal = 1'b0;

  task automatic read_register(int address, output logic [31:0] data, input bit aligned = 1'b0);
    bit error_seen;
    bit completed;
    string expectation;
    real start_ns = $realtime;
    rdo_snapshot start_state = model.snapshot(cycle);
    rdo_snapshot end_state;
    apb_transfer(1'b0, address, 32'h0, aligned, data, error_seen, completed);
    end_state = model.snapshot(cycle);
    if (!completed) begin
      fail($sformatf("read of %03h abandoned", address));
      return;
    end
    if (model.in_reset || (near_release(start_ns) && error_seen)) begin
      if (!error_seen || data !== '0)
        fail($sformatf("read of %03h in core reset gave %08h with apb_pslverr %b", address, data, error_seen));
      return;
    end
    if (error_seen) fail($sformatf("read of %03h answered with apb_pslverr", address));
    read_normal = 1'b1;
    if (!model.read_register(address, data, start_state, end_state, expectation))
      fail($sformatf("read of %03h gave %08h, expected %s", address, data, expectation));
  endtask

  task automatic expect_register(int address, logic [31:0] value, logic [31:0] select = '1);
    logic [31:0] data;
    read_register(address, data);
    if (read_normal && (data & select) !== (value & select))
      fail($sformatf("read of %03h gave %08h, expected %08h under %08h", address, data, value, select));
  endtask

  // configuration writes with no hits around them, so that no crossing sees a half-written value
  task automatic write_config(int address, logic [31:0] data);
    quiet = 1'b1;
    write_register(address, data);
    quiet_until = model.crossing + 3;
    quiet = 1'b0;
  endtask

  // commands held while RUN changes, so that no accept meets the change
  task automatic set_run(bit value);
    logic [2:0] held[$] = commands;
    commands.delete();
    wait_crossings(1);
    write_register(REG_CONTROL, 32'(value));
    wait_crossings(2);
    commands = held;
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) read_register(counter_address(i), data);
    read_register(REG_OCCUPANCY, data);
    read_register(REG_STATUS, data);
  endtask

  task automatic check_hit_counts(int step = 1);
    logic [31:0] data;
    for (int pixel = random_below(step); pixel < PIXELS; pixel += step)
      read_register(hit_count_address(pixel), data);
  endtask

  // wait until every accept has its event, or has been lost for good
  task automatic drain(int limit = 40000);
    longint start = cycle;
    int mode = ready_mode;
    if (ready_mode == READY_LOW) ready_mode = READY_HIGH;
    forever begin
      @(posedge clk);
      if (model.idle() && cycle - last_accept_cycle > 64) break;
      if (cycle - last_transfer > 600 && cycle - last_accept_cycle > 600 && cycle - start > 600) begin
        model.resolve_tail();
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%0d accepts still without an event after %0d cycles", model.waiting_accepts(), limit));
        model.resolve_tail();
        break;
      end
    end
    ready_mode = mode;
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    engine_on = 1'b0;
    commands.delete();
    patterns.delete();
    model.core_reset();
    core_release_ns = 0.0;
  endtask

  longint release_cycle = 0;

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    model.core_release();
    core_release_ns = $realtime;
    release_cycle = cycle;
  endtask

  task automatic core_reset(real length_ns = CORE_RESET_NS);
    real start_ns = $realtime;
    core_reset_assert();
    #(length_ns);
    core_reset_release();
    if ($realtime - start_ns < CORE_RESET_NS) fail("core reset shorter than its minimum");
  endtask

  task automatic apb_reset(real length_ns = APB_RESET_NS);
    apb_presetn = 1'b0;
    #(length_ns);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // the first fcmd_sync exactly SYNC_AFTER_RESET cycles after rst_n rises, or later
  task automatic start_crossings();
    while (cycle < release_cycle + SYNC_AFTER_RESET - 1) @(posedge clk);
    engine_on = 1'b1;
    @(crossing_started);
  endtask

  // both resets fall before the first clock edge, so that they act from the start
  task automatic power_on(bit settle = 1'b1);
    #(1.0);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(200.0);
    checking = 1'b1;
    #(800.0);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_reset_release();
    if (settle) repeat (10) @(posedge apb_pclk);
  endtask

  // background accepts at random spacing
  bit accepts_on = 1'b0;
  int accept_gap_low = 10;
  int accept_gap_high = 40;

  initial begin
    forever begin
      wait (accepts_on);
      wait_crossings(random_range(accept_gap_low, accept_gap_high));
      if (accepts_on && engine_on && commands.size() == 0) commands.push_back(CMD_L1A);
    end
  end

  task automatic stop_accepts();
    accepts_on = 1'b0;
    while (commands.size() > 0) @(crossing_started);
  endtask

  // runs
  `include "rdo_tb_interface.svh"
  `include "rdo_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h243F6A8885A308D3 ^ (64'(seed) << 17) ^ 64'(test_name.len() * 977);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 64'(test_name[i]);
    if (random_state == 0) random_state = 1;
    $timeformat(-9, 1, " ns", 12);
    model = new();
    $display("run %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "registers": run_registers();
      "latency": run_latency();
      "burst": run_burst();
      "sizes": run_sizes();
      "stalls": run_stalls();
      "commands": run_commands();
      "mbist": run_mbist();
      "ecc": run_ecc();
      "pixels": run_pixels();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
