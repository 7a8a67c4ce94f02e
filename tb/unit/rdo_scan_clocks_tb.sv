`timescale 1ns / 1ps

module rdo_scan_clocks_tb;

  localparam realtime PERIOD = 6.25;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       fcmd_sync = 1'b0;
  logic       scan_en = 1'b0;
  logic       clk_top;
  logic [3:0] clk_partition;
  logic       scan_en_top;
  logic [3:0] scan_en_partition;

  int errors = 0;
  logic [4:0] pulses;

  rdo_scan_clocks dut (
    .clk,
    .rst_n,
    .test_mode,
    .fcmd_sync,
    .scan_en,
    .clk_top,
    .clk_partition,
    .scan_en_top,
    .scan_en_partition
  );

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #20us;
    $error("watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // the gated clocks that pass the pulse of the coming edge
  task automatic next_pulse();
    @(posedge clk);
    #(PERIOD / 4);
    pulses = {clk_partition, clk_top};
  endtask

  // drive a test input between edges, as the tester does
  task automatic drive_sync(input logic value);
    @(negedge clk);
    fcmd_sync = value;
  endtask

  // a gated clock stays high for the high half of the core clock only
  always @(posedge clk_top) begin
    #(PERIOD / 2 - 0.3);
    check(clk_top === 1'b1, "clk_top pulse shorter than half a period");
    #0.6;
    check(clk_top === 1'b0, "clk_top pulse longer than half a period");
  end

  initial begin
    logic [1:0] expected_phase;

    // functional mode: every gate passes every pulse
    repeat (4) @(posedge clk);
    check(!$isunknown({clk_top, clk_partition, scan_en_top, scan_en_partition}), "unknown output in reset");
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      if (i == 17) begin
        drive_sync(1'b1);
        drive_sync(1'b0);
      end
      next_pulse();
      check(pulses === 5'b11111, $sformatf("func: gates %b", pulses));
    end

    // in functional mode the retiming flops form a plain shift register
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check(scan_en_partition === 4'b0001 << i, $sformatf("func: scan_en %b after %0d cycles", scan_en_partition, i + 1));
      @(negedge clk);
    end
    check(scan_en_partition === 4'b0000, "func: scan_en gone");

    // test mode: one phase each, in order from the sync
    @(negedge clk);
    test_mode = 1'b1;
    drive_sync(1'b1);
    drive_sync(1'b0);
    expected_phase = 2'd0;
    for (int i = 0; i < 64; i++) begin
      next_pulse();
      check(pulses === {4'b0001 << expected_phase, expected_phase == 2'd0},
            $sformatf("test: pulse %0d gates %b, phase %0d expected", i, pulses, expected_phase));
      expected_phase = expected_phase + 2'd1;
    end

    // a sync in any phase makes the next pulse phase 0
    for (int offset = 0; offset < 4; offset++) begin
      repeat (offset) next_pulse();
      drive_sync(1'b1);
      drive_sync(1'b0);
      expected_phase = 2'd0;
      for (int i = 0; i < 9; i++) begin
        next_pulse();
        check(pulses === {4'b0001 << expected_phase, expected_phase == 2'd0},
              $sformatf("realign %0d: gates %b, phase %0d expected", offset, pulses, expected_phase));
        expected_phase = expected_phase + 2'd1;
      end
    end

    // scan_en moves one phase clock at a time
    drive_sync(1'b1);
    drive_sync(1'b0);
    @(posedge clk_top);
    #10;
    scan_en = 1'b1;
    @(posedge clk);
    #1;
    check(scan_en_top === 1'b0 && scan_en_partition === 4'b0000, "scan_en early");
    @(posedge clk_partition[3]);
    #1;
    check(scan_en_partition === 4'b0000, "scan_en before phase 0");
    @(posedge clk_top);
    #1;
    check(scan_en_top === 1'b1 && scan_en_partition === 4'b0001, "scan_en at phase 0");
    @(posedge clk_partition[1]);
    #1;
    check(scan_en_partition === 4'b0011, "scan_en at phase 1");
    @(posedge clk_partition[2]);
    #1;
    check(scan_en_partition === 4'b0111, "scan_en at phase 2");
    @(posedge clk_partition[3]);
    #1;
    check(scan_en_partition === 4'b1111, "scan_en at phase 3");
    @(posedge clk_top);
    #10;
    scan_en = 1'b0;
    @(posedge clk_top);
    #1;
    check(scan_en_top === 1'b0 && scan_en_partition === 4'b1110, "scan_en fall at phase 0");
    @(posedge clk_partition[3]);
    #1;
    check(scan_en_partition === 4'b0000, "scan_en fall at phase 3");

    // in test mode the reset reaches the counter directly
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(scan_en_partition === 4'b0000, "retiming flops in reset");
    for (int i = 0; i < 4; i++) begin
      next_pulse();
      check(pulses === 5'b00011, $sformatf("test mode reset: gates %b", pulses));
    end
    @(negedge clk);
    rst_n = 1'b1;
    expected_phase = 2'd0;
    for (int i = 0; i < 8; i++) begin
      next_pulse();
      check(pulses === {4'b0001 << expected_phase, expected_phase == 2'd0},
            $sformatf("after reset: gates %b, phase %0d expected", pulses, expected_phase));
      expected_phase = expected_phase + 2'd1;
    end

    // back to functional mode
    @(negedge clk);
    test_mode = 1'b0;
    for (int i = 0; i < 8; i++) begin
      next_pulse();
      check(pulses === 5'b11111, $sformatf("func again: gates %b", pulses));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
