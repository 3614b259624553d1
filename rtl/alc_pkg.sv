package alc_pkg;

  // butterfly lanes, planned 2
  localparam int LANES = 2;

  // transform size
  localparam int POINTS = 512;
  localparam int INDEX_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int STAGES = 9;

  // sample and word formats
  localparam int SAMPLE_BITS = 16;
  localparam int TWIDDLE_BITS = 17;
  localparam int ACC_BITS = 24;
  localparam int TAP_BITS = 18;
  localparam int STREAM_BITS = 256;
  localparam int SAMPLES_PER_BEAT = 8;

  // lane latency, SRAM read clock edge to SRAM write clock edge
  localparam int LANE_LATENCY = 8;

  // taps per frame, the gain word follows
  localparam int TAPS = 64;

  // register addresses (byte addresses)
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TONE_POWER = 16'h000C;
  localparam logic [15:0] ADDR_STEP = 16'h0010;
  localparam logic [15:0] ADDR_REF_BIN = 16'h0014;
  localparam logic [15:0] ADDR_XSPEC_SHIFT = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h001C;
  localparam logic [15:0] ADDR_DELAY = 16'h0020;
  localparam logic [15:0] ADDR_PEAK = 16'h0024;
  localparam logic [15:0] ADDR_ITERATION = 16'h0028;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h002C;

  localparam logic [31:0] ID_VALUE = 32'h414C_4301;

  // correction unity, {Q, I} with I = 1.0 in Q2.14
  localparam logic [31:0] CORRECTION_UNITY = 32'h0000_4000;

  // alignment search, cycles from the last input to the final result
  localparam int PEAK_LATENCY = 6;

  // tap output buffer entries, the output register holds one more item
  localparam int TAP_BUFFER_BITS = 4;
  localparam int TAP_BUFFER_DEPTH = 1 << TAP_BUFFER_BITS;

  // twiddle ROM output modes
  localparam logic [1:0] TWIDDLE_FORWARD = 2'd0;
  localparam logic [1:0] TWIDDLE_INVERSE = 2'd1;
  localparam logic [1:0] TWIDDLE_WINDOW = 2'd2;

endpackage
