module rdo_hit_scanner
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slot
  input  logic        start,
  input  logic [15:0] occupied,

  // column fetch
  output logic [3:0]  fetch_column,
  input  logic [15:0] fetch_flags,
  input  logic [32:0] fetch_record,

  // hits
  output logic        hit_valid,
  output logic [3:0]  hit_column,
  output logic [3:0]  hit_row,
  output logic        hit_recorded,
  output logic [28:0] hit_data,
  input  logic        hit_ready
);

  localparam int QUEUE_ENTRIES = 2;
  localparam int CAPACITY = QUEUE_ENTRIES + 1;

  typedef struct packed {
    logic [3:0]  column;
    logic [3:0]  row;
    logic [15:0] rest;
    logic [28:0] data;
  } column_t;

  logic [15:0]              unfetched;
  logic                     next_valid;
  logic [3:0]               next_column;
  logic [15:0]              next_onehot;
  logic                     advance;
  logic                     issue;

  logic [FETCH_LATENCY-1:0] pending_valid;
  logic [3:0]               pending_column [FETCH_LATENCY];
  logic                     arrival_valid;
  column_t                  arrival;

  logic [QUEUE_ENTRIES-1:0] queue_valid;
  column_t                  queue [QUEUE_ENTRIES];
  logic [1:0]               queue_count;
  logic [1:0]               queue_kept;
  logic                     queue_pop;
  logic                     queue_push;

  logic                     current_valid;
  logic                     current_first;
  column_t                  current;
  logic [15:0]              current_onehot;
  logic                     output_free;
  logic                     emit;
  logic                     current_done;
  logic                     current_open;
  logic [2:0]               reserved;

  function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return bits & ~below;
  endfunction

  function automatic logic [3:0] bit_index(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // outer loop over the occupied columns
  assign next_onehot = lowest_bit(unfetched);
  assign fetch_column = next_column;

  // a fetch is issued only if its column will find a place when it arrives.
  // The current column, the queue and the fetches in flight hold at most
  // CAPACITY columns, and a current column that ends in this cycle no longer
  // counts, so that single-hit columns still give one hit a cycle.
  always_comb begin
    reserved = 3'(queue_count) + 3'(current_valid);
    for (int i = 0; i < FETCH_LATENCY; i++) begin
      reserved = reserved + 3'(pending_valid[i]);
    end
  end

  assign issue = next_valid & ((reserved < 3'(CAPACITY)) | current_done);
  assign advance = ~next_valid | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unfetched <= '0;
      next_valid <= 1'b0;
      next_column <= '0;
    end else if (start) begin
      unfetched <= occupied;
      next_valid <= 1'b0;
    end else if (advance) begin
      unfetched <= unfetched & ~next_onehot;
      next_valid <= |unfetched;
      next_column <= bit_index(next_onehot);
    end
  end

  // fetches in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      for (int i = 0; i < FETCH_LATENCY; i++) begin
        pending_column[i] <= '0;
      end
    end else begin
      pending_valid[0] <= issue & ~start;
      pending_column[0] <= next_column;
      for (int i = 1; i < FETCH_LATENCY; i++) begin
        pending_valid[i] <= pending_valid[i-1] & ~start;
        pending_column[i] <= pending_column[i-1];
      end
    end
  end

  // arriving column, first hit at the record's row
  assign arrival_valid = pending_valid[FETCH_LATENCY-1];
  assign arrival.column = pending_column[FETCH_LATENCY-1];
  assign arrival.row = fetch_record[32:29];
  assign arrival.rest = fetch_flags & ~(16'd1 << fetch_record[32:29]);
  assign arrival.data = fetch_record[28:0];

  // inner loop, one hit a cycle
  assign output_free = ~hit_valid | hit_ready;
  assign emit = current_valid & output_free;
  assign current_done = emit & (current.rest == '0);
  assign current_open = ~current_valid | current_done;
  assign current_onehot = lowest_bit(current.rest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_first <= 1'b0;
      current <= '0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (current_open) begin
      current_valid <= queue_valid[0] | arrival_valid;
      current_first <= 1'b1;
      current <= queue_valid[0] ? queue[0] : arrival;
    end else if (emit) begin
      current_first <= 1'b0;
      current.row <= bit_index(current_onehot);
      current.rest <= current.rest & ~current_onehot;
    end
  end

  // two-entry queue between the loops, head at entry 0
  assign queue_pop = current_open & queue_valid[0];
  assign queue_push = arrival_valid & ~(current_open & ~queue_valid[0]);
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_kept = queue_count - 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        queue[i] <= '0;
      end
    end else if (start) begin
      queue_valid <= '0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue_valid[1] ? queue[1] : arrival;
      end else if (!queue_valid[0]) begin
        queue[0] <= arrival;
      end
      if (queue_push) begin
        queue[1] <= arrival;
      end
      queue_valid[0] <= queue_kept != '0 || queue_push;
      queue_valid[1] <= queue_kept == 2'd2 || (queue_kept == 2'd1 && queue_push);
    end
  end

  // hit register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_column <= '0;
      hit_row <= '0;
      hit_recorded <= 1'b0;
      hit_data <= '0;
    end else if (start) begin
      hit_valid <= 1'b0;
    end else if (output_free) begin
      hit_valid <= current_valid;
      hit_column <= current.column;
      hit_row <= current.row;
      hit_recorded <= current_first;
      hit_data <= current_first ? current.data : '0;
    end
  end

  // an arriving column has hits and its record names the lowest one
  always_ff @(posedge clk) begin
    if (rst_n && arrival_valid && !start) begin
      assert (fetch_flags[fetch_record[32:29]])
        else $error("rdo_hit_scanner: record row %0d is not a hit", fetch_record[32:29]);
      assert ((fetch_flags & ((16'd1 << fetch_record[32:29]) - 16'd1)) == '0)
        else $error("rdo_hit_scanner: hit below the record row");
      assert (queue_kept != 2'(QUEUE_ENTRIES) || !queue_push)
        else $error("rdo_hit_scanner: queue overflow");
    end
  end

endmodule
