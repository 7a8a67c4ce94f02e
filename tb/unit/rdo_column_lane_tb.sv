`timescale 1ns / 1ps

module rdo_column_lane_tb;
  import rdo_pkg::*;

  localparam int PIXELS = 16;
  localparam int WATCHDOG_CYCLES = 20000;

  logic           clk;
  logic           rst_n;
  logic           scan_en;
  logic [127:0]   fe_data;
  logic [1:0]     lb_beat;
  logic [1:0]     beat;
  logic           framed;
  logic [15:0]    mask;
  logic [9:0]     toa_low;
  logic [9:0]     toa_high;
  logic [8:0]     tot_low;
  logic [8:0]     tot_high;
  row_t           row;
  logic [15:0]    counter_load;
  logic [15:0]    counter_value;
  logic [255:0]   counters;

  rdo_column_lane dut (
    .clk,
    .rst_n,
    .scan_en,
    .fe_data,
    .beat,
    .framed,
    .mask,
    .toa_low,
    .toa_high,
    .tot_low,
    .tot_high,
    .bcid(12'd0),
    .row,
    .counter_load,
    .counter_value,
    .counters
  );

  // the partition's beat port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= lb_beat;
    end
  end

  int          errors;
  int          cycles;
  logic [15:0] count_model [PIXELS];
  logic [15:0] flags_model;
  logic [15:0] landing [2];
  logic [15:0] no_loads [4];
  logic [15:0] no_values [4];
  logic [31:0] words [PIXELS];

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $error("watchdog");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $error("%0t: %s", $time, message);
      end
    end
  endtask

  // fixed values of the write and hit cases, always printed
  task automatic expect_value(input logic [15:0] value, input logic [15:0] expected, input string what);
    if (value !== expected) begin
      errors++;
      $error("%0t: %s reads 0x%04h, expected 0x%04h", $time, what, value, expected);
    end
  endtask

  function automatic bit accepted(input int r, input logic [31:0] word);
    logic [9:0] toa;
    logic [8:0] tot;
    toa = word[30:21];
    tot = word[20:12];
    return word[31] && !mask[r]
           && toa >= toa_low && toa <= toa_high
           && tot >= tot_low && tot <= tot_high;
  endfunction

  function automatic logic [15:0] counter(input int r);
    return counters[16*r +: 16];
  endfunction

  // One core cycle. A write given here lands at the next rising edge, and a
  // hit given here lands two edges later. With scan_en high every counter
  // takes its next value at each edge.
  task automatic step(input logic [1:0] beat_value, input logic [31:0] beat_words [4],
                      input logic [15:0] load, input logic [15:0] value);
    logic [15:0] hits;
    logic [1:0]  merged;
    row_t        held_row;
    @(negedge clk);
    lb_beat = beat_value;
    for (int i = 0; i < 4; i++) begin
      fe_data[32*i +: 32] = beat_words[i];
    end
    counter_load = load;
    counter_value = value;

    // no counter moves between rising edges
    #1;
    for (int r = 0; r < PIXELS; r++) begin
      check(counter(r) === count_model[r],
            $sformatf("counter %0d reads 0x%04h after the falling edge, expected 0x%04h",
                      r, counter(r), count_model[r]));
    end

    hits = '0;
    for (int i = 0; i < 4; i++) begin
      hits[4*beat_value + i] = accepted(4*beat_value + i, beat_words[i]);
    end
    for (int r = 0; r < PIXELS; r++) begin
      if (load[r]) begin
        count_model[r] = value;
      end else if ((scan_en || (framed && landing[0][r])) && count_model[r] != 16'hFFFF) begin
        count_model[r] = count_model[r] + 16'd1;
      end
    end

    // flags of the beat that merges at this edge
    if (framed) begin
      merged = beat - 2'd1;
      if (merged == 2'd0) begin
        flags_model = landing[0];
      end else begin
        flags_model[4*merged +: 4] = landing[0][4*merged +: 4];
      end
    end
    landing[0] = landing[1];
    landing[1] = hits;
    held_row = row;

    @(posedge clk);
    #1;
    for (int r = 0; r < PIXELS; r++) begin
      check(counter(r) === count_model[r],
            $sformatf("counter %0d reads 0x%04h, expected 0x%04h", r, counter(r), count_model[r]));
    end
    check(row.flags === flags_model,
          $sformatf("row flags read 0x%04h, expected 0x%04h", row.flags, flags_model));

    // an edge with framed low leaves the row as it was
    if (!framed) begin
      check(row === held_row, $sformatf("row 0x%016h changed to 0x%016h with framed low", held_row, row));
    end
  endtask

  // one crossing of four beats, with a write in any beat
  task automatic crossing(input logic [31:0] pixel_words [PIXELS],
                          input logic [15:0] loads [4], input logic [15:0] values [4]);
    logic [31:0] beat_words [4];
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        beat_words[i] = pixel_words[4*b + i];
      end
      step(2'(b), beat_words, loads[b], values[b]);
    end
  endtask

  task automatic quiet_words();
    for (int r = 0; r < PIXELS; r++) begin
      words[r] = $urandom & 32'h7FFF_FFFF;
    end
  endtask

  task automatic random_words(input int percent);
    for (int r = 0; r < PIXELS; r++) begin
      words[r] = $urandom;
      words[r][31] = ($urandom % 100) < percent;
    end
  endtask

  task automatic quiet_crossings(input int count);
    quiet_words();
    repeat (count) crossing(words, no_loads, no_values);
  endtask

  // random hits and, in some beats, a write of a random counter
  task automatic random_crossing(input int percent, input int write_percent);
    logic [15:0] loads [4];
    logic [15:0] values [4];
    random_words(percent);
    for (int b = 0; b < 4; b++) begin
      loads[b] = '0;
      values[b] = $urandom;
      if (($urandom % 100) < write_percent) begin
        loads[b][$urandom % PIXELS] = 1'b1;
        if ($urandom % 2 == 1) begin
          values[b] = 16'hFFFF - 16'($urandom % 3);
        end
      end
    end
    crossing(words, loads, values);
  endtask

  // Pixel 9 of beat 2 is hit in one crossing and counts at the edge of beat 0
  // of the next. The write is given in beat 3, a cycle before that edge,
  // or in beat 0, with it. Pixel 10 of the same beat has no hit.
  task automatic write_and_hit(input bit with_hit, input logic [15:0] value,
                               output logic [15:0] result, output logic [15:0] neighbour);
    logic [15:0] loads [4];
    logic [15:0] values [4];
    loads = no_loads;
    values = no_values;
    quiet_words();
    words[9] = {1'b1, 10'd300, 9'd10, 10'd10, 2'b00};
    if (!with_hit) begin
      loads[3] = 16'd1 << 9;
      values[3] = value;
    end
    crossing(words, loads, values);
    loads = no_loads;
    values = no_values;
    quiet_words();
    if (with_hit) begin
      loads[0] = 16'd1 << 9;
      values[0] = value;
    end
    crossing(words, loads, values);
    result = counter(9);
    neighbour = counter(10);
  endtask

  task automatic write_counter(input int r, input logic [15:0] value);
    logic [15:0] loads [4];
    logic [15:0] values [4];
    loads = no_loads;
    values = no_values;
    loads[1] = 16'd1 << r;
    values[1] = value;
    quiet_words();
    crossing(words, loads, values);
  endtask

  logic [15:0] result;
  logic [15:0] neighbour;
  logic [15:0] loads [4];
  logic [15:0] values [4];
  int          seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    cycles = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    fe_data = '0;
    lb_beat = 2'd0;
    framed = 1'b1;
    mask = '0;
    toa_low = 10'd0;
    toa_high = 10'd1023;
    tot_low = 9'd0;
    tot_high = 9'd511;
    counter_load = '0;
    counter_value = '0;
    landing[0] = '0;
    landing[1] = '0;
    flags_model = '0;
    for (int b = 0; b < 4; b++) begin
      no_loads[b] = '0;
      no_values[b] = '0;
    end
    for (int r = 0; r < PIXELS; r++) begin
      count_model[r] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check(counters === '0, "counters after reset");

    // ordinary counting with writes among the hits
    for (int k = 0; k < 30; k++) begin
      random_crossing(k == 4 ? 100 : 50, 30);
    end

    // masked pixels and narrow windows
    quiet_crossings(1);
    mask = 16'h5A3C;
    toa_low = 10'd200;
    toa_high = 10'd700;
    tot_low = 9'd100;
    tot_high = 9'd400;
    for (int k = 0; k < 20; k++) begin
      random_crossing(80, 20);
    end
    quiet_crossings(1);
    mask = '0;
    toa_low = 10'd0;
    toa_high = 10'd1023;
    tot_low = 9'd0;
    tot_high = 9'd511;

    // nothing is merged or counted while framed is low
    framed = 1'b0;
    for (int k = 0; k < 3; k++) begin
      random_crossing(100, 0);
    end
    framed = 1'b1;
    quiet_crossings(1);

    // write and hit on pixel 9, checked against fixed values
    write_counter(10, 16'h1234);
    write_and_hit(1'b0, 16'hFFFF, result, neighbour);
    expect_value(result, 16'hFFFF, "0xFFFF written a cycle before a hit");
    expect_value(neighbour, 16'h1234, "pixel 10 after the hit of pixel 9");
    write_and_hit(1'b0, 16'hFFFE, result, neighbour);
    expect_value(result, 16'hFFFF, "0xFFFE written a cycle before a hit");
    write_and_hit(1'b1, 16'hFFFF, result, neighbour);
    expect_value(result, 16'hFFFF, "0xFFFF written with a hit");
    write_and_hit(1'b1, 16'hFFFE, result, neighbour);
    expect_value(result, 16'hFFFE, "0xFFFE written with a hit");
    expect_value(neighbour, 16'h1234, "pixel 10 after the hits of pixel 9");

    // a full counter stays full over many hits
    write_counter(9, 16'hFFFF);
    quiet_words();
    words[9] = {1'b1, 10'd300, 9'd10, 10'd10, 2'b00};
    repeat (3) crossing(words, no_loads, no_values);
    quiet_crossings(1);
    expect_value(counter(9), 16'hFFFF, "full counter after three hits");

    // every counter saturates
    for (int k = 0; k < 2; k++) begin
      loads = no_loads;
      values = no_values;
      loads[1] = '1;
      values[1] = k == 0 ? 16'hFFFF : 16'hFFFE;
      quiet_words();
      crossing(words, loads, values);
      random_words(100);
      crossing(words, no_loads, no_values);
      quiet_crossings(1);
      for (int r = 0; r < PIXELS; r++) begin
        expect_value(counter(r), 16'hFFFF, $sformatf("counter %0d written 0x%04h, then hit", r, values[1]));
      end
    end

    // an ordinary write then a hit, and a hit on every pixel
    write_and_hit(1'b0, 16'h00FF, result, neighbour);
    expect_value(result, 16'h0100, "0x00FF written a cycle before a hit");
    for (int r = 0; r < PIXELS; r++) begin
      write_counter(r, 16'(r * 4096 + 7));
    end
    random_words(100);
    crossing(words, no_loads, no_values);
    quiet_crossings(1);
    for (int r = 0; r < PIXELS; r++) begin
      expect_value(counter(r), 16'(r * 4096 + 8), $sformatf("counter %0d after one hit", r));
    end

    // scan_en opens every counter gate
    scan_en = 1'b1;
    quiet_crossings(1);
    scan_en = 1'b0;
    quiet_crossings(1);

    // reset clears every counter
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(counters === '0, "counters in reset");
    rst_n = 1'b1;
    for (int r = 0; r < PIXELS; r++) begin
      count_model[r] = '0;
    end
    landing[0] = '0;
    landing[1] = '0;
    flags_model = '0;
    for (int k = 0; k < 4; k++) begin
      random_crossing(50, 20);
    end
    quiet_crossings(1);

    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
