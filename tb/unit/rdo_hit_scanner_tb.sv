`timescale 1ns/1ps

module rdo_hit_scanner_tb;

  localparam real HALF_PERIOD = 3.125;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [15:0] occupied;
  logic [3:0]  fetch_column;
  logic [15:0] fetch_flags;
  logic [32:0] fetch_record;
  logic        hit_valid;
  logic [3:0]  hit_column;
  logic [3:0]  hit_row;
  logic        hit_recorded;
  logic [28:0] hit_data;
  logic        hit_ready;

  // slot contents
  logic [15:0] flags [16];
  logic [28:0] data [16];

  // fetch pipeline of the event buffer, two register stages
  logic [3:0]  fetch_stage;

  // received hits
  int          received_column [$];
  int          received_row [$];
  logic        received_recorded [$];
  logic [28:0] received_data [$];
  int          received_cycle [$];

  int          cycle;
  int          errors;
  int          ready_percent;
  int          start_cycle;

  rdo_hit_scanner dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .occupied(occupied),
    .fetch_column(fetch_column),
    .fetch_flags(fetch_flags),
    .fetch_record(fetch_record),
    .hit_valid(hit_valid),
    .hit_column(hit_column),
    .hit_row(hit_row),
    .hit_recorded(hit_recorded),
    .hit_data(hit_data),
    .hit_ready(hit_ready)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    #(2_000_000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic int lowest_row(input logic [15:0] bits);
    for (int r = 0; r < 16; r++) begin
      if (bits[r]) begin
        return r;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    fetch_stage <= fetch_column;
    fetch_flags <= flags[fetch_stage];
    fetch_record <= {4'(lowest_row(flags[fetch_stage])), data[fetch_stage]};
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && hit_valid && hit_ready && !start) begin
      received_column.push_back(hit_column);
      received_row.push_back(hit_row);
      received_recorded.push_back(hit_recorded);
      received_data.push_back(hit_data);
      received_cycle.push_back(cycle);
    end
  end

  always @(negedge clk) begin
    hit_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic clear_received();
    received_column.delete();
    received_row.delete();
    received_recorded.delete();
    received_data.delete();
    received_cycle.delete();
  endtask

  task automatic load_slot(input logic [15:0] column_flags [16]);
    for (int c = 0; c < 16; c++) begin
      flags[c] = column_flags[c];
      data[c] = 29'($urandom());
    end
  endtask

  task automatic start_scan();
    @(negedge clk);
    for (int c = 0; c < 16; c++) begin
      occupied[c] = |flags[c];
    end
    start = 1'b1;
    clear_received();
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
  endtask

  // scan the loaded slot and check every hit; returns the cycles from start
  // to the last hit taken
  task automatic scan_and_check(input string name, input bit dense, output int cycles);
    int expected;
    int index;
    int timeout;
    expected = 0;
    for (int c = 0; c < 16; c++) begin
      expected += $countones(flags[c]);
    end
    start_scan();
    timeout = 0;
    while (received_column.size() < expected && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (received_column.size() != expected) begin
      $error("%s: %0d hits received, %0d expected", name, received_column.size(), expected);
      errors++;
    end
    index = 0;
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < 16; r++) begin
        if (flags[c][r] && index < received_column.size()) begin
          if (received_column[index] != c || received_row[index] != r) begin
            $error("%s: hit %0d is column %0d row %0d, expected column %0d row %0d",
                   name, index, received_column[index], received_row[index], c, r);
            errors++;
          end
          if (received_recorded[index] != (r == lowest_row(flags[c]))) begin
            $error("%s: hit %0d recorded flag %0b", name, index, received_recorded[index]);
            errors++;
          end
          if (received_data[index] != (r == lowest_row(flags[c]) ? data[c] : 29'd0)) begin
            $error("%s: hit %0d data %h", name, index, received_data[index]);
            errors++;
          end
          index++;
        end
      end
    end
    if (dense && expected > 0) begin
      if (received_cycle[expected-1] - received_cycle[0] != expected - 1) begin
        $error("%s: %0d hits took %0d cycles from first to last", name, expected,
               received_cycle[expected-1] - received_cycle[0] + 1);
        errors++;
      end
    end
    cycles = expected > 0 ? received_cycle[expected-1] - start_cycle : 0;
  endtask

  initial begin
    logic [15:0] column_flags [16];
    int          cycles;
    int          worst;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    start = 1'b0;
    occupied = '0;
    ready_percent = 100;
    for (int c = 0; c < 16; c++) begin
      flags[c] = '0;
      data[c] = '0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if ($isunknown({fetch_column, hit_valid, hit_column, hit_row, hit_recorded, hit_data})) begin
      $error("unknown output after reset");
      errors++;
    end

    // two hits in every column
    for (int c = 0; c < 16; c++) begin
      column_flags[c] = 16'h0000;
      column_flags[c][(3*c) % 16] = 1'b1;
      column_flags[c][(3*c + 7) % 16] = 1'b1;
    end
    load_slot(column_flags);
    scan_and_check("two per column", 1, cycles);
    $display("32 hits, two in each of 16 columns: %0d cycles from start to the last hit", cycles);
    if (cycles > 40) begin
      $error("two per column: %0d cycles, more than 40", cycles);
      errors++;
    end

    // one column of 17 and fifteen of one, the long column in each place
    worst = 0;
    for (int big = 0; big < 16; big++) begin
      for (int c = 0; c < 16; c++) begin
        column_flags[c] = 16'h0000;
        column_flags[c][(5*c + big) % 16] = 1'b1;
      end
      column_flags[big] = 16'hFFFF;
      load_slot(column_flags);
      scan_and_check($sformatf("long column %0d", big), 1, cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
    end
    $display("31 hits, fifteen single columns and one full: at most %0d cycles", worst);
    if (worst > 40) begin
      $error("long column: %0d cycles, more than 40", worst);
      errors++;
    end

    // single hits in every column
    for (int c = 0; c < 16; c++) begin
      column_flags[c] = 16'h0001 << (15 - c);
    end
    load_slot(column_flags);
    scan_and_check("one per column", 1, cycles);
    $display("16 hits, one in each column: %0d cycles", cycles);

    // full matrix
    for (int c = 0; c < 16; c++) begin
      column_flags[c] = 16'hFFFF;
    end
    load_slot(column_flags);
    scan_and_check("full matrix", 1, cycles);
    $display("256 hits: %0d cycles", cycles);

    // empty slot
    for (int c = 0; c < 16; c++) begin
      column_flags[c] = 16'h0000;
    end
    load_slot(column_flags);
    scan_and_check("empty", 1, cycles);

    // random matrices, one hit a cycle with the consumer always ready
    worst = 0;
    for (int n = 0; n < 200; n++) begin
      for (int c = 0; c < 16; c++) begin
        column_flags[c] = 16'($urandom()) & 16'($urandom()) & 16'($urandom());
        if ($urandom_range(3) == 0) begin
          column_flags[c] = 16'h0000;
        end
      end
      load_slot(column_flags);
      scan_and_check($sformatf("random %0d", n), 1, cycles);
    end

    // random matrices with a stalling consumer
    for (int n = 0; n < 200; n++) begin
      ready_percent = 10 + $urandom_range(80);
      for (int c = 0; c < 16; c++) begin
        column_flags[c] = 16'($urandom()) & 16'($urandom());
        if ($urandom_range(2) == 0) begin
          column_flags[c] = 16'h0000;
        end
      end
      load_slot(column_flags);
      scan_and_check($sformatf("stalled %0d", n), 0, cycles);
    end
    ready_percent = 100;

    // a new start abandons the scan in progress
    for (int n = 0; n < 50; n++) begin
      for (int c = 0; c < 16; c++) begin
        column_flags[c] = 16'($urandom());
      end
      load_slot(column_flags);
      start_scan();
      repeat ($urandom_range(30)) @(posedge clk);
      for (int c = 0; c < 16; c++) begin
        column_flags[c] = 16'($urandom()) & 16'($urandom());
      end
      load_slot(column_flags);
      scan_and_check($sformatf("restart %0d", n), 1, cycles);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
