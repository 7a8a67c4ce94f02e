`timescale 1ns/1ps

module rdo_derandomizer_tb;

  localparam real HALF_PERIOD = 3.125;

  logic          clk;
  logic          rst_n;
  logic          wr_valid;
  logic [39:0]   wr_word;
  logic          wr_last;
  logic [10:0]   free_words;
  logic [39:0]   ser_data;
  logic          ser_valid;
  logic          ser_ready;
  logic          clear;
  logic [47:0]   ecc_inject_mask;
  logic          ecc_inject_taken;
  logic [10:0]   occupancy;
  logic          empty;
  logic          ecc_corrected_inc;
  logic          ecc_failed_inc;
  logic          event_out_inc;
  logic          bist_en;
  logic          bist_men;
  logic          bist_wen;
  logic          bist_ren;
  logic [7:0]    bist_addr;
  logic [47:0]   bist_din;
  logic [191:0]  bist_dout;

  typedef struct {
    logic [39:0] word;
    logic        last;
    logic [47:0] mask;
  } entry_t;

  entry_t        expected [$];
  int            cycle;
  int            errors;
  int            write_percent;
  int            ready_percent;
  int            words_written;
  int            words_read;
  int            corrected_expected;
  int            failed_expected;
  int            corrected_seen;
  int            failed_seen;
  int            events_expected;
  int            events_seen;
  int            taken_seen;
  int            last_transfer;
  int            shortest_gap;
  int            interval_count [int];
  int            model_occupancy;
  logic          transfer_before;
  logic [39:0]   held_data;
  logic          held;

  rdo_derandomizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_last(wr_last),
    .free_words(free_words),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_ready(ser_ready),
    .clear(clear),
    .ecc_inject_mask(ecc_inject_mask),
    .ecc_inject_taken(ecc_inject_taken),
    .occupancy(occupancy),
    .empty(empty),
    .ecc_corrected_inc(ecc_corrected_inc),
    .ecc_failed_inc(ecc_failed_inc),
    .event_out_inc(event_out_inc),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    #(5_000_000);
    $error("watchdog: %0d words expected, free_words %0d, occupancy %0d", expected.size(), free_words, occupancy);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic int bit_count(input logic [47:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 48; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // writer, in the way of the packer: no write while free_words is 0
  always @(negedge clk) begin
    if (rst_n && !clear && !bist_en && free_words != '0 && $urandom_range(99) < write_percent) begin
      wr_valid <= 1'b1;
      wr_word <= {$urandom(), 8'($urandom())};
      wr_last <= $urandom_range(7) == 0;
    end else begin
      wr_valid <= 1'b0;
      wr_word <= '0;
      wr_last <= 1'b0;
    end
    ser_ready <= $urandom_range(99) < ready_percent;
  end

  // everything seen at a rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clear) begin
      held <= 1'b0;
    end
    if (rst_n && !clear) begin
      if (occupancy != 11'(model_occupancy)) begin
        $error("occupancy %0d, model %0d", occupancy, model_occupancy);
        errors++;
      end
      if (empty != (occupancy == '0)) begin
        $error("empty %0b with occupancy %0d", empty, occupancy);
        errors++;
      end

      if (wr_valid) begin
        expected.push_back('{word: wr_word, last: wr_last, mask: ecc_inject_taken ? ecc_inject_mask : 48'd0});
        words_written++;
        model_occupancy++;
        if (ecc_inject_taken) begin
          if (bit_count(ecc_inject_mask) == 1) begin
            corrected_expected++;
          end else begin
            failed_expected++;
          end
        end
      end
      if (ecc_inject_taken) begin
        taken_seen++;
        ecc_inject_mask <= '0;
        if (!wr_valid) begin
          $error("ecc_inject_taken without a write");
          errors++;
        end
      end else if (wr_valid && ecc_inject_mask != '0) begin
        $error("write with an injection pending and no ecc_inject_taken");
        errors++;
      end

      if (!ser_valid && ser_data != '0) begin
        $error("ser_data %h while ser_valid is low", ser_data);
        errors++;
      end
      if (held && ser_valid && ser_data != held_data) begin
        $error("ser_data changed from %h to %h before the transfer", held_data, ser_data);
        errors++;
      end
      held <= ser_valid && !ser_ready;
      held_data <= ser_data;
      if (held && !ser_valid) begin
        $error("ser_valid fell before the transfer");
        errors++;
      end

      if (ser_valid && ser_ready) begin
        check_word(ser_data);
        if (last_transfer >= 0) begin
          if (cycle - last_transfer < shortest_gap) begin
            shortest_gap = cycle - last_transfer;
          end
          if (interval_count.exists(cycle - last_transfer)) begin
            interval_count[cycle - last_transfer]++;
          end else begin
            interval_count[cycle - last_transfer] = 1;
          end
        end
        last_transfer <= cycle;
      end
      if (transfer_before) begin
        model_occupancy--;
      end
      transfer_before <= ser_valid && ser_ready;

      corrected_seen += int'(ecc_corrected_inc);
      failed_seen += int'(ecc_failed_inc);
      events_seen += int'(event_out_inc);
    end
  end

  task automatic check_word(input logic [39:0] data);
    entry_t      head;
    logic [40:0] want;
    if (expected.size() == 0) begin
      $error("word %h with nothing written", data);
      errors++;
      return;
    end
    head = expected.pop_front();
    want = {head.last, head.word};
    if (bit_count(head.mask) >= 2) begin
      want = want ^ head.mask[40:0];
    end
    if (data != want[39:0]) begin
      $error("word %0d is %h, expected %h (injected %h)", words_read, data, want[39:0], head.mask);
      errors++;
    end
    if (want[40]) begin
      events_expected++;
    end
    words_read++;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0 || !empty) begin
      $error("not drained: %0d words left, occupancy %0d", expected.size(), occupancy);
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic inject(input logic [47:0] mask);
    @(negedge clk);
    ecc_inject_mask = mask;
    while (ecc_inject_mask != '0) begin
      @(negedge clk);
    end
  endtask

  task automatic bist_access(input logic write, input logic [7:0] address, input logic [47:0] value);
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = value;
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  function automatic logic [47:0] bist_pattern(input int bank_address);
    return {bank_address[7:0], 8'hA5, ~bank_address[7:0], 8'h3C, bank_address[7:0], 8'h96};
  endfunction

  initial begin
    int burst;
    int accepted;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    clear = 1'b0;
    ecc_inject_mask = '0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    write_percent = 0;
    ready_percent = 100;
    words_written = 0;
    words_read = 0;
    corrected_expected = 0;
    failed_expected = 0;
    corrected_seen = 0;
    failed_seen = 0;
    events_expected = 0;
    events_seen = 0;
    taken_seen = 0;
    last_transfer = -1;
    shortest_gap = 1000;
    model_occupancy = 0;
    transfer_before = 1'b0;
    held = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if ($isunknown({free_words, ser_data, ser_valid, ecc_inject_taken, occupancy, empty,
                    ecc_corrected_inc, ecc_failed_inc, event_out_inc})) begin
      $error("unknown output after reset");
      errors++;
    end
    if (free_words != 11'd1024 || !empty || ser_valid) begin
      $error("after reset: free_words %0d, empty %0b, ser_valid %0b", free_words, empty, ser_valid);
      errors++;
    end

    // pacing with the serializer always ready: one word a crossing
    write_percent = 100;
    repeat (120) @(posedge clk);
    write_percent = 0;
    wait_drained(4000);
    $display("pacing: shortest interval between transfers %0d cycles, %0d of %0d intervals at 4",
             shortest_gap, interval_count.exists(4) ? interval_count[4] : 0, words_read - 1);
    if (shortest_gap != 4 || interval_count[4] != words_read - 1) begin
      $error("transfers not one a crossing");
      errors++;
    end

    // fill with the serializer stopped
    ready_percent = 0;
    write_percent = 100;
    while (free_words != '0) begin
      @(posedge clk);
    end
    @(negedge clk);
    write_percent = 0;
    repeat (20) @(posedge clk);
    accepted = expected.size();
    $display("fill: %0d words accepted with the serializer stopped, free_words %0d, occupancy %0d",
             accepted, free_words, occupancy);
    if (free_words != '0 || accepted < 1024 || accepted > 1028) begin
      $error("fill ended at %0d words with free_words %0d", accepted, free_words);
      errors++;
    end
    ready_percent = 100;
    wait_drained(6000);
    if (free_words != 11'd1024) begin
      $error("free_words %0d after the drain", free_words);
      errors++;
    end

    // every single-bit injection is corrected, pairs are detected
    write_percent = 30;
    ready_percent = 70;
    for (int i = 0; i < 48; i++) begin
      inject(48'd1 << i);
    end
    for (int n = 0; n < 48; n++) begin
      int a;
      int b;
      a = $urandom_range(47);
      b = (a + 1 + $urandom_range(46)) % 48;
      inject((48'd1 << a) | (48'd1 << b));
    end
    write_percent = 0;
    ready_percent = 100;
    wait_drained(20000);

    // random traffic
    for (int phase = 0; phase < 20; phase++) begin
      write_percent = 5 + $urandom_range(95);
      ready_percent = 5 + $urandom_range(95);
      burst = 200 + $urandom_range(800);
      repeat (burst) @(posedge clk);
      if ($urandom_range(3) == 0) begin
        inject(48'd1 << $urandom_range(47));
      end
    end
    write_percent = 0;
    ready_percent = 100;
    wait_drained(20000);

    // memory test through the bist ports, then the clear that ends it
    @(negedge clk);
    bist_en = 1'b1;
    for (int a = 0; a < 16; a++) begin
      bist_access(1'b1, 8'(a), bist_pattern(a));
    end
    for (int a = 0; a < 16; a++) begin
      bist_access(1'b0, 8'(a), '0);
      @(posedge clk);
      @(posedge clk);
      #1;
      for (int b = 0; b < 4; b++) begin
        if (bist_dout[48*b +: 48] != bist_pattern(a)) begin
          $error("bist read of bank %0d row %0d: %h", b, a, bist_dout[48*b +: 48]);
          errors++;
        end
      end
    end
    @(negedge clk);
    bist_en = 1'b0;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    write_percent = 60;
    ready_percent = 60;
    repeat (1000) @(posedge clk);
    write_percent = 0;
    ready_percent = 100;
    wait_drained(20000);

    // clear with words waiting empties the queue
    write_percent = 100;
    ready_percent = 0;
    repeat (60) @(posedge clk);
    @(negedge clk);
    write_percent = 0;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    expected.delete();
    model_occupancy = 0;
    @(posedge clk);
    if (free_words != 11'd1024 || !empty || ser_valid) begin
      $error("after clear: free_words %0d, empty %0b, ser_valid %0b", free_words, empty, ser_valid);
      errors++;
    end
    ready_percent = 100;
    repeat (50) @(posedge clk);
    if (ser_valid) begin
      $error("a word left after the clear");
      errors++;
    end
    write_percent = 50;
    repeat (400) @(posedge clk);
    write_percent = 0;
    wait_drained(20000);

    $display("%0d words written, %0d read, %0d events, %0d corrected, %0d failed",
             words_written, words_read, events_seen, corrected_seen, failed_seen);
    if (corrected_seen != corrected_expected || failed_seen != failed_expected) begin
      $error("corrected %0d of %0d, failed %0d of %0d", corrected_seen, corrected_expected,
             failed_seen, failed_expected);
      errors++;
    end
    if (taken_seen != corrected_expected + failed_expected) begin
      $error("ecc_inject_taken %0d times", taken_seen);
      errors++;
    end
    if (events_seen != events_expected) begin
      $error("event_out_inc %0d times, %0d end-of-event words left", events_seen, events_expected);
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
