module handoff_test_top (clk, apb_pclk, rst_n, d, fe_first, fe_middle, fe_last, q_core, q_apb);
  input clk;
  input apb_pclk;
  input rst_n;
  input d;
  input fe_first;
  input fe_middle;
  input fe_last;
  output [3:0] q_core;
  output [1:0] q_apb;

  wire command_sync;
  wire ready;
  wire select;
  wire low;
  wire [39:0] ser_data;
  wire ser_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire [24:0] scan_out;
  wire [2044:0] fe_open;

  sg13g2_tielo tie_low (.L_LO(low));

  // launch
  sg13g2_dfrbp_1 launch_fcmd_sync (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(command_sync));
  sg13g2_dfrbp_1 launch_ser_ready (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(ready));
  sg13g2_dfrbp_1 launch_apb_psel (.CLK(apb_pclk), .D(d), .RESET_B(rst_n), .Q(select));

  // Three front-end bits come straight from ports on the north edge, as the
  // matrix's column lines do, and the others stay open. No input is tied to
  // a constant, since the router takes a constant net for a supply.
  rdo_top u_block (
    .clk(clk),
    .rst_n(rst_n),
    .fe_data({fe_last, fe_open[2044:1020], fe_middle, fe_open[1019:0], fe_first}),
    .fcmd_sync(command_sync),
    .fcmd_code({low, low, low}),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_ready(ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(rst_n),
    .apb_psel(select),
    .apb_penable(low),
    .apb_pwrite(low),
    .apb_paddr({low, low, low, low, low, low, low, low, low, low, low, low}),
    .apb_pwdata({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(),
    .test_mode(low),
    .scan_en(low),
    .scan_in({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .scan_out(scan_out)
  );

  // capture
  sg13g2_dfrbp_1 capture_ser_data_first (.CLK(clk), .D(ser_data[0]), .RESET_B(rst_n), .Q(q_core[0]));
  sg13g2_dfrbp_1 capture_ser_data_last (.CLK(clk), .D(ser_data[39]), .RESET_B(rst_n), .Q(q_core[1]));
  sg13g2_dfrbp_1 capture_ser_valid (.CLK(clk), .D(ser_valid), .RESET_B(rst_n), .Q(q_core[2]));
  sg13g2_dfrbp_1 capture_scan_out (.CLK(clk), .D(scan_out[0]), .RESET_B(rst_n), .Q(q_core[3]));
  sg13g2_dfrbp_1 capture_apb_prdata (.CLK(apb_pclk), .D(apb_prdata[0]), .RESET_B(rst_n), .Q(q_apb[0]));
  sg13g2_dfrbp_1 capture_apb_pready (.CLK(apb_pclk), .D(apb_pready), .RESET_B(rst_n), .Q(q_apb[1]));
endmodule
