module rdo_top_regs
  import rdo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // core register bus
  input  logic                       bus_req,
  input  logic                       bus_write,
  input  logic [9:0]                 bus_addr,
  input  logic [31:0]                bus_wdata,
  output logic                       bus_done,
  output logic [31:0]                bus_rdata,
  output logic                       bus_error,

  // partition register bus
  output logic [PARTITIONS-1:0]      cfg_sel,
  output logic                       cfg_write,
  output logic [7:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [32*PARTITIONS-1:0]   cfg_rdata,

  // configuration
  output logic                       run,
  output logic [7:0]                 latency,
  output logic [8:0]                 max_hits,
  output logic                       restart,
  output logic [47:0]                ecc_inject_mask,
  input  logic                       ecc_inject_taken,

  // status
  input  logic                       synced,
  input  logic [11:0]                bcid,
  input  logic [11:0]                l1id,
  input  logic [10:0]                occupancy,
  input  logic                       slots_empty,
  input  logic                       queue_empty,
  input  logic                       derand_empty,
  input  logic                       packer_idle,

  // counter events
  input  logic                       lost_inc,
  input  logic [8:0]                 dropped_add,
  input  logic                       ecc_corrected_inc,
  input  logic                       ecc_failed_inc,
  input  logic                       event_out_inc,
  input  logic                       unknown_cmd_inc,

  // memory test
  output logic                       mbist_start,
  output logic                       mbist_running,
  output logic                       mbist_end,
  input  logic [PARTITIONS-1:0]      mbist_done_partition,
  input  logic [COLUMNS*PARTITIONS-1:0] mbist_fail_partition,
  input  logic                       mbist_done_top,
  input  logic [3:0]                 mbist_fail_top
);

  // word addresses
  localparam logic [8:0] ADDR_ID = 9'h00;
  localparam logic [8:0] ADDR_CONTROL = 9'h01;
  localparam logic [8:0] ADDR_LATENCY = 9'h02;
  localparam logic [8:0] ADDR_MAX_HITS = 9'h03;
  localparam logic [8:0] ADDR_STATUS = 9'h04;
  localparam logic [8:0] ADDR_MBIST_START = 9'h05;
  localparam logic [8:0] ADDR_MBIST_FAIL = 9'h06;
  localparam logic [8:0] ADDR_ECC_INJECT = 9'h0B;
  localparam logic [8:0] ADDR_BCID = 9'h0C;
  localparam logic [8:0] ADDR_L1ID = 9'h0D;
  localparam logic [8:0] ADDR_OCCUPANCY = 9'h0E;

  // counters, in the order of their increments below
  localparam int COUNTERS = 6;
  localparam logic [8:0] COUNTER_ADDR [COUNTERS] = '{9'h07, 9'h08, 9'h09, 9'h0A, 9'h0F, 9'h10};

  localparam logic [8:0] MAX_HITS_LIMIT = 9'd256;
  localparam int FAIL_BITS = 4 * PARTITIONS + 4;

  logic        top_access;
  logic        top_write;
  logic        partition_access;
  logic [8:0]  word;
  logic        refuse_latency;
  logic        refuse_max_hits;
  logic        refuse_run;
  logic        start_request;
  logic        start_allowed;
  logic        refuse;
  logic [31:0] read_word;
  logic        config_write;
  logic        latency_clock;
  logic        max_hits_clock;

  logic        partition_reading;
  logic [1:0]  partition_wait;

  logic [5:0]  inject_index_a;
  logic        inject_enable_a;
  logic [5:0]  inject_index_b;
  logic        inject_enable_b;
  logic        inject_write;
  logic        inject_clock;

  logic [15:0] counter [COUNTERS];
  logic [8:0]  counter_add [COUNTERS];

  logic [3:0]  settle;
  logic        done_all;
  logic [PARTITIONS-1:0] done_partition_q;
  logic [COLUMNS*PARTITIONS-1:0] fail_partition_q;
  logic        done_top_q;
  logic [3:0]  fail_top_q;
  logic        mbist_finish;
  logic        mbist_complete;
  logic [FAIL_BITS-1:0] fail_status;
  logic [FAIL_BITS-1:0] fail_result;
  logic        fail_clock;

  logic        cfg_clock;

  logic        id_select;
  logic [7:0]  revision;
  logic        answer_load;
  logic        answer_clock;

  // bus decode
  assign word = bus_addr[8:0];
  assign top_access = bus_req && !bus_addr[9];
  assign top_write = top_access && bus_write;
  assign partition_access = bus_req && bus_addr[9];

  // refused writes
  assign refuse_latency = bus_wdata[7:0] < LATENCY_MIN || bus_wdata[7:0] > LATENCY_MAX;
  assign refuse_max_hits = bus_wdata[8:0] > MAX_HITS_LIMIT;
  assign refuse_run = bus_wdata[0] && mbist_running;
  assign start_request = bus_wdata[0];
  assign start_allowed = !run && slots_empty && queue_empty && derand_empty && packer_idle && !mbist_running;

  always_comb begin
    case (word)
      ADDR_CONTROL: refuse = refuse_run;
      ADDR_LATENCY: refuse = refuse_latency;
      ADDR_MAX_HITS: refuse = refuse_max_hits;
      ADDR_MBIST_START: refuse = start_request && !start_allowed;
      default: refuse = 1'b0;
    endcase
  end

  // configuration
  assign config_write = top_write && !refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (config_write && word == ADDR_CONTROL) begin
      run <= bus_wdata[0];
    end
  end

  // Each gate of this unit is held open while rst_n is low. A reset that is
  // low from the start has no falling edge in simulation, and it reaches the
  // flops behind a gate only at a clock edge.
  rdo_clock_gate u_latency_gate (
    .clk(clk),
    .enable(!rst_n || (config_write && word == ADDR_LATENCY)),
    .test_enable(scan_en),
    .gclk(latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      latency <= LATENCY_RESET;
    end else begin
      latency <= bus_wdata[7:0];
    end
  end

  rdo_clock_gate u_max_hits_gate (
    .clk(clk),
    .enable(!rst_n || (config_write && word == ADDR_MAX_HITS)),
    .test_enable(scan_en),
    .gclk(max_hits_clock)
  );

  always_ff @(posedge max_hits_clock or negedge rst_n) begin
    if (!rst_n) begin
      max_hits <= MAX_HITS_RESET;
    end else begin
      max_hits <= bus_wdata[8:0];
    end
  end

  // error injection, a write wins over the clear
  assign inject_write = top_write && word == ADDR_ECC_INJECT;

  rdo_clock_gate u_inject_gate (
    .clk(clk),
    .enable(!rst_n || inject_write),
    .test_enable(scan_en),
    .gclk(inject_clock)
  );

  always_ff @(posedge inject_clock or negedge rst_n) begin
    if (!rst_n) begin
      inject_index_a <= '0;
      inject_index_b <= '0;
    end else begin
      inject_index_a <= bus_wdata[5:0];
      inject_index_b <= bus_wdata[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end else if (inject_write) begin
      inject_enable_a <= bus_wdata[6];
      inject_enable_b <= bus_wdata[14];
    end else if (ecc_inject_taken) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end
  end

  for (genvar i = 0; i < 48; i++) begin : g_inject
    assign ecc_inject_mask[i] = inject_enable_a && inject_index_a == 6'(i) || inject_enable_b && inject_index_b == 6'(i);
  end

  // counters, a write wins over the increment
  assign counter_add[0] = 9'(lost_inc);
  assign counter_add[1] = dropped_add;
  assign counter_add[2] = 9'(ecc_corrected_inc);
  assign counter_add[3] = 9'(ecc_failed_inc);
  assign counter_add[4] = 9'(event_out_inc);
  assign counter_add[5] = 9'(unknown_cmd_inc);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [16:0] sum;
    logic        counter_write;
    logic        counter_clock;
    logic [15:0] value;

    assign sum = {1'b0, value} + 17'(counter_add[k]);
    assign counter_write = top_write && word == COUNTER_ADDR[k];

    // a counter with nothing to add keeps its value, so it is clocked only
    // for a write or an increment
    rdo_clock_gate u_counter_gate (
      .clk(clk),
      .enable(!rst_n || (counter_write || counter_add[k] != '0)),
      .test_enable(scan_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_write) begin
        value <= bus_wdata[15:0];
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign counter[k] = value;
  end

  // memory test results, registered once on their way across the strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_partition_q <= '0;
      fail_partition_q <= '0;
      done_top_q <= 1'b0;
      fail_top_q <= '0;
    end else begin
      done_partition_q <= mbist_done_partition;
      fail_partition_q <= mbist_fail_partition;
      done_top_q <= mbist_done_top;
      fail_top_q <= mbist_fail_top;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fail
    assign fail_status[4*p +: 4] = 4'(fail_partition_q[COLUMNS*p +: COLUMNS]);
  end

  assign fail_status[4*PARTITIONS +: 4] = fail_top_q;

  assign mbist_finish = mbist_running && done_all;

  // the controllers still show done from the previous run for a few cycles
  // after the start, and one more through the input register, so done is
  // ignored for the first 9 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_running <= 1'b0;
      mbist_end <= 1'b0;
      mbist_complete <= 1'b0;
      settle <= '0;
      done_all <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      mbist_end <= 1'b0;
      done_all <= settle == 4'd0 && &done_partition_q && done_top_q;
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      if (top_write && word == ADDR_MBIST_START && start_request && start_allowed) begin
        mbist_start <= 1'b1;
        mbist_running <= 1'b1;
        mbist_complete <= 1'b0;
        settle <= 4'd9;
        done_all <= 1'b0;
      end else if (mbist_finish) begin
        mbist_running <= 1'b0;
        mbist_end <= 1'b1;
        mbist_complete <= 1'b1;
      end
    end
  end

  // A start is allowed only while no test runs, so it never meets the finish
  // and the finish alone loads the result.
  rdo_clock_gate u_fail_gate (
    .clk(clk),
    .enable(!rst_n || mbist_finish),
    .test_enable(scan_en),
    .gclk(fail_clock)
  );

  always_ff @(posedge fail_clock or negedge rst_n) begin
    if (!rst_n) begin
      fail_result <= '0;
    end else begin
      fail_result <= fail_status;
    end
  end

  // restart of the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= top_write && word == ADDR_LATENCY && !refuse_latency || mbist_finish;
    end
  end

  // partition access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
    end else begin
      cfg_sel <= '0;
      if (partition_access) begin
        cfg_sel[bus_addr[8:7]] <= 1'b1;
      end
    end
  end

  rdo_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(!rst_n || partition_access),
    .test_enable(scan_en),
    .gclk(cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= bus_write;
      cfg_addr <= {1'b0, bus_addr[6:0]};
      cfg_wdata <= bus_wdata;
    end
  end

  // a partition read takes four edges from cfg_sel: one to register the
  // request, two inside the partition and one to bring the word back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_reading <= 1'b0;
      partition_wait <= '0;
    end else begin
      // the bridge carries one access at a time
      if (bus_req) begin
        assert (!partition_reading);
      end
      if (partition_access && !bus_write) begin
        partition_reading <= 1'b1;
        partition_wait <= '0;
      end else if (partition_reading) begin
        partition_wait <= partition_wait + 2'd1;
        if (partition_wait == 2'd3) begin
          partition_reading <= 1'b0;
        end
      end
    end
  end

  // ID bits 7:0 are the revision, one cell wrapper a bit, so that a
  // metal-only release can change them; each is 0 unless ID is addressed
  assign id_select = word == ADDR_ID;

  for (genvar k = 0; k < 8; k++) begin : g_revision
    rdo_revision_bit #(
      .VALUE(ID_VALUE[k])
    ) u_bit (
      .select(id_select),
      .value(revision[k])
    );
  end

  // top register read
  always_comb begin
    read_word = '0;
    case (word)
      ADDR_ID: read_word = {ID_VALUE[31:8], 8'h00};
      ADDR_CONTROL: read_word = 32'(run);
      ADDR_LATENCY: read_word = 32'(latency);
      ADDR_MAX_HITS: read_word = 32'(max_hits);
      ADDR_STATUS: read_word = 32'({synced, |fail_result, mbist_complete, mbist_running,
                                    packer_idle, derand_empty, queue_empty, slots_empty});
      ADDR_MBIST_FAIL: read_word = 32'(fail_result);
      ADDR_ECC_INJECT: read_word = 32'({inject_enable_b, inject_index_b, 1'b0, inject_enable_a, inject_index_a});
      ADDR_BCID: read_word = 32'(bcid);
      ADDR_L1ID: read_word = 32'(l1id);
      ADDR_OCCUPANCY: read_word = 32'(occupancy);
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (word == COUNTER_ADDR[k]) begin
            read_word = 32'(counter[k]);
          end
        end
      end
    endcase
    read_word[7:0] = read_word[7:0] | revision;
  end

  // bus answer
  assign answer_load = top_access
                     || partition_access && bus_write
                     || partition_reading && partition_wait == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
    end else begin
      bus_done <= answer_load;
    end
  end

  rdo_clock_gate u_answer_gate (
    .clk(clk),
    .enable(!rst_n || answer_load),
    .test_enable(scan_en),
    .gclk(answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else if (top_access) begin
      bus_rdata <= bus_write ? '0 : read_word;
      bus_error <= bus_write && refuse;
    end else if (partition_access && bus_write) begin
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else begin
      bus_rdata <= cfg_rdata[32*bus_addr[8:7] +: 32];
      bus_error <= 1'b0;
    end
  end

endmodule
