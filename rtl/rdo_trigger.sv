module rdo_trigger
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing and accept
  input  logic        cross_start,
  input  logic        cross_first,
  input  logic [7:0]  cross_row,
  input  logic [11:0] cross_bcid,
  input  logic        l1a,
  input  logic [11:0] l1a_id,
  input  logic [7:0]  latency,

  // to the partitions
  output logic        lb_rd,
  output logic [7:0]  lb_rrow,

  // to the event buffer
  output logic        capture,
  output logic [1:0]  capture_slot,
  output logic [11:0] capture_bcid,

  // event-order queue head
  output logic        entry_valid,
  output logic [1:0]  entry_kind,
  output logic [1:0]  entry_slot,
  output logic [11:0] entry_l1id,
  output logic [11:0] entry_bcid,
  output logic        entry_lost,
  input  logic        entry_pop,
  input  logic        slot_release,
  input  logic [1:0]  slot_release_index,

  // status
  output logic        lost_inc,
  output logic        queue_empty,
  output logic        slots_empty
);

  localparam logic [11:0] BCID_COUNT = 12'(BCID_LAST + 1);
  localparam int CAPTURE_DELAY = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  slot;
    logic [11:0] l1id;
    logic [11:0] bcid;
    logic        lost;
  } entry_t;

  logic [7:0]           latency_run;
  logic [7:0]           latency_accept;
  logic [7:0]           fill_count;
  logic                 latency_load;
  logic                 latency_clock;
  logic                 fill_load;
  logic                 fill_clock;
  logic                 row_clock;
  logic [SLOTS-1:0]     slot_busy;
  logic [1:0]           free_slot;
  logic                 slot_available;
  logic                 queue_full;
  logic                 not_filled;
  logic                 accept_lost;
  logic                 accept_read;
  logic                 lost_pending;
  logic                 read_launch;

  logic                 push_valid;
  logic [1:0]           push_kind;
  logic [1:0]           push_slot;
  logic [11:0]          push_l1id;
  logic                 push_lost;
  logic [12:0]          push_difference;
  logic [11:0]          expected_bcid;

  entry_t               queue [QUEUE_DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [4:0]           queue_count;
  logic                 pop;
  entry_t               head;

  logic [CAPTURE_DELAY-1:0] read_delay;
  logic [1:0]           slot_delay [CAPTURE_DELAY];
  logic [11:0]          bcid_delay [CAPTURE_DELAY];

  // latency and fill count since the last restart
  assign latency_load = cross_start && cross_first;
  assign fill_load = cross_start && (cross_first || fill_count != 8'hFF);

  // Each gate of this unit is held open while rst_n is low. A reset that is
  // low from the start has no falling edge in simulation, and it reaches the
  // flops behind a gate only at a clock edge.
  rdo_clock_gate u_latency_gate (
    .clk(clk),
    .enable(!rst_n || latency_load),
    .test_enable(scan_en),
    .gclk(latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      latency_run <= LATENCY_RESET;
    end else begin
      latency_run <= latency;
    end
  end

  rdo_clock_gate u_fill_gate (
    .clk(clk),
    .enable(!rst_n || fill_load),
    .test_enable(scan_en),
    .gclk(fill_clock)
  );

  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= cross_first ? 8'd1 : fill_count + 8'd1;
    end
  end

  // A LATENCY write restarts the write pointer, so the latency is taken only
  // at the first crossing after a restart. An accept in the crossing in which
  // the write lands still uses the old value.
  assign latency_accept = cross_first ? latency : latency_run;

  // fill_count leaves out the accept's own crossing, so the rule
  // latency >= fill_count + 1 becomes latency > fill_count
  assign not_filled = cross_first | (latency_run > fill_count);

  // lowest free slot
  always_comb begin
    free_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  assign slot_available = ~&slot_busy;

  // an entry may still wait in the push stage
  assign queue_full = (queue_count == 5'(QUEUE_DEPTH))
                    | ((queue_count == 5'(QUEUE_DEPTH - 1)) & push_valid);

  assign accept_lost = l1a & queue_full;
  assign accept_read = l1a & ~queue_full & ~not_filled & slot_available;

  // accept decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_kind <= ENTRY_SLOT;
      push_slot <= '0;
      push_l1id <= '0;
      push_lost <= 1'b0;
      push_difference <= '0;
      lost_pending <= 1'b0;
      lost_inc <= 1'b0;
      read_launch <= 1'b0;
      lb_rd <= 1'b0;
    end else begin
      push_valid <= l1a & ~queue_full;
      push_slot <= free_slot;
      push_l1id <= l1a_id;
      push_lost <= lost_pending;
      push_difference <= {1'b0, cross_bcid} - {5'd0, latency_accept};
      lost_inc <= accept_lost;
      read_launch <= accept_read;

      // Only accepts in crossings cut to one cycle follow each other
      // directly. The second one skips the read, because no macro may be read
      // in the cycle after a read, and its slot takes lb_rdata as it stands.
      lb_rd <= accept_read & ~read_launch;

      if (not_filled) begin
        push_kind <= ENTRY_NOT_FILLED;
      end else if (!slot_available) begin
        push_kind <= ENTRY_BUSY;
      end else begin
        push_kind <= ENTRY_SLOT;
      end

      if (accept_lost) begin
        lost_pending <= 1'b1;
      end else if (l1a) begin
        lost_pending <= 1'b0;
      end
    end
  end

  // read row
  rdo_clock_gate u_row_gate (
    .clk(clk),
    .enable(!rst_n || accept_read),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      lb_rrow <= '0;
    end else begin
      lb_rrow <= cross_row - latency_run;
    end
  end

  // slot allocation and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept_read && free_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_release && slot_release_index == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  assign slots_empty = ~|slot_busy;

  // expected bcid, modulo 3564
  always_comb begin
    if (push_difference[12]) begin
      expected_bcid = push_difference[11:0] + BCID_COUNT;
    end else begin
      expected_bcid = push_difference[11:0];
    end
  end

  // event-order queue
  assign pop = entry_pop & (queue_count != '0);

  // queue entries, each loaded through its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   entry_clock;
    entry_t entry;

    rdo_clock_gate u_entry_gate (
      .clk(clk),
      .enable(!rst_n || (push_valid && write_pointer == 4'(i))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {push_kind, push_slot, push_l1id, expected_bcid, push_lost};
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end

      if (push_valid && !pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (pop && !push_valid) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  assign head = queue[read_pointer];
  assign entry_valid = queue_count != '0;
  assign entry_kind = head.kind;
  assign entry_slot = head.slot;
  assign entry_l1id = head.l1id;
  assign entry_bcid = head.bcid;
  assign entry_lost = head.lost;
  assign queue_empty = (queue_count == '0) & ~push_valid;

  // the slot takes lb_rdata five edges after lb_rd is registered. The
  // expected bcid leaves a cycle ahead of capture, so that the event buffer
  // can hold a copy beside each partition's slots before it compares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      for (int i = 0; i < CAPTURE_DELAY; i++) begin
        slot_delay[i] <= '0;
        bcid_delay[i] <= '0;
      end
      capture <= 1'b0;
      capture_slot <= '0;
      capture_bcid <= '0;
    end else begin
      read_delay <= {read_delay[CAPTURE_DELAY-2:0], read_launch};
      slot_delay[0] <= push_slot;
      bcid_delay[0] <= expected_bcid;
      for (int i = 1; i < CAPTURE_DELAY; i++) begin
        slot_delay[i] <= slot_delay[i-1];
        bcid_delay[i] <= bcid_delay[i-1];
      end
      capture <= read_delay[CAPTURE_DELAY-1];
      capture_slot <= slot_delay[CAPTURE_DELAY-1];
      capture_bcid <= bcid_delay[CAPTURE_DELAY-2];
    end
  end

  // protocol checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!entry_pop || entry_valid)
        else $error("rdo_trigger: entry_pop with the queue empty");
      assert (!slot_release || slot_busy[slot_release_index])
        else $error("rdo_trigger: slot_release of a free slot");
      assert (queue_count <= 5'(QUEUE_DEPTH))
        else $error("rdo_trigger: event-order queue overflow");
    end
  end

endmodule
