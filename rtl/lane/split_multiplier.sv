// First stage of a two-stage multiplier: the products and the addend split into a sum row and a carry row.
// Every partial product row is formed in the Baugh-Wooley manner, so no row is sign-extended, and a tree of
// 3:2 compressors reduces the rows to two without a carry-propagate add. The next stage adds sum and carry,
// which give the addend plus every a * b modulo 2^WIDTH. An unsigned a needs an unsigned b.
module split_multiplier #(
  parameter int TERMS = 1,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int WIDTH = 32
) (
  input  logic                          clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int ROWS = TERMS * B_WIDTH + 2;

  // Sum of the constants that the inverted sign bits leave, per term
  localparam logic [WIDTH-1:0] HALF_A = WIDTH'(1) << (A_WIDTH - 1);
  localparam logic [WIDTH-1:0] HALF_B = WIDTH'(1) << (B_WIDTH - 1);
  localparam logic [WIDTH-1:0] HALF_PRODUCT = WIDTH'(1) << (A_WIDTH + B_WIDTH - 1);
  localparam logic [WIDTH-1:0] TERM_CONSTANT = !A_SIGNED ? '0
                                             : B_SIGNED ? HALF_A + HALF_B - HALF_PRODUCT
                                             : HALF_A - HALF_PRODUCT;
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(TERMS) * TERM_CONSTANT;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] partial [ROWS];

  // Row j of a term is a * b[j]; the sign bit of a and the sign row of b are inverted
  for (genvar k = 0; k < TERMS; k++) begin : terms
    for (genvar j = 0; j < B_WIDTH; j++) begin : rows
      logic [A_WIDTH-1:0] row;

      if (!A_SIGNED) begin : unsigned_row
        assign row = a[k] & {A_WIDTH{b[k][j]}};
      end else if (B_SIGNED && j == B_WIDTH - 1) begin : sign_row
        assign row = {a[k][A_WIDTH-1] && b[k][j], ~(a[k][A_WIDTH-2:0] & {(A_WIDTH - 1){b[k][j]}})};
      end else begin : signed_row
        assign row = {!(a[k][A_WIDTH-1] && b[k][j]), a[k][A_WIDTH-2:0] & {(A_WIDTH - 1){b[k][j]}}};
      end

      assign partial[k * B_WIDTH + j] = WIDTH'(row) << j;
    end
  end

  assign partial[ROWS - 2] = addend;
  assign partial[ROWS - 1] = CONSTANT;

  // Compressor tree
  for (genvar l = 0; l < LEVELS; l++) begin : levels
    localparam int IN = rows_at(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_at(l + 1);

    logic [WIDTH-1:0] rows_in [IN];
    logic [WIDTH-1:0] rows_out [OUT];

    for (genvar r = 0; r < IN; r++) begin : inputs
      if (l == 0) begin : first
        assign rows_in[r] = partial[r];
      end else begin : later
        assign rows_in[r] = levels[l - 1].rows_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adders
      assign rows_out[2 * g] = rows_in[3 * g] ^ rows_in[3 * g + 1] ^ rows_in[3 * g + 2];
      assign rows_out[2 * g + 1] = ((rows_in[3 * g] & rows_in[3 * g + 1]) | (rows_in[3 * g] & rows_in[3 * g + 2])
                                    | (rows_in[3 * g + 1] & rows_in[3 * g + 2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : passed
      assign rows_out[r - GROUPS] = rows_in[r];
    end
  end

  always_ff @(posedge clk) begin
    sum <= levels[LEVELS - 1].rows_out[0];
    carry <= levels[LEVELS - 1].rows_out[1];
  end

endmodule
