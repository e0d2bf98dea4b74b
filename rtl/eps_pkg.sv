// Riomar-EPS common constants

package eps_pkg;

  // kernel sizing
  localparam int KERNEL_TAPS = 6;
  localparam int RESIDUAL_BITS = 64 / KERNEL_TAPS;
  localparam int STEP_UNIT = 1 << (RESIDUAL_BITS - 1);

  // lanes
  localparam int LANES = 16;
  localparam int PART_LANES = 4;
  localparam int PARTS = 4;
  localparam int SAMPLE_BITS = 14;
  localparam int SPILL_SUMS = KERNEL_TAPS - 1;

  // partial sums: own or spill sums hold up to four terms, returned sums up to eight
  localparam int SPILL_OUT_BITS = RESIDUAL_BITS + 2;
  localparam int SPILL_IN_BITS = RESIDUAL_BITS + 3;
  localparam int TOTAL_BITS = RESIDUAL_BITS + 4;

  // number formats
  localparam int TIME_BITS = 36;
  localparam int FRACTION_BITS = 12;
  localparam int PHASE_BITS = 6;
  localparam int LEVEL_BITS = 14;
  localparam int AMPLITUDE_BITS = 15;

  // reset setting
  localparam logic [TIME_BITS-1:0] RESET_PERIOD = 36'h0_0001_0000;
  localparam logic [TIME_BITS-1:0] RESET_DELAY = 36'h0_0000_0000;
  localparam logic [TIME_BITS-1:0] RESET_WIDTH = 36'h0_0000_8000;
  localparam logic [LEVEL_BITS-1:0] RESET_LEVEL = 14'd0;
  localparam logic [AMPLITUDE_BITS-1:0] RESET_AMPLITUDE = 15'd8192;

  // partition configuration bus addresses
  localparam logic [3:0] CFG_PERIOD = 4'd0;
  localparam logic [3:0] CFG_STEP = 4'd1;
  localparam logic [3:0] CFG_DELAY = 4'd2;
  localparam logic [3:0] CFG_FALL = 4'd3;
  localparam logic [3:0] CFG_WIDTH = 4'd4;
  localparam logic [3:0] CFG_PHASE0 = 4'd5;
  localparam logic [3:0] CFG_PHASE1 = 4'd6;
  localparam logic [3:0] CFG_PHASE2 = 4'd7;
  localparam logic [3:0] CFG_PHASE3 = 4'd8;
  localparam logic [3:0] CFG_OUTPUT = 4'd9;
  localparam logic [3:0] CFG_KERNEL_ADDR = 4'd10;
  localparam logic [3:0] CFG_KERNEL_LOW = 4'd11;
  localparam logic [3:0] CFG_KERNEL_HIGH = 4'd12;

  // ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PERIOD_LOW = 8'h01;
  localparam logic [7:0] REG_PERIOD_HIGH = 8'h02;
  localparam logic [7:0] REG_DELAY_LOW = 8'h03;
  localparam logic [7:0] REG_DELAY_HIGH = 8'h04;
  localparam logic [7:0] REG_WIDTH_LOW = 8'h05;
  localparam logic [7:0] REG_WIDTH_HIGH = 8'h06;
  localparam logic [7:0] REG_LEVEL = 8'h07;
  localparam logic [7:0] REG_AMPLITUDE = 8'h08;
  localparam logic [7:0] REG_SHAPE = 8'h09;
  localparam logic [7:0] REG_COMMIT = 8'h0A;
  localparam logic [7:0] REG_CONTROL = 8'h0B;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_START_IGNORED = 8'h0D;
  localparam logic [7:0] REG_KERNEL_ADDR = 8'h0E;
  localparam logic [7:0] REG_KERNEL_LOW = 8'h0F;
  localparam logic [7:0] REG_KERNEL_HIGH = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h11;

  localparam logic [3:0] RING_NODE = 4'h5;
  localparam logic [31:0] RING_ID = 32'h4550_5301;

  // TAP
  localparam int IR_BITS = 4;
  localparam logic [IR_BITS-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_BITS-1:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [IR_BITS-1:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [IR_BITS-1:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0E55_0001;

endpackage
