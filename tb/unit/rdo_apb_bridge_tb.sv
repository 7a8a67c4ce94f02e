`timescale 1ns / 1ps

module rdo_apb_bridge_tb;

  localparam realtime CORE_PERIOD = 6.25;
  localparam realtime APB_PERIOD = 50.0;
  localparam realtime CORE_RESET_MIN = 400.0;
  localparam realtime APB_RESET_MIN = 200.0;

  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n_sync;
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done = 1'b0;
  logic [31:0] bus_rdata = '0;
  logic        bus_error = 1'b0;

  // the core side runs on the top's synchronized reset, as in the top
  rdo_reset_sync u_core_reset_sync (
    .clk,
    .rst_n,
    .test_mode(1'b0),
    .rst_n_sync(core_rst_n_sync)
  );

  rdo_apb_bridge dut (
    .apb_pclk,
    .apb_presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .clk,
    .rst_n(core_rst_n_sync),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .bus_req,
    .bus_write,
    .bus_addr,
    .bus_wdata,
    .bus_done,
    .bus_rdata,
    .bus_error
  );

  // the two clocks drift: the APB half periods carry a random jitter
  always #(CORE_PERIOD / 2) clk = !clk;

  int jitter;
  realtime apb_half = APB_PERIOD / 2;

  always begin
    jitter = $urandom_range(200);
    #(apb_half + (jitter - 100) / 200.0);
    apb_pclk = !apb_pclk;
  end

  initial begin
    #2ms;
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

  // core register bus model: answers after 1 to 6 cycles, refuses words
  // ending in 0xF, and logs every access it performs
  logic [31:0] memory [1024];
  logic        busy;
  int          countdown;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  int          core_accesses;
  int          performed [logic [31:0]];

  always @(posedge clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      busy = 1'b0;
      bus_done <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      if (bus_req) begin
        check(!busy, "bus_req before bus_done");
        busy = 1'b1;
        held_write = bus_write;
        held_addr = bus_addr;
        held_wdata = bus_wdata;
        countdown = $urandom_range(5);
      end else if (busy) begin
        check(bus_write === held_write && bus_addr === held_addr && bus_wdata === held_wdata,
              "request changed before bus_done");
      end
      if (busy) begin
        if (countdown == 0) begin
          busy = 1'b0;
          core_accesses++;
          bus_done <= 1'b1;
          bus_error <= held_addr[3:0] == 4'hF;
          bus_rdata <= held_write ? $urandom : memory[held_addr];
          if (held_write && held_addr[3:0] != 4'hF) begin
            memory[held_addr] = held_wdata;
            if (performed.exists(held_wdata)) begin
              performed[held_wdata]++;
            end else begin
              performed[held_wdata] = 1;
            end
          end
        end else begin
          countdown--;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n_sync) begin
      check(!bus_req, "bus_req in reset");
    end
  end

  // protocol monitor
  always @(posedge apb_pclk) begin
    if (apb_pready) begin
      check(apb_psel && apb_penable, "pready outside an access phase");
    end
    if (!apb_presetn) begin
      check(!apb_pready, "pready in APB reset");
    end
  end

  // outside the APB reset the outputs change only at a rising edge of apb_pclk
  realtime last_rise;

  always @(posedge apb_pclk) begin
    last_rise = $realtime;
  end

  always @(apb_pready) begin
    check(!apb_presetn || $realtime == last_rise,
          $sformatf("apb_pready changed %0.2f ns after a rising edge of apb_pclk", $realtime - last_rise));
  end

  always @(apb_pslverr) begin
    check(!apb_presetn || $realtime == last_rise,
          $sformatf("apb_pslverr changed %0.2f ns after a rising edge of apb_pclk", $realtime - last_rise));
  end

  always @(apb_prdata) begin
    check(!apb_presetn || $realtime == last_rise,
          $sformatf("apb_prdata changed %0.2f ns after a rising edge of apb_pclk", $realtime - last_rise));
  end

  // APB master. A transfer ends at pready or is abandoned by an APB reset.
  typedef enum {
    DONE,
    ABANDONED
  } ending_t;

  realtime last_setup;
  realtime last_ready;
  realtime last_end;
  realtime last_release;

  // with immediate set the caller has just passed a rising edge
  task automatic transfer(input logic write, input logic [9:0] word, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error, output ending_t ending,
                          input logic immediate = 1'b0);
    int waits;
    realtime previous_edge;
    ending = ABANDONED;
    rdata = 'x;
    error = 1'bx;
    if (!immediate) begin
      @(posedge apb_pclk);
      #0.5;
    end
    if (!apb_presetn) begin
      return;
    end
    last_setup = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {word, 2'($urandom)};
    apb_pwdata = data;
    @(posedge apb_pclk);
    previous_edge = $realtime;
    #0.5;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        ending = DONE;
        last_ready = previous_edge;
        last_end = $realtime;
        break;
      end
      previous_edge = $realtime;
      waits++;
    end
    check(ending == ABANDONED || waits >= 1, "no wait state");
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // expected memory, unknown where a write was cut by a reset
  logic [31:0] shadow [1024];
  logic        unknown [1024];
  int          normal_accesses;
  int          free_accesses;
  int          count_normal;
  int          count_refused;
  int          count_cut_by_core_reset;
  int          count_abandoned;
  int          count_after_release_normal;
  int          count_after_release_error;
  logic [31:0] refused_data [$];

  // a word that the core side never refuses
  function automatic logic [9:0] plain_word();
    return {4'd0, 2'($urandom_range(3)), 4'($urandom_range(14))};
  endfunction

  function automatic logic [31:0] unique_data();
    logic [31:0] value;
    do begin
      value = $urandom;
    end while (performed.exists(value));
    return value;
  endfunction

  // a checked transfer in normal operation
  task automatic normal_transfer(input logic write, input logic [9:0] word, input logic immediate = 1'b0);
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    ending_t ending;
    data = unique_data();
    transfer(write, word, data, rdata, error, ending, immediate);
    check(ending == DONE, "transfer abandoned");
    check(error === (word[3:0] == 4'hF), $sformatf("pslverr %b for word %03h", error, word));
    normal_accesses++;
    count_normal++;
    if (write && word[3:0] != 4'hF) begin
      shadow[word] = data;
      unknown[word] = 1'b0;
    end
    if (!write) begin
      if (unknown[word]) begin
        shadow[word] = rdata;
        unknown[word] = 1'b0;
      end
      check(rdata === shadow[word], $sformatf("read %03h = %08h, expected %08h", word, rdata, shadow[word]));
    end
  endtask

  // traffic across resets: any outcome but a hang
  task automatic loose_traffic(input int count);
    logic [31:0] rdata;
    logic error;
    ending_t ending;
    repeat (count) begin
      transfer($urandom_range(1), 10'($urandom_range(63)), unique_data(), rdata, error, ending);
      repeat ($urandom_range(2)) @(posedge apb_pclk);
    end
  endtask

  task automatic random_traffic(input int count);
    repeat (count) begin
      normal_transfer($urandom_range(1), 10'($urandom_range(63)));
      repeat ($urandom_range(2)) @(posedge apb_pclk);
    end
  endtask

  // every core access so far is accounted for, and refused writes stay undone
  task automatic check_accounting(input string where);
    repeat (4) @(posedge apb_pclk);
    foreach (refused_data[i]) begin
      check(!performed.exists(refused_data[i]), $sformatf("%s: refused write performed", where));
    end
    refused_data.delete();
    check(core_accesses >= normal_accesses && core_accesses <= normal_accesses + free_accesses,
          $sformatf("%s: %0d core accesses for %0d normal and %0d free", where, core_accesses,
                    normal_accesses, free_accesses));
    core_accesses = 0;
    normal_accesses = 0;
    free_accesses = 0;
  endtask

  // an access while the core is in reset has no effect and reads 0
  task automatic refused_transfer(input logic write);
    logic [31:0] data;
    logic [31:0] rdata;
    logic [9:0] word;
    logic error;
    ending_t ending;
    data = unique_data();
    word = 10'($urandom_range(63));
    transfer(write, word, data, rdata, error, ending);
    check(ending == DONE && error === 1'b1, "access in core reset without pslverr");
    check(rdata === '0, "prdata not 0 in core reset");
    refused_data.push_back(data);
    count_refused++;
  endtask

  // accesses right after the core reset: normal or refused, never wrong
  task automatic after_core_release();
    logic [31:0] data;
    logic [31:0] rdata;
    logic [9:0] word;
    logic write;
    logic error;
    ending_t ending;
    while ($realtime - last_release < 8 * APB_PERIOD) begin
      write = $urandom_range(1);
      word = plain_word();
      data = unique_data();
      transfer(write, word, data, rdata, error, ending);
      check(ending == DONE, "abandoned after core release");
      if (error) begin
        count_after_release_error++;
        check(rdata === '0, "prdata not 0 in a refused access after core release");
        refused_data.push_back(data);
      end else begin
        count_after_release_normal++;
        normal_accesses++;
        if (write) begin
          shadow[word] = data;
          unknown[word] = 1'b0;
        end else if (!unknown[word]) begin
          check(rdata === shadow[word], "read after core release");
        end
      end
    end
  endtask

  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    last_release = $realtime;
  endtask

  task automatic apb_reset(input realtime length);
    apb_presetn = 1'b0;
    #(length);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
  endtask

  // core reset falls around the last APB cycle
  realtime last_cycle_offsets [6] = '{1.0, 7.5, 15.0, 24.0, 33.0, 46.0};
  int      count_core_reset_before_ready;
  int      count_core_reset_in_last_cycle;
  int      count_core_reset_after_end;

  // A transfer with a fall of rst_n, then accesses during the reset and
  // after its release. With edges 0 the fall comes offset ns after the edge
  // before the setup phase, else after the given rising edge of apb_pclk
  // that follows the core edge taking bus_done. The third of those edges
  // raises apb_pready.
  task automatic transfer_in_core_reset(input int edges, input realtime offset);
    logic [31:0] data;
    logic [31:0] rdata;
    logic [9:0] word;
    logic write;
    logic error;
    ending_t ending;
    realtime reset_time;
    write = $urandom_range(1);
    word = plain_word();
    data = unique_data();
    last_ready = 0;
    last_end = 0;
    fork
      transfer(write, word, data, rdata, error, ending);
      begin
        if (edges == 0) begin
          @(posedge apb_pclk);
        end else begin
          @(posedge bus_done);
          @(posedge clk);
          repeat (edges) @(posedge apb_pclk);
        end
        #(offset);
        reset_time = $realtime;
        rst_n = 1'b0;
      end
    join
    check(ending == DONE, "transfer abandoned by core reset");

    // the edge that raises apb_pready decides the error
    if (last_ready > reset_time) begin
      check(error === 1'b1, $sformatf("transfer with apb_pready from %0.1f ns after the core reset ended without pslverr",
                                      last_ready - reset_time));
      count_cut_by_core_reset++;
      if (last_ready - reset_time < APB_PERIOD + 1) begin
        count_core_reset_before_ready++;
      end
      free_accesses++;
      if (write) begin
        unknown[word] = 1'b1;
      end
    end else begin
      check(error === 1'b0, $sformatf("transfer with apb_pready from %0.1f ns before the core reset ended with pslverr",
                                      reset_time - last_ready));
      if (reset_time < last_end) begin
        count_core_reset_in_last_cycle++;
      end else begin
        count_core_reset_after_end++;
      end
      normal_accesses++;
      if (write) begin
        shadow[word] = data;
        unknown[word] = 1'b0;
      end else if (!unknown[word]) begin
        check(rdata === shadow[word], "read before core reset");
      end
    end

    // accesses during the reset
    while (rst_n == 1'b0 && $realtime - reset_time < CORE_RESET_MIN - 3 * APB_PERIOD) begin
      refused_transfer($urandom_range(1));
    end
    if ($realtime - reset_time < CORE_RESET_MIN) begin
      #(CORE_RESET_MIN - ($realtime - reset_time));
    end
    rst_n = 1'b1;
    last_release = $realtime;
    after_core_release();
    random_traffic(3);
    check_accounting("core reset in a transfer");
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] rdata;
    logic [9:0] word;
    logic write;
    logic error;
    ending_t ending;
    realtime reset_time;

    foreach (memory[i]) begin
      memory[i] = $urandom;
      shadow[i] = 'x;
      unknown[i] = 1'b1;
    end

    // both resets at their minimum length, then traffic
    #(CORE_RESET_MIN);
    fork
      apb_reset(0);
      core_reset(0);
    join
    #(8 * APB_PERIOD);
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, bus_req, bus_write, bus_addr, bus_wdata}),
          "unknown output after reset");
    random_traffic(200);
    check_accounting("traffic");

    // core reset falling at every point of a transfer
    for (int offset = 0; offset < 600; offset += 9) begin
      transfer_in_core_reset(0, 1 + offset);
    end

    // core reset falling in the cycle before apb_pready rises, in the cycle
    // in which it is high, and after the edge that ends the transfer
    for (int edges = 1; edges <= 4; edges++) begin
      foreach (last_cycle_offsets[k]) begin
        transfer_in_core_reset(edges, last_cycle_offsets[k]);
      end
    end

    // APB reset at every point of a transfer, then an access in the first cycle
    for (int offset = 0; offset < 600; offset += 11) begin
      write = $urandom_range(1);
      word = plain_word();
      data = unique_data();
      last_end = 0;
      fork
        transfer(write, word, data, rdata, error, ending);
        begin
          @(posedge apb_pclk);
          #(1 + offset);
          reset_time = $realtime;
          apb_presetn = 1'b0;
        end
      join
      if (ending == ABANDONED) begin
        count_abandoned++;
        free_accesses++;
        if (write) begin
          unknown[word] = 1'b1;
        end
      end else begin
        check(error === 1'b0, "pslverr before APB reset");
        normal_accesses++;
        if (write) begin
          shadow[word] = data;
          unknown[word] = 1'b0;
        end else if (!unknown[word]) begin
          check(rdata === shadow[word], "read before APB reset");
        end
      end
      wait (!apb_presetn);
      #(APB_RESET_MIN - ($realtime - reset_time));
      @(posedge apb_pclk);
      #0.5;
      apb_presetn = 1'b1;
      last_release = $realtime;
      normal_transfer($urandom_range(1), plain_word(), 1'b1);
      check(last_setup - last_release < APB_PERIOD, "setup in the first cycle after the APB reset");
      random_traffic(2);
      check_accounting("APB reset in a transfer");
    end

    // both resets, overlapping at random
    repeat (40) begin
      fork
        loose_traffic(6);
        begin
          #($urandom_range(400));
          fork
            begin
              #($urandom_range(300));
              core_reset(CORE_RESET_MIN);
            end
            begin
              #($urandom_range(300));
              apb_presetn = 1'b0;
              #(APB_RESET_MIN);
              @(negedge apb_pclk);
              apb_presetn = 1'b1;
            end
          join
        end
      join_any
      wait fork;
      #(8 * APB_PERIOD);
      foreach (unknown[i]) begin
        unknown[i] = 1'b1;
      end
      random_traffic(10);
      core_accesses = 0;
      normal_accesses = 0;
      free_accesses = 0;
    end

    // an APB clock faster than the core clock makes a request wait for the
    // acknowledge of the previous one to fall
    apb_half = 2.0;
    repeat (20) @(posedge apb_pclk);
    random_traffic(100);
    check_accounting("fast APB clock");
    apb_half = APB_PERIOD / 2;

    check(count_cut_by_core_reset > 10 && count_abandoned > 10, "resets met transfers");
    check(count_core_reset_before_ready >= 5 && count_core_reset_in_last_cycle >= 5 && count_core_reset_after_end >= 5,
          "core resets around the last APB cycle");
    check(count_after_release_normal > 10 && count_after_release_error > 10, "both outcomes after core release");
    $display("transfers: %0d normal, %0d refused in reset, %0d cut by core reset, %0d abandoned",
             count_normal, count_refused, count_cut_by_core_reset, count_abandoned);
    $display("core reset falls: %0d in the cycle before apb_pready, %0d in its cycle, %0d after the transfer",
             count_core_reset_before_ready, count_core_reset_in_last_cycle, count_core_reset_after_end);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
