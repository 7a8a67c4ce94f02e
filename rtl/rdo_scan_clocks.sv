module rdo_scan_clocks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fcmd_sync,
  input  logic        scan_en,
  output logic        clk_top,
  output logic [3:0]  clk_partition,
  output logic        scan_en_top,
  output logic [3:0]  scan_en_partition
);

  logic       rst_n_sync;
  logic [1:0] phase;
  logic [3:0] enable;
  logic       scan_en_phase0;
  logic       scan_en_phase1;
  logic       scan_en_phase2;
  logic       scan_en_phase3;

  rdo_reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .test_mode,
    .rst_n_sync
  );

  // phase counter, aligned by fcmd_sync
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      phase <= 2'd0;
    end else if (fcmd_sync) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_enable
    assign enable[p] = !test_mode || phase == 2'(p);
  end

  // phase gates
  rdo_clock_gate u_gate_top (
    .clk,
    .enable(enable[0]),
    .test_enable(1'b0),
    .gclk(clk_top)
  );

  rdo_clock_gate u_gate_partition0 (
    .clk,
    .enable(enable[0]),
    .test_enable(1'b0),
    .gclk(clk_partition[0])
  );

  rdo_clock_gate u_gate_partition1 (
    .clk,
    .enable(enable[1]),
    .test_enable(1'b0),
    .gclk(clk_partition[1])
  );

  rdo_clock_gate u_gate_partition2 (
    .clk,
    .enable(enable[2]),
    .test_enable(1'b0),
    .gclk(clk_partition[2])
  );

  rdo_clock_gate u_gate_partition3 (
    .clk,
    .enable(enable[3]),
    .test_enable(1'b0),
    .gclk(clk_partition[3])
  );

  // scan_en retiming, one hop per phase
  always_ff @(posedge clk_top or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      scan_en_phase0 <= 1'b0;
    end else begin
      scan_en_phase0 <= scan_en;
    end
  end

  always_ff @(posedge clk_partition[1] or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      scan_en_phase1 <= 1'b0;
    end else begin
      scan_en_phase1 <= scan_en_phase0;
    end
  end

  always_ff @(posedge clk_partition[2] or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      scan_en_phase2 <= 1'b0;
    end else begin
      scan_en_phase2 <= scan_en_phase1;
    end
  end

  always_ff @(posedge clk_partition[3] or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      scan_en_phase3 <= 1'b0;
    end else begin
      scan_en_phase3 <= scan_en_phase2;
    end
  end

  assign scan_en_top = scan_en_phase0;
  assign scan_en_partition = {scan_en_phase3, scan_en_phase2, scan_en_phase1, scan_en_phase0};

endmodule
