// Chipinge-VA package
package va_pkg;

  // sizing
  localparam int LANES = 2;

  // stream geometry
  localparam int BEATS_PER_LINE = 128;
  localparam int SLICES = 4;
  localparam int WORDS_PER_SLICE = 32;
  localparam int WORDS_PER_SLOT = 33;
  localparam int SLOTS = 15;
  localparam int WINDOW_AHEAD = 16;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_GEOMETRY = 8'h02;
  localparam logic [7:0] REG_WEIGHTS_A = 8'h03;
  localparam logic [7:0] REG_WEIGHTS_B = 8'h04;
  localparam logic [7:0] REG_WINDOW = 8'h05;
  localparam logic [7:0] REG_CORR_BASE = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CORR_A = 8'h09;
  localparam logic [7:0] REG_CORR_B = 8'h0A;
  localparam logic [7:0] REG_MATCH = 8'h0B;
  localparam logic [7:0] REG_PASS_COUNT = 8'h0C;

  // configuration chain messages
  localparam logic [7:0] CHAIN_CORR_A = 8'h10;
  localparam logic [7:0] CHAIN_CORR_B = 8'h12;
  localparam logic [7:0] CHAIN_BIST_START = 8'h20;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h5641_0100;
  localparam logic [31:0] WEIGHTS_A_RESET = 32'h2060_A0E0;
  localparam logic [31:0] WEIGHTS_B_RESET = 32'hE0A0_6020;
  localparam logic [31:0] REG_WINDOW_RESET = 32'h0000_3808;
  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;

  // correction limits
  localparam int TILT_LIMIT = 832;
  localparam int SHIFT_LIMIT = 3328;

endpackage
