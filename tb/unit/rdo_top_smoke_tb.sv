`timescale 1ns/1ps

module rdo_top_smoke_tb;
  import rdo_pkg::*;

  localparam int LATENCY = 10;
  localparam int CROSSINGS = 90;

  typedef struct {
    int          crossing;
    int          column;
    int          row;
    logic [9:0]  toa;
    logic [8:0]  tot;
    logic [9:0]  cal;
  } hit_t;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #3.125 clk = ~clk;
  always #25 apb_pclk = ~apb_pclk;

  logic                   rst_n = 1'b1;
  logic [2047:0]          fe_data = '0;
  logic                   fcmd_sync = 1'b0;
  logic [2:0]             fcmd_code = '0;
  logic [39:0]            ser_data;
  logic                   ser_valid;
  logic                   ser_ready = 1'b1;
  logic                   apb_presetn = 1'b1;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  // apb
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("apb access to %h answered with pslverr", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
    $display("%10.1f ns  apb write %h = %h", $realtime, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
    $display("%10.1f ns  apb read  %h = %h", $realtime, address, data);
  endtask

  // hits of the crossings that are read
  hit_t hits [$];
  int accepts [$];

  // cycles without fcmd_sync after a crossing, and the columns that carry
  // hits in them
  int gap_cycles [int];
  int gap_columns [4] = '{4, 5, 10, 11};

  initial begin
    hits.push_back('{3, 0, 5, 10'd101, 9'd11, 10'd201});
    hits.push_back('{3, 0, 9, 10'd102, 9'd12, 10'd202});
    hits.push_back('{3, 7, 0, 10'd103, 9'd13, 10'd203});
    hits.push_back('{3, 15, 15, 10'd104, 9'd14, 10'd204});
    for (int r = 0; r < 16; r++) begin
      hits.push_back('{6, 2, r, 10'(300 + r), 9'(20 + r), 10'(400 + r)});
    end
    hits.push_back('{6, 9, 3, 10'd500, 9'd30, 10'd600});
    hits.push_back('{6, 9, 12, 10'd501, 9'd31, 10'd601});
    hits.push_back('{12, 12, 7, 10'd777, 9'd77, 10'd777});
    // crossing 5 is not filled yet, crossing 8 has no hit
    accepts = '{5, 3 + LATENCY, 6 + LATENCY, 8 + LATENCY, 12 + LATENCY};

    // fcmd_sync 5, 6 and 7 cycles after the previous one, and after one and
    // two whole crossings without it. The crossings on either side are read.
    gap_cycles[30] = 1;
    gap_cycles[40] = 2;
    gap_cycles[50] = 3;
    gap_cycles[60] = 4;
    gap_cycles[70] = 8;
    for (int k = 0; k < 5; k++) begin
      for (int r = k; r < 16; r += 5) begin
        hits.push_back('{30 + 10 * k, 4, r, 10'(600 + r), 9'(40 + k), 10'(700 + r)});
      end
      hits.push_back('{30 + 10 * k, 10, 15 - k, 10'd650, 9'(50 + k), 10'd750});
      hits.push_back('{31 + 10 * k, 4, 2 * k + 1, 10'd660, 9'(60 + k), 10'd760});
      hits.push_back('{31 + 10 * k, 5, 3 - k % 4, 10'd670, 9'(70 + k), 10'd770});
      hits.push_back('{31 + 10 * k, 11, 12 + k % 4, 10'd680, 9'(80 + k), 10'd780});
      accepts.push_back(30 + 10 * k + LATENCY);
      accepts.push_back(31 + 10 * k + LATENCY);
    end
  end

  function automatic logic [127:0] column_beat(input int crossing, input int column, input int beat);
    logic [127:0] bus;
    bus = '0;
    foreach (hits[h]) begin
      if (hits[h].crossing == crossing && hits[h].column == column && hits[h].row / 4 == beat) begin
        bus[32*(hits[h].row % 4) +: 32] = {1'b1, hits[h].toa, hits[h].tot, hits[h].cal, 2'b00};
      end
    end
    return bus;
  endfunction

  // fast commands and front-end beats
  task automatic send_crossing(input int crossing, input logic [2:0] code);
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      fcmd_sync <= beat == 0;
      fcmd_code <= (beat == 0) ? code : FCMD_IDLE;
      for (int k = 0; k < SENSOR_COLUMNS; k++) begin
        fe_data[128*k +: 128] <= column_beat(crossing, k, beat);
      end
    end
  endtask

  // every pixel word of the gap columns is a hit
  task automatic send_gap(input int cycles);
    logic [127:0] bus;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      fcmd_sync <= 1'b0;
      fcmd_code <= FCMD_IDLE;
      fe_data <= '0;
      foreach (gap_columns[g]) begin
        for (int i = 0; i < 4; i++) begin
          bus[32*i +: 32] = {1'b1, 10'(900 + cycle), 9'(90 + i), 10'(800 + g), 2'b00};
        end
        fe_data[128*gap_columns[g] +: 128] <= bus;
      end
    end
  endtask

  // expected words of one event
  function automatic logic [7:0] crc_word(input logic [7:0] crc, input logic [39:0] word);
    logic feedback;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // the trailer's CRC takes its own bits 39:8 last
  function automatic logic [39:0] trailer_word(input logic [7:0] crc, input logic [39:0] word);
    logic feedback;
    for (int i = 39; i >= 8; i--) begin
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return {word[39:8], crc};
  endfunction

  logic [39:0] expected_words [$];

  task automatic expect_event(input int l1id, input int accept_crossing);
    int read_crossing;
    logic [5:0] flags;
    logic [7:0] crc;
    logic [39:0] word;
    int count;
    int overflow;
    int column_hits;
    read_crossing = accept_crossing - LATENCY;
    flags = (read_crossing < 0) ? 6'b000001 : 6'b000000;
    word = {KIND_HEADER, 12'(l1id), 12'((read_crossing + 3564) % 3564), 8'd0, flags};
    crc = crc_word(8'd0, word);
    expected_words.push_back(word);
    count = 0;
    overflow = 0;
    for (int k = 0; k < SENSOR_COLUMNS && read_crossing >= 0; k++) begin
      column_hits = 0;
      for (int r = 0; r < 16; r++) begin
        foreach (hits[h]) begin
          if (hits[h].crossing == read_crossing && hits[h].column == k && hits[h].row == r) begin
            if (column_hits == 0) begin
              word = {KIND_HIT, 4'(k), 4'(r), 1'b1, hits[h].toa, hits[h].tot, hits[h].cal};
            end else begin
              word = {KIND_HIT, 4'(k), 4'(r), 1'b0, 29'd0};
            end
            crc = crc_word(crc, word);
            expected_words.push_back(word);
            column_hits++;
            count++;
          end
        end
      end
      if (column_hits > 0) begin
        overflow += (column_hits > 8) ? 7 : column_hits - 1;
      end
    end
    expected_words.push_back(trailer_word(crc, {KIND_TRAILER, 9'(count), 7'(overflow), 8'd0, flags, 8'd0}));
  endtask

  // serializer: print and compare every word
  int words_seen = 0;
  int idle_cycles = 3;

  always @(posedge clk) begin
    if (rst_n && !ser_valid && ser_data !== '0) begin
      fail("ser_data not zero while ser_valid is low");
    end
    if (rst_n && ser_valid && ser_ready) begin
      case (ser_data[39:38])
        KIND_HEADER: $display("%10.1f ns  header   l1id %4d  bcid %4d  flags %06b", $realtime,
                              ser_data[37:26], ser_data[25:14], ser_data[5:0]);
        KIND_HIT: $display("%10.1f ns  hit      column %2d  row %2d  recorded %b  toa %4d  tot %3d  cal %4d",
                           $realtime, ser_data[37:34], ser_data[33:30], ser_data[29],
                           ser_data[28:19], ser_data[18:10], ser_data[9:0]);
        KIND_TRAILER: $display("%10.1f ns  trailer  hits %3d  overflow %3d  flags %06b  crc %02h", $realtime,
                               ser_data[37:29], ser_data[28:22], ser_data[13:8], ser_data[7:0]);
        default: $display("%10.1f ns  word     %h", $realtime, ser_data);
      endcase
      if (idle_cycles < 3) begin
        fail("fewer than three idle cycles between transfers");
      end
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected word %h", ser_data));
      end else if (ser_data !== expected_words[0]) begin
        fail($sformatf("word %h, expected %h", ser_data, expected_words[0]));
        void'(expected_words.pop_front());
      end else begin
        void'(expected_words.pop_front());
      end
      words_seen++;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
  end

  function automatic logic accepted_in(input int crossing);
    foreach (accepts[a]) begin
      if (accepts[a] == crossing) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] data;
    int l1id;
    int column;
    int count;

    #1ns;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #400ns;
    apb_presetn = 1'b1;
    #200ns;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if ($isunknown({ser_valid, apb_pready, apb_pslverr})) begin
      fail("control output unknown after reset");
    end

    apb_read(12'h000, data);
    if (data !== 32'h52444F02) begin
      fail("ID register");
    end
    apb_write(12'h008, LATENCY);
    apb_write(12'h004, 32'd1);

    l1id = 0;
    for (int n = 0; n < CROSSINGS; n++) begin
      if (accepted_in(n)) begin
        $display("%10.1f ns  l1 accept in crossing %0d", $realtime, n);
        expect_event(l1id, n);
        l1id++;
        send_crossing(n, FCMD_L1A);
      end else begin
        send_crossing(n, FCMD_IDLE);
      end
      if (gap_cycles.exists(n)) begin
        $display("%10.1f ns  %0d cycles without fcmd_sync after crossing %0d", $realtime, gap_cycles[n], n);
        send_gap(gap_cycles[n]);
      end
    end
    @(posedge clk);
    fcmd_sync <= 1'b0;
    fe_data <= '0;

    repeat (200) @(posedge clk);

    // HIT_COUNT counts the hits of crossings alone
    foreach (gap_columns[g]) begin
      for (int r = 0; r < 16; r++) begin
        column = gap_columns[g];
        count = 0;
        foreach (hits[h]) begin
          count += hits[h].column == column && hits[h].row == r;
        end
        apb_read(12'h800 + 12'(12'h200 * (column / 4) + 4 * (64 + 16 * (column % 4) + r)), data);
        if (data != 32'(count)) begin
          fail($sformatf("HIT_COUNT of column %0d row %0d reads %0d, expected %0d", column, r, data, count));
        end
      end
    end

    apb_read(12'h010, data);
    apb_read(12'h03C, data);
    if (data != 32'(accepts.size())) begin
      fail($sformatf("EVENTS_OUT %0d, expected %0d", data, accepts.size()));
    end
    if (expected_words.size() != 0) begin
      fail($sformatf("%0d words missing", expected_words.size()));
    end
    $display("words %0d", words_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
