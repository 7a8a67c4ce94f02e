module rdo_derandomizer
  import rdo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // packer
  input  logic              wr_valid,
  input  logic [39:0]       wr_word,
  input  logic              wr_last,
  output logic [10:0]       free_words,

  // serializer
  output logic [39:0]       ser_data,
  output logic              ser_valid,
  input  logic              ser_ready,

  // control and status
  input  logic              clear,
  input  logic [47:0]       ecc_inject_mask,
  output logic              ecc_inject_taken,
  output logic [10:0]       occupancy,
  output logic              empty,
  output logic              ecc_corrected_inc,
  output logic              ecc_failed_inc,
  output logic              event_out_inc,

  // memory test
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic [47:0]       bist_din,
  output logic [4*48-1:0]   bist_dout
);

  localparam int BANKS = 4;
  localparam int READ_LATENCY = 3;
  localparam int OUTPUT_ENTRIES = 2;
  localparam logic [10:0] CAPACITY = 11'(DERAND_WORDS);

  // write stage
  logic [40:0]               data;
  logic [6:0]                check;
  logic [47:0]               entry;
  logic [9:0]                write_pointer;
  logic                      write_valid;
  logic [1:0]                write_bank;
  logic [7:0]                write_row;
  logic [47:0]               write_entry;
  logic                      write_pointer_clock;
  logic                      write_clock;

  // drain reads
  logic [9:0]                read_pointer;
  logic                      readable;
  logic                      bank_written;
  logic [2:0]                outstanding;
  logic                      read_issue;
  logic [READ_LATENCY-1:0]   read_valid;
  logic [1:0]                read_bank [READ_LATENCY];
  logic                      read_pointer_clock;

  // macro ports
  logic [BANKS-1:0]          bank_write;
  logic [BANKS-1:0]          bank_read;
  logic [BANKS-1:0]          bank_men;
  logic [7:0]                bank_addr [BANKS];
  logic [47:0]               bank_dout [BANKS];

  // check and correction
  logic                      raw_valid;
  logic [47:0]               raw_entry;
  logic                      check_valid;
  logic [47:0]               check_entry;
  logic [5:0]                syndrome;
  logic [5:0]                check_syndrome;
  logic                      check_parity;
  logic                      single_error;
  logic                      uncorrectable;
  logic [40:0]               corrected;
  logic                      raw_clock;
  logic                      check_clock;

  // output queue and serializer
  logic [OUTPUT_ENTRIES-1:0] output_valid;
  logic [40:0]               output_head;
  logic [40:0]               output_tail;
  logic [1:0]                output_count;
  logic                      output_pop;
  logic                      ser_last;
  logic [1:0]                gap;
  logic                      transfer;
  logic                      transferred;
  logic                      output_tail_clock;
  logic                      ser_load;
  logic                      ser_clock;

  // extended hamming code. Data bit j sits at the j-th position of 3 to 47
  // that is not a power of two, check bit i covers the positions with bit i
  // set, and bit 47 makes the parity of the whole entry even.
  function automatic logic [40:0][5:0] data_positions();
    logic [40:0][5:0] positions;
    int               j;
    positions = '0;
    j = 0;
    for (int position = 3; position < 48; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[j] = 6'(position);
        j = j + 1;
      end
    end
    return positions;
  endfunction

  localparam logic [40:0][5:0] DATA_POSITION = data_positions();

  function automatic logic [6:0][40:0] check_taps();
    logic [6:0][40:0] taps;
    for (int j = 0; j < 41; j++) begin
      for (int i = 0; i < 6; i++) begin
        taps[i][j] = DATA_POSITION[j][i];
      end
      taps[6][j] = ~^DATA_POSITION[j];
    end
    return taps;
  endfunction

  localparam logic [6:0][40:0] CHECK_TAPS = check_taps();

  // encode, with the injected bits inverted
  assign data = {wr_last, wr_word};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & CHECK_TAPS[i]);
    end
  end

  assign entry = {check, data} ^ ecc_inject_mask;

  assign ecc_inject_taken = wr_valid & |ecc_inject_mask;

  // write stage, one bank a cycle in word order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  // Each gate of this unit is held open while rst_n is low. A reset that is
  // low from the start has no falling edge in simulation, and it reaches the
  // flops behind a gate only at a clock edge.
  rdo_clock_gate u_write_pointer_gate (
    .clk(clk),
    .enable(!rst_n || (clear || wr_valid)),
    .test_enable(scan_en),
    .gclk(write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= clear ? 10'd0 : write_pointer + 10'd1;
    end
  end

  rdo_clock_gate u_write_gate (
    .clk(clk),
    .enable(!rst_n || (!clear && wr_valid)),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_row <= '0;
      write_entry <= '0;
    end else begin
      write_bank <= write_pointer[1:0];
      write_row <= write_pointer[9:2];
      write_entry <= entry;
    end
  end

  // a drain read needs a word waiting, room for it at the output, and a bank
  // that is not written in this cycle (the write goes first). A word still in
  // the write stage sits in the bank being written, so this also keeps the
  // read off it until it is in its macro. Reads follow the words from bank to
  // bank, so no bank is read in two consecutive cycles.
  assign readable = free_words != CAPACITY;
  assign bank_written = write_valid && write_bank == read_pointer[1:0];

  // reads in flight and words waiting
  always_comb begin
    outstanding = 3'(raw_valid) + 3'(check_valid) + 3'(output_count);
    for (int i = 0; i < READ_LATENCY; i++) begin
      outstanding = outstanding + 3'(read_valid[i]);
    end
  end

  assign read_issue = readable
                    && outstanding < 3'(OUTPUT_ENTRIES)
                    && !bank_written;

  rdo_clock_gate u_read_pointer_gate (
    .clk(clk),
    .enable(!rst_n || (clear || read_issue)),
    .test_enable(scan_en),
    .gclk(read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= clear ? 10'd0 : read_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_bank[i] <= '0;
      end
    end else if (clear) begin
      read_valid <= '0;
    end else begin
      read_valid[0] <= read_issue;
      read_bank[0] <= read_pointer[1:0];
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_valid[i] <= read_valid[i-1];
        read_bank[i] <= read_bank[i-1];
      end
    end
  end

  // banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_valid && write_bank == 2'(b);
      bank_read[b] = read_issue && read_pointer[1:0] == 2'(b);
      bank_men[b] = bank_write[b] | bank_read[b];
      bank_addr[b] = bank_write[b] ? write_row : read_pointer[9:2];
    end
  end

  rdo_sram_256x48 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_write[0]),
    .ren(bank_read[0]),
    .addr(bank_addr[0]),
    .din(write_entry),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout(bank_dout[0])
  );

  rdo_sram_256x48 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_write[1]),
    .ren(bank_read[1]),
    .addr(bank_addr[1]),
    .din(write_entry),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout(bank_dout[1])
  );

  rdo_sram_256x48 u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_write[2]),
    .ren(bank_read[2]),
    .addr(bank_addr[2]),
    .din(write_entry),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout(bank_dout[2])
  );

  rdo_sram_256x48 u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_write[3]),
    .ren(bank_read[3]),
    .addr(bank_addr[3]),
    .din(write_entry),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout(bank_dout[3])
  );

  assign bist_dout = {bank_dout[3], bank_dout[2], bank_dout[1], bank_dout[0]};

  // the read bank's output is registered before the check, since the banks
  // span the south strip
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      syndrome[i] = ^(raw_entry[40:0] & CHECK_TAPS[i]) ^ raw_entry[41+i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      check_valid <= 1'b0;
    end else if (clear) begin
      raw_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      raw_valid <= read_valid[READ_LATENCY-1];
      check_valid <= raw_valid;
    end
  end

  rdo_clock_gate u_raw_gate (
    .clk(clk),
    .enable(!rst_n || (!clear && read_valid[READ_LATENCY-1])),
    .test_enable(scan_en),
    .gclk(raw_clock)
  );

  always_ff @(posedge raw_clock or negedge rst_n) begin
    if (!rst_n) begin
      raw_entry <= '0;
    end else begin
      raw_entry <= bank_dout[read_bank[READ_LATENCY-1]];
    end
  end

  rdo_clock_gate u_check_gate (
    .clk(clk),
    .enable(!rst_n || (!clear && raw_valid)),
    .test_enable(scan_en),
    .gclk(check_clock)
  );

  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_entry <= '0;
      check_syndrome <= '0;
      check_parity <= 1'b0;
    end else begin
      check_entry <= raw_entry;
      check_syndrome <= syndrome;
      check_parity <= ^raw_entry;
    end
  end

  // an odd error count with a syndrome inside the code is one flipped bit,
  // and any other nonzero syndrome leaves the entry as stored
  assign single_error = check_parity && check_syndrome < 6'd48;
  assign uncorrectable = check_syndrome != '0 && !single_error;

  always_comb begin
    for (int j = 0; j < 41; j++) begin
      corrected[j] = check_entry[j] ^ (single_error && check_syndrome == DATA_POSITION[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected_inc <= 1'b0;
      ecc_failed_inc <= 1'b0;
    end else begin
      ecc_corrected_inc <= check_valid && !clear && single_error;
      ecc_failed_inc <= check_valid && !clear && uncorrectable;
    end
  end

  // output queue, the head and the word behind it
  assign output_count = 2'(output_valid[0]) + 2'(output_valid[1]);
  assign output_pop = output_valid[0] && !ser_valid && gap == '0;

  // The head loads in every cycle in which the queue is empty, which is most
  // cycles, so it stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= '0;
      output_head <= '0;
    end else if (clear) begin
      output_valid <= '0;
    end else begin
      if (output_pop) begin
        output_head <= output_valid[1] ? output_tail : corrected;
      end else if (!output_valid[0]) begin
        output_head <= corrected;
      end
      output_valid[0] <= output_count - 2'(output_pop) != '0 || check_valid;
      output_valid[1] <= output_count - 2'(output_pop) == 2'd2
                       || (output_count - 2'(output_pop) == 2'd1 && check_valid);
    end
  end

  rdo_clock_gate u_output_tail_gate (
    .clk(clk),
    .enable(!rst_n || (!clear && check_valid)),
    .test_enable(scan_en),
    .gclk(output_tail_clock)
  );

  always_ff @(posedge output_tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_tail <= '0;
    end else begin
      output_tail <= corrected;
    end
  end

  // serializer word, held until taken, then three idle cycles
  assign transfer = ser_valid & ser_ready;
  assign ser_load = clear || transfer || output_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_valid <= 1'b0;
      gap <= '0;
      transferred <= 1'b0;
      event_out_inc <= 1'b0;
    end else if (clear) begin
      ser_valid <= 1'b0;
      gap <= '0;
      transferred <= 1'b0;
      event_out_inc <= 1'b0;
    end else begin
      transferred <= transfer;
      event_out_inc <= transfer & ser_last;
      if (transfer) begin
        ser_valid <= 1'b0;
        gap <= 2'd2;
      end else if (output_pop) begin
        ser_valid <= 1'b1;
      end else if (gap != '0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // word and last flag, cleared when taken
  rdo_clock_gate u_ser_gate (
    .clk(clk),
    .enable(!rst_n || ser_load),
    .test_enable(scan_en),
    .gclk(ser_clock)
  );

  always_ff @(posedge ser_clock or negedge rst_n) begin
    if (!rst_n) begin
      ser_data <= '0;
      ser_last <= 1'b0;
    end else if (clear || transfer) begin
      ser_data <= '0;
      ser_last <= 1'b0;
    end else begin
      ser_data <= output_head[39:0];
      ser_last <= output_head[40];
    end
  end

  // the occupancy drops a cycle after the transfer, which keeps the
  // serializer's late ready off the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= CAPACITY;
      occupancy <= '0;
    end else if (clear) begin
      free_words <= CAPACITY;
      occupancy <= '0;
    end else begin
      free_words <= free_words - 11'(wr_valid) + 11'(read_issue);
      occupancy <= occupancy + 11'(wr_valid) - 11'(transferred);
    end
  end

  assign empty = occupancy == '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!wr_valid || free_words != '0)
        else $error("rdo_derandomizer: write with no free word");
      assert ((bank_write & bank_read) == '0)
        else $error("rdo_derandomizer: read and write of one bank in a cycle");
      assert (!check_valid || output_count - 2'(output_pop) != 2'(OUTPUT_ENTRIES))
        else $error("rdo_derandomizer: output queue overflow");
    end
  end

endmodule
