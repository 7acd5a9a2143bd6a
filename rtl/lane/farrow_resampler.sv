// Farrow resampler: cubic Lagrange interpolation of the delayed stream, stepped by a phase accumulator.
// Each input sample of a carrier triggers one output of the stream 256 samples behind. The accumulator adds
// the step to the 24-bit phase and moves the read position by the carry, so the taps x[r-1] to x[r+2]
// follow j + I. The filter is evaluated in Horner form, each multiply split over two stages.
module farrow_resampler #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 control_valid,
  input  logic                 control_carrier,
  input  logic [8:0]           control_address,
  input  logic                 reload,
  input  logic [TAG_WIDTH-1:0] trigger_tags,
  input  logic [1:0][9:0]      shadow_timing,
  input  logic [1:0][23:0]     shadow_phase,
  input  logic [1:0][23:0]     shadow_step,

  output logic                 position_valid,
  output logic                 position_carrier,
  output logic                 position_reload,
  output logic [8:0]           position,
  output logic                 tap_carrier,
  input  logic [3:0][31:0]     window_taps,

  output logic [TAG_WIDTH-1:0] output_tags,
  output logic [31:0]          output_sample
);

  localparam int FILTER_STAGES = 9;

  // Phase accumulator per carrier
  logic [8:0]  read_position [2];
  logic [23:0] phase [2];
  logic [23:0] step [2];
  logic        carrier;
  logic [8:0]  carrier_timing;
  logic [24:0] phase_sum;
  logic [8:0]  advanced_position;
  logic [8:0]  next_position;
  logic [23:0] next_phase;
  logic [15:0] position_fraction;
  logic [TAG_WIDTH-1:0] position_tags;

  // Tap stage
  logic [15:0] tap_fraction;
  logic [TAG_WIDTH-1:0] tag_pipeline [FILTER_STAGES];

  // Coefficients
  logic signed [15:0] a_i;
  logic signed [15:0] b_i;
  logic signed [15:0] c_i;
  logic signed [15:0] d_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [15:0] c_q;
  logic signed [15:0] d_q;
  logic signed [18:0] c3_i;
  logic signed [18:0] c3_q;
  logic signed [19:0] c2_i;
  logic signed [19:0] c2_q;
  logic signed [19:0] c1_i;
  logic signed [19:0] c1_q;
  logic [31:0]        b_sample [8];
  logic [15:0]        fraction [5];
  logic signed [19:0] c2_hold_i;
  logic signed [19:0] c2_hold_q;
  logic signed [19:0] c1_hold_i [3];
  logic signed [19:0] c1_hold_q [3];

  // Horner steps
  logic signed [26:0] p3_high_i;
  logic signed [26:0] p3_low_i;
  logic signed [26:0] p3_high_q;
  logic signed [26:0] p3_low_q;
  logic signed [20:0] u2_i;
  logic signed [20:0] u2_q;
  logic signed [28:0] p2_high_i;
  logic signed [28:0] p2_low_i;
  logic signed [28:0] p2_high_q;
  logic signed [28:0] p2_low_q;
  logic signed [21:0] u1_i;
  logic signed [21:0] u1_q;
  logic signed [29:0] p1_high_i;
  logic signed [29:0] p1_low_i;
  logic signed [29:0] p1_high_q;
  logic signed [29:0] p1_low_q;
  logic signed [21:0] t1_i;
  logic signed [21:0] t1_q;
  logic signed [27:0] scale_low_i;
  logic signed [27:0] scale_low_q;
  logic signed [36:0] scale_high_i;
  logic signed [36:0] scale_high_q;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [20:0] y_i;
  logic signed [20:0] y_q;

  // Phase step and read position
  always_comb begin
    carrier = control_carrier;
    carrier_timing = 9'(shadow_timing[carrier]);
    phase_sum = {1'b0, phase[carrier]} + {1'b0, step[carrier]};
    if (step[carrier][23]) begin
      advanced_position = read_position[carrier] + {8'd0, phase_sum[24]};
    end else begin
      advanced_position = read_position[carrier] + {7'd0, phase_sum[24], !phase_sum[24]};
    end
    if (reload) begin
      next_position = {!control_address[8], control_address[7:0]} + carrier_timing;
      next_phase = shadow_phase[carrier];
    end else begin
      next_position = advanced_position;
      next_phase = phase_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 2; c++) begin
        read_position[c] <= '0;
        phase[c] <= '0;
        step[c] <= '0;
      end
      position_valid <= 1'b0;
      position_carrier <= 1'b0;
      position_reload <= 1'b0;
      position <= '0;
      position_tags <= '0;
    end else begin
      if (control_valid) begin
        read_position[carrier] <= next_position;
        phase[carrier] <= next_phase;
        if (reload) begin
          step[carrier] <= shadow_step[carrier];
        end
      end
      position_valid <= control_valid;
      position_carrier <= carrier;
      position_reload <= control_valid && reload;
      position <= next_position;
      position_tags <= control_valid ? trigger_tags : '0;
    end
  end

  always_ff @(posedge clk) begin
    position_fraction <= next_phase[23:8];
  end

  // Tags and fraction alongside the taps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_carrier <= 1'b0;
      for (int s = 0; s < FILTER_STAGES; s++) begin
        tag_pipeline[s] <= '0;
      end
    end else begin
      tap_carrier <= position_carrier;
      tag_pipeline[0] <= position_tags;
      for (int s = 1; s < FILTER_STAGES; s++) begin
        tag_pipeline[s] <= tag_pipeline[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_fraction <= position_fraction;
  end

  assign output_tags = tag_pipeline[FILTER_STAGES - 1];

  // Coefficients
  assign a_i = window_taps[0][31:16];
  assign b_i = window_taps[1][31:16];
  assign c_i = window_taps[2][31:16];
  assign d_i = window_taps[3][31:16];
  assign a_q = window_taps[0][15:0];
  assign b_q = window_taps[1][15:0];
  assign c_q = window_taps[2][15:0];
  assign d_q = window_taps[3][15:0];

  always_ff @(posedge clk) begin
    c3_i <= (19'(d_i) - 19'(a_i)) + 19'sd3 * (19'(b_i) - 19'(c_i));
    c3_q <= (19'(d_q) - 19'(a_q)) + 19'sd3 * (19'(b_q) - 19'(c_q));
    c2_i <= 20'sd3 * (20'(a_i) + 20'(c_i)) - 20'sd6 * 20'(b_i);
    c2_q <= 20'sd3 * (20'(a_q) + 20'(c_q)) - 20'sd6 * 20'(b_q);
    c1_i <= 20'sd6 * 20'(c_i) - 20'sd2 * 20'(a_i) - 20'sd3 * 20'(b_i) - 20'(d_i);
    c1_q <= 20'sd6 * 20'(c_q) - 20'sd2 * 20'(a_q) - 20'sd3 * 20'(b_q) - 20'(d_q);
    b_sample[0] <= window_taps[1];
    fraction[0] <= tap_fraction;
    for (int s = 1; s < 8; s++) begin
      b_sample[s] <= b_sample[s - 1];
    end
    for (int s = 1; s < 5; s++) begin
      fraction[s] <= fraction[s - 1];
    end
    c2_hold_i <= c2_i;
    c2_hold_q <= c2_q;
    c1_hold_i[0] <= c1_i;
    c1_hold_q[0] <= c1_q;
    for (int s = 1; s < 3; s++) begin
      c1_hold_i[s] <= c1_hold_i[s - 1];
      c1_hold_q[s] <= c1_hold_q[s - 1];
    end
  end

  // t3 = (C3 * m) >>> 16, then u2 = t3 + C2
  split_multiplier #(.A_WIDTH(19), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_c3_i (
    .clk  (clk),
    .a    (c3_i),
    .b    (fraction[0]),
    .high (p3_high_i),
    .low  (p3_low_i)
  );

  split_multiplier #(.A_WIDTH(19), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_c3_q (
    .clk  (clk),
    .a    (c3_q),
    .b    (fraction[0]),
    .high (p3_high_q),
    .low  (p3_low_q)
  );

  always_ff @(posedge clk) begin
    u2_i <= 21'(((37'(p3_high_i) <<< 8) + 37'(p3_low_i) + (37'(c2_hold_i) <<< 16)) >>> 16);
    u2_q <= 21'(((37'(p3_high_q) <<< 8) + 37'(p3_low_q) + (37'(c2_hold_q) <<< 16)) >>> 16);
  end

  // t2 = (u2 * m) >>> 16, then u1 = t2 + C1
  split_multiplier #(.A_WIDTH(21), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_u2_i (
    .clk  (clk),
    .a    (u2_i),
    .b    (fraction[2]),
    .high (p2_high_i),
    .low  (p2_low_i)
  );

  split_multiplier #(.A_WIDTH(21), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_u2_q (
    .clk  (clk),
    .a    (u2_q),
    .b    (fraction[2]),
    .high (p2_high_q),
    .low  (p2_low_q)
  );

  always_ff @(posedge clk) begin
    u1_i <= 22'(((38'(p2_high_i) <<< 8) + 38'(p2_low_i) + (38'(c1_hold_i[2]) <<< 16)) >>> 16);
    u1_q <= 22'(((38'(p2_high_q) <<< 8) + 38'(p2_low_q) + (38'(c1_hold_q[2]) <<< 16)) >>> 16);
  end

  // t1 = (u1 * m) >>> 16
  split_multiplier #(.A_WIDTH(22), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_u1_i (
    .clk  (clk),
    .a    (u1_i),
    .b    (fraction[4]),
    .high (p1_high_i),
    .low  (p1_low_i)
  );

  split_multiplier #(.A_WIDTH(22), .B_WIDTH(16), .B_SIGNED(1'b0)) multiply_u1_q (
    .clk  (clk),
    .a    (u1_q),
    .b    (fraction[4]),
    .high (p1_high_q),
    .low  (p1_low_q)
  );

  always_ff @(posedge clk) begin
    t1_i <= 22'(((38'(p1_high_i) <<< 8) + 38'(p1_low_i)) >>> 16);
    t1_q <= 22'(((38'(p1_high_q) <<< 8) + 38'(p1_low_q)) >>> 16);
  end

  // t1 * 10923 as 43 + 10880
  always_ff @(posedge clk) begin
    scale_low_i <= 28'(t1_i) * 28'sd43;
    scale_low_q <= 28'(t1_q) * 28'sd43;
    scale_high_i <= 37'(t1_i) * 37'sd10880;
    scale_high_q <= 37'(t1_q) * 37'sd10880;
  end

  // y = b + ((t1 * 10923) >>> 16), saturated
  always_comb begin
    sum_i = 37'(scale_high_i) + 37'(scale_low_i) + (37'(signed'(b_sample[7][31:16])) <<< 16);
    sum_q = 37'(scale_high_q) + 37'(scale_low_q) + (37'(signed'(b_sample[7][15:0])) <<< 16);
    y_i = 21'(sum_i >>> 16);
    y_q = 21'(sum_q >>> 16);
    output_sample[31:16] = saturate(y_i);
    output_sample[15:0] = saturate(y_q);
  end

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
