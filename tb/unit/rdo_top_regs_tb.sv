`timescale 1ns / 1ps

module rdo_top_regs_tb;
  import rdo_pkg::*;

  localparam realtime PERIOD = 6.25;

  // byte addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] LATENCY = 12'h008;
  localparam logic [11:0] MAX_HITS = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] MBIST_START = 12'h014;
  localparam logic [11:0] MBIST_FAIL = 12'h018;
  localparam logic [11:0] LOST_ACCEPTS = 12'h01C;
  localparam logic [11:0] DROPPED_HITS = 12'h020;
  localparam logic [11:0] ECC_CORRECTED = 12'h024;
  localparam logic [11:0] ECC_FAILED = 12'h028;
  localparam logic [11:0] ECC_INJECT = 12'h02C;
  localparam logic [11:0] BCID = 12'h030;
  localparam logic [11:0] L1ID = 12'h034;
  localparam logic [11:0] OCCUPANCY = 12'h038;
  localparam logic [11:0] EVENTS_OUT = 12'h03C;
  localparam logic [11:0] UNKNOWN_COMMANDS = 12'h040;

  localparam logic [11:0] COUNTER_ADDRESS [6] = '{LOST_ACCEPTS, DROPPED_HITS, ECC_CORRECTED,
                                                  ECC_FAILED, EVENTS_OUT, UNKNOWN_COMMANDS};

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           scan_en = 1'b0;
  logic                           bus_req = 1'b0;
  logic                           bus_write = 1'b0;
  logic [9:0]                     bus_addr = '0;
  logic [31:0]                    bus_wdata = '0;
  logic                           bus_done;
  logic [31:0]                    bus_rdata;
  logic                           bus_error;
  logic [PARTITIONS-1:0]          cfg_sel;
  logic                           cfg_write;
  logic [7:0]                     cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic [32*PARTITIONS-1:0]       cfg_rdata;
  logic                           run;
  logic [7:0]                     latency;
  logic [8:0]                     max_hits;
  logic                           restart;
  logic [47:0]                    ecc_inject_mask;
  logic                           ecc_inject_taken = 1'b0;
  logic                           synced = 1'b0;
  logic [11:0]                    bcid = '0;
  logic [11:0]                    l1id = '0;
  logic [10:0]                    occupancy = '0;
  logic                           slots_empty = 1'b1;
  logic                           queue_empty = 1'b1;
  logic                           derand_empty = 1'b1;
  logic                           packer_idle = 1'b1;
  logic                           lost_inc = 1'b0;
  logic [8:0]                     dropped_add = '0;
  logic                           ecc_corrected_inc = 1'b0;
  logic                           ecc_failed_inc = 1'b0;
  logic                           event_out_inc = 1'b0;
  logic                           unknown_cmd_inc = 1'b0;
  logic                           mbist_start;
  logic                           mbist_running;
  logic                           mbist_end;
  logic [PARTITIONS-1:0]          mbist_done_partition = '0;
  logic [COLUMNS*PARTITIONS-1:0]  mbist_fail_partition = '0;
  logic                           mbist_done_top = 1'b0;
  logic [3:0]                     mbist_fail_top = '0;

  rdo_top_regs dut (.*);

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $error("%0t: %s", $time, message);
      end
    end
  endtask

  // partition model: registers cfg_sel at edge n and shows the word from
  // edge n + 2; before that the read data are scrambled
  logic [31:0] partition_store [PARTITIONS][128];
  logic [31:0] partition_rdata [PARTITIONS];
  logic read_stage1 [PARTITIONS];
  logic read_stage2 [PARTITIONS];
  logic [6:0] read_address [PARTITIONS];
  int partition_reads;
  int partition_writes;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    assign cfg_rdata[32*p +: 32] = partition_rdata[p];

    always @(posedge clk) begin
      logic sel;
      logic write;
      logic [7:0] address;
      logic [31:0] data;

      sel = cfg_sel[p] && rst_n;
      write = cfg_write;
      address = cfg_addr;
      data = cfg_wdata;
      read_stage2[p] <= read_stage1[p];
      read_stage1[p] <= 1'b0;
      if (read_stage2[p]) begin
        partition_rdata[p] <= partition_store[p][read_address[p]];
      end
      if (sel) begin
        check(address[7] == 1'b0, "cfg_addr bit 7");
        if (write) begin
          partition_store[p][address[6:0]] = data;
          partition_writes++;
        end else begin
          read_stage1[p] <= 1'b1;
          read_address[p] <= address[6:0];
          partition_rdata[p] <= $urandom;
          partition_reads++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check($countones(cfg_sel) <= 1, "one partition at a time");
    end
  end

  // bus master: request held until done, then scrambled
  int last_latency;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int cycles;
    @(negedge clk);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = address[11:2];
    bus_wdata = data;
    @(negedge clk);
    bus_req = 1'b0;
    cycles = 1;
    while (!bus_done) begin
      @(negedge clk);
      cycles++;
      check(cycles < 10, "bus_done missing");
      if (cycles >= 10) begin
        break;
      end
    end
    rdata = bus_rdata;
    error = bus_error;
    last_latency = cycles;
    @(negedge clk);
    check(!bus_done, "bus_done longer than a cycle");
    bus_write = $urandom;
    bus_addr = $urandom;
    bus_wdata = $urandom;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    access(1'b1, address, data, rdata, error);
    check(error === expect_error, $sformatf("write %03h = %08h: error %b", address, data, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    access(1'b0, address, '0, rdata, error);
    check(error === 1'b0, $sformatf("read %03h: error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(address, rdata);
    check(rdata === expected, $sformatf("read %03h = %08h, expected %08h", address, rdata, expected));
  endtask

  // pulses seen since the last clear
  int restart_pulses;
  int start_pulses;
  int end_pulses;
  int edge_count;
  int start_edge;
  int end_edge;

  always @(posedge clk) begin
    edge_count++;
    if (mbist_start) begin
      start_edge = edge_count;
    end
    if (mbist_end) begin
      end_edge = edge_count;
    end
    if (restart) begin
      restart_pulses++;
    end
    if (mbist_start) begin
      start_pulses++;
    end
    if (mbist_end) begin
      end_pulses++;
    end
  end

  task automatic clear_pulses();
    restart_pulses = 0;
    start_pulses = 0;
    end_pulses = 0;
  endtask

  // one-cycle increment pulses
  task automatic pulse_counters(input logic [5:0] which, input logic [8:0] dropped);
    @(negedge clk);
    lost_inc = which[0];
    dropped_add = which[1] ? dropped : 9'd0;
    ecc_corrected_inc = which[2];
    ecc_failed_inc = which[3];
    event_out_inc = which[4];
    unknown_cmd_inc = which[5];
    @(negedge clk);
    lost_inc = 1'b0;
    dropped_add = '0;
    ecc_corrected_inc = 1'b0;
    ecc_failed_inc = 1'b0;
    event_out_inc = 1'b0;
    unknown_cmd_inc = 1'b0;
  endtask

  function automatic logic [47:0] inject_mask(input logic [14:0] value);
    logic [47:0] mask;
    mask = '0;
    if (value[6] && value[5:0] < 48) begin
      mask[value[5:0]] = 1'b1;
    end
    if (value[14] && value[13:8] < 48) begin
      mask[value[13:8]] = 1'b1;
    end
    return mask;
  endfunction

  task automatic set_done(input logic value);
    @(negedge clk);
    mbist_done_partition = {PARTITIONS{value}};
    mbist_done_top = value;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] expected;
    logic error;
    logic [15:0] model [6];
    logic [19:0] fail_pattern;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // reset values
    check(!$isunknown({bus_done, bus_rdata, bus_error, cfg_sel, cfg_write, cfg_addr, cfg_wdata, run, latency,
                       max_hits, restart, ecc_inject_mask, mbist_start, mbist_running, mbist_end}),
          "unknown output after reset");
    check(run === 1'b0 && latency === 8'd128 && max_hits === 9'd256, "configuration outputs after reset");
    check(ecc_inject_mask === '0 && !restart && !mbist_start && !mbist_running && !mbist_end, "outputs after reset");
    check(cfg_sel === '0, "cfg_sel after reset");
    expect_register(ID, 32'h52444F02);
    check(last_latency == 1, "a top register answers in one cycle");
    expect_register(CONTROL, 0);
    expect_register(LATENCY, 128);
    expect_register(MAX_HITS, 256);
    expect_register(STATUS, 32'h0F);
    expect_register(MBIST_START, 0);
    expect_register(MBIST_FAIL, 0);
    expect_register(ECC_INJECT, 0);
    for (int k = 0; k < 6; k++) begin
      expect_register(COUNTER_ADDRESS[k], 0);
    end

    // live status words
    bcid = 12'd3563;
    l1id = 12'hABC;
    occupancy = 11'd1024;
    synced = 1'b1;
    expect_register(BCID, 3563);
    expect_register(L1ID, 12'hABC);
    expect_register(OCCUPANCY, 1024);
    for (int i = 0; i < 16; i++) begin
      {slots_empty, queue_empty, derand_empty, packer_idle} = 4'(i);
      expect_register(STATUS, {24'd0, 1'b1, 3'b000, packer_idle, derand_empty, queue_empty, slots_empty});
    end
    {slots_empty, queue_empty, derand_empty, packer_idle} = 4'hF;

    // control
    write_register(CONTROL, 32'hFFFF_FFFF);
    check(run === 1'b1, "run set");
    expect_register(CONTROL, 1);
    write_register(CONTROL, 32'hFFFF_FFFE);
    check(run === 1'b0, "run clear");

    // latency: accepted values restart the write pointer, others are refused
    clear_pulses();
    for (int value = 0; value < 256; value++) begin
      write_register(LATENCY, 32'hA5A5_A500 | value, value < 2 || value > 250);
      if (value >= 2 && value <= 250) begin
        check(latency === 8'(value), $sformatf("latency %0d taken", value));
        check(restart_pulses == value - 1, "restart with each accepted latency");
      end else begin
        check(latency === (value < 2 ? 8'd128 : 8'd250), $sformatf("latency %0d refused", value));
      end
    end
    check(restart_pulses == 249, $sformatf("%0d restart pulses", restart_pulses));
    expect_register(LATENCY, 250);
    write_register(LATENCY, 2);
    expect_register(LATENCY, 2);

    // restart is a single pulse a cycle after the write
    @(negedge clk);
    bus_req = 1'b1;
    bus_write = 1'b1;
    bus_addr = LATENCY[11:2];
    bus_wdata = 32'd77;
    @(negedge clk);
    bus_req = 1'b0;
    check(restart === 1'b1 && latency === 8'd77 && bus_done, "restart with the latency");
    @(negedge clk);
    check(restart === 1'b0, "restart one cycle");

    // max hits
    for (int value = 0; value < 512; value += 1 + (value > 250 && value < 300 ? 0 : 6)) begin
      write_register(MAX_HITS, value, value > 256);
      expected = value > 256 ? 32'd256 : value;
      check(max_hits === 9'(expected), $sformatf("max_hits after %0d", value));
    end
    write_register(MAX_HITS, 256);
    write_register(MAX_HITS, 257, 1'b1);
    expect_register(MAX_HITS, 256);
    write_register(MAX_HITS, 0);
    expect_register(MAX_HITS, 0);

    // unmapped and read-only words
    clear_pulses();
    for (int address = 12'h044; address < 12'h800; address += 4 * $urandom_range(1, 40)) begin
      write_register(12'(address), $urandom);
      expect_register(12'(address), 0);
    end
    write_register(ID, 0);
    write_register(STATUS, 0);
    write_register(MBIST_FAIL, 32'hFFFFF);
    write_register(BCID, 0);
    write_register(L1ID, 0);
    write_register(OCCUPANCY, 0);
    expect_register(ID, 32'h52444F02);
    expect_register(MBIST_FAIL, 0);
    expect_register(BCID, 3563);
    expect_register(LATENCY, 77);
    expect_register(MAX_HITS, 0);
    expect_register(CONTROL, 0);
    check(restart_pulses == 0 && start_pulses == 0, "no side effect of unmapped writes");

    // counters: increments, sums, saturation and loads
    for (int k = 0; k < 6; k++) begin
      model[k] = '0;
    end
    for (int i = 0; i < 300; i++) begin
      logic [5:0] which;
      logic [8:0] dropped;
      which = $urandom;
      dropped = $urandom_range(1, 256);
      pulse_counters(which, dropped);
      for (int k = 0; k < 6; k++) begin
        if (which[k]) begin
          model[k] = model[k] + (k == 1 ? 16'(dropped) : 16'd1);
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      expect_register(COUNTER_ADDRESS[k], model[k]);
    end
    for (int k = 0; k < 6; k++) begin
      write_register(COUNTER_ADDRESS[k], 32'hDEAD_FFF0 + k);
      expect_register(COUNTER_ADDRESS[k], 32'h0000_FFF0 + k);
    end
    repeat (20) begin
      pulse_counters(6'h3F, 9'd256);
    end
    for (int k = 0; k < 6; k++) begin
      expect_register(COUNTER_ADDRESS[k], 32'hFFFF);
    end
    write_register(DROPPED_HITS, 32'hFEFF);
    pulse_counters(6'h02, 9'd256);
    expect_register(DROPPED_HITS, 32'hFFFF);
    write_register(DROPPED_HITS, 32'hFEFE);
    pulse_counters(6'h02, 9'd256);
    expect_register(DROPPED_HITS, 32'hFFFE);

    // a load wins over an increment in the same cycle
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      bus_req = 1'b1;
      bus_write = 1'b1;
      bus_addr = COUNTER_ADDRESS[k][11:2];
      bus_wdata = 32'd100;
      @(negedge clk);
      bus_req = 1'b0;
      lost_inc = 1'b1;
      dropped_add = 9'd5;
      ecc_corrected_inc = 1'b1;
      ecc_failed_inc = 1'b1;
      event_out_inc = 1'b1;
      unknown_cmd_inc = 1'b1;
      @(posedge clk);
      #1;
      lost_inc = 1'b0;
      dropped_add = '0;
      ecc_corrected_inc = 1'b0;
      ecc_failed_inc = 1'b0;
      event_out_inc = 1'b0;
      unknown_cmd_inc = 1'b0;
      expect_register(COUNTER_ADDRESS[k], 100 + (k == 1 ? 5 : 1));
    end
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      bus_req = 1'b1;
      bus_write = 1'b1;
      bus_addr = COUNTER_ADDRESS[k][11:2];
      bus_wdata = 32'd200;
      lost_inc = 1'b1;
      dropped_add = 9'd5;
      ecc_corrected_inc = 1'b1;
      ecc_failed_inc = 1'b1;
      event_out_inc = 1'b1;
      unknown_cmd_inc = 1'b1;
      @(negedge clk);
      bus_req = 1'b0;
      lost_inc = 1'b0;
      dropped_add = '0;
      ecc_corrected_inc = 1'b0;
      ecc_failed_inc = 1'b0;
      event_out_inc = 1'b0;
      unknown_cmd_inc = 1'b0;
      expect_register(COUNTER_ADDRESS[k], 200);
    end

    // error injection
    for (int i = 0; i < 200; i++) begin
      logic [14:0] value;
      value = $urandom;
      write_register(ECC_INJECT, {17'($urandom), value});
      expect_register(ECC_INJECT, 32'(value & 15'h7F7F));
      check(ecc_inject_mask === inject_mask(value), $sformatf("mask for %04h", value));
      if (i % 4 == 0) begin
        @(negedge clk);
        ecc_inject_taken = 1'b1;
        @(negedge clk);
        ecc_inject_taken = 1'b0;
        check(ecc_inject_mask === '0, "mask cleared by taken");
        expect_register(ECC_INJECT, 32'(value & 15'h3F3F));
      end
    end
    write_register(ECC_INJECT, 32'h4F6F);
    check(ecc_inject_mask === 48'h8000_0000_8000, "two bits");
    write_register(ECC_INJECT, 32'h7070);
    check(ecc_inject_mask === '0, "indices above 47 give no bit");

    // a write wins over taken in the same cycle
    @(negedge clk);
    bus_req = 1'b1;
    bus_write = 1'b1;
    bus_addr = ECC_INJECT[11:2];
    bus_wdata = 32'h0045;
    ecc_inject_taken = 1'b1;
    @(negedge clk);
    bus_req = 1'b0;
    ecc_inject_taken = 1'b0;
    check(ecc_inject_mask === 48'h1 << 5, "write wins over taken");
    @(negedge clk);
    ecc_inject_taken = 1'b1;
    @(negedge clk);
    ecc_inject_taken = 1'b0;

    // mbist start is refused unless stopped and empty
    clear_pulses();
    write_register(CONTROL, 1);
    write_register(MBIST_START, 1, 1'b1);
    write_register(CONTROL, 0);
    for (int i = 0; i < 4; i++) begin
      {slots_empty, queue_empty, derand_empty, packer_idle} = 4'hF ^ (4'b1 << i);
      write_register(MBIST_START, 32'hFFFF_FFFF, 1'b1);
    end
    {slots_empty, queue_empty, derand_empty, packer_idle} = 4'hF;
    write_register(MBIST_START, 32'hFFFF_FFFE);
    check(start_pulses == 0 && !mbist_running, "refused starts change nothing");
    expect_register(STATUS, 32'h8F);

    // a run, with the done levels of the last run still high at the start
    set_done(1'b1);
    fail_pattern = 20'hA5C3E;
    for (int p = 0; p < PARTITIONS; p++) begin
      mbist_fail_partition[COLUMNS*p +: COLUMNS] = COLUMNS'(fail_pattern >> 4 * p);
    end
    mbist_fail_top = fail_pattern[19:16];
    write_register(MBIST_START, 1);
    check(start_pulses == 1 && mbist_running, "start taken");
    @(negedge clk);
    check(start_pulses == 1, "start one cycle");
    repeat (5) @(negedge clk);
    set_done(1'b0);
    check(edge_count - start_edge == 7, $sformatf("done held %0d edges after the start", edge_count - start_edge));
    expect_register(STATUS, 32'h9F);
    check(end_pulses == 0 && restart_pulses == 0, "stale done ignored");

    // nothing else starts or runs meanwhile
    write_register(MBIST_START, 1, 1'b1);
    write_register(CONTROL, 1, 1'b1);
    check(run === 1'b0, "run stays clear while mbist runs");
    write_register(CONTROL, 0);
    expect_register(CONTROL, 0);
    check(start_pulses == 1, "one start");

    // every controller must be done
    for (int i = 0; i <= PARTITIONS; i++) begin
      @(negedge clk);
      mbist_done_partition = '1;
      mbist_done_top = 1'b1;
      if (i < PARTITIONS) begin
        mbist_done_partition[i] = 1'b0;
      end else begin
        mbist_done_top = 1'b0;
      end
      repeat (5) @(negedge clk);
      check(end_pulses == 0 && mbist_running, "end waits for every controller");
    end
    clear_pulses();
    set_done(1'b1);
    repeat (4) @(negedge clk);
    check(end_pulses == 1 && restart_pulses == 1 && !mbist_running, "end with restart");
    expect_register(STATUS, 32'hEF);
    expect_register(MBIST_FAIL, fail_pattern);

    // a clean run clears the fail flags and STATUS bit 5 clears at the start
    mbist_fail_partition = '0;
    mbist_fail_top = '0;
    write_register(MBIST_START, 1);
    expect_register(STATUS, 32'hDF);
    clear_pulses();
    repeat (11) @(negedge clk);
    check(end_pulses == 1 && end_edge - start_edge == 11, $sformatf("end after the settle time, %0d edges", end_edge - start_edge));
    expect_register(STATUS, 32'hAF);
    expect_register(MBIST_FAIL, 0);

    // partition registers
    for (int i = 0; i < 400; i++) begin
      logic [1:0] p;
      logic [6:0] a;
      logic [31:0] value;
      logic [11:0] address;
      p = $urandom;
      a = $urandom;
      value = $urandom;
      address = {1'b1, p, a, 2'(i)};
      write_register(address, value);
      check(last_latency == 1, "partition write answers at once");
      read_register(address, rdata);
      check(rdata === value, $sformatf("partition %0d word %02h: %08h, expected %08h", p, a, rdata, value));
      check(last_latency == 5, $sformatf("partition read in %0d cycles", last_latency));
    end
    check(partition_reads == 400 && partition_writes == 400, "partition accesses");

    // reset returns the configuration
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_register(LATENCY, 128);
    expect_register(MAX_HITS, 256);
    expect_register(MBIST_FAIL, 0);
    expect_register(DROPPED_HITS, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
