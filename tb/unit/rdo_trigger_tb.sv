`timescale 1ns/1ps

module rdo_trigger_tb;
  import rdo_pkg::*;

  typedef struct {
    logic [1:0]    kind;
    logic [1:0]    slot;
    logic [11:0]   l1id;
    logic [11:0]   bcid;
    logic          lost;
    logic          defined;
    logic [1023:0] data;
  } event_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  always #3.125 clk = ~clk;

  // trigger inputs
  logic        cross_start = 1'b0;
  logic        cross_first = 1'b0;
  logic [7:0]  cross_row = '0;
  logic [11:0] cross_bcid = '0;
  logic        l1a = 1'b0;
  logic [11:0] l1a_id = '0;
  logic [7:0]  latency = 8'd5;

  // packer side
  logic        entry_pop = 1'b0;
  logic        slot_release = 1'b0;
  logic [1:0]  slot_release_index = '0;
  logic [1:0]  read_slot = '0;
  logic [3:0]  fetch_column = '0;

  // partition side
  logic [1023:0] lb_rdata = '0;

  logic        lb_rd;
  logic [7:0]  lb_rrow;
  logic        capture;
  logic [1:0]  capture_slot;
  logic [11:0] capture_bcid;
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [1:0]  entry_slot;
  logic [11:0] entry_l1id;
  logic [11:0] entry_bcid;
  logic        entry_lost;
  logic        lost_inc;
  logic        queue_empty;
  logic        slots_empty;
  logic [SLOTS-1:0] slot_ready;
  logic [15:0] sel_occupied;
  logic [8:0]  sel_hits;
  logic [6:0]  sel_overflow;
  logic        sel_bcid_error;
  logic [15:0] fetch_flags;
  logic [32:0] fetch_record;

  rdo_trigger dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  int errors = 0;
  int events_checked = 0;
  int kinds_seen [3] = '{0, 0, 0};
  int lost_seen = 0;
  int lost_flags_seen = 0;
  int bcid_errors_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  // latency buffer rows, one per crossing
  logic [1023:0] row_memory [256];

  function automatic logic [1023:0] make_row(input logic [11:0] bcid, input int density,
                                             input int bad_column);
    logic [1023:0] data;
    logic [15:0] flags;
    int count;
    data = '0;
    for (int k = 0; k < SENSOR_COLUMNS; k++) begin
      case (density)
        0: flags = '0;
        1: flags = ($urandom_range(0, 3) == 0) ? 16'(1 << $urandom_range(0, 15)) : '0;
        2: flags = 16'($urandom);
        default: flags = '1;
      endcase
      count = $countones(flags);
      data[64*k+48 +: 16] = flags;
      if (count != 0) begin
        data[64*k+15 +: 33] = {$urandom, 1'($urandom)};
        data[64*k+12 +: 3] = (count > 8) ? 3'd7 : 3'(count - 1);
      end
      data[64*k +: 12] = (k == bad_column) ? bcid ^ 12'h001 : bcid;
    end
    return data;
  endfunction

  // partition model: lb_rdata changes at the third edge after lb_rd is taken,
  // and is scrambled one edge later so that only a capture at edge 6 passes
  logic [3:0] read_delay = '0;
  logic [7:0] row_delay [3];

  always @(posedge clk) begin
    if (read_delay[2]) begin
      lb_rdata <= row_memory[row_delay[2]];
    end else if (read_delay[3]) begin
      lb_rdata <= ~lb_rdata;
    end
    if (lb_rd && read_delay[0]) begin
      fail("lb_rd in two consecutive cycles");
    end
    read_delay <= {read_delay[2:0], lb_rd};
    row_delay[0] <= lb_rrow;
    row_delay[1] <= row_delay[0];
    row_delay[2] <= row_delay[1];
  end

  // accepts in crossings cut short have no defined data
  logic cut_short = 1'b0;

  // reference model, sampling the same edges as the trigger
  event_t expected_queue [$];
  int model_fill = 0;
  int model_latency = 0;
  int model_count = 0;
  logic [SLOTS-1:0] model_busy = '0;
  logic model_lost = 1'b0;
  int lost_expected = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cross_start && cross_first) begin
        model_fill = 1;
        model_latency = latency;
      end else if (cross_start && model_fill < 256) begin
        model_fill++;
      end

      if (l1a) begin
        event_t e;
        e.l1id = l1a_id;
        e.bcid = 12'((int'(cross_bcid) + 3564 - model_latency) % 3564);
        e.data = row_memory[(int'(cross_row) - model_latency) & 255];
        e.slot = '0;
        e.defined = !cut_short;
        if (model_count >= QUEUE_DEPTH) begin
          lost_expected++;
          model_lost = 1'b1;
        end else begin
          e.lost = model_lost;
          model_lost = 1'b0;
          if (model_latency >= model_fill) begin
            e.kind = ENTRY_NOT_FILLED;
          end else if (&model_busy) begin
            e.kind = ENTRY_BUSY;
          end else begin
            e.kind = ENTRY_SLOT;
            for (int s = SLOTS - 1; s >= 0; s--) begin
              if (!model_busy[s]) begin
                e.slot = 2'(s);
              end
            end
            model_busy[e.slot] = 1'b1;
          end
          expected_queue.push_back(e);
          model_count++;
        end
      end

      if (entry_pop) begin
        model_count--;
      end
      if (slot_release) begin
        model_busy[slot_release_index] = 1'b0;
      end
      if (lost_inc) begin
        lost_seen++;
      end
    end
  end

  // fetch checker: the column asked for in cycle t is shown in cycle t+2
  logic       fetch_valid = 1'b0;
  logic [1:0] fetch_slot_pipe [2];
  logic [3:0] fetch_column_pipe [2];
  logic [1:0] fetch_valid_pipe = '0;
  logic [1023:0] fetch_expected [SLOTS];
  logic          fetch_defined [SLOTS];

  always @(posedge clk) begin
    if (fetch_valid_pipe[1]) begin
      int k;
      logic [1023:0] data;
      k = fetch_column_pipe[1];
      data = fetch_expected[fetch_slot_pipe[1]];
      if (fetch_defined[fetch_slot_pipe[1]]
          && (fetch_flags !== data[64*k+48 +: 16] || fetch_record !== data[64*k+15 +: 33])) begin
        fail($sformatf("fetch of column %0d: flags %h record %h, expected %h %h", k,
                       fetch_flags, fetch_record, data[64*k+48 +: 16], data[64*k+15 +: 33]));
      end
    end
    fetch_valid_pipe <= {fetch_valid_pipe[0], fetch_valid};
    fetch_slot_pipe[0] <= read_slot;
    fetch_slot_pipe[1] <= fetch_slot_pipe[0];
    fetch_column_pipe[0] <= fetch_column;
    fetch_column_pipe[1] <= fetch_column_pipe[0];
  end

  // packer model
  logic packer_hold = 1'b1;

  function automatic int hits_of(input logic [1023:0] data);
    int total = 0;
    for (int k = 0; k < SENSOR_COLUMNS; k++) begin
      total += $countones(data[64*k+48 +: 16]);
    end
    return total;
  endfunction

  task automatic check_summary(input event_t e);
    logic [15:0] occupied;
    int overflow;
    logic bcid_error;
    overflow = 0;
    bcid_error = 1'b0;
    for (int k = 0; k < SENSOR_COLUMNS; k++) begin
      occupied[k] = |e.data[64*k+48 +: 16];
      overflow += e.data[64*k+12 +: 3];
      bcid_error |= e.data[64*k +: 12] != e.bcid;
    end
    if (sel_occupied !== occupied || sel_hits !== 9'(hits_of(e.data))
        || sel_overflow !== 7'(overflow) || sel_bcid_error !== bcid_error) begin
      fail($sformatf("summary of l1id %0d: occupied %h hits %0d overflow %0d bcid_error %b, expected %h %0d %0d %b",
                     e.l1id, sel_occupied, sel_hits, sel_overflow, sel_bcid_error,
                     occupied, hits_of(e.data), overflow, bcid_error));
    end
    if (bcid_error) begin
      bcid_errors_seen++;
    end
  endtask

  task automatic packer();
    event_t e;
    forever begin
      @(posedge clk);
      if (rst_n && !packer_hold && entry_valid) begin
        if (expected_queue.size() == 0) begin
          fail("queue entry with none expected");
          continue;
        end
        e = expected_queue.pop_front();
        if (entry_kind !== e.kind || entry_l1id !== e.l1id || entry_bcid !== e.bcid
            || entry_lost !== e.lost || (e.kind == ENTRY_SLOT && entry_slot !== e.slot)) begin
          fail($sformatf("head kind %0d slot %0d l1id %0d bcid %0d lost %b, expected %0d %0d %0d %0d %b",
                         entry_kind, entry_slot, entry_l1id, entry_bcid, entry_lost,
                         e.kind, e.slot, e.l1id, e.bcid, e.lost));
        end
        kinds_seen[e.kind]++;
        if (e.lost) begin
          lost_flags_seen++;
        end
        if (entry_kind == ENTRY_SLOT) begin
          while (!slot_ready[entry_slot]) begin
            @(posedge clk);
          end
          read_slot <= entry_slot;
          fetch_expected[e.slot] = e.data;
          fetch_defined[e.slot] = e.defined;
          @(posedge clk);
          if (e.defined) begin
            check_summary(e);
          end
          for (int k = 0; k < SENSOR_COLUMNS; k++) begin
            fetch_column <= 4'(k);
            fetch_valid <= 1'b1;
            @(posedge clk);
          end
          fetch_valid <= 1'b0;
          repeat (3) @(posedge clk);
          slot_release <= 1'b1;
          slot_release_index <= e.slot;
        end
        entry_pop <= 1'b1;
        @(posedge clk);
        entry_pop <= 1'b0;
        slot_release <= 1'b0;
        events_checked++;
      end
    end
  endtask

  // fast command model: one crossing, cross_* in its cycle 1
  int crossing_count = 0;
  logic [11:0] next_l1id = 12'd100;

  task automatic crossing(input logic first, input logic accept, input int density = 2,
                          input int bad_column = -1);
    @(posedge clk);
    if (first) begin
      cross_row <= 8'd0;
    end else begin
      cross_row <= cross_row + 8'd1;
    end
    cross_bcid <= (crossing_count == 0) ? 12'd3556 : (cross_bcid == 12'd3563) ? 12'd0 : cross_bcid + 12'd1;
    cross_start <= 1'b1;
    cross_first <= first;
    l1a <= accept;
    l1a_id <= next_l1id;
    if (accept) begin
      next_l1id = next_l1id + 12'd1;
    end
    @(posedge clk);
    // the row of this crossing, as the partitions would write it
    row_memory[cross_row] = make_row(cross_bcid, density, bad_column);
    cross_start <= 1'b0;
    cross_first <= 1'b0;
    l1a <= 1'b0;
    repeat (2) @(posedge clk);
    crossing_count++;
  endtask

  // two crossings cut to one cycle each, both with an accept
  task automatic short_pair();
    cut_short = 1'b1;
    for (int i = 0; i < 2; i++) begin
      @(posedge clk);
      cross_row <= cross_row + 8'd1;
      cross_bcid <= (cross_bcid == 12'd3563) ? 12'd0 : cross_bcid + 12'd1;
      cross_start <= 1'b1;
      cross_first <= 1'b0;
      l1a <= 1'b1;
      l1a_id <= next_l1id;
      next_l1id = next_l1id + 12'd1;
    end
    @(posedge clk);
    cross_start <= 1'b0;
    l1a <= 1'b0;
    repeat (2) @(posedge clk);
    cut_short = 1'b0;
    crossing_count += 2;
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((expected_queue.size() != 0 || !queue_empty || !slots_empty) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      fail("queue did not drain");
    end
  endtask

  initial begin
    for (int r = 0; r < 256; r++) begin
      row_memory[r] = {32{32'hDEADBEEF}};
    end
    lb_rdata = {32{32'h5A5A5A5A}};
    fork
      packer();
    join_none

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if ($isunknown({lb_rd, capture, entry_valid, lost_inc, queue_empty, slots_empty, slot_ready})) begin
      fail("control output unknown after reset");
    end

    // fill count: with latency 5 the sixth crossing is the first that is read
    packer_hold = 1'b0;
    for (int n = 0; n < 12; n++) begin
      crossing(n == 0, n inside {0, 1, 4, 5, 8, 11}, n % 4);
    end
    wait_drained();

    // all slots taken, then BUSY
    packer_hold = 1'b1;
    for (int n = 0; n < 8; n++) begin
      crossing(1'b0, n < 6, 3);
    end
    if (slots_empty || !(&slot_ready)) begin
      fail("slots not all ready while the packer waits");
    end
    packer_hold = 1'b0;
    wait_drained();

    // queue full: 16 entries wait, four accepts are lost, the next is flagged
    packer_hold = 1'b1;
    for (int n = 0; n < 20; n++) begin
      crossing(1'b0, 1'b1, n % 4);
    end
    crossing(1'b0, 1'b0);
    packer_hold = 1'b0;
    repeat (5) crossing(1'b0, 1'b0);
    crossing(1'b0, 1'b1, 1);
    wait_drained();

    // bcid error in one column
    crossing(1'b0, 1'b0, 2, 7);
    repeat (4) crossing(1'b0, 1'b0);
    crossing(1'b0, 1'b1);
    wait_drained();

    // a latency write takes effect only from the restart on
    latency <= 8'd9;
    repeat (3) crossing(1'b0, 1'b1);
    crossing(1'b1, 1'b1);
    for (int n = 0; n < 14; n++) begin
      crossing(1'b0, n inside {7, 8, 9, 13}, 2);
    end
    wait_drained();

    // accepts one cycle apart
    repeat (3) crossing(1'b0, 1'b0);
    short_pair();
    repeat (3) crossing(1'b0, 1'b1);
    wait_drained();

    // sustained accepts with random occupancy
    for (int n = 0; n < 120; n++) begin
      crossing(1'b0, $urandom_range(0, 2) == 0, $urandom_range(0, 3));
    end
    wait_drained();

    repeat (10) @(posedge clk);
    if (lost_seen != lost_expected || lost_expected != 4) begin
      fail($sformatf("lost accepts %0d, expected %0d", lost_seen, lost_expected));
    end
    if (lost_flags_seen != 1) begin
      fail($sformatf("LOST flags %0d, expected 1", lost_flags_seen));
    end
    if (kinds_seen[ENTRY_NOT_FILLED] < 5 || kinds_seen[ENTRY_BUSY] < 2 || bcid_errors_seen < 1) begin
      fail($sformatf("coverage: not filled %0d, busy %0d, bcid errors %0d", kinds_seen[ENTRY_NOT_FILLED],
                     kinds_seen[ENTRY_BUSY], bcid_errors_seen));
    end
    $display("events %0d (slot %0d, busy %0d, not filled %0d), lost %0d, bcid errors %0d",
             events_checked, kinds_seen[ENTRY_SLOT], kinds_seen[ENTRY_BUSY],
             kinds_seen[ENTRY_NOT_FILLED], lost_seen, bcid_errors_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
