module rdo_column_lane
  import rdo_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // front end
  input  logic [127:0]   fe_data,
  input  logic [1:0]     beat,
  input  logic           framed,

  // configuration
  input  logic [15:0]    mask,
  input  logic [9:0]     toa_low,
  input  logic [9:0]     toa_high,
  input  logic [8:0]     tot_low,
  input  logic [8:0]     tot_high,

  // row of the last crossing
  input  logic [11:0]    bcid,
  output row_t           row,

  // pixel counters
  input  logic [15:0]    counter_load,
  input  logic [15:0]    counter_value,
  output logic [255:0]   counters
);

  logic [3:0][29:0] word;
  logic [3:0]       accept;
  logic [3:0]       first;
  logic [28:0]      first_word;
  logic [3:0]       stage_accept;
  logic [1:0]       stage_beat;
  logic [1:0]       stage_index;
  logic [28:0]      stage_word;
  logic [2:0]       stage_count;
  logic [15:0]      flags;
  logic [3:0]       first_row;
  logic [28:0]      record;
  logic [3:0]       hits;
  logic [4:0]       hits_sum;

  // input register, pixel bits 31:2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        word[i] <= fe_data[32*i+2 +: 30];
      end
    end
  end

  // mask and windows
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    logic [9:0] toa;
    logic [8:0] tot;

    assign toa = word[i][28:19];
    assign tot = word[i][18:10];
    assign accept[i] = word[i][29]
                       && !mask[{beat, 2'(i)}]
                       && toa >= toa_low
                       && toa <= toa_high
                       && tot >= tot_low
                       && tot <= tot_high;
  end

  // lowest accepted pixel of the beat
  assign first[0] = accept[0];
  assign first[1] = accept[1] && !accept[0];
  assign first[2] = accept[2] && accept[1:0] == 2'b00;
  assign first[3] = accept[3] && accept[2:0] == 3'b000;

  always_comb begin
    first_word = '0;
    for (int i = 0; i < 4; i++) begin
      first_word = first_word | ({29{first[i]}} & word[i][28:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_accept <= 4'd0;
      stage_index <= 2'd0;
      stage_word <= '0;
      stage_count <= 3'd0;
    end else begin
      stage_accept <= accept;
      stage_index <= {first[2] || first[3], first[1] || first[3]};
      stage_word <= first_word;
      stage_count <= 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]);
    end
  end

  // the beat register is a cycle ahead of this stage, which holds beat - 1
  // while framed is high. framed is low for a cycle of no crossing.
  assign stage_beat = beat - 2'd1;

  // merge the beats
  assign hits_sum = 5'(hits) + 5'(stage_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      first_row <= '0;
      record <= '0;
      hits <= '0;
    end else if (!framed) begin
      // a cycle of no crossing leaves the row of the last one as it is
    end else if (stage_beat == 2'd0) begin
      flags <= {12'd0, stage_accept};
      first_row <= {2'd0, stage_index};
      record <= stage_word;
      hits <= {1'b0, stage_count};
    end else begin
      // keep the selects constant, because yosys writes a variable one as a
      // part-select with a negative base that verilator evaluates wrongly
      for (int b = 1; b < 4; b++) begin
        if (stage_beat == 2'(b)) begin
          flags[4*b +: 4] <= stage_accept;
        end
      end
      if (hits == 4'd0) begin
        first_row <= stage_accept == 4'd0 ? 4'd0 : {stage_beat, stage_index};
        record <= stage_word;
      end
      hits <= hits_sum > 5'd8 ? 4'd8 : hits_sum[3:0];
    end
  end

  assign row.flags = flags;
  assign row.first_row = first_row;
  assign row.toa = record[28:19];
  assign row.tot = record[18:10];
  assign row.cal = record[9:0];
  assign row.overflow = hits == 4'd0 ? 3'd0 : 3'(hits - 4'd1);
  assign row.bcid = bcid;

  // Pixel counters, each on its own gate. The gate is open while rst_n is
  // low, because a reset held low from the start has no falling edge in
  // simulation and reaches the counter only at a clock edge.
  for (genvar r = 0; r < 16; r++) begin : g_counter
    logic [15:0] count;
    logic [15:0] count_next;
    logic        increment;
    logic        counter_clk;

    assign increment = framed && stage_accept[r % 4] && stage_beat == 2'(r / 4);

    // a write wins over a hit. A hit on a full counter still opens the gate,
    // so the saturation stays here.
    assign count_next = counter_load[r] ? counter_value
                        : count == 16'hFFFF ? count : count + 16'd1;

    rdo_clock_gate u_counter_gate (
      .clk,
      .enable(!rst_n || counter_load[r] || increment),
      .test_enable(scan_en),
      .gclk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign counters[16*r +: 16] = count;
  end

endmodule
