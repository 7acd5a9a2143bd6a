// FFT framer: window position of the delayed stream and the FFT port.
// Each enabled rx_sop starts the output count j of its carrier 256 samples later. The framer marks the
// reload at j = 144 and the window j = cp to cp + 4095, and registers the resampled window on the port.
module fft_framer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_valid,
  input  logic        sample_carrier,
  input  logic        sample_sop,
  input  logic        sample_ecp,
  input  logic [1:0]  enabled,
  input  logic [1:0]  enable_change,

  output logic        reload,
  output logic [3:0]  window_tags,

  input  logic [3:0]  output_tags,
  input  logic [31:0] output_sample,

  output logic        fft_valid,
  output logic        fft_carrier,
  output logic        fft_sop,
  output logic        fft_ecp,
  output logic [31:0] fft_data
);

  localparam logic [12:0] RELOAD_INDEX = 13'd144;
  localparam logic [12:0] NORMAL_PREFIX = 13'(aligner_pkg::NORMAL_PREFIX);
  localparam logic [12:0] EXTENDED_PREFIX = 13'(aligner_pkg::EXTENDED_PREFIX);
  localparam logic [12:0] WINDOW_LAST = 13'(aligner_pkg::BODY_LENGTH - 1);

  // Per-carrier delayed start and output count
  logic        delay_pending [2];
  logic [7:0]  delay_count [2];
  logic        delay_extended [2];
  logic        counting [2];
  logic [12:0] window_index [2];
  logic        window_extended [2];

  logic        carrier;
  logic        active;
  logic        sop_event;
  logic        delayed_start;
  logic        running;
  logic [12:0] output_index;
  logic        extended;
  logic [12:0] prefix;
  logic        window_valid;
  logic        window_first;
  logic        window_done;

  always_comb begin
    carrier = sample_carrier;
    active = sample_valid && enabled[carrier];
    sop_event = active && sample_sop;
    delayed_start = active && delay_pending[carrier] && (delay_count[carrier] == '0);
    running = delayed_start || (active && counting[carrier]);
    output_index = delayed_start ? '0 : window_index[carrier] + 13'd1;
    extended = delayed_start ? delay_extended[carrier] : window_extended[carrier];
    prefix = extended ? EXTENDED_PREFIX : NORMAL_PREFIX;
    window_valid = running && (output_index >= prefix) && (output_index <= prefix + WINDOW_LAST);
    window_first = running && (output_index == prefix);
    window_done = running && (output_index == prefix + WINDOW_LAST);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 2; c++) begin
        delay_pending[c] <= 1'b0;
        delay_count[c] <= '0;
        delay_extended[c] <= 1'b0;
        counting[c] <= 1'b0;
        window_index[c] <= '0;
        window_extended[c] <= 1'b0;
      end
      reload <= 1'b0;
      window_tags <= '0;
    end else begin
      if (sop_event) begin
        delay_pending[carrier] <= 1'b1;
        delay_count[carrier] <= 8'd255;
        delay_extended[carrier] <= sample_ecp;
      end else if (delayed_start) begin
        delay_pending[carrier] <= 1'b0;
      end else if (active && delay_pending[carrier]) begin
        delay_count[carrier] <= delay_count[carrier] - 8'd1;
      end

      if (delayed_start) begin
        counting[carrier] <= 1'b1;
        window_index[carrier] <= '0;
        window_extended[carrier] <= delay_extended[carrier];
      end else if (running) begin
        window_index[carrier] <= output_index;
        if (window_done) begin
          counting[carrier] <= 1'b0;
        end
      end

      for (int c = 0; c < 2; c++) begin
        if (enable_change[c]) begin
          delay_pending[c] <= 1'b0;
          counting[c] <= 1'b0;
        end
      end

      reload <= running && (output_index == RELOAD_INDEX);
      window_tags <= {window_valid, window_first, window_first && extended, carrier};
    end
  end

  // FFT port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_valid <= 1'b0;
      fft_carrier <= 1'b0;
      fft_sop <= 1'b0;
      fft_ecp <= 1'b0;
      fft_data <= '0;
    end else begin
      fft_valid <= output_tags[3];
      fft_carrier <= output_tags[3] && output_tags[0];
      fft_sop <= output_tags[3] && output_tags[2];
      fft_ecp <= output_tags[3] && output_tags[1];
      fft_data <= output_tags[3] ? output_sample : '0;
    end
  end

endmodule
