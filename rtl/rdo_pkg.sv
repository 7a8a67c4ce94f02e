package rdo_pkg;

  // sizing
  localparam int COLUMNS = 4;
  localparam int PARTITIONS = 4;
  localparam int SENSOR_COLUMNS = 16;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_CHAINS = 4 * PARTITIONS + TOP_CHAINS;

  // crossing framing
  localparam int BCID_LAST = 3563;
  localparam int SYNC_HOLDOFF = 16;

  // fast command codes
  localparam logic [2:0] FCMD_IDLE = 3'd0;
  localparam logic [2:0] FCMD_L1A = 3'd1;
  localparam logic [2:0] FCMD_BC0 = 3'd2;
  localparam logic [2:0] FCMD_ECR = 3'd3;

  // event word kinds
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] KIND_HEADER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  // event flags
  localparam int FLAG_NOT_FILLED = 0;
  localparam int FLAG_BUSY = 1;
  localparam int FLAG_LOST = 2;
  localparam int FLAG_BCID_ERROR = 3;
  localparam int FLAG_TRUNCATED = 4;
  localparam int FLAG_FULL = 5;

  // event path sizes
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int DERAND_WORDS = 1024;
  localparam int DERAND_RESERVE = 2 * QUEUE_DEPTH + 1;
  localparam int FETCH_LATENCY = 2;

  // event-order queue entry kinds
  localparam logic [1:0] ENTRY_SLOT = 2'd0;
  localparam logic [1:0] ENTRY_BUSY = 2'd1;
  localparam logic [1:0] ENTRY_NOT_FILLED = 2'd2;

  // register defaults
  localparam logic [7:0] LATENCY_RESET = 8'd128;
  localparam logic [7:0] LATENCY_MIN = 8'd2;
  localparam logic [7:0] LATENCY_MAX = 8'd250;
  localparam logic [8:0] MAX_HITS_RESET = 9'd256;
  localparam logic [31:0] ID_VALUE = 32'h52444F02;

  // column record in a latency-buffer row
  typedef struct packed {
    logic [15:0] flags;
    logic [3:0] first_row;
    logic [9:0] toa;
    logic [8:0] tot;
    logic [9:0] cal;
    logic [2:0] overflow;
    logic [11:0] bcid;
  } row_t;

endpackage
