module rdo_apb_bridge (
  // apb side
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        bus_req,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // apb side
  logic        core_alive;
  logic        core_alive_sync;
  logic        acknowledge_sync;
  logic        setup;
  logic        pending;
  logic        request;
  logic        write_hold;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        ready;
  logic        error;
  logic [31:0] rdata;

  // core side
  core_state_t core_state;
  logic        request_sync;
  logic        acknowledge;
  logic        error_hold;
  logic [31:0] rdata_hold;
  logic        access_load;
  logic        access_clock;
  logic        answer_load;
  logic        answer_clock;

  // core reset seen from the apb side. core_alive falls with rst_n at once,
  // and a transfer that completes at a later edge of apb_pclk ends with an
  // error, which is registered on that edge like every apb output. the state
  // machine takes the second copy, which is clean on both edges. that copy
  // has no reset, so it stays valid through an apb reset and the first
  // access after it completes normally.
  rdo_reset_sync u_core_reset_sync (
    .clk(apb_pclk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .rst_n_sync(core_alive)
  );

  rdo_sync u_core_alive_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(core_alive),
    .q(core_alive_sync)
  );

  rdo_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // the access is held without reset because an apb reset may fall while
  // the core side takes it. only request, which is reset, makes it valid.
  assign setup = apb_psel && !apb_penable && !pending;

  always_ff @(posedge apb_pclk) begin
    if (setup) begin
      write_hold <= apb_pwrite;
      addr_hold <= apb_paddr[11:2];
      wdata_hold <= apb_pwdata;
    end
  end

  // a transfer is decided one cycle after its setup phase at the earliest,
  // which gives the wait state. a new request waits until the acknowledge
  // of the previous one has fallen.
  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      pending <= 1'b0;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      ready <= 1'b0;
      if (setup) begin
        pending <= 1'b1;
      end else if (pending && !core_alive_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        error <= 1'b1;
        rdata <= '0;
      end else if (pending && request && acknowledge_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        error <= error_hold || !core_alive;
        rdata <= rdata_hold;
      end else if (pending && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  assign apb_pready = ready;
  assign apb_pslverr = ready && error;
  assign apb_prdata = rdata;

  // core side
  rdo_sync u_request_sync (
    .clk,
    .rst_n,
    .d(request),
    .q(request_sync)
  );

  assign access_load = core_state == CORE_IDLE && request_sync;
  assign answer_load = core_state == CORE_BUSY && bus_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      bus_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
            bus_req <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (bus_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access and answer holds. Each gate is held open while rst_n is low. A
  // reset that is low from the start has no falling edge in simulation, and
  // it reaches the flops behind a gate only at a clock edge.
  rdo_clock_gate u_access_gate (
    .clk(clk),
    .enable(!rst_n || access_load),
    .test_enable(scan_en),
    .gclk(access_clock)
  );

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_write <= write_hold;
      bus_addr <= addr_hold;
      bus_wdata <= wdata_hold;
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
      error_hold <= 1'b0;
      rdata_hold <= '0;
    end else begin
      error_hold <= bus_error;
      rdata_hold <= bus_rdata;
    end
  end

endmodule
