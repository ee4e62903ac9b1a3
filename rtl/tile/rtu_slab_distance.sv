// Box plane minus interval end, d = q - X, rounded to an 8-bit significand.
// The first stage adds the box byte to the integer part of X (or to its low byte when
// X is 2^16 or more) and picks the case; the second stage normalizes and takes the shared
// results. ROUND_UP selects rounding toward +inf (q_hi - L) instead of -inf (q_lo - H).
// The result is truncated with a separate round-up bit that the product absorbs.
module rtu_slab_distance #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk_add,
  input  logic        clk_normalize,
  input  logic [7:0]  plane,
  // aligned terms
  input  logic        sign,
  input  logic        infinite,
  input  logic        high_range,
  input  logic [15:0] integer_part,
  input  logic        fraction_zero,
  // prepared terms
  input  logic        prepared_sign,
  input  logic        prepared_fraction_zero,
  input  logic signed [9:0] exponent,
  input  logic [7:0]  top,
  input  logic        top_sticky,
  input  logic [6:0]  fraction_top,
  input  logic        fraction_rest,
  input  logic [6:0]  complement_top,
  input  logic        complement_rest,
  input  logic [7:0]  fraction_significand,
  input  logic [4:0]  fraction_zeros,
  input  logic        fraction_sticky,
  input  logic [7:0]  complement_significand,
  input  logic [4:0]  complement_zeros,
  input  logic        complement_sticky,
  input  logic        same_sticky,
  input  logic [7:0]  above_significand,
  input  logic        above_carry,
  input  logic        above_sticky,
  input  logic [7:0]  below_significand,
  input  logic        below_borrow,
  // distance
  output logic        distance_zero,
  output logic        distance_infinite,
  output logic        distance_sign,
  output logic signed [9:0] distance_exponent,
  output logic [7:0]  distance_significand,
  output logic        distance_round
);

  typedef enum logic [2:0] {
    CASE_INTEGER,
    CASE_FRACTION,
    CASE_COMPLEMENT,
    CASE_LARGE,
    CASE_PLANE_ZERO,
    CASE_ZERO,
    CASE_INFINITE
  } case_t;

  // Integer sums
  logic [16:0] integer_sum;
  logic [8:0]  plane_excess;
  logic        excess_negative;
  logic        low_carry;

  assign integer_sum = sign ? {1'b0, integer_part} + {9'd0, plane} : {1'b0, integer_part} - {9'd0, plane};
  assign plane_excess = {1'b0, plane} - {1'b0, integer_part[7:0]} - {8'd0, ~fraction_zero};
  assign excess_negative = plane_excess[8] | (integer_part[15:8] != 8'd0);
  assign low_carry = integer_sum[8] ^ integer_part[8];

  case_t       kind;
  logic [16:0] magnitude;
  logic        use_complement;
  logic        negative;

  always_comb begin
    kind = CASE_INTEGER;
    magnitude = integer_sum;
    use_complement = 1'b0;
    negative = ~sign;
    if (infinite) begin
      kind = CASE_INFINITE;
    end else if (plane == 8'd0) begin
      kind = CASE_PLANE_ZERO;
    end else if (high_range) begin
      kind = CASE_LARGE;
    end else if (sign) begin
      negative = 1'b0;
    end else if (!excess_negative) begin
      negative = 1'b0;
      magnitude = {9'd0, plane_excess[7:0]};
      use_complement = 1'b1;
      if (plane_excess[7:0] == 8'd0) begin
        kind = fraction_zero ? CASE_ZERO : CASE_COMPLEMENT;
      end
    end else if (integer_sum == 17'd0) begin
      kind = CASE_FRACTION;
    end
  end

  // Add stage
  case_t       s1_kind;
  logic [16:0] s1_magnitude;
  logic        s1_use_complement;
  logic        s1_negative;
  logic        s1_low_carry;
  logic        s1_low_nonzero;

  always_ff @(posedge clk_add) begin
    s1_kind <= kind;
    s1_magnitude <= magnitude;
    s1_use_complement <= use_complement;
    s1_negative <= negative;
    s1_low_carry <= low_carry;
    s1_low_nonzero <= integer_sum[7:0] != 8'd0;
  end

  // Integer part with the top fraction bits, normalized
  logic [4:0]  integer_zeros;
  logic [23:0] joined;
  logic [23:0] joined_normal;
  logic        joined_rest;

  rtu_leading_zeros #(.WIDTH(17)) u_integer_zeros (
    .value(s1_magnitude),
    .count(integer_zeros),
    .all_zero()
  );

  assign joined = {s1_magnitude, s1_use_complement ? complement_top : fraction_top};
  assign joined_normal = joined << integer_zeros;
  assign joined_rest = s1_use_complement ? complement_rest : fraction_rest;

  // Pick the result
  logic signed [9:0] result_exponent;
  logic [7:0]        result_significand;
  logic              result_sticky;

  always_comb begin
    result_exponent = exponent;
    result_significand = top;
    result_sticky = top_sticky;
    case (s1_kind)
      CASE_INTEGER: begin
        result_exponent = 10'sd16 - $signed({5'd0, integer_zeros});
        result_significand = joined_normal[23:16];
        result_sticky = (|joined_normal[15:0]) | joined_rest;
      end
      CASE_FRACTION: begin
        result_exponent = -10'sd1 - $signed({5'd0, fraction_zeros});
        result_significand = fraction_significand;
        result_sticky = fraction_sticky;
      end
      CASE_COMPLEMENT: begin
        result_exponent = -10'sd1 - $signed({5'd0, complement_zeros});
        result_significand = complement_significand;
        result_sticky = complement_sticky;
      end
      CASE_LARGE: begin
        // X negative adds q (carry up), X positive subtracts it (borrow down)
        if (s1_low_carry && prepared_sign) begin
          result_exponent = exponent + (above_carry ? 10'sd1 : 10'sd0);
          result_significand = above_significand;
          result_sticky = above_sticky;
        end else if (s1_low_carry) begin
          // A borrow leaves a low byte of 1 to 255, so the result is always inexact
          result_exponent = exponent - (below_borrow ? 10'sd1 : 10'sd0);
          result_significand = below_significand;
        end else begin
          result_sticky = same_sticky;
        end
        result_sticky = result_sticky | s1_low_nonzero | ~prepared_fraction_zero;
      end
      default: begin
      end
    endcase
  end

  // Normalize stage
  always_ff @(posedge clk_normalize) begin
    distance_zero <= s1_kind == CASE_ZERO;
    distance_infinite <= s1_kind == CASE_INFINITE;
    distance_sign <= s1_negative;
    distance_exponent <= result_exponent;
    distance_significand <= result_significand;
    distance_round <= result_sticky & (ROUND_UP ? ~s1_negative : s1_negative) & (s1_kind != CASE_ZERO) & (s1_kind != CASE_INFINITE);
  end

endmodule
