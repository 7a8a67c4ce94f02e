module rdo_event_buffer
  import rdo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // capture
  input  logic [1023:0]       lb_rdata,
  input  logic                capture,
  input  logic [1:0]          capture_slot,
  input  logic [11:0]         capture_bcid,
  input  logic                slot_release,
  input  logic [1:0]          slot_release_index,
  output logic [SLOTS-1:0]    slot_ready,

  // selected slot summary
  input  logic [1:0]          read_slot,
  output logic [15:0]         sel_occupied,
  output logic [8:0]          sel_hits,
  output logic [6:0]          sel_overflow,
  output logic                sel_bcid_error,

  // column fetch
  input  logic [3:0]          fetch_column,
  output logic [15:0]         fetch_flags,
  output logic [32:0]         fetch_record
);

  localparam int SUMMARY_STAGES = 3;

  typedef logic [SENSOR_COLUMNS-1:0][15:0] flags_t;
  typedef logic [SENSOR_COLUMNS-1:0][32:0] records_t;

  row_t                       row [SENSOR_COLUMNS];

  flags_t                     slot_flags [SLOTS];
  records_t                   slot_records [SLOTS];
  logic [15:0]                slot_occupied [SLOTS];
  logic [8:0]                 slot_hits [SLOTS];
  logic [6:0]                 slot_overflow [SLOTS];
  logic [SLOTS-1:0]           slot_bcid_error;

  logic [SUMMARY_STAGES-1:0]  summary_valid;
  logic [1:0]                 summary_slot [SUMMARY_STAGES];
  logic [SENSOR_COLUMNS-1:0]  column_mismatch;
  logic [11:0]                bcid_copy [PARTITIONS];
  logic [2:0]                 column_overflow [SENSOR_COLUMNS];
  logic [15:0]                summary_occupied;
  logic [3:0]                 half_count [2*SENSOR_COLUMNS];
  logic [4:0]                 partition_overflow [PARTITIONS];
  logic [6:0]                 overflow_total;
  logic [4:0]                 column_count [SENSOR_COLUMNS];
  logic [6:0]                 partition_count [PARTITIONS];
  logic [8:0]                 hits_total;

  logic [15:0]                fetch_partition_flags [PARTITIONS];
  logic [32:0]                fetch_partition_record [PARTITIONS];
  logic [1:0]                 fetch_partition;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  always_comb begin
    for (int k = 0; k < SENSOR_COLUMNS; k++) begin
      row[k] = lb_rdata[64*k +: 64];
    end
  end

  // slot registers, each loaded through its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic     load_clock;
    flags_t   flags;
    records_t records;

    rdo_clock_gate u_load_gate (
      .clk(clk),
      .enable(capture && capture_slot == 2'(s)),
      .test_enable(scan_en),
      .gclk(load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
        records <= '0;
      end else begin
        for (int k = 0; k < SENSOR_COLUMNS; k++) begin
          flags[k] <= row[k].flags;
          records[k] <= {row[k].first_row, row[k].toa, row[k].tot, row[k].cal};
        end
      end
    end

    assign slot_flags[s] = flags;
    assign slot_records[s] = records;
  end

  // expected bcid, one copy beside each partition's slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bcid_copy[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bcid_copy[p] <= capture_bcid;
      end
    end
  end

  // summary at capture: bcid check, overflow fields and half-column counts,
  // taken from lb_rdata itself so that no slot multiplexer sits in the way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid <= '0;
      for (int i = 0; i < SUMMARY_STAGES; i++) begin
        summary_slot[i] <= '0;
      end
      column_mismatch <= '0;
      for (int k = 0; k < SENSOR_COLUMNS; k++) begin
        column_overflow[k] <= '0;
        half_count[2*k] <= '0;
        half_count[2*k+1] <= '0;
      end
    end else begin
      summary_valid <= {summary_valid[SUMMARY_STAGES-2:0], capture};
      summary_slot[0] <= capture_slot;
      for (int i = 1; i < SUMMARY_STAGES; i++) begin
        summary_slot[i] <= summary_slot[i-1];
      end
      for (int k = 0; k < SENSOR_COLUMNS; k++) begin
        column_mismatch[k] <= row[k].bcid != bcid_copy[k / 4];
        column_overflow[k] <= row[k].overflow;
        half_count[2*k] <= count_eight(row[k].flags[7:0]);
        half_count[2*k+1] <= count_eight(row[k].flags[15:8]);
      end
    end
  end

  // second summary stage: column counts and occupancy, overflow per partition
  always_comb begin
    for (int k = 0; k < SENSOR_COLUMNS; k++) begin
      summary_occupied[k] = |{half_count[2*k], half_count[2*k+1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SENSOR_COLUMNS; k++) begin
        column_count[k] <= '0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_overflow[p] <= '0;
      end
    end else begin
      for (int k = 0; k < SENSOR_COLUMNS; k++) begin
        column_count[k] <= {1'b0, half_count[2*k]} + {1'b0, half_count[2*k+1]};
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_overflow[p] <= ({2'b0, column_overflow[4*p]} + {2'b0, column_overflow[4*p+1]})
                               + ({2'b0, column_overflow[4*p+2]} + {2'b0, column_overflow[4*p+3]});
      end
    end
  end

  assign overflow_total = ({2'b0, partition_overflow[0]} + {2'b0, partition_overflow[1]})
                        + ({2'b0, partition_overflow[2]} + {2'b0, partition_overflow[3]});

  // third summary stage: hits per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_count[p] <= ({2'b0, column_count[4*p]} + {2'b0, column_count[4*p+1]})
                            + ({2'b0, column_count[4*p+2]} + {2'b0, column_count[4*p+3]});
      end
    end
  end

  assign hits_total = ({2'b0, partition_count[0]} + {2'b0, partition_count[1]})
                    + ({2'b0, partition_count[2]} + {2'b0, partition_count[3]});

  // slot summaries, each field written as its stage completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= '0;
      slot_bcid_error <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_occupied[s] <= '0;
        slot_overflow[s] <= '0;
        slot_hits[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (summary_valid[0] && summary_slot[0] == 2'(s)) begin
          slot_occupied[s] <= summary_occupied;
          slot_bcid_error[s] <= |column_mismatch;
        end

        if (summary_valid[1] && summary_slot[1] == 2'(s)) begin
          slot_overflow[s] <= overflow_total;
        end

        if (summary_valid[2] && summary_slot[2] == 2'(s)) begin
          slot_hits[s] <= hits_total;
          slot_ready[s] <= 1'b1;
        end else if (slot_release && slot_release_index == 2'(s)) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  assign sel_occupied = slot_occupied[read_slot];
  assign sel_hits = slot_hits[read_slot];
  assign sel_overflow = slot_overflow[read_slot];
  assign sel_bcid_error = slot_bcid_error[read_slot];

  // column fetch: within each partition's columns, then across partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        fetch_partition_flags[p] <= '0;
        fetch_partition_record[p] <= '0;
      end
      fetch_partition <= '0;
      fetch_flags <= '0;
      fetch_record <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        fetch_partition_flags[p] <= slot_flags[read_slot][{2'(p), fetch_column[1:0]}];
        fetch_partition_record[p] <= slot_records[read_slot][{2'(p), fetch_column[1:0]}];
      end
      fetch_partition <= fetch_column[3:2];
      fetch_flags <= fetch_partition_flags[fetch_partition];
      fetch_record <= fetch_partition_record[fetch_partition];
    end
  end

  // protocol checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!capture || !slot_ready[capture_slot])
        else $error("rdo_event_buffer: capture into a slot still in use");
      assert (!slot_release || slot_ready[slot_release_index])
        else $error("rdo_event_buffer: slot_release of a slot not ready");
    end
  end

endmodule
