`timescale 1ns/1ps

module rdo_event_packer_tb;

  import rdo_pkg::*;

  localparam real HALF_PERIOD = 3.125;

  logic             clk;
  logic             rst_n;
  logic [8:0]       max_hits;
  logic             entry_valid;
  logic [1:0]       entry_kind;
  logic [1:0]       entry_slot;
  logic [11:0]      entry_l1id;
  logic [11:0]      entry_bcid;
  logic             entry_lost;
  logic             entry_pop;
  logic             slot_release;
  logic [1:0]       slot_release_index;
  logic [SLOTS-1:0] slot_ready;
  logic [1:0]       read_slot;
  logic [15:0]      sel_occupied;
  logic [8:0]       sel_hits;
  logic [6:0]       sel_overflow;
  logic             sel_bcid_error;
  logic [3:0]       fetch_column;
  logic [15:0]      fetch_flags;
  logic [32:0]      fetch_record;
  logic             wr_valid;
  logic [39:0]      wr_word;
  logic             wr_last;
  logic [10:0]      free_words;
  logic [8:0]       dropped_add;
  logic             idle;

  typedef struct {
    logic [1:0]  kind;
    logic [1:0]  slot;
    logic [11:0] l1id;
    logic [11:0] bcid;
    logic        lost;
  } entry_t;

  typedef struct {
    entry_t      entry;
    logic [15:0] flags [16];
    logic [28:0] data [16];
    int          hits;
    int          overflow;
    logic        bcid_error;
    int          max_hits;
    int          ready_cycle;
  } event_t;

  // event-order queue
  entry_t      queue [$];

  // event slots
  logic [15:0] slot_flags [SLOTS][16];
  logic [28:0] slot_data [SLOTS][16];
  int          slot_hits [SLOTS];
  int          slot_overflow [SLOTS];
  logic        slot_bcid_error [SLOTS];
  logic [SLOTS-1:0] slot_taken;
  logic [5:0]  fetch_stage;

  // derandomizer
  int          stored;
  int          drain_percent;

  // reference and checking
  event_t      pending [$];
  logic [39:0] words [$];
  int          word_cycle [$];
  int          free_before_header;
  int          free_history;
  int          pops_in_event;
  int          releases_in_event;
  int          release_index;
  int          dropped_in_event;
  int          cycle;
  int          errors;
  int          events_checked;
  int          event_cycles_total;
  int          event_cycles_worst;
  int          last_trailer_cycle;
  int          trailer_cycles [$];
  int          run_first;
  logic        in_event;
  logic [11:0] next_l1id;
  string       phase;
  int          flag_count [6];
  int          lowest_free;

  rdo_event_packer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .max_hits(max_hits),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_slot(entry_slot),
    .entry_l1id(entry_l1id),
    .entry_bcid(entry_bcid),
    .entry_lost(entry_lost),
    .entry_pop(entry_pop),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .sel_occupied(sel_occupied),
    .sel_hits(sel_hits),
    .sel_overflow(sel_overflow),
    .sel_bcid_error(sel_bcid_error),
    .fetch_column(fetch_column),
    .fetch_flags(fetch_flags),
    .fetch_record(fetch_record),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_last(wr_last),
    .free_words(free_words),
    .dropped_add(dropped_add),
    .idle(idle)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    #(20_000_000);
    $error("watchdog in %s: %0d queued, %0d unchecked, free_words %0d, slots taken %b ready %b, idle %0b",
           phase, queue.size(), pending.size(), free_words, slot_taken, slot_ready, idle);
    $display("BENCH FAIL");
    $finish;
  end

  // crc-8 a byte at a time, polynomial 0x07, no reflection
  function automatic logic [7:0] crc_byte(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] result;
    result = crc ^ value;
    for (int i = 0; i < 8; i++) begin
      result = result[7] ? {result[6:0], 1'b0} ^ 8'h07 : {result[6:0], 1'b0};
    end
    return result;
  endfunction

  function automatic logic [7:0] crc_word(input logic [7:0] crc, input logic [39:0] word);
    logic [7:0] result;
    result = crc;
    for (int b = 4; b >= 0; b--) begin
      result = crc_byte(result, word[8*b +: 8]);
    end
    return result;
  endfunction

  function automatic int lowest_row(input logic [15:0] bits);
    for (int r = 0; r < 16; r++) begin
      if (bits[r]) begin
        return r;
      end
    end
    return 0;
  endfunction

  // queue head, shown again after every push and pop
  task automatic show_head();
    entry_valid <= queue.size() != 0;
    entry_kind <= queue.size() != 0 ? queue[0].kind : 2'd0;
    entry_slot <= queue.size() != 0 ? queue[0].slot : 2'd0;
    entry_l1id <= queue.size() != 0 ? queue[0].l1id : 12'd0;
    entry_bcid <= queue.size() != 0 ? queue[0].bcid : 12'd0;
    entry_lost <= queue.size() != 0 ? queue[0].lost : 1'b0;
  endtask

  // slot summary and fetch
  for (genvar c = 0; c < 16; c++) begin : g_occupied
    assign sel_occupied[c] = |slot_flags[read_slot][c];
  end

  assign sel_hits = 9'(slot_hits[read_slot]);
  assign sel_overflow = 7'(slot_overflow[read_slot]);
  assign sel_bcid_error = slot_bcid_error[read_slot];

  always @(posedge clk) begin
    fetch_stage <= {read_slot, fetch_column};
    fetch_flags <= slot_flags[fetch_stage[5:4]][fetch_stage[3:0]];
    fetch_record <= {4'(lowest_row(slot_flags[fetch_stage[5:4]][fetch_stage[3:0]])),
                     slot_data[fetch_stage[5:4]][fetch_stage[3:0]]};
  end

  // derandomizer, draining at a random rate
  always @(posedge clk) begin
    int drained;
    if (!rst_n) begin
      stored <= 0;
      free_words <= 11'(DERAND_WORDS);
    end else begin
      drained = (stored > 0 && $urandom_range(99) < drain_percent) ? 1 : 0;
      if (wr_valid && free_words == '0) begin
        $error("write with free_words 0");
        errors++;
      end
      stored <= stored + int'(wr_valid) - drained;
      if (free_words < lowest_free) begin
        lowest_free = free_words;
      end
      free_words <= 11'(DERAND_WORDS - (stored + int'(wr_valid) - drained));
    end
  end

  // the packer's outputs, edge by edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    free_history <= free_words;
    if (rst_n) begin
      if (entry_pop) begin
        if (queue.size() == 0) begin
          $error("entry_pop with the queue empty");
          errors++;
        end else begin
          void'(queue.pop_front());
        end
        show_head();
        pops_in_event++;
      end
      if (slot_release) begin
        if (!slot_ready[slot_release_index]) begin
          $error("slot_release of slot %0d, which is not ready", slot_release_index);
          errors++;
        end
        slot_ready[slot_release_index] <= 1'b0;
        slot_taken[slot_release_index] <= 1'b0;
        releases_in_event++;
        release_index = slot_release_index;
      end
      if (dropped_add != '0) begin
        dropped_in_event += dropped_add;
      end
      if (wr_valid) begin
        if (wr_word[39:38] == KIND_HEADER) begin
          if (in_event) begin
            $error("header inside an event");
            errors++;
          end
          in_event = 1'b1;
          free_before_header = free_history;
          words.delete();
          word_cycle.delete();
        end
        words.push_back(wr_word);
        word_cycle.push_back(cycle);
        if (wr_last != (wr_word[39:38] == KIND_TRAILER)) begin
          $error("wr_last %0b with kind %0b", wr_last, wr_word[39:38]);
          errors++;
        end
        if (wr_last) begin
          in_event = 1'b0;
          last_trailer_cycle = cycle;
          trailer_cycles.push_back(cycle);
        end
      end
      if (in_event && idle) begin
        $error("idle during an event");
        errors++;
      end
    end
  end

  // a complete event is checked a few cycles after its trailer, once the
  // pulses that go with it are in
  always @(posedge clk) begin
    if (rst_n && words.size() != 0 && !in_event && cycle == last_trailer_cycle + 3) begin
      check_event();
    end
  end

  task automatic check_event();
    event_t      expected;
    logic [39:0] header;
    logic [39:0] trailer;
    logic [39:0] want;
    logic [5:0]  flags;
    logic [7:0]  crc;
    int          kept;
    int          need;
    int          index;
    logic        slot_event;

    if (pending.size() == 0) begin
      $error("event with no entry");
      errors++;
      words.delete();
      return;
    end
    expected = pending.pop_front();
    slot_event = expected.entry.kind == ENTRY_SLOT;
    header = words[0];
    trailer = words[words.size()-1];

    flags = '0;
    flags[FLAG_NOT_FILLED] = expected.entry.kind == ENTRY_NOT_FILLED;
    flags[FLAG_BUSY] = expected.entry.kind == ENTRY_BUSY;
    flags[FLAG_LOST] = expected.entry.lost;
    flags[FLAG_BCID_ERROR] = slot_event && expected.bcid_error;
    flags[FLAG_TRUNCATED] = slot_event && expected.hits > expected.max_hits;
    kept = !slot_event ? 0 : (expected.hits > expected.max_hits ? expected.max_hits : expected.hits);
    need = kept + DERAND_RESERVE;
    flags[FLAG_FULL] = slot_event && free_before_header < need;
    if (flags[FLAG_FULL]) begin
      kept = 0;
    end

    for (int f = 0; f < 6; f++) begin
      flag_count[f] += int'(flags[f]);
    end

    if (header != {KIND_HEADER, expected.entry.l1id, expected.entry.bcid, 8'd0, flags}) begin
      $error("event %0d header %h, expected %h", events_checked, header,
             {KIND_HEADER, expected.entry.l1id, expected.entry.bcid, 8'd0, flags});
      errors++;
    end
    if (words.size() != kept + 2) begin
      $error("event %0d has %0d words, expected %0d", events_checked, words.size(), kept + 2);
      errors++;
    end

    index = 1;
    for (int c = 0; c < 16 && index <= kept; c++) begin
      for (int r = 0; r < 16 && index <= kept; r++) begin
        if (expected.flags[c][r]) begin
          logic        recorded;
          logic [39:0] hit;
          recorded = r == lowest_row(expected.flags[c]);
          hit = {KIND_HIT, 4'(c), 4'(r), recorded, recorded ? expected.data[c] : 29'd0};
          if (index < words.size() && words[index] != hit) begin
            $error("event %0d hit %0d is %h, expected %h", events_checked, index - 1, words[index], hit);
            errors++;
          end
          if (index > 1 && index < words.size() && word_cycle[index] != word_cycle[index-1] + 1) begin
            $error("event %0d hit %0d came %0d cycles after the one before", events_checked,
                   index - 1, word_cycle[index] - word_cycle[index-1]);
            errors++;
          end
          index++;
        end
      end
    end

    // the CRC ends with the trailer's bytes above its own field
    want = {KIND_TRAILER, 9'(slot_event ? expected.hits : 0), 7'(slot_event ? expected.overflow : 0), 8'd0, flags,
            8'd0};
    crc = 8'h00;
    for (int i = 0; i < words.size() - 1; i++) begin
      crc = crc_word(crc, words[i]);
    end
    for (int b = 4; b >= 1; b--) begin
      crc = crc_byte(crc, want[8*b +: 8]);
    end
    want[7:0] = crc;
    if (trailer != want) begin
      $error("event %0d trailer %h, expected %h", events_checked, trailer, want);
      errors++;
    end

    if (pops_in_event != 1) begin
      $error("event %0d: %0d entry_pop pulses", events_checked, pops_in_event);
      errors++;
    end
    if (releases_in_event != int'(slot_event) || (slot_event && release_index != expected.entry.slot)) begin
      $error("event %0d: %0d slot_release pulses, index %0d", events_checked, releases_in_event, release_index);
      errors++;
    end
    if (dropped_in_event != (slot_event ? expected.hits - kept : 0)) begin
      $error("event %0d: dropped %0d, expected %0d", events_checked, dropped_in_event,
             slot_event ? expected.hits - kept : 0);
      errors++;
    end

    if (slot_event) begin
      int length;
      length = last_trailer_cycle - expected.ready_cycle + 1;
      event_cycles_total += length;
      if (length > event_cycles_worst) begin
        event_cycles_worst = length;
      end
    end

    pops_in_event = 0;
    releases_in_event = 0;
    dropped_in_event = 0;
    words.delete();
    word_cycle.delete();
    events_checked++;
  endtask

  // fill a slot, or not, and queue the entry
  task automatic add_event(input logic [1:0] kind, input int hits_wanted, input bit spread, input int ready_delay);
    event_t expected;
    int     slot;
    while (queue.size() >= QUEUE_DEPTH) begin
      @(negedge clk);
    end
    expected.entry.kind = kind;
    expected.entry.l1id = next_l1id;
    expected.entry.bcid = 12'($urandom_range(3563));
    expected.entry.lost = $urandom_range(5) == 0;
    expected.entry.slot = 2'($urandom());
    expected.bcid_error = $urandom_range(4) == 0;
    expected.max_hits = max_hits;
    next_l1id++;
    for (int c = 0; c < 16; c++) begin
      expected.flags[c] = '0;
      expected.data[c] = 29'($urandom());
    end
    if (kind == ENTRY_SLOT) begin
      while (&slot_taken) begin
        @(negedge clk);
      end
      slot = 0;
      while (slot_taken[slot]) begin
        slot++;
      end
      expected.entry.slot = 2'(slot);
      if (spread) begin
        for (int n = 0; n < hits_wanted; n++) begin
          expected.flags[n % 16][(n / 16 + 5 * (n % 16)) % 16] = 1'b1;
        end
      end else begin
        for (int n = 0; n < hits_wanted; n++) begin
          int c;
          int r;
          do begin
            c = $urandom_range(15);
            r = $urandom_range(15);
          end while (expected.flags[c][r]);
          expected.flags[c][r] = 1'b1;
        end
      end
    end
    expected.hits = 0;
    expected.overflow = 0;
    for (int c = 0; c < 16; c++) begin
      int count;
      count = $countones(expected.flags[c]);
      expected.hits += count;
      expected.overflow += count == 0 ? 0 : (count - 1 > 7 ? 7 : count - 1);
    end

    @(negedge clk);
    if (kind == ENTRY_SLOT) begin
      slot_taken[slot] = 1'b1;
      slot_flags[slot] = expected.flags;
      slot_data[slot] = expected.data;
      slot_hits[slot] = expected.hits;
      slot_overflow[slot] = expected.overflow;
      slot_bcid_error[slot] = expected.bcid_error;
    end
    queue.push_back(expected.entry);
    show_head();
    if (kind == ENTRY_SLOT) begin
      fork
        begin
          int s;
          s = slot;
          repeat (ready_delay) @(negedge clk);
          slot_ready[s] = 1'b1;
        end
      join_none
    end
    expected.ready_cycle = cycle + ready_delay;
    pending.push_back(expected);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((queue.size() != 0 || pending.size() != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (queue.size() != 0 || pending.size() != 0 || !idle) begin
      $error("events not finished: %0d queued, %0d unchecked", queue.size(), pending.size());
      errors++;
    end
    repeat (5) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    max_hits = 9'd256;
    drain_percent = 100;
    slot_ready = '0;
    slot_taken = '0;
    show_head();
    next_l1id = 12'd0;
    pops_in_event = 0;
    releases_in_event = 0;
    dropped_in_event = 0;
    events_checked = 0;
    event_cycles_total = 0;
    event_cycles_worst = 0;
    in_event = 1'b0;
    last_trailer_cycle = -10;
    lowest_free = DERAND_WORDS;
    for (int f = 0; f < 6; f++) begin
      flag_count[f] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < 16; c++) begin
        slot_flags[s][c] = '0;
        slot_data[s][c] = '0;
      end
      slot_hits[s] = 0;
      slot_overflow[s] = 0;
      slot_bcid_error[s] = 1'b0;
    end

    if (crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(8'h00,
        "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != 8'hF4) begin
      $error("reference crc-8 of 123456789 is not f4");
      errors++;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if ($isunknown({entry_pop, slot_release, slot_release_index, read_slot, fetch_column,
                    wr_valid, wr_word, wr_last, dropped_add, idle})) begin
      $error("unknown output after reset");
      errors++;
    end
    if (!idle || wr_valid || entry_pop || slot_release || dropped_add != '0) begin
      $error("outputs after reset");
      errors++;
    end

    // one event of 32 hits over 16 columns
    phase = "single event";
    add_event(ENTRY_SLOT, 32, 1, 0);
    wait_idle(1000);
    $display("32 hits over 16 columns: %0d cycles from slot ready to trailer", event_cycles_worst);

    // a run of such events back to back
    phase = "back to back";
    event_cycles_total = 0;
    event_cycles_worst = 0;
    run_first = trailer_cycles.size();
    for (int n = 0; n < 16; n++) begin
      add_event(ENTRY_SLOT, 32, 1, 0);
    end
    wait_idle(4000);
    $display("16 events of 32 hits back to back: trailers %0d cycles apart on average",
             (trailer_cycles[trailer_cycles.size()-1] - trailer_cycles[run_first]) / 15);

    // slots without hits, busy and not-filled entries
    phase = "empty events";
    add_event(ENTRY_SLOT, 0, 0, 3);
    add_event(ENTRY_BUSY, 0, 0, 0);
    add_event(ENTRY_NOT_FILLED, 0, 0, 0);
    add_event(ENTRY_SLOT, 256, 0, 1);
    add_event(ENTRY_BUSY, 0, 0, 0);
    wait_idle(2000);

    // truncation
    phase = "truncation";
    for (int limit = 0; limit < 6; limit++) begin
      max_hits = 9'(limit);
      add_event(ENTRY_SLOT, 4, 0, 0);
      wait_idle(1000);
    end
    max_hits = 9'd40;
    add_event(ENTRY_SLOT, 200, 0, 0);
    wait_idle(1000);
    max_hits = 9'd256;

    // room: the derandomizer stops draining and fills up
    phase = "room";
    // until it has no word left, and the packer waits
    drain_percent = 0;
    for (int n = 0; n < 200 && free_words != '0; n++) begin
      while (queue.size() >= QUEUE_DEPTH && free_words != '0) begin
        @(negedge clk);
      end
      if (free_words != '0) begin
        add_event(n % 5 == 4 || &slot_taken ? ENTRY_BUSY : ENTRY_SLOT, $urandom_range(60), 0, $urandom_range(4));
      end
    end
    repeat (500) @(posedge clk);
    if (free_words != '0 || queue.size() == 0) begin
      $error("no wait for room: free_words %0d, %0d entries queued", free_words, queue.size());
      errors++;
    end
    drain_percent = 30;
    wait_idle(100000);

    // random events, limits and drain
    phase = "random";
    for (int n = 0; n < 400; n++) begin
      logic [1:0] kind;
      if (n % 50 == 0) begin
        wait_idle(100000);
        max_hits = $urandom_range(3) == 0 ? 9'($urandom_range(40)) : 9'd256;
        drain_percent = 5 + $urandom_range(95);
      end
      kind = $urandom_range(9) < 7 ? ENTRY_SLOT : ($urandom_range(1) == 0 ? ENTRY_BUSY : ENTRY_NOT_FILLED);
      add_event(kind, $urandom_range(3) == 0 ? $urandom_range(256) : $urandom_range(40), 0, $urandom_range(12));
      repeat ($urandom_range(30)) @(negedge clk);
    end
    drain_percent = 100;
    wait_idle(200000);

    $display("%0d events checked: %0d not filled, %0d busy, %0d lost, %0d bcid error, %0d truncated, %0d full",
             events_checked, flag_count[FLAG_NOT_FILLED], flag_count[FLAG_BUSY], flag_count[FLAG_LOST],
             flag_count[FLAG_BCID_ERROR], flag_count[FLAG_TRUNCATED], flag_count[FLAG_FULL]);
    $display("lowest free_words seen: %0d", lowest_free);
    for (int f = 0; f < 6; f++) begin
      if (flag_count[f] == 0) begin
        $error("no event with flag %0d", f);
        errors++;
      end
    end
    if (lowest_free != 0) begin
      $error("the derandomizer never filled up");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
