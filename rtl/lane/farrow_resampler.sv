// Farrow resampler: cubic Lagrange interpolation of the delayed stream, stepped by a phase accumulator.
// Each input sample of a carrier triggers one output of the stream 256 samples behind. The accumulator adds
// the step to the 24-bit phase, the low half in one stage and the high half with the read position in the
// next, so the taps x[r-1] to x[r+2] follow j + I. The filter is evaluated in Horner form, each multiply
// split over two stages.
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

  localparam int FILTER_STAGES = 10;
  localparam int FRACTION_STAGES = 6;
  localparam int CENTER_STAGES = 8;

  // Phase accumulator per carrier
  logic [8:0]  read_position [2];
  logic [11:0] phase_low [2];
  logic [11:0] phase_high [2];
  logic [23:0] step [2];

  // Low half of the phase
  logic        carrier;
  logic [23:0] carrier_phase;
  logic [12:0] low_sum;
  logic        advance_valid;
  logic        advance_carrier;
  logic        advance_reload;
  logic        advance_carry;
  logic [8:0]  reload_position;
  logic [TAG_WIDTH-1:0] advance_tags;

  // High half of the phase and the read position
  logic [12:0] high_sum;
  logic        step_negative;
  logic [8:0]  plain_position;
  logic [8:0]  carried_position;
  logic [8:0]  next_position;
  logic [11:0] next_high;
  logic [15:0] position_fraction;
  logic [TAG_WIDTH-1:0] position_tags;

  // Tags, fraction and the center tap alongside the filter
  logic [15:0] tap_fraction;
  logic [TAG_WIDTH-1:0] tag_pipeline [FILTER_STAGES];
  logic [15:0] fraction [FRACTION_STAGES];
  logic [31:0] center [CENTER_STAGES];

  // Low half of the phase, and the reload values of the whole accumulator. The halves of one carrier may be
  // a stage apart because a carrier is stepped at most every other cycle.
  always_comb begin
    carrier = control_carrier;
    carrier_phase = shadow_phase[carrier];
    low_sum = {1'b0, phase_low[carrier]} + {1'b0, step[carrier][11:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 2; c++) begin
        phase_low[c] <= '0;
        step[c] <= '0;
      end
      advance_valid <= 1'b0;
      advance_carrier <= 1'b0;
      advance_reload <= 1'b0;
      advance_tags <= '0;
    end else begin
      if (control_valid) begin
        if (reload) begin
          phase_low[carrier] <= carrier_phase[11:0];
          step[carrier] <= shadow_step[carrier];
        end else begin
          phase_low[carrier] <= low_sum[11:0];
        end
      end
      advance_valid <= control_valid;
      advance_carrier <= carrier;
      advance_reload <= control_valid && reload;
      advance_tags <= control_valid ? trigger_tags : '0;
    end
  end

  always_ff @(posedge clk) begin
    advance_carry <= low_sum[12];
    reload_position <= {!control_address[8], control_address[7:0]} + 9'(shadow_timing[carrier]);
  end

  // High half of the phase and the read position; a carry or borrow moves the position by one
  always_comb begin
    high_sum = {1'b0, phase_high[advance_carrier]} + {1'b0, step[advance_carrier][23:12]} + 13'(advance_carry);
    step_negative = step[advance_carrier][23];
    plain_position = read_position[advance_carrier] + {8'd0, !step_negative};
    carried_position = read_position[advance_carrier] + {7'd0, !step_negative, step_negative};
    if (advance_reload) begin
      next_position = reload_position;
      next_high = phase_high[advance_carrier];
    end else begin
      next_position = high_sum[12] ? carried_position : plain_position;
      next_high = high_sum[11:0];
    end
  end

  // The high half of a reloaded phase is written with the low half, one stage before it is read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 2; c++) begin
        read_position[c] <= '0;
        phase_high[c] <= '0;
      end
      position_valid <= 1'b0;
      position_carrier <= 1'b0;
      position_reload <= 1'b0;
      position <= '0;
      position_tags <= '0;
    end else begin
      if (control_valid && reload) begin
        phase_high[carrier] <= carrier_phase[23:12];
      end
      if (advance_valid) begin
        read_position[advance_carrier] <= next_position;
        if (!advance_reload) begin
          phase_high[advance_carrier] <= high_sum[11:0];
        end
      end
      position_valid <= advance_valid;
      position_carrier <= advance_carrier;
      position_reload <= advance_reload;
      position <= next_position;
      position_tags <= advance_tags;
    end
  end

  always_ff @(posedge clk) begin
    position_fraction <= {next_high, phase_low[advance_carrier][11:8]};
  end

  // Tag pipeline, from the tap stage to the output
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

  assign output_tags = tag_pipeline[FILTER_STAGES - 1];

  // Fraction m and the center tap b, delayed to the stages that use them
  always_ff @(posedge clk) begin
    tap_fraction <= position_fraction;
    fraction[0] <= tap_fraction;
    center[0] <= window_taps[1];
    for (int s = 1; s < FRACTION_STAGES; s++) begin
      fraction[s] <= fraction[s - 1];
    end
    for (int s = 1; s < CENTER_STAGES; s++) begin
      center[s] <= center[s - 1];
    end
  end

  // I in bits [31:16], Q in bits [15:0]
  for (genvar part = 0; part < 2; part++) begin : components
    localparam int HIGH = 16 * part + 15;
    localparam int LOW = 16 * part;

    // Tap differences p = d - a, q = b - c, g = a - b
    logic signed [16:0] difference_da;
    logic signed [16:0] difference_bc;
    logic signed [16:0] difference_ab;

    // C3 = p + 3q, C2 = 3(g - q) and C1 = -(p + 3(g + 2q)), the last over two stages
    logic signed [18:0] c3;
    logic signed [19:0] c2;
    logic signed [18:0] c1_partial;
    logic signed [16:0] c1_difference;
    logic signed [19:0] c1 [2];

    // Horner steps, each a carry-save product and the add that resolves it
    logic [36:0]        product3_sum;
    logic [36:0]        product3_carry;
    logic signed [36:0] product3;
    logic signed [20:0] u2;
    logic [37:0]        product2_sum;
    logic [37:0]        product2_carry;
    logic signed [37:0] product2;
    logic signed [21:0] u1;
    logic [37:0]        product1_sum;
    logic [37:0]        product1_carry;
    logic signed [37:0] product1;
    logic signed [21:0] t1;

    // y = b + ((t1 * 10923) >>> 16), with 10923 split as 10880 + 43
    logic signed [36:0] scale_high;
    logic signed [32:0] scale_low;
    logic signed [36:0] output_sum;
    logic signed [20:0] y;

    always_ff @(posedge clk) begin
      difference_da <= 17'(signed'(window_taps[3][HIGH:LOW])) - 17'(signed'(window_taps[0][HIGH:LOW]));
      difference_bc <= 17'(signed'(window_taps[1][HIGH:LOW])) - 17'(signed'(window_taps[2][HIGH:LOW]));
      difference_ab <= 17'(signed'(window_taps[0][HIGH:LOW])) - 17'(signed'(window_taps[1][HIGH:LOW]));
    end

    always_ff @(posedge clk) begin
      c3 <= 19'(difference_da) + 19'sd3 * 19'(difference_bc);
      c2 <= 20'sd3 * (20'(difference_ab) - 20'(difference_bc));
      c1_partial <= 19'(difference_ab) + 19'sd2 * 19'(difference_bc);
      c1_difference <= difference_da;
      c1[0] <= -20'(c1_difference) - 20'sd3 * 20'(c1_partial);
      c1[1] <= c1[0];
    end

    // u2 = t3 + C2 = (C3 * m + C2 * 2^16) >>> 16
    split_multiplier #(
      .A_WIDTH  (19),
      .B_WIDTH  (16),
      .B_SIGNED (1'b0),
      .WIDTH    (37)
    ) multiply_c3 (
      .clk    (clk),
      .a      (c3),
      .b      (fraction[1]),
      .addend (37'(c2) <<< 16),
      .sum    (product3_sum),
      .carry  (product3_carry)
    );

    assign product3 = signed'(product3_sum + product3_carry);

    always_ff @(posedge clk) begin
      u2 <= 21'(product3 >>> 16);
    end

    // u1 = t2 + C1 = (u2 * m + C1 * 2^16) >>> 16
    split_multiplier #(
      .A_WIDTH  (21),
      .B_WIDTH  (16),
      .B_SIGNED (1'b0),
      .WIDTH    (38)
    ) multiply_u2 (
      .clk    (clk),
      .a      (u2),
      .b      (fraction[3]),
      .addend (38'(c1[1]) <<< 16),
      .sum    (product2_sum),
      .carry  (product2_carry)
    );

    assign product2 = signed'(product2_sum + product2_carry);

    always_ff @(posedge clk) begin
      u1 <= 22'(product2 >>> 16);
    end

    // t1 = (u1 * m) >>> 16
    split_multiplier #(
      .A_WIDTH  (22),
      .B_WIDTH  (16),
      .B_SIGNED (1'b0),
      .WIDTH    (38)
    ) multiply_u1 (
      .clk    (clk),
      .a      (u1),
      .b      (fraction[5]),
      .addend ('0),
      .sum    (product1_sum),
      .carry  (product1_carry)
    );

    assign product1 = signed'(product1_sum + product1_carry);

    always_ff @(posedge clk) begin
      t1 <= 22'(product1 >>> 16);
    end

    // b joins the low part of the scaling, so the output needs one add
    always_ff @(posedge clk) begin
      scale_high <= 37'(t1) * 37'sd10880;
      scale_low <= 33'(t1) * 33'sd43 + (33'(signed'(center[CENTER_STAGES - 1][HIGH:LOW])) <<< 16);
    end

    assign output_sum = scale_high + 37'(scale_low);
    assign y = 21'(output_sum >>> 16);
    assign output_sample[HIGH:LOW] = saturate(y);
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
