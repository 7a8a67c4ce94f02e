module rdo_fast_command
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fcmd_sync,
  input  logic [2:0]  fcmd_code,
  input  logic        run,
  input  logic        restart,

  // to the partitions
  output logic [1:0]  lb_beat,
  output logic [7:0]  lb_wrow,
  output logic [11:0] lb_bcid,

  // crossing and accept
  output logic        cross_start,
  output logic        cross_first,
  output logic [7:0]  cross_row,
  output logic [11:0] cross_bcid,
  output logic        l1a,
  output logic [11:0] l1a_id,

  // status
  output logic        synced,
  output logic [11:0] l1id_next,
  output logic        unknown_cmd
);

  logic [4:0]  holdoff;
  logic        holdoff_done;
  logic        accept;
  logic        accept_l1a;
  logic        first_pending;
  logic        first;
  logic        bcid_zero;
  logic [11:0] bcid_increment;
  logic        crossing_clock;
  logic        id_load;
  logic        l1a_id_clock;
  logic        l1id_next_clock;
  logic        lb_clock;

  // holdoff after reset release
  assign holdoff_done = holdoff == 5'(SYNC_HOLDOFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 5'd1;
    end
  end

  assign accept = fcmd_sync && holdoff_done;
  assign accept_l1a = accept && run && fcmd_code == FCMD_L1A;

  // the partition registers lb_beat together with the front-end beat, so
  // the counter runs one beat ahead. only an accepted fcmd_sync starts a
  // crossing: the count runs from 1 to 3 after it and then rests at 0 until
  // the next one, so a cycle after beat 3 without fcmd_sync shows 0 twice in
  // a row, which the partition reads as a cycle of no crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_beat <= 2'd0;
    end else if (accept) begin
      lb_beat <= 2'd1;
    end else if (lb_beat != 2'd0) begin
      lb_beat <= lb_beat + 2'd1;
    end
  end

  // write pointer restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (accept) begin
      first_pending <= 1'b0;
    end else if (restart) begin
      first_pending <= 1'b1;
    end
  end

  assign first = first_pending || restart;

  // row and bcid of the next crossing
  assign bcid_zero = !synced || fcmd_code == FCMD_BC0;
  assign bcid_increment = cross_bcid == 12'(BCID_LAST) ? 12'd0 : cross_bcid + 12'd1;

  // Each gate of this unit is held open while rst_n is low. A reset that is
  // low from the start has no falling edge in simulation, and it reaches the
  // flops behind a gate only at a clock edge.
  rdo_clock_gate u_crossing_gate (
    .clk(clk),
    .enable(!rst_n || accept),
    .test_enable(scan_en),
    .gclk(crossing_clock)
  );

  always_ff @(posedge crossing_clock or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      cross_first <= 1'b0;
      cross_row <= '0;
      cross_bcid <= '0;
    end else begin
      synced <= 1'b1;
      cross_first <= first;
      cross_row <= first ? 8'd0 : cross_row + 8'd1;
      cross_bcid <= bcid_zero ? 12'd0 : bcid_increment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_start <= 1'b0;
    end else begin
      cross_start <= accept;
    end
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a <= 1'b0;
      unknown_cmd <= 1'b0;
    end else begin
      l1a <= accept_l1a;
      unknown_cmd <= accept && fcmd_code[2];
    end
  end

  // l1 ids
  assign id_load = accept_l1a || accept && fcmd_code == FCMD_ECR;

  rdo_clock_gate u_l1a_id_gate (
    .clk(clk),
    .enable(!rst_n || accept_l1a),
    .test_enable(scan_en),
    .gclk(l1a_id_clock)
  );

  always_ff @(posedge l1a_id_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1a_id <= '0;
    end else begin
      l1a_id <= l1id_next;
    end
  end

  rdo_clock_gate u_l1id_next_gate (
    .clk(clk),
    .enable(!rst_n || id_load),
    .test_enable(scan_en),
    .gclk(l1id_next_clock)
  );

  always_ff @(posedge l1id_next_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1id_next <= '0;
    end else begin
      l1id_next <= accept_l1a ? l1id_next + 12'd1 : 12'd0;
    end
  end

  // the partition takes the row and bcid of a crossing with lb_beat 0 of
  // the next one. loading them in cycle 1 keeps them stable around that
  // edge, also when a crossing is cut short.
  rdo_clock_gate u_lb_gate (
    .clk(clk),
    .enable(!rst_n || cross_start),
    .test_enable(scan_en),
    .gclk(lb_clock)
  );

  always_ff @(posedge lb_clock or negedge rst_n) begin
    if (!rst_n) begin
      lb_wrow <= '0;
      lb_bcid <= '0;
    end else begin
      lb_wrow <= cross_row;
      lb_bcid <= cross_bcid;
    end
  end

endmodule
