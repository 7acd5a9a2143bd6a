// Constants and arithmetic shared by the symbol_aligner testbench

`timescale 1ns/1ps

package aligner_tb_pkg;

  // Case file layout
  localparam int unsigned CASE_MAGIC = 32'h5341_4331;
  localparam int CASE_WORDS = 32768;
  localparam int CARRIER_WORDS = 12;
  localparam int ACTION_WORDS = 16;
  localparam int WINDOW_WORDS = 8;

  // Action kinds and their special arguments
  localparam int ACT_WRITE = 1;
  localparam int ACT_READ = 2;
  localparam int ACT_STATE = 3;
  localparam int ACT_RESET_CORE = 4;
  localparam int ACT_RESET_AHB = 5;
  localparam int ACT_RESET_BOTH = 6;
  localparam int ACT_ALTERNATION = 7;
  localparam int ACT_BURST = 8;
  localparam int ACT_PROCEDURE = 9;
  localparam int PROC_REGISTERS = 1;
  localparam int PROC_ERRORS = 2;
  localparam int PROC_BUS_RELEASE = 3;
  localparam int PROC_BUS_CUT = 4;
  localparam int RESET_EARLY = 64;
  localparam int RESET_PLAIN = 255;
  localparam int RESET_TEST_MODE = 254;
  localparam int NO_LANE = 255;

  // Stimulus modes
  localparam int MODE_TONES = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_DC = 2;
  localparam int MODE_SQUARE = 3;

  // Search lags of aligner_pkg, which the case files must have been made for
  localparam int SEARCH_LAGS = 8;

  // Symbol structure
  localparam int BODY = 4096;
  localparam int CP_NORMAL = 288;
  localparam int CP_EXTENDED = 544;
  localparam int DELAY = 256;
  localparam int LOAD_INDEX = 144;
  localparam int MAX_SYMBOLS = 64;

  // FFT window start, in carrier samples after DELAY + cp from its rx_sop
  localparam int START_EARLY = 16;
  localparam int START_LATE = 128;

  // Loop limits
  localparam int T_LIMIT = 224;
  localparam longint OFFSET_LIMIT = 64'd1 << 24;

  // Settled tracking, for the cases' carriers that start inside the search window with at most a
  // quarter sample of drift per symbol (2^-12 sample units): from symbol 20 on, the estimate within
  // two samples and the mean OFFSET within a tenth of a sample per symbol (2^-24 sample units). The
  // interface specification gives symbol 35 for any such start and any data; the cases' own starts
  // and symbols settle earlier, and the check holds them to that.
  localparam int TRACK_SETTLED = 20;
  localparam longint TRACK_DRIFT = 1024;
  localparam longint TRACK_TIMING = 64'd2 << 24;
  localparam longint TRACK_OFFSET = 64'd1677722;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RESET_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_RHO = 12'h014;
  localparam logic [11:0] REG_ENERGY_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_KP = 12'h01C;
  localparam logic [11:0] REG_KI = 12'h020;
  localparam logic [11:0] REG_LIMIT_STATUS = 12'h024;
  localparam logic [11:0] REG_LANE_STATUS = 12'h028;
  localparam logic [11:0] REG_TIMING_INT = 12'h100;
  localparam logic [11:0] REG_TIMING_FRAC = 12'h104;
  localparam logic [11:0] REG_OFFSET = 12'h108;
  localparam logic [11:0] REG_LAST_PEAK = 12'h10C;
  localparam logic [31:0] ID_VALUE = 32'h5341_0100;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    for (int i = 0; i < 32; i++)
      state = state[0] ? ((state >> 1) ^ LFSR_TAPS) : (state >> 1);
    return state;
  endfunction

  function automatic logic [31:0] symbol_state(logic [31:0] seed, int carrier, int symbol);
    logic [31:0] state;
    state = seed ^ (32'(carrier) * 32'h9E37_79B9) ^ (32'(symbol) * 32'h85EB_CA6B);
    return (state == 0) ? 32'd1 : state;
  endfunction

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  // Cubic Lagrange interpolator in Horner form, as the resampler computes it
  function automatic logic signed [15:0] cubic(longint a, longint b, longint c, longint d, longint m);
    longint c3, c2, c1, t3, t2, t1;
    c3 = (d - a) + 3 * (b - c);
    c2 = 3 * (a + c) - 6 * b;
    c1 = 6 * c - 2 * a - 3 * b - d;
    t3 = (c3 * m) >>> 16;
    t2 = ((t3 + c2) * m) >>> 16;
    t1 = ((t2 + c1) * m) >>> 16;
    return saturate16(b + ((t1 * 10923) >>> 16));
  endfunction

  function automatic longint sign_extend(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  // Register values after a TIMING_INT or OFFSET write
  function automatic logic [31:0] timing_written(logic [31:0] value);
    longint timing;
    timing = longint'(signed'(value[9:0]));
    if (timing > T_LIMIT) timing = T_LIMIT;
    if (timing < -T_LIMIT) timing = -T_LIMIT;
    return {22'd0, 10'(timing)};
  endfunction

  function automatic logic [31:0] offset_written(logic [31:0] value);
    longint offset;
    offset = sign_extend(value);
    if (offset > OFFSET_LIMIT) offset = OFFSET_LIMIT;
    if (offset < -OFFSET_LIMIT) offset = -OFFSET_LIMIT;
    return 32'(offset);
  endfunction

endpackage
