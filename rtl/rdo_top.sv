module rdo_top
  import rdo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // front end and fast commands
  input  logic [2047:0]            fe_data,
  input  logic                     fcmd_sync,
  input  logic [2:0]               fcmd_code,

  // serializer
  output logic [39:0]              ser_data,
  output logic                     ser_valid,
  input  logic                     ser_ready,

  // apb
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int FE_WIDTH = 128 * COLUMNS;
  localparam int LB_WIDTH = 64 * COLUMNS;

  // clocks and reset
  logic                            clk_top;
  logic [PARTITIONS-1:0]           clk_partition;
  logic                            scan_en_top;
  logic [PARTITIONS-1:0]           scan_en_partition;
  logic                            top_rst_n;

  // register bus
  logic                            bus_req;
  logic                            bus_write;
  logic [9:0]                      bus_addr;
  logic [31:0]                     bus_wdata;
  logic                            bus_done;
  logic [31:0]                     bus_rdata;
  logic                            bus_error;
  logic [PARTITIONS-1:0]           cfg_sel;
  logic                            cfg_write;
  logic [7:0]                      cfg_addr;
  logic [31:0]                     cfg_wdata;
  logic [32*PARTITIONS-1:0]        cfg_rdata;

  // configuration and status
  logic                            run;
  logic [7:0]                      latency;
  logic [8:0]                      max_hits;
  logic                            restart;
  logic [47:0]                     ecc_inject_mask;
  logic                            ecc_inject_taken;
  logic                            synced;
  logic [11:0]                     l1id_next;
  logic                            unknown_cmd;
  logic                            lost_inc;
  logic                            queue_empty;
  logic                            slots_empty;
  logic [8:0]                      dropped_add;
  logic                            packer_idle;
  logic [10:0]                     occupancy;
  logic                            derand_empty;
  logic                            ecc_corrected_inc;
  logic                            ecc_failed_inc;
  logic                            event_out_inc;

  // crossing framing and latency buffers
  logic [1:0]                      lb_beat;
  logic [7:0]                      lb_wrow;
  logic [11:0]                     lb_bcid;
  logic                            lb_rd;
  logic [7:0]                      lb_rrow;
  logic [64*SENSOR_COLUMNS-1:0]    lb_rdata;
  logic                            cross_start;
  logic                            cross_first;
  logic [7:0]                      cross_row;
  logic [11:0]                     cross_bcid;
  logic                            l1a;
  logic [11:0]                     l1a_id;

  // event path
  logic                            capture;
  logic [1:0]                      capture_slot;
  logic [11:0]                     capture_bcid;
  logic                            entry_valid;
  logic [1:0]                      entry_kind;
  logic [1:0]                      entry_slot;
  logic [11:0]                     entry_l1id;
  logic [11:0]                     entry_bcid;
  logic                            entry_lost;
  logic                            entry_pop;
  logic                            slot_release;
  logic [1:0]                      slot_release_index;
  logic [SLOTS-1:0]                slot_ready;
  logic [1:0]                      read_slot;
  logic [15:0]                     sel_occupied;
  logic [8:0]                      sel_hits;
  logic [6:0]                      sel_overflow;
  logic                            sel_bcid_error;
  logic [3:0]                      fetch_column;
  logic [15:0]                     fetch_flags;
  logic [32:0]                     fetch_record;
  logic                            wr_valid;
  logic [39:0]                     wr_word;
  logic                            wr_last;
  logic [10:0]                     free_words;

  // memory test
  logic                            mbist_start;
  logic                            mbist_end;
  logic [PARTITIONS-1:0]           mbist_done_partition;
  logic [COLUMNS*PARTITIONS-1:0]   mbist_fail_partition;
  logic                            mbist_done_top;
  logic [3:0]                      mbist_fail_top;
  logic                            bist_en;
  logic                            bist_men;
  logic                            bist_wen;
  logic                            bist_ren;
  logic [7:0]                      bist_addr;
  logic [47:0]                     bist_din;
  logic [4*48-1:0]                 bist_dout;

  rdo_scan_clocks u_scan_clocks (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fcmd_sync(fcmd_sync),
    .scan_en(scan_en),
    .clk_top(clk_top),
    .clk_partition(clk_partition),
    .scan_en_top(scan_en_top),
    .scan_en_partition(scan_en_partition)
  );

  rdo_reset_sync u_reset_sync (
    .clk(clk_top),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(top_rst_n)
  );

  rdo_apb_bridge u_apb_bridge (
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
    .clk(clk_top),
    .rst_n(top_rst_n),
    .core_rst_n(rst_n),
    .scan_en(scan_en_top),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error)
  );

  rdo_top_regs u_top_regs (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .run(run),
    .latency(latency),
    .max_hits(max_hits),
    .restart(restart),
    .ecc_inject_mask(ecc_inject_mask),
    .ecc_inject_taken(ecc_inject_taken),
    .synced(synced),
    .bcid(cross_bcid),
    .l1id(l1id_next),
    .occupancy(occupancy),
    .slots_empty(slots_empty),
    .queue_empty(queue_empty),
    .derand_empty(derand_empty),
    .packer_idle(packer_idle),
    .lost_inc(lost_inc),
    .dropped_add(dropped_add),
    .ecc_corrected_inc(ecc_corrected_inc),
    .ecc_failed_inc(ecc_failed_inc),
    .event_out_inc(event_out_inc),
    .unknown_cmd_inc(unknown_cmd),
    .mbist_start(mbist_start),
    .mbist_running(),
    .mbist_end(mbist_end),
    .mbist_done_partition(mbist_done_partition),
    .mbist_fail_partition(mbist_fail_partition),
    .mbist_done_top(mbist_done_top),
    .mbist_fail_top(mbist_fail_top)
  );

  rdo_fast_command u_fast_command (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .fcmd_sync(fcmd_sync),
    .fcmd_code(fcmd_code),
    .run(run),
    .restart(restart),
    .lb_beat(lb_beat),
    .lb_wrow(lb_wrow),
    .lb_bcid(lb_bcid),
    .cross_start(cross_start),
    .cross_first(cross_first),
    .cross_row(cross_row),
    .cross_bcid(cross_bcid),
    .l1a(l1a),
    .l1a_id(l1a_id),
    .synced(synced),
    .l1id_next(l1id_next),
    .unknown_cmd(unknown_cmd)
  );

  rdo_trigger u_trigger (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .cross_start(cross_start),
    .cross_first(cross_first),
    .cross_row(cross_row),
    .cross_bcid(cross_bcid),
    .l1a(l1a),
    .l1a_id(l1a_id),
    .latency(latency),
    .lb_rd(lb_rd),
    .lb_rrow(lb_rrow),
    .capture(capture),
    .capture_slot(capture_slot),
    .capture_bcid(capture_bcid),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_slot(entry_slot),
    .entry_l1id(entry_l1id),
    .entry_bcid(entry_bcid),
    .entry_lost(entry_lost),
    .entry_pop(entry_pop),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .lost_inc(lost_inc),
    .queue_empty(queue_empty),
    .slots_empty(slots_empty)
  );

  rdo_event_buffer u_event_buffer (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .lb_rdata(lb_rdata),
    .capture(capture),
    .capture_slot(capture_slot),
    .capture_bcid(capture_bcid),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .sel_occupied(sel_occupied),
    .sel_hits(sel_hits),
    .sel_overflow(sel_overflow),
    .sel_bcid_error(sel_bcid_error),
    .fetch_column(fetch_column),
    .fetch_flags(fetch_flags),
    .fetch_record(fetch_record)
  );

  rdo_event_packer u_event_packer (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .max_hits(max_hits),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_slot(entry_slot),
    .entry_l1id(entry_l1id),
    .entry_bcid(entry_bcid),
    .entry_lost(entry_lost),
    .entry_pop(entry_pop),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .sel_occupied(sel_occupied),
    .sel_hits(sel_hits),
    .sel_overflow(sel_overflow),
    .sel_bcid_error(sel_bcid_error),
    .fetch_column(fetch_column),
    .fetch_flags(fetch_flags),
    .fetch_record(fetch_record),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_last(wr_last),
    .free_words(free_words),
    .dropped_add(dropped_add),
    .idle(packer_idle)
  );

  rdo_derandomizer u_derandomizer (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_en_top),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_last(wr_last),
    .free_words(free_words),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_ready(ser_ready),
    .clear(mbist_end),
    .ecc_inject_mask(ecc_inject_mask),
    .ecc_inject_taken(ecc_inject_taken),
    .occupancy(occupancy),
    .empty(derand_empty),
    .ecc_corrected_inc(ecc_corrected_inc),
    .ecc_failed_inc(ecc_failed_inc),
    .event_out_inc(event_out_inc),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout)
  );

  rdo_mbist #(
    .WIDTH(48),
    .COUNT(4),
    .COMPARE_STAGE(1'b1)
  ) u_mbist (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .start(mbist_start),
    .running(),
    .done(mbist_done_top),
    .fail(mbist_fail_top),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout)
  );

  // Bits 1:0 of every pixel word are unused by the front-end format, so the
  // partitions' pins for them are tied low here and those ports stay unread.
  logic [2047:0] fe_read;

  always_comb begin
    fe_read = fe_data;
    for (int word = 0; word < 64; word++) begin
      fe_read[32*word +: 2] = 2'b00;
    end
  end

  // partitions, one per group of four sensor columns
  rdo_partition u_partition0 (
    .clk(clk_partition[0]),
    .rst_n(rst_n),
    .fe_data(fe_read[0*FE_WIDTH +: FE_WIDTH]),
    .lb_beat(lb_beat),
    .lb_wrow(lb_wrow),
    .lb_bcid(lb_bcid),
    .lb_rd(lb_rd),
    .lb_rrow(lb_rrow),
    .lb_rdata(lb_rdata[0*LB_WIDTH +: LB_WIDTH]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0*32 +: 32]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done_partition[0]),
    .mbist_fail(mbist_fail_partition[0*COLUMNS +: COLUMNS]),
    .test_mode(test_mode),
    .scan_en(scan_en_partition[0]),
    .scan_in(scan_in[0*4 +: 4]),
    .scan_out(scan_out[0*4 +: 4])
  );

  rdo_partition u_partition1 (
    .clk(clk_partition[1]),
    .rst_n(rst_n),
    .fe_data(fe_read[1*FE_WIDTH +: FE_WIDTH]),
    .lb_beat(lb_beat),
    .lb_wrow(lb_wrow),
    .lb_bcid(lb_bcid),
    .lb_rd(lb_rd),
    .lb_rrow(lb_rrow),
    .lb_rdata(lb_rdata[1*LB_WIDTH +: LB_WIDTH]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1*32 +: 32]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done_partition[1]),
    .mbist_fail(mbist_fail_partition[1*COLUMNS +: COLUMNS]),
    .test_mode(test_mode),
    .scan_en(scan_en_partition[1]),
    .scan_in(scan_in[1*4 +: 4]),
    .scan_out(scan_out[1*4 +: 4])
  );

  rdo_partition u_partition2 (
    .clk(clk_partition[2]),
    .rst_n(rst_n),
    .fe_data(fe_read[2*FE_WIDTH +: FE_WIDTH]),
    .lb_beat(lb_beat),
    .lb_wrow(lb_wrow),
    .lb_bcid(lb_bcid),
    .lb_rd(lb_rd),
    .lb_rrow(lb_rrow),
    .lb_rdata(lb_rdata[2*LB_WIDTH +: LB_WIDTH]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2*32 +: 32]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done_partition[2]),
    .mbist_fail(mbist_fail_partition[2*COLUMNS +: COLUMNS]),
    .test_mode(test_mode),
    .scan_en(scan_en_partition[2]),
    .scan_in(scan_in[2*4 +: 4]),
    .scan_out(scan_out[2*4 +: 4])
  );

  rdo_partition u_partition3 (
    .clk(clk_partition[3]),
    .rst_n(rst_n),
    .fe_data(fe_read[3*FE_WIDTH +: FE_WIDTH]),
    .lb_beat(lb_beat),
    .lb_wrow(lb_wrow),
    .lb_bcid(lb_bcid),
    .lb_rd(lb_rd),
    .lb_rrow(lb_rrow),
    .lb_rdata(lb_rdata[3*LB_WIDTH +: LB_WIDTH]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3*32 +: 32]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done_partition[3]),
    .mbist_fail(mbist_fail_partition[3*COLUMNS +: COLUMNS]),
    .test_mode(test_mode),
    .scan_en(scan_en_partition[3]),
    .scan_in(scan_in[3*4 +: 4]),
    .scan_out(scan_out[3*4 +: 4])
  );

  // the top's chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*PARTITIONS] = '0;

endmodule
