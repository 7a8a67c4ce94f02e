module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

  localparam int WIDTH = 64;
  localparam int RUNS = 32;

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;

  // port selection as in the kit's model
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // macro number from the instance path, in RTL and in netlists
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= 8'd48
          && path[i + key.len()] <= 8'd57)
        return path[i + key.len()] - 8'd48;
    return -1;
  endfunction

  function automatic int macro_number(string path);
    int bank = digit_after(path, "u_bank");
    int partition = digit_after(path, "u_partition");
    int column = digit_after(path, "g_column[");
    if (bank >= 0) return 16 + bank;
    if (column < 0) return -1;
    return 4 * (partition < 0 ? 0 : partition) + column;
  endfunction

  // +mbist_flip has one entry for each MBIST run since power-on. An entry is
  // the number of a macro's bit in MBIST_FAIL (4p+c for a latency buffer,
  // 16+b for a derandomizer bank), optionally followed by a colon and a data
  // bit, or - for a clean run. In its run the macro named stores that bit of
  // address 0 inverted in the fifth BIST write there, the last that March C-
  // makes, so that only the final read of the test finds it.
  int flip_bit [RUNS];

  initial begin
    string list;
    string item = "";
    int    run = 0;
    int    number = macro_number($sformatf("%m"));
    int    colon;
    foreach (flip_bit[i]) flip_bit[i] = -1;
    if ($value$plusargs("mbist_flip=%s", list)) begin
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] != 8'd44) begin
          item = {item, string'(list[i])};
          continue;
        end
        colon = -1;
        for (int j = 0; j < item.len(); j++) if (item[j] == 8'd58) colon = j;
        if (run < RUNS && item.len() > 0 && item[0] >= 8'd48 && item[0] <= 8'd57 && item.atoi() == number)
          flip_bit[run] = colon < 0 ? (11 * number + 5) % WIDTH : item.substr(colon + 1, item.len() - 1).atoi() % WIDTH;
        run++;
        item = "";
      end
    end
  end

  // A run starts where A_BIST_EN rises with the first write of March C-,
  // zeros to address 0. The wrapper's pin registers have no reset, so in a
  // netlist started from random values A_BIST_EN may rise before the reset
  // has acted, and that is not counted.
  int run_count = 0;
  int zero_writes = 0;
  bit bist_seen = 1'b1;

  wire       zero_write = A_BIST_EN && enable && write && address == 8'd0;
  wire       run_start = zero_write && !bist_seen && data == '0;
  wire [31:0] run_now = run_count + 32'(run_start);
  wire [31:0] zero_writes_now = run_start ? 32'd0 : zero_writes;
  wire [31:0] bit_now = run_now >= 1 && run_now <= RUNS ? flip_bit[run_now - 1] : -1;
  wire       flip = zero_write && zero_writes_now == 32'd4 && $signed(bit_now) >= 0;
  wire [WIDTH-1:0] stored = ((memory[address] & ~mask) | (data & mask)) ^ (WIDTH'(flip) << bit_now[5:0]);

  always @(posedge clock) begin
    run_count <= run_now;
    bist_seen <= A_BIST_EN;
    zero_writes <= zero_writes_now + 32'(zero_write);
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored;
      if (read) read_data <= stored;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
