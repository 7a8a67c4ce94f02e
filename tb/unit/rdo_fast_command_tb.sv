`timescale 1ns / 1ps

module rdo_fast_command_tb;
  import rdo_pkg::*;

  localparam realtime PERIOD = 6.25;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fcmd_sync = 1'b0;
  logic [2:0]  fcmd_code = 3'd0;
  logic        run = 1'b0;
  logic        restart = 1'b0;
  logic [1:0]  lb_beat;
  logic [7:0]  lb_wrow;
  logic [11:0] lb_bcid;
  logic        cross_start;
  logic        cross_first;
  logic [7:0]  cross_row;
  logic [11:0] cross_bcid;
  logic        l1a;
  logic [11:0] l1a_id;
  logic        synced;
  logic [11:0] l1id_next;
  logic        unknown_cmd;

  rdo_fast_command dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .fcmd_sync,
    .fcmd_code,
    .run,
    .restart,
    .lb_beat,
    .lb_wrow,
    .lb_bcid,
    .cross_start,
    .cross_first,
    .cross_row,
    .cross_bcid,
    .l1a,
    .l1a_id,
    .synced,
    .l1id_next,
    .unknown_cmd
  );

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $error("%0t: %s", $time, message);
      end
    end
  endtask

  // reference model, compared before each edge with what the last edge gave
  int          edge_count;
  int          released_edges;
  logic        model_synced;
  logic        model_first_pending;
  logic [1:0]  model_beat;
  logic        model_start;
  logic        model_first;
  logic [7:0]  model_row;
  logic [11:0] model_bcid;
  logic        model_l1a;
  logic [11:0] model_l1a_id;
  logic [11:0] model_l1id_next;
  logic        model_unknown;

  // the two latest crossings, for the partition's row and bcid
  int          start_edge [2];
  logic [7:0]  start_row [2];
  logic [11:0] start_bcid [2];
  int          crossings;

  // coverage of the cases
  int          count_l1a;
  int          count_l1a_stopped;
  int          count_bc0;
  int          count_ecr;
  int          count_unknown;
  int          count_restart_with_sync;
  int          count_bcid_wrap;
  int          count_row_wrap;
  int          count_short;
  int          count_rest;
  int          count_holdoff_ignored;

  task automatic model_reset();
    released_edges = 0;
    model_synced = 1'b0;
    model_first_pending = 1'b1;
    model_beat = 2'd0;
    model_start = 1'b0;
    model_first = 1'b0;
    model_row = '0;
    model_bcid = '0;
    model_l1a = 1'b0;
    model_l1a_id = '0;
    model_l1id_next = '0;
    model_unknown = 1'b0;
    crossings = 0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    logic accept;
    logic first;
    int   latest;

    if (!rst_n) begin
      model_reset();
    end else begin
      edge_count++;

      // outputs of the cycle that this edge samples
      check(lb_beat === model_beat, $sformatf("lb_beat %0d, expected %0d", lb_beat, model_beat));
      check(cross_start === model_start, "cross_start");
      check(synced === model_synced, "synced");
      check(cross_row === model_row, $sformatf("cross_row %0d, expected %0d", cross_row, model_row));
      check(cross_bcid === model_bcid, $sformatf("cross_bcid %0d, expected %0d", cross_bcid, model_bcid));
      check(l1a === model_l1a, "l1a");
      check(l1id_next === model_l1id_next, $sformatf("l1id_next %0d, expected %0d", l1id_next, model_l1id_next));
      check(unknown_cmd === model_unknown, "unknown_cmd");
      if (model_start) begin
        check(cross_first === model_first, "cross_first");
      end
      if (model_l1a) begin
        check(l1a_id === model_l1a_id, $sformatf("l1a_id %0d, expected %0d", l1a_id, model_l1a_id));
      end

      // with lb_beat 0 the partition takes the row of the latest crossing
      // that started at least two edges before
      if (model_synced && model_beat == 2'd0) begin
        latest = start_edge[0] <= edge_count - 2 ? 0 : 1;
        if (crossings > latest) begin
          check(lb_wrow === start_row[latest], $sformatf("lb_wrow %0d, expected %0d", lb_wrow, start_row[latest]));
          check(lb_bcid === start_bcid[latest], $sformatf("lb_bcid %0d, expected %0d", lb_bcid, start_bcid[latest]));
        end
      end

      // what this edge loads
      accept = fcmd_sync && released_edges >= SYNC_HOLDOFF;
      if (fcmd_sync && !accept) begin
        count_holdoff_ignored++;
      end
      first = model_first_pending || restart;
      model_start = accept;
      model_l1a = 1'b0;
      model_unknown = 1'b0;
      if (accept) begin
        if (restart && !model_first_pending) begin
          count_restart_with_sync++;
        end
        if (model_synced && model_beat != 2'd0) begin
          count_short++;
        end
        model_first = first;
        if (!first && model_row == 8'd255) begin
          count_row_wrap++;
        end
        model_row = first ? 8'd0 : model_row + 8'd1;
        if (!model_synced || fcmd_code == FCMD_BC0) begin
          model_bcid = 12'd0;
        end else if (model_bcid == 12'(BCID_LAST)) begin
          model_bcid = 12'd0;
          count_bcid_wrap++;
        end else begin
          model_bcid = model_bcid + 12'd1;
        end
        model_synced = 1'b1;
        model_beat = 2'd1;
        model_first_pending = 1'b0;
        case (fcmd_code)
          FCMD_L1A: begin
            if (run) begin
              model_l1a = 1'b1;
              model_l1a_id = model_l1id_next;
              model_l1id_next = model_l1id_next + 12'd1;
              count_l1a++;
            end else begin
              count_l1a_stopped++;
            end
          end
          FCMD_BC0: count_bc0++;
          FCMD_ECR: begin
            model_l1id_next = '0;
            count_ecr++;
          end
          FCMD_IDLE: ;
          default: begin
            model_unknown = 1'b1;
            count_unknown++;
          end
        endcase
        start_edge[1] = start_edge[0];
        start_row[1] = start_row[0];
        start_bcid[1] = start_bcid[0];
        start_edge[0] = edge_count;
        start_row[0] = model_row;
        start_bcid[0] = model_bcid;
        crossings++;
      end else begin
        if (restart) begin
          model_first_pending = 1'b1;
        end
        if (model_beat != 2'd0) begin
          model_beat = model_beat + 2'd1;
        end else if (model_synced) begin
          count_rest++;
        end
      end
      released_edges++;
    end
  end

  // stimulus, driven at the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fcmd_sync = 1'b0;
      fcmd_code = $urandom_range(7);
      restart = 1'b0;
    end
  endtask

  task automatic crossing(input logic [2:0] code, input int length = 4);
    @(negedge clk);
    fcmd_sync = 1'b1;
    fcmd_code = code;
    restart = 1'b0;
    idle(length - 1);
  endtask

  function automatic logic [2:0] random_code();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) begin
      return FCMD_IDLE;
    end else if (pick < 80) begin
      return FCMD_L1A;
    end else if (pick < 88) begin
      return FCMD_BC0;
    end else if (pick < 94) begin
      return FCMD_ECR;
    end
    return 3'(4 + $urandom_range(3));
  endfunction

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    fcmd_sync = 1'b0;
    restart = 1'b0;
    idle(3);
    rst_n = 1'b1;
  endtask

  initial begin
    idle(3);
    rst_n = 1'b1;
    fcmd_sync = 1'b1;

    // holdoff: a sync on every cycle, the 17th edge is the first taken
    for (int i = 0; i < 30; i++) begin
      @(negedge clk);
      fcmd_sync = 1'b1;
      fcmd_code = FCMD_IDLE;
    end
    check(count_holdoff_ignored == SYNC_HOLDOFF, $sformatf("%0d syncs ignored", count_holdoff_ignored));

    // no crossing before the first sync, then regular crossings
    apply_reset();
    check(!$isunknown({lb_beat, lb_wrow, lb_bcid, cross_start, cross_first, cross_row, cross_bcid, l1a, l1a_id,
                       synced, l1id_next, unknown_cmd}), "unknown output after reset");
    idle(40);
    check(!synced && lb_beat == 2'd0, "quiet before the first sync");
    run = 1'b1;
    repeat (200) begin
      crossing(random_code());
    end

    // run, restart and short crossings at random
    repeat (3000) begin
      if ($urandom_range(9) == 0) begin
        run = !run;
      end
      @(negedge clk);
      fcmd_sync = 1'b1;
      fcmd_code = random_code();
      restart = $urandom_range(15) == 0;
      if ($urandom_range(19) == 0) begin
        idle($urandom_range(1, 2));
      end else if ($urandom_range(19) == 0) begin
        idle($urandom_range(4, 9));
      end else begin
        idle(3);
      end
      if ($urandom_range(11) == 0) begin
        @(negedge clk);
        restart = 1'b1;
      end
    end

    // bcid and row wrap, with an L1 accept on every crossing
    run = 1'b1;
    repeat (3700) begin
      crossing($urandom_range(15) == 0 ? FCMD_L1A : FCMD_IDLE);
    end

    // reset in the middle of traffic, then the holdoff again
    @(negedge clk);
    fcmd_sync = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    fcmd_sync = 1'b1;
    count_holdoff_ignored = 0;
    for (int i = 0; i < 24; i++) begin
      crossing(i[0] ? FCMD_L1A : FCMD_ECR, 1);
    end
    check(count_holdoff_ignored == SYNC_HOLDOFF, $sformatf("%0d syncs ignored after reset", count_holdoff_ignored));
    repeat (50) begin
      crossing(random_code());
    end
    idle(8);

    check(count_l1a > 100 && count_l1a_stopped > 10, "L1 accepts run and stopped");
    check(count_bc0 > 10 && count_ecr > 10 && count_unknown > 10, "BC0, ECR and reserved codes");
    check(count_restart_with_sync > 5, "restart with a sync");
    check(count_bcid_wrap > 0 && count_row_wrap > 0, "bcid and row wrap");
    check(count_short > 20, "short crossings");
    check(count_rest > 100, "cycles of no crossing");
    $display("crossings: %0d L1A, %0d stopped, %0d BC0, %0d ECR, %0d reserved, %0d short, %0d cycles between",
             count_l1a, count_l1a_stopped, count_bc0, count_ecr, count_unknown, count_short, count_rest);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
