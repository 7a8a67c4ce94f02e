`timescale 1ns / 1ps

module rdo_clock_gate_tb;

  logic clk;
  logic enable;
  logic test_enable;
  logic gclk;
  int   errors;
  int   pulses;
  real  period_ns;

  rdo_clock_gate dut (.*);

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

  always @(posedge gclk) begin
    pulses++;
  end

  // the gated clock is never high while the core clock is low
  always @(gclk) begin
    if (gclk && !clk) begin
      errors++;
      $display("ERROR %0t: gclk high while clk is low", $time);
    end
  end

  // a register on the gated clock takes the value that a register on the
  // core clock held before the shared edge
  logic launch;
  logic capture;

  always @(posedge clk) begin
    launch <= !launch;
  end

  always @(posedge gclk) begin
    capture <= launch;
  end

  bit gclk_pulsed;

  always @(posedge gclk) begin
    gclk_pulsed <= 1'b1;
  end

  always @(negedge clk) begin
    if (gclk_pulsed && capture !== !launch) begin
      errors++;
      $display("ERROR %0t: gated register took the new value", $time);
    end
    gclk_pulsed <= 1'b0;
  end

  // enable changed just after a rising edge, in the high phase, as the
  // phase counter does
  task automatic count_pulses(input logic gate, input logic test, input int expected);
    @(posedge clk);
    #(period_ns / 8.0);
    enable = gate;
    test_enable = test;
    pulses = 0;
    repeat (8) @(posedge clk);
    #(period_ns / 8.0);
    if (pulses != expected) begin
      errors++;
      $display("ERROR %0t: enable %b test %b gave %0d pulses, expected %0d",
               $time, gate, test, pulses, expected);
    end
  endtask

  initial begin
    errors = 0;
    pulses = 0;
    launch = 1'b0;
    gclk_pulsed = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(posedge clk);
    count_pulses(1'b1, 1'b0, 8);
    count_pulses(1'b0, 1'b0, 0);
    count_pulses(1'b0, 1'b1, 8);
    count_pulses(1'b0, 1'b0, 0);
    count_pulses(1'b1, 1'b1, 8);
    count_pulses(1'b0, 1'b0, 0);
    if (gclk !== 1'b0) begin
      errors++;
      $display("ERROR: gclk not low while disabled");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
