// Sizes shared by the lane and the top
package aligner_pkg;

  // Timing search lags
  localparam int SEARCH_LAGS = 8;

  // Symbol in samples
  localparam int BODY_LENGTH = 4096;
  localparam int NORMAL_PREFIX = 288;
  localparam int EXTENDED_PREFIX = 544;

  // Whole-sample limit of the timing estimate
  localparam int TIMING_LIMIT = 224;

endpackage
