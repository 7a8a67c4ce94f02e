`timescale 1ns/1ps

module four_state_tb;

  localparam real HALF_PERIOD = 3.125;
  localparam real APB_HALF_PERIOD = 25.0;
  localparam real CORE_RESET = 400.0;
  localparam real APB_RESET = 200.0;
  localparam int SYNC_AFTER_RESET = 20;
  localparam real RUN_LENGTH = 9000.0;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial forever #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(11.3);
    forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
  end

  // every input known from the start, the state unknown
  logic rst_n;
  logic [2047:0] fe_data = '0;
  logic fcmd_sync = 1'b0;
  logic [2:0] fcmd_code = '0;
  logic [39:0] ser_data;
  logic ser_valid;
  logic ser_ready = 1'b0;
  logic apb_presetn;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int words_out = 0;
  int apb_done = 0;
  int apb_errors = 0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %t: %s", $realtime, text);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // control outputs, and the data that the protocols define, at every edge
  // of each clock: both resets act at time 0
  task automatic check_core(string edge_name);
    core_samples++;
    if (ser_valid !== 1'b0 && ser_valid !== 1'b1) fail($sformatf("ser_valid is %b at %s", ser_valid, edge_name));
    if (^ser_data === 1'bx) fail($sformatf("ser_data has unknown bits at %s", edge_name));
  endtask

  task automatic check_apb(string edge_name);
    apb_samples++;
    if (apb_pready !== 1'b0 && apb_pready !== 1'b1) fail($sformatf("apb_pready is %b at %s", apb_pready, edge_name));
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb_pslverr is %b at %s", apb_pslverr, edge_name));
    if (apb_pready === 1'b1 && ^apb_prdata === 1'bx) fail($sformatf("apb_prdata unknown at %s", edge_name));
  endtask

`ifdef FOUR_STATE_NETLIST
  // Every register with a reset of the netlists, at each falling core edge
  // from the first on, since both resets are asserted at time 0 and the
  // netlists' flops change only on rising edges. Registers that take memory
  // read data in every cycle are only counted while unknown.
  `include "reset_registers.svh"

  int register_samples = 0;
  int data_unknown_samples = 0;
  realtime data_unknown_last = 0.0;

  always @(negedge clk) begin
    logic [RESET_REGISTERS:0] states;
    int unknown;
    states = reset_register_states();
    register_samples++;
    if (^states === 1'bx) begin
      unknown = 0;
      for (int index = 0; index < RESET_REGISTERS; index++) begin
        if (states[index] !== 1'b0 && states[index] !== 1'b1) begin
          unknown++;
          if (unknown <= 3) fail($sformatf("register %s is %b", reset_register_name(index), states[index]));
        end
      end
      if (unknown > 3) fail($sformatf("%0d registers with a reset are unknown", unknown));
    end
    if (^data_register_states() === 1'bx) begin
      data_unknown_samples++;
      data_unknown_last = $realtime;
    end
  end
`endif

  always @(posedge clk) check_core("a core rising edge");
  always @(negedge clk) check_core("a core falling edge");
  always @(posedge apb_pclk) check_apb("an APB rising edge");
  always @(negedge apb_pclk) check_apb("an APB falling edge");

  // words and read data, for a netlist run to be compared with the RTL's
  longint unsigned digest = 64'hCBF29CE484222325;

  function automatic void add_to_digest(logic [63:0] value);
    digest = (digest ^ value) * 64'h100000001B3;
  endfunction

  always @(posedge clk) begin
    if (ser_valid === 1'b1 && ser_ready === 1'b1) begin
      words_out++;
      add_to_digest(64'(ser_data));
    end
  end

  // serializer
  always @(negedge clk) ser_ready = random32() % 3 != 0;

  // crossings with random front-end words, a command in some of them
  bit crossings_on = 1'b0;
  logic [2:0] next_command = 3'd0;

  initial begin
    forever begin
      @(negedge clk);
      if (!crossings_on) begin
        fcmd_sync = 1'b0;
        fcmd_code = '0;
        continue;
      end
      for (int beat = 0; beat < 4; beat++) begin
        fcmd_sync = beat == 0;
        fcmd_code = beat == 0 ? next_command : 3'd0;
        if (beat == 0) next_command = 3'd0;
        for (int word = 0; word < 64; word++) begin
          logic [31:0] value;
          value = random32();
          value[31] = random32() % 5 == 0;
          fe_data[32 * word +: 32] = value;
        end
        if (beat < 3) @(negedge clk);
      end
    end
  end

  task automatic command(logic [2:0] code, int crossings = 1);
    next_command = code;
    repeat (4 * crossings) @(negedge clk);
  endtask

  // apb transfers with a wait limit
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && apb_presetn && waits < 64);
    if (apb_presetn && waits >= 64) fail($sformatf("APB access to %03h did not complete", address));
    if (apb_pready === 1'b1) begin
      apb_done++;
      if (apb_pslverr === 1'b1) apb_errors++;
      if (!write) add_to_digest({31'(address), apb_pslverr, apb_prdata});
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic configure();
    apb_transfer(1'b1, 12'h008, 32'd4);
    apb_transfer(1'b1, 12'h00C, 32'd24);
    apb_transfer(1'b1, 12'h004, 32'd1);
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b1, 12'h008, 32'd251);
    apb_transfer(1'b1, 12'hA04, 32'h0200_0010);
    apb_transfer(1'b0, 12'hA04, 32'd0);
  endtask

  task automatic traffic(int crossings);
    for (int crossing = 0; crossing < crossings; crossing++) begin
      case (random32() % 8)
        0, 1: command(3'd1);
        2: command(3'd2);
        3: command(random32() % 2 == 0 ? 3'd3 : 3'd6);
        default: command(3'd0);
      endcase
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    // both resets at their minimum length, asserted at time 0 so that the
    // asynchronous resets see an edge
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        #(APB_RESET);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_transfer(1'b0, 12'h010, 32'd0);
      end
      begin
        #(CORE_RESET);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(SYNC_AFTER_RESET);
    crossings_on = 1'b1;

    // accesses beside crossings and accepts, early ones not yet filled
    fork
      configure();
      traffic(60);
    join
    fork
      begin
        apb_transfer(1'b0, 12'h010, 32'd0);
        apb_transfer(1'b0, 12'h038, 32'd0);
      end
      traffic(40);
    join

    // the core reset alone in mid-traffic, with an access under way
    fork
      apb_transfer(1'b0, 12'h03C, 32'd0);
      begin
        wait_cycles(3);
        crossings_on = 1'b0;
        rst_n = 1'b0;
        #(CORE_RESET);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(SYNC_AFTER_RESET);
    crossings_on = 1'b1;
    fork
      configure();
      traffic(40);
    join

    // the APB reset alone, then an access in its first cycle
    apb_presetn = 1'b0;
    #(APB_RESET);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1 && $realtime < RUN_LENGTH * 2);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    fork
      apb_transfer(1'b0, 12'h01C, 32'd0);
      traffic(30);
    join
    while ($realtime < RUN_LENGTH) wait_cycles(1);

    $display("four-state: %0d core and %0d APB samples, %0d words out, %0d APB transfers (%0d with error)",
             core_samples, apb_samples, words_out, apb_done, apb_errors);
`ifdef FOUR_STATE_NETLIST
    $display("four-state: %0d registers with a reset checked at %0d core edges", RESET_REGISTERS, register_samples);
    $display("four-state: %0d registers with memory data unknown at %0d core edges, the last at %.3f ns",
             DATA_REGISTERS, data_unknown_samples, data_unknown_last);
    if (^data_register_states() === 1'bx) fail("registers with memory data are unknown at the end");
`endif
    $display("four-state: digest %016h", digest);
    if (errors == 0 && words_out > 0 && apb_done > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      if (words_out == 0) $display("no word left on ser_data");
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1, "four-state simulation failed");
    end
    $finish;
  end

endmodule
