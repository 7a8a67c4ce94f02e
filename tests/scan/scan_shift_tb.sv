`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 3.125;
  localparam real SLOT = 6.25;
  localparam real SCAN_DELAY = 10.0;
  localparam real CORE_RESET = 400.0;
  localparam real APB_RESET = 200.0;
  localparam int PORTS = 25;

  function automatic logic [63:0] macro_word(int seed, int word);
    logic [63:0] value;
    value = 64'h9E3779B97F4A7C15 * (64'(word) + 64'(seed) * 1000 + 1);
    return value ^ (value >> 29);
  endfunction

  `include "scan_chains.svh"

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial forever #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(7.3);
    forever #(25.0) apb_pclk = ~apb_pclk;
  end

  // design ports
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
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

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

  // chain i of partition p is port 4p+i, the top's chains run on phase 0
  function automatic int phase_of(int chain);
    return chain < 16 ? chain / 4 : 0;
  endfunction

  function automatic logic [3:0] partition_clocks();
    return {dut.u_partition3.clk, dut.u_partition2.clk, dut.u_partition1.clk, dut.u_partition0.clk};
  endfunction

  function automatic logic [3:0] partition_enables();
    return {dut.u_partition3.scan_en, dut.u_partition2.scan_en, dut.u_partition1.scan_en,
            dut.u_partition0.scan_en};
  endfunction

  // run state
  int errors = 0;
  int bits_checked = 0;
  longint flops_checked = 0;
  int captures_checked = 0;
  int seed = 1;
  longint unsigned random_state;

  logic [MAX_LENGTH-1:0] model [CHAINS];
  logic [MAX_LENGTH-1:0] before_d [CHAINS];
  logic [MAX_LENGTH-1:0] before_q [CHAINS];
  logic [MAX_LENGTH-1:0] after_q [CHAINS];
  logic [MAX_LENGTH-1:0] clock_high [CHAINS];
  logic [MAX_LENGTH-1:0] enable [CHAINS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %t: %s", $realtime, text);
  endfunction

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40];
  endfunction

  // pulses of every phase: two captures from reset, a walking-one load, two
  // random loads, capture, a random load, capture and an unload of zeros
  int load;
  int first_capture;
  int second_capture;
  int pulses;

  function automatic bit is_capture(int pulse);
    return pulse < 2 || pulse == first_capture || pulse == second_capture;
  endfunction

  // the first load has a one every 17 bits
  function automatic bit next_bit(int chain, int pulse);
    if (pulse < 2 + load) return ((pulse + 5 * chain) % 17) == 0;
    if (pulse >= second_capture) return 1'b0;
    return random_bit();
  endfunction

  // before the edge of a phase pulse
  task automatic before_pulse(int pulse, int phase);
    bit checked_capture;
    checked_capture = pulse == first_capture || pulse == second_capture;

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (phase_of(chain) != phase) continue;
      expected = model[chain][CHAIN_LENGTH[chain] - 1] ^ LINK_INVERT[chain][CHAIN_LENGTH[chain]];
      if (expected !== 1'bx) begin
        bits_checked++;
        if (scan_out[chain] !== expected)
          fail($sformatf("scan_out[%0d] is %b before pulse %0d, expected %b", chain, scan_out[chain], pulse,
                         expected));
      end
    end

    // the retimed enable at the pins, around each capture
    if (pulse >= first_capture - 1 && pulse <= first_capture + 1
        || pulse >= second_capture - 1 && pulse <= second_capture + 1) begin
      logic [3:0] pins;
      pins = partition_enables();
      if (pins[phase] !== !is_capture(pulse))
        fail($sformatf("partition %0d scan_en is %b at pulse %0d", phase, pins[phase], pulse));
      sample_flop_enable(enable);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (phase_of(chain) != phase) continue;
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (enable[chain][position] !== !is_capture(pulse)) begin
            fail($sformatf("chain %0d position %0d has scan enable %b at pulse %0d", chain, position,
                           enable[chain][position], pulse));
            break;
          end
        end
      end
    end

    if (checked_capture) begin
      sample_flop_d(before_d);
      sample_flop_q(before_q);
    end else if (!is_capture(pulse)) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (phase_of(chain) != phase) continue;
        for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--)
          model[chain][position] = model[chain][position - 1] ^ LINK_INVERT[chain][position];
        model[chain][0] = scan_in[chain] ^ LINK_INVERT[chain][0];
      end
    end
  endtask

  // every flop of the phase against the model, at a shift
  task automatic check_state(int pulse, int phase);
    sample_flop_q(after_q);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      if (phase_of(chain) != phase) continue;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (model[chain][position] === 1'bx) continue;
        flops_checked++;
        if (after_q[chain][position] !== model[chain][position]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("chain %0d position %0d holds %b after shift pulse %0d, expected %b", chain, position,
                           after_q[chain][position], pulse, model[chain][position]));
        end
      end
    end
  endtask

  // after the edge: phase clocks, and the state that a shift or a capture
  // left
  task automatic after_pulse(int pulse, int phase);
    logic [3:0] clocks;
    clocks = partition_clocks();
    if (clocks !== 4'b1 << phase)
      fail($sformatf("partition clocks %b at pulse %0d of phase %0d", clocks, pulse, phase));

    if (!is_capture(pulse) && (pulse % 8 == 0 || is_capture(pulse + 1)))
      check_state(pulse, phase);

    if (pulse == first_capture || pulse == second_capture) begin
      int wrong = 0;
      int unknown = 0;
      int differs = 0;
      sample_flop_clock(clock_high);
      sample_flop_q(after_q);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (phase_of(chain) != phase) continue;
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          logic next;
          case (clock_high[chain][position])
            1'b1: next = before_d[chain][position];
            1'b0: next = before_q[chain][position];
            default: next = 1'bx;
          endcase
          if (next !== 1'b0 && next !== 1'b1) begin
            unknown++;
            if (unknown <= 5)
              fail($sformatf("chain %0d position %0d captures an unknown value at pulse %0d", chain, position,
                             pulse));
          end else if (after_q[chain][position] !== next) begin
            wrong++;
            if (wrong <= 5)
              fail($sformatf("chain %0d position %0d holds %b after capture pulse %0d, next state %b", chain,
                             position, after_q[chain][position], pulse, next));
          end
          model[chain][position] = next;
          if (next !== (position == 0 ? scan_in[chain] ^ LINK_INVERT[chain][0]
                                      : before_q[chain][position - 1] ^ LINK_INVERT[chain][position]))
            differs++;
        end
      end
      if (wrong > 5 || unknown > 5)
        fail($sformatf("phase %0d capture at pulse %0d: %0d flops wrong, %0d unknown", phase, pulse, wrong, unknown));
      $display("capture of phase %0d at pulse %0d: %0d flops differ from a shift", phase, pulse, differs);
      captures_checked++;
    end
  endtask

  // ten nanoseconds after the pulse: next inputs of the phase's chains, and
  // the enable for the pulse after next
  task automatic drive_inputs(int pulse, int phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (phase_of(chain) == phase) scan_in[chain] = next_bit(chain, pulse + 1);
    end
    if (phase == 0) scan_en = !is_capture(pulse + 2);
  endtask

  real phase0_time;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h243F6A8885A308D3 ^ 64'(seed);
    load = MAX_LENGTH;
    first_capture = 2 + 3 * load;
    second_capture = first_capture + 1 + load;
    pulses = second_capture + 1 + load + 1;
    $timeformat(-9, 3, " ns", 12);
    for (int chain = 0; chain < CHAINS; chain++) model[chain] = 'x;
    if (CHAINS != PORTS) fail($sformatf("%0d chains traced for %0d scan ports", CHAINS, PORTS));

    // The clock gates' functional enables are held low from the start, so
    // that each gate passes the shift clock through its test enable alone.
    // They are let go for the two checked captures, where the gates follow
    // them.
    hold_enables();

    // resets at their minimum length, both clocks running
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        #(APB_RESET);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        #(CORE_RESET);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge clk);

    // fcmd_sync fixes the phases: the next core pulse is phase 0
    fcmd_sync = 1'b1;
    @(posedge clk);
    phase0_time = $realtime + 2.0 * HALF_PERIOD;
    @(negedge clk);
    fcmd_sync = 1'b0;

    for (int slot = 0; slot < 4 * pulses; slot++) begin
      automatic int pulse = slot / 4;
      automatic int phase = slot % 4;
      automatic real edge_time = phase0_time + SLOT * slot;
      automatic bit checked_capture = pulse == first_capture || pulse == second_capture;
      #(edge_time - 1.0 - $realtime);
      if (checked_capture && phase == 0) free_enables();
      before_pulse(pulse, phase);
      #(2.0);
      after_pulse(pulse, phase);
      if (checked_capture && phase == 3) hold_enables();
      fork
        begin
          #(SCAN_DELAY - 1.0);
          drive_inputs(pulse, phase);
        end
      join_none

      // The macros are outside the chains, and the first load writes them
      // from flops that are still unknown. Their words are set again once
      // every flop holds a known value, so that a capture reads no X.
      if (phase == 3 && pulse == 2 + load - 1) preload_macros(seed);
    end
    #(20.0);

    $display("scan shift: %0d chains of at most %0d flops, %0d output bits and %0d flop states compared, %0d phase captures checked",
             CHAINS, MAX_LENGTH, bits_checked, flops_checked, captures_checked);
    $display("scan shift: %0d clock gates with their functional enables held low through every shift",
             CLOCK_GATES);
    if (errors == 0 && captures_checked == 8 && bits_checked > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
