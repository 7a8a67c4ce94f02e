module rdo_sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [7:0]    addr,
  input  logic [63:0]   din,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_din,
  output logic [63:0]   dout
);

  logic        macro_clk;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic        read_q;
  logic        read_pending;
  logic        dout_clk;
  logic [63:0] macro_dout;

  // interface registers at the macro pins
  always_ff @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
    din_q <= din;
    bist_en_q <= bist_en;
    bist_men_q <= bist_men;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_q <= bist_en ? bist_men & bist_ren : men & ren;
      read_pending <= read_q;
    end
  end

  // the macro's access time exceeds half a period, so its data are taken
  // at the second rising edge after the request
  rdo_clock_gate u_dout_gate (
    .clk,
    .enable(read_pending),
    .test_enable(scan_en),
    .gclk(dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // back-to-back reads
  always_ff @(posedge clk) begin
    if (rst_n && read_pending) begin
      assert (!read_q)
        else $error("rdo_sram_256x64: macro read in two consecutive cycles");
    end
  end

  // falling-edge macro clock for hold at the macro pins
  sg13g2_inv_2 u_clock_inverter (
    .A(clk),
    .Y(macro_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din_q),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
