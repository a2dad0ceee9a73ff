package kittiwake_pkg;

  localparam int CHANNEL_ENDS = 32;
  localparam int THREADS = 8;
  localparam int ROWS_PER_END = 8;
  localparam int SLOTS = 4;

  // switch ports
  localparam logic [2:0] PORT_NORTH = 3'd0;
  localparam logic [2:0] PORT_EAST = 3'd1;
  localparam logic [2:0] PORT_SOUTH = 3'd2;
  localparam logic [2:0] PORT_WEST = 3'd3;
  localparam logic [2:0] PORT_LOCAL = 3'd4;

  // control token values
  localparam logic [7:0] TOKEN_END = 8'h01;
  localparam logic [7:0] TOKEN_PAUSE = 8'h02;
  localparam logic [7:0] TOKEN_ROWEND = 8'h03;
  localparam logic [7:0] TOKEN_ABORT = 8'h04;
  localparam logic [7:0] TOKEN_CREDREQ = 8'h05;
  localparam logic [7:0] TOKEN_CREDREQ_TAGGED = 8'h06;
  localparam logic [7:0] TOKEN_CREDIT = 8'h10;
  localparam logic [7:0] TOKEN_CREDSET = 8'h20;
  localparam logic [7:0] TOKEN_CREDSET_TAGGED = 8'h30;
  localparam logic [7:0] TOKEN_LINE_RESET = 8'hFF;

  localparam logic [7:0] CONFIG_END = 8'hFF;

  // channel operations from execute
  localparam logic [3:0] CHAN_GETR = 4'd0;
  localparam logic [3:0] CHAN_FREER = 4'd1;
  localparam logic [3:0] CHAN_SETD = 4'd2;
  localparam logic [3:0] CHAN_OUT = 4'd3;
  localparam logic [3:0] CHAN_OUTT = 4'd4;
  localparam logic [3:0] CHAN_OUTCT = 4'd5;
  localparam logic [3:0] CHAN_IN = 4'd8;
  localparam logic [3:0] CHAN_INT = 4'd9;
  localparam logic [3:0] CHAN_TESTCT = 4'd10;

  // configuration commands
  localparam logic [7:0] CONFIG_SET_NODE = 8'h01;
  localparam logic [7:0] CONFIG_SET_ROUTE = 8'h02;
  localparam logic [7:0] CONFIG_SET_LINKS = 8'h03;
  localparam logic [7:0] CONFIG_WRITE_MEMORY = 8'h04;
  localparam logic [7:0] CONFIG_START = 8'h05;

endpackage
