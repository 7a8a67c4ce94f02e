module rdo_event_packer
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  max_hits,

  // event-order queue head
  input  logic        entry_valid,
  input  logic [1:0]  entry_kind,
  input  logic [1:0]  entry_slot,
  input  logic [11:0] entry_l1id,
  input  logic [11:0] entry_bcid,
  input  logic        entry_lost,
  output logic        entry_pop,
  output logic        slot_release,
  output logic [1:0]  slot_release_index,

  // event buffer
  input  logic [SLOTS-1:0] slot_ready,
  output logic [1:0]  read_slot,
  input  logic [15:0] sel_occupied,
  input  logic [8:0]  sel_hits,
  input  logic [6:0]  sel_overflow,
  input  logic        sel_bcid_error,
  output logic [3:0]  fetch_column,
  input  logic [15:0] fetch_flags,
  input  logic [32:0] fetch_record,

  // derandomizer
  output logic        wr_valid,
  output logic [39:0] wr_word,
  output logic        wr_last,
  input  logic [10:0] free_words,

  // status
  output logic [8:0]  dropped_add,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    RESERVE,
    HEADER,
    HITS,
    TRAILER
  } state_t;

  localparam logic [8:0] RESERVE_WORDS = 9'(DERAND_RESERVE);

  state_t      state;
  logic        go;
  logic        slot_entry;
  logic [8:0]  hits;
  logic [6:0]  overflow;
  logic        bcid_error;
  logic        truncated;
  logic [8:0]  kept;
  logic [8:0]  needed;
  logic [8:0]  excess;
  logic        full_now;
  logic [5:0]  flags;
  logic [5:0]  header_flags;
  logic [8:0]  remaining;
  logic        room;
  logic [7:0]  crc;
  logic [7:0]  crc_now;
  logic [31:0] trailer_fields;
  logic [7:0]  crc_trailer;
  logic        crc_clock;
  logic        event_clock;
  logic        size_clock;
  logic        reserve_clock;
  logic        remaining_load;
  logic        remaining_clock;
  logic        word_load;
  logic [39:0] word_next;
  logic        word_clock;

  logic        hit_valid;
  logic [3:0]  hit_column;
  logic [3:0]  hit_row;
  logic        hit_recorded;
  logic [28:0] hit_data;
  logic        hit_ready;
  logic        hit_take;

  // bit-serial crc-8, used only to build the parallel taps below
  function automatic logic [7:0] crc_serial(input logic [47:0] crc_and_word);
    logic [7:0] value;
    value = crc_and_word[47:40];
    for (int i = 39; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ({8{value[7] ^ crc_and_word[i]}} & 8'h07);
    end
    return value;
  endfunction

  function automatic logic [7:0][47:0] crc_taps();
    logic [7:0][47:0] taps;
    logic [7:0]       column;
    for (int k = 0; k < 48; k++) begin
      column = crc_serial(48'd1 << k);
      for (int j = 0; j < 8; j++) begin
        taps[j][k] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][47:0] CRC_TAPS = crc_taps();

  // the same crc-8 over the trailer's bits 39:8, behind the running crc
  function automatic logic [7:0] crc_serial_fields(input logic [39:0] crc_and_fields);
    logic [7:0] value;
    value = crc_and_fields[39:32];
    for (int i = 31; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ({8{value[7] ^ crc_and_fields[i]}} & 8'h07);
    end
    return value;
  endfunction

  function automatic logic [7:0][39:0] crc_trailer_taps();
    logic [7:0][39:0] taps;
    logic [7:0]       column;
    for (int k = 0; k < 40; k++) begin
      column = crc_serial_fields(40'd1 << k);
      for (int j = 0; j < 8; j++) begin
        taps[j][k] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][39:0] CRC_TRAILER_TAPS = crc_trailer_taps();

  // crc over the word on the write port
  always_comb begin
    crc_now = crc;
    if (wr_valid) begin
      for (int j = 0; j < 8; j++) begin
        crc_now[j] = ^({crc, wr_word} & CRC_TAPS[j]);
      end
    end
  end

  // the event's crc covers the header, the hit words and the trailer's
  // bits 39:8, each most significant bit first
  assign trailer_fields = {KIND_TRAILER, hits, overflow, 8'd0, flags};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc_trailer[j] = ^({crc_now, trailer_fields} & CRC_TRAILER_TAPS[j]);
    end
  end

  // Each gate of this unit is held open while rst_n is low. A reset that is
  // low from the start has no falling edge in simulation, and it reaches the
  // flops behind a gate only at a clock edge.
  rdo_clock_gate u_crc_gate (
    .clk(clk),
    .enable(!rst_n || wr_valid),
    .test_enable(scan_en),
    .gclk(crc_clock)
  );

  always_ff @(posedge crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      crc <= wr_last ? 8'h00 : crc_now;
    end
  end

  rdo_hit_scanner u_hit_scanner (
    .clk(clk),
    .rst_n(rst_n),
    .start(go && slot_entry),
    .occupied(sel_occupied),
    .fetch_column(fetch_column),
    .fetch_flags(fetch_flags),
    .fetch_record(fetch_record),
    .hit_valid(hit_valid),
    .hit_column(hit_column),
    .hit_row(hit_row),
    .hit_recorded(hit_recorded),
    .hit_data(hit_data),
    .hit_ready(hit_ready)
  );

  // the summary is read once read_slot shows the head's slot, and the entry
  // being popped is never taken twice. The head stays in place until the
  // pop, so its fields are used directly through the event.
  assign slot_entry = entry_kind == ENTRY_SLOT;
  assign go = state == IDLE
            && entry_valid
            && !entry_pop
            && (!slot_entry || (slot_ready[entry_slot] && read_slot == entry_slot));

  assign hit_ready = state == HITS;
  assign hit_take = hit_valid & hit_ready;
  assign room = free_words > {10'd0, wr_valid};
  assign full_now = slot_entry && {2'b0, needed} > free_words;
  assign idle = state == IDLE;
  assign slot_release_index = read_slot;

  always_comb begin
    header_flags = '0;
    header_flags[FLAG_NOT_FILLED] = entry_kind == ENTRY_NOT_FILLED;
    header_flags[FLAG_BUSY] = entry_kind == ENTRY_BUSY;
    header_flags[FLAG_LOST] = entry_lost;
    header_flags[FLAG_BCID_ERROR] = bcid_error;
    header_flags[FLAG_TRUNCATED] = truncated;
    header_flags[FLAG_FULL] = full_now;
  end

  // word on the write port, by state
  always_comb begin
    word_load = 1'b0;
    word_next = {trailer_fields, crc_trailer};
    case (state)
      IDLE, SIZE, RESERVE: begin
        word_load = 1'b0;
      end

      HEADER: begin
        word_load = room;
        word_next = {KIND_HEADER, entry_l1id, entry_bcid, 8'd0, header_flags};
      end

      HITS: begin
        word_load = hit_take;
        word_next = {KIND_HIT, hit_column, hit_row, hit_recorded, hit_data};
      end

      // trailer
      default: begin
        word_load = room;
      end
    endcase
  end

  assign remaining_load = state == HEADER && room || hit_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_slot <= '0;
      flags <= '0;
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      entry_pop <= 1'b0;
      slot_release <= 1'b0;
      dropped_add <= '0;
    end else begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      entry_pop <= 1'b0;
      slot_release <= 1'b0;
      dropped_add <= '0;

      case (state)
        IDLE: begin
          if (entry_valid) begin
            read_slot <= entry_slot;
          end
          if (go) begin
            state <= SIZE;
          end
        end

        SIZE: begin
          state <= RESERVE;
        end

        RESERVE: begin
          state <= HEADER;
        end

        // free_words is sampled here with no word of this packer in flight
        HEADER: begin
          if (room) begin
            wr_valid <= 1'b1;
            flags <= header_flags;
            state <= full_now || kept == '0 ? TRAILER : HITS;
          end
        end

        HITS: begin
          if (hit_take) begin
            wr_valid <= 1'b1;
            if (remaining == 9'd1) begin
              state <= TRAILER;
            end
          end
        end

        // trailer
        default: begin
          if (room) begin
            wr_valid <= 1'b1;
            wr_last <= 1'b1;
            entry_pop <= 1'b1;
            slot_release <= slot_entry;
            dropped_add <= flags[FLAG_FULL] ? hits : excess;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // event fields
  rdo_clock_gate u_event_gate (
    .clk(clk),
    .enable(!rst_n || go),
    .test_enable(scan_en),
    .gclk(event_clock)
  );

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
      overflow <= '0;
      bcid_error <= 1'b0;
    end else begin
      hits <= slot_entry ? sel_hits : 9'd0;
      overflow <= slot_entry ? sel_overflow : 7'd0;
      bcid_error <= slot_entry && sel_bcid_error;
    end
  end

  rdo_clock_gate u_size_gate (
    .clk(clk),
    .enable(!rst_n || (state == SIZE)),
    .test_enable(scan_en),
    .gclk(size_clock)
  );

  always_ff @(posedge size_clock or negedge rst_n) begin
    if (!rst_n) begin
      truncated <= 1'b0;
      kept <= '0;
    end else begin
      truncated <= hits > max_hits;
      kept <= hits > max_hits ? max_hits : hits;
    end
  end

  rdo_clock_gate u_reserve_gate (
    .clk(clk),
    .enable(!rst_n || (state == RESERVE)),
    .test_enable(scan_en),
    .gclk(reserve_clock)
  );

  always_ff @(posedge reserve_clock or negedge rst_n) begin
    if (!rst_n) begin
      needed <= '0;
      excess <= '0;
    end else begin
      needed <= kept + RESERVE_WORDS;
      excess <= hits - kept;
    end
  end

  // words left to write
  rdo_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(!rst_n || remaining_load),
    .test_enable(scan_en),
    .gclk(remaining_clock)
  );

  always_ff @(posedge remaining_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= hit_take ? remaining - 9'd1 : full_now ? 9'd0 : kept;
    end
  end

  // write word
  rdo_clock_gate u_word_gate (
    .clk(clk),
    .enable(!rst_n || word_load),
    .test_enable(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      wr_word <= '0;
    end else begin
      wr_word <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!wr_valid || free_words != '0)
        else $error("rdo_event_packer: write with the derandomizer full");
      assert (!go || entry_kind != 2'd3)
        else $error("rdo_event_packer: undefined entry kind");
    end
  end

endmodule
