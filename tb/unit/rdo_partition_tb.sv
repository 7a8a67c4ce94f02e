`timescale 1ns / 1ps

module rdo_partition_tb;
  import rdo_pkg::*;

  localparam int PIXELS = 16;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int MBIST_CYCLES = 2822;
  localparam int RESET_CYCLES = 70;

  logic                     clk;
  logic                     rst_n;
  logic [128*COLUMNS-1:0]   fe_data;
  logic [1:0]               lb_beat;
  logic [7:0]               lb_wrow;
  logic [11:0]              lb_bcid;
  logic                     lb_rd;
  logic [7:0]               lb_rrow;
  logic [64*COLUMNS-1:0]    lb_rdata;
  logic                     cfg_sel;
  logic                     cfg_write;
  logic [7:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [31:0]              cfg_rdata;
  logic                     mbist_start;
  logic                     mbist_done;
  logic [COLUMNS-1:0]       mbist_fail;
  logic                     test_mode;
  logic                     scan_en;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  rdo_partition dut (.*);

  // configuration and counters as the bench expects them
  logic [15:0] mask_model [COLUMNS];
  logic [9:0]  toa_low_model [COLUMNS];
  logic [9:0]  toa_high_model [COLUMNS];
  logic [8:0]  tot_low_model [COLUMNS];
  logic [8:0]  tot_high_model [COLUMNS];
  int unsigned count_model [COLUMNS][PIXELS];

  // latency buffer contents; rows written while MBIST may hold writes off
  // are not checked, nor lb_rdata
  logic [63:0] memory_model [COLUMNS][256];
  bit          memory_known [256];

  // next crossing, set by the test sequence
  logic [31:0] pixel_word [COLUMNS][PIXELS];
  bit          read_next;
  int          read_next_row;
  bit          cut_next;
  int          gap_next;
  bit          bist_window;

  // crossing stream
  bit          stream_on;
  bit          stream_idle;
  int          write_pointer;
  int          bcid_counter;
  int          crossings;
  event        crossing_begin;

  int          errors;
  int          reads_checked;
  int          cycles;
  real         period_ns;
  logic [31:0] last_cfg_rdata;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  function automatic bit accepted(input int c, input int r, input logic [31:0] word);
    logic [9:0] toa;
    logic [8:0] tot;
    toa = word[30:21];
    tot = word[20:12];
    return word[31] && !mask_model[c][r]
           && toa >= toa_low_model[c] && toa <= toa_high_model[c]
           && tot >= tot_low_model[c] && tot <= tot_high_model[c];
  endfunction

  function automatic logic [63:0] model_row(input int c, input logic [31:0] words [PIXELS],
                                            input int bcid);
    logic [15:0] flags;
    logic [3:0]  first_row;
    logic [28:0] record;
    int          hits;
    flags = '0;
    first_row = '0;
    record = '0;
    hits = 0;
    for (int r = 0; r < PIXELS; r++) begin
      if (accepted(c, r, words[r])) begin
        if (hits == 0) begin
          first_row = 4'(r);
          record = words[r][30:2];
        end
        flags[r] = 1'b1;
        hits++;
      end
    end
    return {flags, first_row, record, 3'(hits == 0 ? 0 : (hits > 8 ? 7 : hits - 1)), 12'(bcid)};
  endfunction

  // crossings back to back, as the top sends them: beat b of the front-end
  // words with lb_beat = b, the row and BCID of the previous crossing, and
  // a read in beat 2. A read lands at the edge that registers beat 1 of
  // the next crossing. A crossing can be cut short after two beats; the top
  // then sends the next one's beat 0 with the old count (2). A crossing can
  // also be followed by cycles without fcmd_sync, in which the top holds
  // lb_beat at 0 and the row and BCID of that crossing. The front end
  // carries hits in them, with TOA and TOT inside every window that the
  // test sets, and no row or counter may take those.
  initial begin : stream
    logic [31:0] words [COLUMNS][PIXELS];
    logic [63:0] pending_row [COLUMNS];
    int          previous_row;
    int          previous_bcid;
    bit          previous_valid;
    bit          read_now;
    int          read_row;
    bit          read_outstanding;
    int          read_outstanding_row;
    logic [63:0] read_expected [COLUMNS];
    bit          read_known;
    logic [64*COLUMNS-1:0] held_rdata;
    int          beats;
    int          gap;
    bit          previous_cut;
    previous_valid = 1'b0;
    previous_row = 0;
    previous_bcid = 0;
    read_outstanding = 1'b0;
    read_outstanding_row = 0;
    held_rdata = '0;
    beats = 4;
    previous_cut = 1'b0;
    words = pixel_word;
    read_now = 1'b0;
    read_row = 0;
    forever begin
      // after a pause the stream starts over, as after a core reset
      if (!stream_on) begin
        stream_idle = 1'b1;
        wait (stream_on);
        stream_idle = 1'b0;
        previous_valid = 1'b0;
        previous_cut = 1'b0;
        read_outstanding = 1'b0;
        beats = 4;
      end
      for (int b = 0; b < beats; b++) begin
        @(negedge clk);
        if (b == 0) begin
          words = pixel_word;
          read_now = read_next;
          read_row = read_next_row;
          read_next = 1'b0;
          beats = cut_next ? 2 : 4;
          cut_next = 1'b0;
          gap = gap_next;
          gap_next = 0;
          -> crossing_begin;
        end
        // lb_rdata changes only at the edge that registers beat 1
        if (!bist_window && crossings > 0 && (b == 1 || (b == 2 && !read_outstanding))) begin
          check(lb_rdata === held_rdata, $sformatf("lb_rdata changed in beat %0d", b));
        end
        if (read_outstanding && b == 2 && !bist_window && read_known) begin
          for (int c = 0; c < COLUMNS; c++) begin
            check(lb_rdata[64*c +: 64] === read_expected[c],
                  $sformatf("row %0d column %0d read 0x%016h, expected 0x%016h",
                            read_outstanding_row, c, lb_rdata[64*c +: 64], read_expected[c]));
          end
          reads_checked++;
        end
        if (b == 2) begin
          read_outstanding = 1'b0;
          held_rdata = lb_rdata;
        end
        lb_beat = b == 0 && previous_cut ? 2'd2 : 2'(b);
        lb_wrow = 8'(previous_row);
        lb_bcid = 12'(previous_bcid);
        lb_rd = read_now && b == 2;
        lb_rrow = b == 2 ? 8'(read_row) : 8'($urandom);
        for (int c = 0; c < COLUMNS; c++) begin
          for (int i = 0; i < 4; i++) begin
            fe_data[128*c + 32*i +: 32] = words[c][4*b + i];
          end
        end
        if (b == 1) begin
          if (!previous_valid || bist_window || previous_cut) begin
            memory_known[previous_row] = 1'b0;
          end else begin
            for (int c = 0; c < COLUMNS; c++) begin
              memory_model[c][previous_row] = pending_row[c];
            end
            memory_known[previous_row] = 1'b1;
          end
        end
      end
      // the read has landed, and the next crossing may write the same row
      if (read_now) begin
        read_outstanding = 1'b1;
        read_outstanding_row = read_row;
        read_known = memory_known[read_row];
        for (int c = 0; c < COLUMNS; c++) begin
          read_expected[c] = memory_model[c][read_row];
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < 4 * beats; r++) begin
          if (accepted(c, r, words[c][r]) && count_model[c][r] != 16'hFFFF) begin
            count_model[c][r]++;
          end
        end
        pending_row[c] = model_row(c, words[c], bcid_counter);
      end
      previous_row = write_pointer;
      previous_bcid = bcid_counter;
      previous_valid = 1'b1;
      previous_cut = beats < 4;
      write_pointer = (write_pointer + 1) % 256;
      bcid_counter = (bcid_counter + 1) % (BCID_LAST + 1);
      crossings++;

      // cycles of no crossing
      for (int g = 0; g < gap; g++) begin
        @(negedge clk);
        lb_beat = 2'd0;
        lb_wrow = 8'(previous_row);
        lb_bcid = 12'(previous_bcid);
        lb_rd = 1'b0;
        lb_rrow = 8'($urandom);
        for (int w = 0; w < 4 * COLUMNS; w++) begin
          fe_data[32*w +: 32] = {1'b1, 10'(200 + $urandom % 501), 9'(100 + $urandom % 301), 12'($urandom)};
        end
      end
    end
  end

  task automatic next_crossing();
    @(crossing_begin);
  endtask

  task automatic random_pixels(input int percent);
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < PIXELS; r++) begin
        pixel_word[c][r] = $urandom;
        pixel_word[c][r][31] = ($urandom % 100) < percent;
      end
    end
  endtask

  task automatic quiet_pixels();
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < PIXELS; r++) begin
        pixel_word[c][r] = $urandom & 32'h7FFF_FFFF;
      end
    end
  endtask

  // register bus
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    cfg_wdata = $urandom;
    @(negedge clk);
    cfg_sel = 1'b0;
    cfg_write = ($urandom % 2) == 1;
    cfg_addr = $urandom;
    // registered at edge n, valid from edge n + 2 and held to the next read
    @(negedge clk);
    check(cfg_rdata === last_cfg_rdata, $sformatf("cfg_rdata early for 0x%02h", addr));
    @(negedge clk);
    data = cfg_rdata;
    repeat (2) @(negedge clk);
    check(cfg_rdata === data, $sformatf("cfg_rdata not held after the read of 0x%02h", addr));
    last_cfg_rdata = data;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    check(data === expected,
          $sformatf("register 0x%02h read 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic check_counters();
    quiet_pixels();
    repeat (3) next_crossing();
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < PIXELS; r++) begin
        reg_expect(8'h40 + 8'(16 * c + r), count_model[c][r]);
      end
    end
  endtask

  task automatic read_row(input int row);
    next_crossing();
    read_next = 1'b1;
    read_next_row = row;
  endtask

  // counter write during a crossing whose only hit is pixel 9 of column 2:
  // a write given with beat 3 lands at the edge at which that hit counts
  task automatic counter_race(input int beat_offset, input logic [15:0] value,
                              output logic [31:0] result);
    quiet_pixels();
    pixel_word[2][9] = {1'b1, 10'd300, 9'd10, 10'd10, 2'b00};
    next_crossing();
    quiet_pixels();
    repeat (beat_offset) @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h40 + 8'd41;
    cfg_wdata = {16'hDEAD, value};
    @(negedge clk);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    repeat (3) next_crossing();
    reg_read(8'h40 + 8'd41, result);
  endtask

  // mbist_done rises exactly MBIST_CYCLES edges after the edge that
  // registers mbist_start, and stays low from the edge after it
  task automatic run_mbist();
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    for (int k = 1; k <= MBIST_CYCLES; k++) begin
      @(negedge clk);
      if (k < MBIST_CYCLES) begin
        check(mbist_done === 1'b0, $sformatf("mbist_done high %0d cycles after the start", k));
      end else begin
        check(mbist_done === 1'b1, $sformatf("mbist_done low %0d cycles after the start", k));
      end
      check(mbist_fail === '0, $sformatf("mbist_fail 0x%0h %0d cycles after the start", mbist_fail, k));
    end
  endtask

  // core reset with the stream paused, then a rest at beat 0 in which
  // lb_wrow names rows that must keep their contents
  task automatic core_reset(input int first_row, input int second_row);
    stream_on = 1'b0;
    wait (stream_idle);
    @(negedge clk);
    rst_n = 1'b0;
    lb_beat = 2'd0;
    lb_rd = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < 12; k++) begin
      lb_wrow = 8'(k < 6 ? first_row : second_row);
      lb_bcid = 12'($urandom);
      lb_rrow = 8'($urandom);
      for (int w = 0; w < 4 * COLUMNS; w++) begin
        fe_data[32*w +: 32] = $urandom | 32'h8000_0000;
      end
      @(negedge clk);
    end

    // model back to reset values
    for (int c = 0; c < COLUMNS; c++) begin
      mask_model[c] = '0;
      toa_low_model[c] = 10'd0;
      toa_high_model[c] = 10'd1023;
      tot_low_model[c] = 9'd0;
      tot_high_model[c] = 9'd511;
      for (int r = 0; r < PIXELS; r++) begin
        count_model[c][r] = 0;
      end
    end
    last_cfg_rdata = '0;
    check(cfg_rdata === '0, "cfg_rdata after the core reset");
    check(mbist_done === 1'b0 && mbist_fail === '0, "MBIST outputs after the core reset");
    write_pointer = 0;
    bcid_counter = 0;
  endtask

  int          gap_lengths [5] = '{1, 2, 3, 4, 8};
  int          gap_rows [$];
  int          restart_row;
  int          kept_row;
  int          other_row;
  logic [31:0] data;
  int          seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    reads_checked = 0;
    cycles = 0;
    crossings = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fe_data = '0;
    lb_beat = '0;
    lb_wrow = '0;
    lb_bcid = '0;
    lb_rd = 1'b0;
    lb_rrow = '0;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    mbist_start = 1'b0;
    last_cfg_rdata = '0;
    stream_on = 1'b0;
    write_pointer = 0;
    bcid_counter = 0;
    read_next = 1'b0;
    read_next_row = 0;
    cut_next = 1'b0;
    gap_next = 0;
    bist_window = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      mask_model[c] = '0;
      toa_low_model[c] = 10'd0;
      toa_high_model[c] = 10'd1023;
      tot_low_model[c] = 9'd0;
      tot_high_model[c] = 9'd511;
      for (int r = 0; r < PIXELS; r++) begin
        pixel_word[c][r] = '0;
        count_model[c][r] = 0;
      end
    end
    for (int r = 0; r < 256; r++) begin
      memory_known[r] = 1'b0;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // hits before the first crossing are not counted
    fe_data = {COLUMNS{128'hFFFF_FFFC_FFFF_FFFC_FFFF_FFFC_FFFF_FFFC}};
    repeat (4) @(negedge clk);

    check(mbist_done === 1'b0 && mbist_fail === '0, "MBIST outputs after reset");
    check(cfg_rdata === '0, "cfg_rdata after reset");
    check(scan_out === '0, "scan_out tied low");

    // reset values and unmapped words
    for (int c = 0; c < COLUMNS; c++) begin
      reg_expect(8'h00 + 8'(c), 32'h0);
      reg_expect(8'h04 + 8'(c), 32'h03FF_0000);
      reg_expect(8'h08 + 8'(c), 32'h01FF_0000);
    end
    reg_expect(8'h40, 32'h0);
    reg_expect(8'h7F, 32'h0);
    reg_write(8'h0C, 32'hFFFF_FFFF);
    reg_expect(8'h0C, 32'h0);
    reg_expect(8'h3F, 32'h0);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_expect(8'h80, 32'h0);
    reg_expect(8'h00, 32'h0);

    // column 1 masks pixels, column 2 has a TOA window, column 3 a TOT window
    mask_model[1] = 16'hA5C3;
    reg_write(8'h01, {16'hFFFF, mask_model[1]});
    toa_low_model[2] = 10'd200;
    toa_high_model[2] = 10'd700;
    reg_write(8'h06, {6'h3F, toa_high_model[2], 6'h3F, toa_low_model[2]});
    tot_low_model[3] = 9'd100;
    tot_high_model[3] = 9'd400;
    reg_write(8'h0B, {7'h7F, tot_high_model[3], 7'h7F, tot_low_model[3]});
    reg_expect(8'h01, {16'h0, mask_model[1]});
    reg_expect(8'h06, {6'h0, toa_high_model[2], 6'h0, toa_low_model[2]});
    reg_expect(8'h0B, {7'h0, tot_high_model[3], 7'h0, tot_low_model[3]});

    // crossings with random hits: none, all, and some
    for (int r = 0; r < 4; r++) begin
      reg_expect(8'h40 + 8'(r), 32'h0);
    end
    stream_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      random_pixels(k == 3 ? 0 : (k == 5 ? 100 : 40));
      next_crossing();
    end

    // window edges: the bounds are accepted, one past them is not
    quiet_pixels();
    pixel_word[2][3] = {1'b1, 10'd199, 9'd10, 10'd1, 2'b00};
    pixel_word[2][6] = {1'b1, 10'd200, 9'd20, 10'd2, 2'b00};
    pixel_word[2][7] = {1'b1, 10'd700, 9'd30, 10'd3, 2'b00};
    pixel_word[2][8] = {1'b1, 10'd701, 9'd40, 10'd4, 2'b00};
    pixel_word[3][0] = {1'b1, 10'd5, 9'd99, 10'd5, 2'b00};
    pixel_word[3][1] = {1'b1, 10'd6, 9'd401, 10'd6, 2'b00};
    pixel_word[3][14] = {1'b1, 10'd7, 9'd400, 10'd7, 2'b00};
    pixel_word[3][15] = {1'b1, 10'd8, 9'd100, 10'd8, 2'b00};
    pixel_word[1][0] = {1'b1, 10'd9, 9'd9, 10'd9, 2'b00};
    pixel_word[1][2] = {1'b1, 10'd10, 9'd10, 10'd10, 2'b00};
    pixel_word[0][15] = {1'b1, 10'd500, 9'd300, 10'h2AB, 2'b00};
    next_crossing();
    quiet_pixels();

    // read every row written so far; the last was written one crossing ago
    for (int r = 0; r < 13; r++) begin
      if (r == 6) begin
        random_pixels(30);
      end
      read_row(r);
    end
    quiet_pixels();
    repeat (3) next_crossing();
    for (int r = 0; r < 16; r++) begin
      check(memory_known[r], $sformatf("row %0d not written", r));
    end

    check_counters();

    // counter write and saturation
    reg_write(8'h45, 32'hABCD_FFFE);
    count_model[0][5] = 16'hFFFE;
    reg_expect(8'h45, 32'h0000_FFFE);
    quiet_pixels();
    pixel_word[0][5] = {1'b1, 10'd10, 9'd10, 10'd10, 2'b00};
    repeat (3) next_crossing();
    check_counters();
    check(count_model[0][5] == 16'hFFFF, "saturation case not reached");

    // a write meeting the increment wins; one a cycle earlier is counted on
    counter_race(2, 16'h1200, data);
    check(data === 32'h0000_1201, $sformatf("counter written before the hit read 0x%08h", data));
    counter_race(3, 16'h3400, data);
    check(data === 32'h0000_3400, $sformatf("counter written with the hit read 0x%08h", data));
    count_model[2][9] = 16'h3400;
    check_counters();

    // a crossing cut short after two beats: the crossings on either side are
    // kept whole. Column 1 has no hits in the beat sent with the old count,
    // whose mask bits would come from beat 2.
    random_pixels(40);
    next_crossing();
    cut_next = 1'b1;
    random_pixels(40);
    next_crossing();
    random_pixels(40);
    for (int r = 0; r < 4; r++) begin
      pixel_word[1][r][31] = 1'b0;
    end
    next_crossing();
    restart_row = write_pointer;
    quiet_pixels();
    next_crossing();
    read_row((restart_row + 254) % 256);
    read_row(restart_row);
    repeat (2) next_crossing();
    check(!memory_known[(restart_row + 255) % 256], "the cut crossing was not marked");
    check_counters();

    // fcmd_sync one, two and three cycles late, and one and two whole
    // crossings without it: the crossings on either side read back whole.
    // One column has no hits before each gap, so its row must keep a zero
    // record while the gap's hits pass through the lane.
    gap_rows.delete();
    foreach (gap_lengths[k]) begin
      random_pixels(50);
      for (int r = 0; r < PIXELS; r++) begin
        pixel_word[k % COLUMNS][r][31] = 1'b0;
      end
      gap_next = gap_lengths[k];
      next_crossing();
      gap_rows.push_back(write_pointer);
      random_pixels(50);
      next_crossing();
      gap_rows.push_back(write_pointer);
    end
    quiet_pixels();
    next_crossing();
    foreach (gap_rows[k]) begin
      read_row(gap_rows[k]);
    end
    repeat (2) next_crossing();
    check_counters();

    // rows written before a core reset read back unchanged after it: row 0,
    // which the reset addresses, and two rows named during the rest
    kept_row = (write_pointer + 200) % 256;
    other_row = (kept_row + 7) % 256;
    check(memory_known[0] && memory_known[kept_row] && memory_known[other_row],
          "rows for the core reset not written");
    core_reset(kept_row, other_row);
    random_pixels(40);
    read_next = 1'b1;
    read_next_row = 0;
    stream_on = 1'b1;
    read_row(kept_row);
    read_row(other_row);
    random_pixels(40);
    repeat (3) next_crossing();
    read_row(1);
    reg_expect(8'h01, 32'h0);
    reg_expect(8'h06, 32'h03FF_0000);
    reg_expect(8'h0B, 32'h01FF_0000);
    check_counters();

    // MBIST while crossings go on; their writes are held off the macros
    bist_window = 1'b1;
    random_pixels(50);
    fork
      run_mbist();
      begin
        repeat (6) @(negedge clk);
        read_next = 1'b1;
        read_next_row = 3;
      end
    join
    quiet_pixels();
    next_crossing();
    next_crossing();
    // march c- leaves zeros everywhere
    for (int r = 0; r < 256; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        memory_model[c][r] = '0;
      end
      memory_known[r] = 1'b0;
    end
    bist_window = 1'b0;
    for (int r = 0; r < 16; r++) begin
      memory_known[(write_pointer + 128 + r) % 256] = 1'b1;
    end
    read_row((write_pointer + 128) % 256);
    read_row((write_pointer + 128 + 7) % 256);
    random_pixels(60);
    repeat (3) next_crossing();
    read_row((write_pointer + 255) % 256);
    // latency 1: the row written in the beat before the read
    read_row(write_pointer);
    quiet_pixels();
    repeat (3) next_crossing();
    check(mbist_done === 1'b1, "mbist_done fell before a new start");

    // a second run clears done while it runs
    bist_window = 1'b1;
    run_mbist();
    repeat (8) @(negedge clk);
    check(mbist_done === 1'b1 && mbist_fail === '0, "mbist_done or mbist_fail after the second run");

    check(reads_checked == 33, $sformatf("%0d reads checked", reads_checked));
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
