module rdo_latency_buffer
  import rdo_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // schedule
  input  logic [1:0]    beat,
  input  logic [7:0]    write_row,
  input  row_t          row,
  input  logic          read,
  input  logic [7:0]    read_row,
  output logic [63:0]   rdata,

  // memory test
  input  logic          bist_running,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_din
);

  logic write_access;
  logic read_access;

  // the macro registers these requests at the next edge. a write decided
  // in beat 1 lands in beat 2, and the top gives reads with beat 2, so they
  // land in beat 3 and never meet a write.
  assign write_access = beat == 2'd1 && !bist_running;
  assign read_access = read && !bist_running;

  rdo_sram_256x64 u_sram (
    .clk,
    .rst_n,
    .scan_en,
    .men(write_access || read_access),
    .wen(write_access),
    .ren(read_access),
    .addr(write_access ? write_row : read_row),
    .din(row),
    .bist_en,
    .bist_men,
    .bist_wen,
    .bist_ren,
    .bist_addr,
    .bist_din,
    .dout(rdata)
  );

endmodule
