module rdo_partition_regs
  import rdo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // register bus ports
  input  logic                       cfg_sel,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,

  // column configuration
  output logic [COLUMNS*16-1:0]      mask,
  output logic [COLUMNS*10-1:0]      toa_low,
  output logic [COLUMNS*10-1:0]      toa_high,
  output logic [COLUMNS*9-1:0]       tot_low,
  output logic [COLUMNS*9-1:0]       tot_high,

  // pixel counters
  output logic [COLUMNS*16-1:0]      counter_load,
  output logic [15:0]                counter_value,
  input  logic [COLUMNS*256-1:0]     counters
);

  // word addresses
  localparam logic [7:0] MASK_BASE = 8'h00;
  localparam logic [7:0] TOA_WINDOW_BASE = 8'h04;
  localparam logic [7:0] TOT_WINDOW_BASE = 8'h08;
  localparam logic [7:0] HIT_COUNT_BASE = 8'h40;

  logic        sel_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [25:0] wdata_q;
  logic        write_strobe;
  logic        read_pending;
  logic [7:0]  read_addr;
  logic [31:0] config_select;
  logic [31:0] config_word;
  logic [16*COLUMNS-1:0] column_word;
  logic [31:0] read_word;
  logic        read_data_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      sel_q <= cfg_sel;
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata[25:0];
    end
  end

  assign write_strobe = sel_q && write_q;

  // column registers, a gate for each word. Every gate is open while rst_n
  // is low, because a reset that is low from the start has no falling edge
  // in simulation and reaches these flops only at a clock edge.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic mask_clk;
    logic toa_window_clk;
    logic tot_window_clk;

    rdo_clock_gate u_mask_gate (
      .clk,
      .enable(!rst_n || (write_strobe && addr_q == MASK_BASE + 8'(c))),
      .test_enable(scan_en),
      .gclk(mask_clk)
    );

    rdo_clock_gate u_toa_window_gate (
      .clk,
      .enable(!rst_n || (write_strobe && addr_q == TOA_WINDOW_BASE + 8'(c))),
      .test_enable(scan_en),
      .gclk(toa_window_clk)
    );

    rdo_clock_gate u_tot_window_gate (
      .clk,
      .enable(!rst_n || (write_strobe && addr_q == TOT_WINDOW_BASE + 8'(c))),
      .test_enable(scan_en),
      .gclk(tot_window_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[16*c +: 16] <= '0;
      end else begin
        mask[16*c +: 16] <= wdata_q[15:0];
      end
    end

    always_ff @(posedge toa_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        toa_low[10*c +: 10] <= '0;
        toa_high[10*c +: 10] <= '1;
      end else begin
        toa_low[10*c +: 10] <= wdata_q[9:0];
        toa_high[10*c +: 10] <= wdata_q[25:16];
      end
    end

    always_ff @(posedge tot_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        tot_low[9*c +: 9] <= '0;
        tot_high[9*c +: 9] <= '1;
      end else begin
        tot_low[9*c +: 9] <= wdata_q[8:0];
        tot_high[9*c +: 9] <= wdata_q[24:16];
      end
    end

    for (genvar r = 0; r < 16; r++) begin : g_pixel
      assign counter_load[16*c + r] = write_strobe && addr_q == HIT_COUNT_BASE + 8'(16*c + r);
    end
  end

  assign counter_value = wdata_q[15:0];

  // reads: the first cycle picks a word in each column beside its
  // counters and the configuration word, the second picks among them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr <= '0;
      config_word <= '0;
      column_word <= '0;
    end else begin
      read_pending <= sel_q && !write_q;
      read_addr <= addr_q;
      config_word <= config_select;
      for (int c = 0; c < COLUMNS; c++) begin
        column_word[16*c +: 16] <= counters[16*(16*c + int'(addr_q[3:0])) +: 16];
      end
    end
  end

  always_comb begin
    config_select = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (addr_q == MASK_BASE + 8'(c)) begin
        config_select = {16'd0, mask[16*c +: 16]};
      end
      if (addr_q == TOA_WINDOW_BASE + 8'(c)) begin
        config_select = {6'd0, toa_high[10*c +: 10], 6'd0, toa_low[10*c +: 10]};
      end
      if (addr_q == TOT_WINDOW_BASE + 8'(c)) begin
        config_select = {7'd0, tot_high[9*c +: 9], 7'd0, tot_low[9*c +: 9]};
      end
    end
  end

  always_comb begin
    read_word = config_word;
    if (read_addr[7:6] == 2'b01) begin
      read_word = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (int'(read_addr[5:4]) == c) begin
          read_word = {16'd0, column_word[16*c +: 16]};
        end
      end
    end
  end

  // read data, held to the next read
  rdo_clock_gate u_read_data_gate (
    .clk,
    .enable(!rst_n || read_pending),
    .test_enable(scan_en),
    .gclk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_word;
    end
  end

endmodule
