// Shared constants of the conditioning engine
package eca_pkg;

  // circumferential window, odd, 3 to 9
  localparam int WINDOW_COILS = 3;

  localparam int COILS = 128;
  localparam int FREQUENCIES = 4;
  localparam int LINE_SAMPLES = COILS * FREQUENCIES;
  localparam int BEAT_WIDTH = 34;
  localparam int QUEUE_DEPTH = 16;

  // coil, channel and bank word numbers
  localparam int COIL_BITS = $clog2(COILS);
  localparam int POSITION_BITS = $clog2(LINE_SAMPLES);
  localparam int WORD_BITS = POSITION_BITS - 1;

  // beat types, bits 33:32
  localparam logic [1:0] BEAT_SAMPLE = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;
  localparam logic [1:0] BEAT_CONFIG = 2'd2;
  localparam logic [1:0] BEAT_RESERVED = 2'd3;

  // configuration targets, bits 31:28
  localparam logic [3:0] TARGET_GAIN_I = 4'd0;
  localparam logic [3:0] TARGET_GAIN_Q = 4'd1;
  localparam logic [3:0] TARGET_OFFSET_I = 4'd2;
  localparam logic [3:0] TARGET_OFFSET_Q = 4'd3;
  localparam logic [3:0] TARGET_M00 = 4'd4;
  localparam logic [3:0] TARGET_M01 = 4'd5;
  localparam logic [3:0] TARGET_M10 = 4'd6;
  localparam logic [3:0] TARGET_M11 = 4'd7;
  localparam logic [3:0] TARGET_COIL_MAP = 4'd8;
  localparam logic [3:0] TARGET_CONTROL = 4'd9;

  // Index of a configuration beat. Bits 27:20 carry index bits 7:0 as on the 64-coil part,
  // and bit 19 carries index bit 8.
  function automatic logic [POSITION_BITS-1:0] beat_index(input logic [31:0] beat);
    return {beat[19], beat[27:20]};
  endfunction

  // control register bits
  localparam int CONTROL_CALIBRATION = 0;
  localparam int CONTROL_MIXING = 1;
  localparam int CONTROL_HIGHPASS = 2;
  localparam int CONTROL_BASELINE = 3;
  localparam int CONTROL_INTERPOLATION = 4;
  localparam int CONTROL_SHIFT_LOW = 8;
  localparam int CONTROL_SHIFT_HIGH = 11;

endpackage
