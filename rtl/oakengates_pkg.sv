// Shared widths, field positions and the host address map
package oakengates_pkg;

  // sample index and record
  localparam int INDEX_WIDTH = 32;
  localparam int RECORD_DEPTH = 1536;
  localparam int RECORD_ADDRESS_WIDTH = 11;
  localparam int LENGTH_WIDTH = 11;
  localparam int MIN_RECORD = 64;

  // bank descriptor fields, held by capture while a bank is full
  localparam int DESCRIPTOR_WIDTH = 36;
  localparam int DESCRIPTOR_LENGTH_LSB = 0;
  localparam int DESCRIPTOR_TRUNCATED = 11;
  localparam int DESCRIPTOR_PULSE_LSB = 12;
  localparam int DESCRIPTOR_DROPS_LSB = 28;

  // phase and frequency words, 2^-32 turn
  localparam int PHASE_WIDTH = 32;
  localparam int TABLE_ADDRESS_WIDTH = 8;
  localparam int SAMPLE_WIDTH = 16;
  localparam int DAC_WIDTH = 14;
  localparam int FIFO_WIDTH = 28;
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_POINTER_WIDTH = 6;

  // read latencies in clk_dsp cycles, request cycle to data cycle
  localparam int TABLE_READ_LATENCY = 2;
  localparam int RECORD_READ_LATENCY = 3;

  // target pipeline, issue cycle to the cycle its sample leaves the target
  localparam int TARGET_LATENCY = 6;

  // host parameter fields
  localparam logic [1:0] PARAM_DELAY = 2'd0;
  localparam logic [1:0] PARAM_GAIN = 2'd1;
  localparam logic [1:0] PARAM_DOPPLER = 2'd2;
  localparam logic [15:0] DELAY_RESET = 16'd128;

  // host address map, byte addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_TARGET_ENABLE = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_PULSE_COUNT = 16'h0010;
  localparam logic [15:0] ADDRESS_FIT_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_UNDERRUN_COUNT = 16'h0018;
  localparam logic [15:0] ADDRESS_HOLD_STATUS = 16'h001C;
  localparam logic [15:0] ADDRESS_FIT_START = 16'h0020;
  localparam logic [15:0] ADDRESS_FIT_SLOPE = 16'h0024;
  localparam logic [15:0] ADDRESS_FIT_RECORD = 16'h0028;
  localparam logic [15:0] ADDRESS_FIT_LATENCY = 16'h002C;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0030;
  localparam logic [15:0] ADDRESS_TARGET_BASE = 16'h0100;
  localparam logic [15:0] ADDRESS_TARGET_STRIDE = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_BASE = 16'h0400;
  localparam logic [15:0] ADDRESS_RECORD_BASE = 16'h8000;
  localparam logic [15:0] ADDRESS_BANK_STRIDE = 16'h2000;
  localparam logic [23:0] ID_CODE = 24'h525445;

endpackage
