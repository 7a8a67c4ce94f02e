module rdo_partition
  import rdo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // front end
  input  logic [128*COLUMNS-1:0]   fe_data,

  // latency buffer schedule
  input  logic [1:0]               lb_beat,
  input  logic [7:0]               lb_wrow,
  input  logic [11:0]              lb_bcid,
  input  logic                     lb_rd,
  input  logic [7:0]               lb_rrow,
  output logic [64*COLUMNS-1:0]    lb_rdata,

  // register bus
  input  logic                     cfg_sel,
  input  logic                     cfg_write,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  // memory test
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic [COLUMNS-1:0]       mbist_fail,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic                     rst_n_sync;
  logic [1:0]               beat;
  logic [7:0]               wrow_q;
  logic [11:0]              bcid_q;
  logic                     rd_q;
  logic [7:0]               rrow_q;
  logic                     mbist_start_q;
  logic                     beat_before;
  logic                     framed;
  logic [COLUMNS*16-1:0]    mask;
  logic [COLUMNS*10-1:0]    toa_low;
  logic [COLUMNS*10-1:0]    toa_high;
  logic [COLUMNS*9-1:0]     tot_low;
  logic [COLUMNS*9-1:0]     tot_high;
  logic [COLUMNS*16-1:0]    counter_load;
  logic [15:0]              counter_value;
  logic [COLUMNS*256-1:0]   counters;
  logic                     bist_running;
  logic                     bist_en;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [7:0]               bist_addr;
  logic [63:0]              bist_din;

  rdo_reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .test_mode,
    .rst_n_sync
  );

  // port registers
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      beat <= 2'd0;
      wrow_q <= '0;
      bcid_q <= '0;
      rd_q <= 1'b0;
      rrow_q <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      beat <= lb_beat;
      wrow_q <= lb_wrow;
      bcid_q <= lb_bcid;
      rd_q <= lb_rd;
      rrow_q <= lb_rrow;
      mbist_start_q <= mbist_start;
    end
  end

  // lb_beat rests at 0 outside crossings. The lanes' stage holds the data
  // of the cycle before beat's, which belongs to a crossing unless beat
  // was 0 then and is 0 now: before the first crossing, and in every cycle
  // after beat 3 that carries no fcmd_sync. Nothing is merged, written or
  // counted for such a cycle.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      beat_before <= 1'b0;
    end else begin
      beat_before <= beat != 2'd0;
    end
  end

  assign framed = beat_before || beat != 2'd0;

  rdo_partition_regs u_regs (
    .clk,
    .rst_n(rst_n_sync),
    .scan_en,
    .cfg_sel,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata,
    .mask,
    .toa_low,
    .toa_high,
    .tot_low,
    .tot_high,
    .counter_load,
    .counter_value,
    .counters
  );

  // the write in beat 2 takes lb_wrow and lb_bcid from the port registers
  // in beat 1. the top holds them over beats 0 and 1, and after a restart
  // beat 1 is the first beat that is numbered right.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    row_t row;

    rdo_column_lane u_lane (
      .clk,
      .rst_n(rst_n_sync),
      .scan_en,
      .fe_data(fe_data[128*c +: 128]),
      .beat,
      .framed,
      .mask(mask[16*c +: 16]),
      .toa_low(toa_low[10*c +: 10]),
      .toa_high(toa_high[10*c +: 10]),
      .tot_low(tot_low[9*c +: 9]),
      .tot_high(tot_high[9*c +: 9]),
      .bcid(bcid_q),
      .row,
      .counter_load(counter_load[16*c +: 16]),
      .counter_value,
      .counters(counters[256*c +: 256])
    );

    rdo_latency_buffer u_buffer (
      .clk,
      .rst_n(rst_n_sync),
      .scan_en,
      .beat,
      .write_row(wrow_q),
      .row,
      .read(rd_q),
      .read_row(rrow_q),
      .rdata(lb_rdata[64*c +: 64]),
      .bist_running,
      .bist_en,
      .bist_men,
      .bist_wen,
      .bist_ren,
      .bist_addr,
      .bist_din
    );
  end

  rdo_mbist #(
    .WIDTH(64),
    .COUNT(COLUMNS)
  ) u_mbist (
    .clk,
    .rst_n(rst_n_sync),
    .start(mbist_start_q),
    .running(bist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en,
    .bist_men,
    .bist_wen,
    .bist_ren,
    .bist_addr,
    .bist_din,
    .bist_dout(lb_rdata)
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
