`timescale 1ns / 1ps

module rdo_mbist_tb;

  localparam int WIDTH = 48;
  localparam int COUNT = 4;
  localparam bit COMPARE_STAGE = 1'b1;
  localparam int WATCHDOG_CYCLES = 12000;

  logic                   clk;
  logic                   rst_n;
  logic                   start;
  logic                   running;
  logic                   done;
  logic [COUNT-1:0]       fail;
  logic                   bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [7:0]             bist_addr;
  logic [WIDTH-1:0]       bist_din;
  logic [COUNT*WIDTH-1:0] dout;
  logic [COUNT*WIDTH-1:0] fault;

  logic                   men;
  logic                   wen;
  logic                   ren;
  logic [7:0]             addr;
  logic [WIDTH-1:0]       din;

  int                     errors;
  int                     cycles;
  real                    period_ns;

  // a bit of one bank can be flipped on its way back to the controller
  rdo_mbist #(
    .WIDTH(WIDTH),
    .COUNT(COUNT),
    .COMPARE_STAGE(COMPARE_STAGE)
  ) dut (
    .clk,
    .rst_n,
    .start,
    .running,
    .done,
    .fail,
    .bist_en,
    .bist_men,
    .bist_wen,
    .bist_ren,
    .bist_addr,
    .bist_din,
    .bist_dout(dout ^ fault)
  );

  for (genvar i = 0; i < COUNT; i++) begin : g_bank
    rdo_sram_256x48 u_sram (
      .clk,
      .rst_n,
      .scan_en(1'b0),
      .men,
      .wen,
      .ren,
      .addr(addr ^ 8'(i)),
      .din(din ^ WIDTH'(i)),
      .bist_en,
      .bist_men,
      .bist_wen,
      .bist_ren,
      .bist_addr,
      .bist_din,
      .dout(dout[i*WIDTH +: WIDTH])
    );
  end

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
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // the macro is free an idle cycle before the controller takes it and an
  // idle cycle after it gives it back, and it is never read twice in a row
  logic running_q;
  logic bist_en_q;
  logic read_q;

  always @(posedge clk) begin
    if (rst_n) begin
      check(!(bist_en && !bist_en_q && !running_q), "bist_en rose with running");
      check(!(!running && running_q && bist_en_q), "running fell with bist_en");
      check(!(bist_men && !bist_en), "BIST access without bist_en");
      check(!(bist_ren && read_q), "BIST reads in consecutive cycles");
      check(!(bist_en && !running), "bist_en without running");
    end
    running_q <= running;
    bist_en_q <= bist_en;
    read_q <= bist_men && bist_ren;
  end

  task automatic functional_write(input logic [7:0] row, input logic [WIDTH-1:0] data);
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = row;
    din = data;
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
  endtask

  // registered at edge t, captured at edge t + 2
  task automatic functional_read(input logic [7:0] row, output logic [COUNT*WIDTH-1:0] data);
    logic [COUNT*WIDTH-1:0] previous;
    @(negedge clk);
    men = 1'b1;
    ren = 1'b1;
    addr = row;
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    previous = dout;
    @(negedge clk);
    check(dout === previous, "dout changed one edge after the request");
    @(negedge clk);
    data = dout;
  endtask

  task automatic run(input logic [COUNT-1:0] expected, output int length);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(running && !done && fail == '0, "running, done and fail after start");
    length = 1;
    while (!done && length < 5000) begin
      @(negedge clk);
      length++;
    end
    check(done && !running, "run did not end");
    check(fail === expected, $sformatf("fail 0x%0h, expected 0x%0h", fail, expected));
    repeat (20) @(negedge clk);
    check(done && fail === expected, "done and fail not held");
  endtask

  logic [COUNT*WIDTH-1:0] data;
  int                     length;

  initial begin
    errors = 0;
    cycles = 0;
    rst_n = 1'b0;
    start = 1'b0;
    fault = '0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = '0;
    din = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!running && !done && fail == '0 && !bist_en && !bist_men, "outputs after reset");

    // functional access through the wrappers
    functional_write(8'd17, 48'hA5A5_1234_5678);
    functional_write(8'd18, 48'h0F0F_FFFF_0000);
    functional_read(8'd17, data);
    for (int i = 0; i < COUNT; i++) begin
      check(data[i*WIDTH +: WIDTH] === (48'hA5A5_1234_5678 ^ WIDTH'(i)), "functional read of row 17");
    end
    functional_read(8'd18, data);
    for (int i = 0; i < COUNT; i++) begin
      check(data[i*WIDTH +: WIDTH] === (48'h0F0F_FFFF_0000 ^ WIDTH'(i)), "functional read of row 18");
    end

    // a clean run
    run('0, length);
    $display("MBIST took %0d cycles", length);
    check(length == 2822 + COMPARE_STAGE, "run length");

    // march c- ends on zeros
    functional_read(8'd17, data);
    check(data === '0, "rows not zero after MBIST");

    // a stuck bit in bank 2 fails that bank alone
    fault[2*WIDTH + 7] = 1'b1;
    run(4'b0100, length);
    fault = '0;

    // a fault in one read alone, the first of address 100
    fork
      run(4'b1000, length);
      begin
        wait (bist_ren && bist_addr == 8'd100);
        repeat (3) @(posedge clk);
        #1;
        fault[3*WIDTH + 40] = 1'b1;
        @(posedge clk);
        #1;
        fault = '0;
      end
    join

    // start clears both
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(!done && fail == '0, "start did not clear done and fail");
    rst_n = 1'b0;
    @(negedge clk);
    check(!running && !done && !bist_en, "reset during a run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
