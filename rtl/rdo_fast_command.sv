module rdo_fast_command
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  // the counter runs one beat ahead. it rests at 0 until the first crossing,
  // which the partition then frames from its first beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_beat <= 2'd0;
    end else if (accept) begin
      lb_beat <= 2'd1;
    end else if (synced) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      cross_start <= 1'b0;
      cross_first <= 1'b0;
      cross_row <= '0;
      cross_bcid <= '0;
    end else begin
      cross_start <= accept;
      if (accept) begin
        synced <= 1'b1;
        cross_first <= first;
        cross_row <= first ? 8'd0 : cross_row + 8'd1;
        cross_bcid <= bcid_zero ? 12'd0 : bcid_increment;
      end
    end
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a <= 1'b0;
      l1a_id <= '0;
      l1id_next <= '0;
      unknown_cmd <= 1'b0;
    end else begin
      l1a <= accept_l1a;
      unknown_cmd <= accept && fcmd_code[2];
      if (accept_l1a) begin
        l1a_id <= l1id_next;
        l1id_next <= l1id_next + 12'd1;
      end else if (accept && fcmd_code == FCMD_ECR) begin
        l1id_next <= '0;
      end
    end
  end

  // the partition takes the row and bcid of a crossing with lb_beat 0 of
  // the next one. loading them in cycle 1 keeps them stable around that
  // edge, also when a crossing is cut short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_wrow <= '0;
      lb_bcid <= '0;
    end else if (cross_start) begin
      lb_wrow <= cross_row;
      lb_bcid <= cross_bcid;
    end
  end

endmodule
