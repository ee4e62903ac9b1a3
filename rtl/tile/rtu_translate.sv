// Ray origin in the node frame for one axis, widened by one ulp each way.
// We subtract the node origin in FP32 with round to nearest even over three stages
// (align, add, normalize and round), flushing denormal inputs and results to zero.
// The rounding stage also forms the next values below and above the result, which
// become the interval [low, high]; results under 2^-100 give [-2^-100, +2^-100].
module rtu_translate (
  input  logic        clk_align,
  input  logic        clk_add,
  input  logic        clk_round,
  input  logic [31:0] ray_origin,
  input  logic [31:0] node_origin,
  output logic        special,
  output logic [31:0] low,
  output logic [31:0] high
);

  localparam logic [30:0] INFINITY = {8'hFF, 23'd0};
  localparam logic [30:0] LARGEST = {8'hFE, {23{1'b1}}};
  localparam logic [7:0] TINY_EXPONENT = 8'd27;

  // Operands, flushed
  logic        ray_zero;
  logic        node_zero;
  logic [30:0] ray_magnitude;
  logic [30:0] node_magnitude;

  assign ray_zero = ray_origin[30:23] == 8'd0;
  assign node_zero = node_origin[30:23] == 8'd0;
  assign ray_magnitude = ray_zero ? 31'd0 : ray_origin[30:0];
  assign node_magnitude = node_zero ? 31'd0 : node_origin[30:0];
  assign special = (&ray_origin[30:23]) | (&node_origin[30:23]);

  // Swap so that the larger magnitude comes first
  logic        ray_larger;
  logic [30:0] major;
  logic [30:0] minor;
  logic        major_sign;
  logic        subtract;
  logic [7:0]  exponent_difference;
  logic [4:0]  align_shift;
  logic [23:0] minor_significand;
  logic [50:0] aligned_full;

  assign ray_larger = ray_magnitude >= node_magnitude;
  assign major = ray_larger ? ray_magnitude : node_magnitude;
  assign minor = ray_larger ? node_magnitude : ray_magnitude;
  assign major_sign = ray_larger ? ray_origin[31] : ~node_origin[31];
  assign subtract = ray_origin[31] == node_origin[31];
  assign exponent_difference = major[30:23] - minor[30:23];
  assign align_shift = (exponent_difference > 8'd27) ? 5'd27 : exponent_difference[4:0];
  assign minor_significand = {minor[30:23] != 8'd0, minor[22:0]};
  assign aligned_full = {minor_significand, 27'd0} >> align_shift;

  // Align stage
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_major_significand;
  logic [25:0] s1_aligned;
  logic        s1_sticky;

  always_ff @(posedge clk_align) begin
    s1_sign <= major_sign;
    s1_subtract <= subtract;
    s1_exponent <= major[30:23];
    s1_major_significand <= {major[30:23] != 8'd0, major[22:0]};
    s1_aligned <= aligned_full[50:25];
    s1_sticky <= |aligned_full[24:0];
  end

  // Add stage
  logic [27:0] major_extended;
  logic [27:0] minor_extended;
  logic [27:0] sum;
  logic [4:0]  sum_zeros;
  logic        sum_zero;

  assign major_extended = {1'b0, s1_major_significand, 3'b000};
  assign minor_extended = {1'b0, s1_aligned, s1_sticky};
  assign sum = s1_subtract ? major_extended - minor_extended : major_extended + minor_extended;

  rtu_leading_zeros #(.WIDTH(27)) u_sum_zeros (
    .value(sum[26:0]),
    .count(sum_zeros),
    .all_zero(sum_zero)
  );

  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic [4:0]  s2_zeros;
  logic        s2_zero;

  always_ff @(posedge clk_add) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_sum <= sum;
    s2_zeros <= sum_zeros;
    s2_zero <= sum_zero & ~sum[27];
  end

  // Normalize
  logic [26:0] normalized;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky_bit;
  logic signed [9:0] exponent;

  always_comb begin
    normalized = s2_sum[26:0] << s2_zeros;
    if (s2_sum[27]) begin
      mantissa = s2_sum[27:4];
      round_bit = s2_sum[3];
      sticky_bit = |s2_sum[2:0];
      exponent = $signed({2'b00, s2_exponent}) + 10'sd1;
    end else begin
      mantissa = normalized[26:3];
      round_bit = normalized[2];
      sticky_bit = |normalized[1:0];
      exponent = $signed({2'b00, s2_exponent}) - $signed({5'd0, s2_zeros});
    end
  end

  // Round to nearest even, with the neighbours below and above
  logic        round_up;
  logic [30:0] truncated;
  logic [30:0] truncated_minus;
  logic [30:0] truncated_plus;
  logic [30:0] truncated_plus_two;
  logic [30:0] rounded;
  logic [30:0] above;
  logic [30:0] below;
  logic        overflow;
  logic        tiny;

  assign round_up = round_bit & (sticky_bit | mantissa[0]);
  assign truncated = {exponent[7:0], mantissa[22:0]};
  assign truncated_minus = truncated - 31'd1;
  assign truncated_plus = truncated + 31'd1;
  assign truncated_plus_two = truncated + 31'd2;
  assign rounded = round_up ? truncated_plus : truncated;
  assign overflow = (exponent > 10'sd254) | (rounded[30:23] == 8'hFF);
  assign tiny = s2_zero | (exponent < 10'sd1) | (rounded[30:23] < TINY_EXPONENT);

  always_comb begin
    if (overflow) begin
      above = INFINITY;
      below = LARGEST;
    end else begin
      above = round_up ? truncated_plus_two : truncated_plus;
      below = round_up ? truncated : truncated_minus;
    end
  end

  // Round stage
  always_ff @(posedge clk_round) begin
    if (tiny) begin
      low <= {1'b1, TINY_EXPONENT, 23'd0};
      high <= {1'b0, TINY_EXPONENT, 23'd0};
    end else if (s2_sign) begin
      low <= {1'b1, above};
      high <= {1'b1, below};
    end else begin
      low <= {1'b0, below};
      high <= {1'b0, above};
    end
  end

endmodule
