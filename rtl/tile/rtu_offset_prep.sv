// Shared terms of one interval end (low or high origin offset) for all children.
// The first stage scales the offset X into the node frame and aligns it into a fixed-point
// window with weights 2^15 to 2^-24, bits below the window folded into its last bit
// (round to odd). The second stage prepares the results that do not depend on the box
// byte q: the normalized fraction and its complement for the cancellation cases, the three
// neighbours of X/256 for offsets of 2^16 and above, and the top bits of X for q = 0.
module rtu_offset_prep (
  input  logic        clk_align,
  input  logic        clk_prepare,
  input  logic [31:0] offset,
  input  logic [7:0]  scale,
  // aligned terms, first stage
  output logic        sign,
  output logic        infinite,
  output logic        high_range,
  output logic [15:0] integer_part,
  output logic        fraction_zero,
  // prepared terms, second stage
  output logic        prepared_sign,
  output logic        prepared_fraction_zero,
  output logic signed [9:0] exponent,
  output logic [7:0]  top,
  output logic        top_sticky,
  output logic [6:0]  fraction_top,
  output logic        fraction_rest,
  output logic [6:0]  complement_top,
  output logic        complement_rest,
  output logic [7:0]  fraction_significand,
  output logic [4:0]  fraction_zeros,
  output logic        fraction_sticky,
  output logic [7:0]  complement_significand,
  output logic [4:0]  complement_zeros,
  output logic        complement_sticky,
  output logic        same_sticky,
  output logic [7:0]  above_significand,
  output logic        above_carry,
  output logic        above_sticky,
  output logic [7:0]  below_significand,
  output logic        below_borrow
);

  // Scaled exponent and window placement
  logic [23:0]       significand;
  logic signed [9:0] scaled_exponent;
  logic signed [9:0] right_shift;
  logic [62:0]       placed;
  logic [62:0]       shifted;
  logic [4:0]        lost_count;
  logic [23:0]       lost_mask;
  logic              lost;
  logic [39:0]       window;

  assign significand = {1'b1, offset[22:0]};
  assign scaled_exponent = $signed({2'b00, offset[30:23]}) - $signed({2'b00, scale});
  assign right_shift = 10'sd38 - scaled_exponent;
  assign placed = {significand, 39'd0};
  assign shifted = placed >> right_shift[5:0];

  // Bits of X below 2^-24 go into the sticky bit
  always_comb begin
    if (scaled_exponent < -10'sd25) begin
      lost_count = 5'd24;
    end else if (scaled_exponent < -10'sd1) begin
      lost_count = 5'(-scaled_exponent - 10'sd1);
    end else begin
      lost_count = 5'd0;
    end
    lost_mask = ~({24{1'b1}} << lost_count);
    lost = |(significand & lost_mask);
    if (scaled_exponent > 10'sd38) begin
      window = 40'd0;
    end else if (scaled_exponent < -10'sd24) begin
      window = 40'd1;
    end else begin
      window = {shifted[39:1], shifted[0] | lost};
    end
  end

  // X has no bits below 2^0 when its significand bits under weight 1 are all zero
  logic [4:0]  fraction_count_bits;
  logic        window_fraction_zero;

  always_comb begin
    if (scaled_exponent > 10'sd22) begin
      fraction_count_bits = 5'd0;
    end else if (scaled_exponent < 10'sd0) begin
      fraction_count_bits = 5'd24;
    end else begin
      fraction_count_bits = 5'(10'sd23 - scaled_exponent);
    end
    window_fraction_zero = (significand & ~({24{1'b1}} << fraction_count_bits)) == 24'd0;
  end

  // Tail of X/256 below its top eight bits, for offsets of 2^16 and above
  logic [3:0]  tail_start;
  logic [15:0] tail_mask;
  logic        tail_zero;
  logic        tail_ones;

  always_comb begin
    if (scaled_exponent > 10'sd30) begin
      tail_start = 4'd0;
    end else if (scaled_exponent < 10'sd16) begin
      tail_start = 4'd15;
    end else begin
      tail_start = 4'(10'sd31 - scaled_exponent);
    end
    tail_mask = {16{1'b1}} << tail_start;
    tail_zero = (offset[15:0] & tail_mask) == 16'd0;
    tail_ones = (scaled_exponent < 10'sd32) & ((offset[15:0] | ~tail_mask) == {16{1'b1}});
  end

  // Align stage
  logic signed [9:0] a_exponent;
  logic        a_tail_zero;
  logic        a_tail_ones;
  logic        a_top_sticky;
  logic [7:0]  a_top;
  logic [23:0] a_fraction;
  logic        a_fraction_zero;

  always_ff @(posedge clk_align) begin
    sign <= offset[31];
    infinite <= &offset[30:23];
    high_range <= scaled_exponent > 10'sd15;
    a_exponent <= scaled_exponent;
    integer_part <= window[39:24];
    a_fraction <= window[23:0];
    a_fraction_zero <= window_fraction_zero;
    a_top <= significand[23:16];
    a_top_sticky <= |offset[15:0];
    a_tail_zero <= tail_zero;
    a_tail_ones <= tail_ones;
  end

  assign fraction_zero = a_fraction_zero;

  // Fraction and its complement, normalized
  logic [23:0] complement;
  logic [4:0]  fraction_count;
  logic [4:0]  complement_count;
  logic [7:0]  fraction_lead;
  logic [7:0]  complement_lead;

  assign complement = -a_fraction;

  rtu_leading_zeros #(.WIDTH(24)) u_fraction_zeros (
    .value(a_fraction),
    .count(fraction_count),
    .all_zero()
  );

  rtu_leading_zeros #(.WIDTH(24)) u_complement_zeros (
    .value(complement),
    .count(complement_count),
    .all_zero()
  );

  // Significands by shifting, the bits below them by mask
  assign fraction_lead = 8'((a_fraction << fraction_count) >> 16);
  assign complement_lead = 8'((complement << complement_count) >> 16);

  // Neighbours of X/256: one above and one below
  logic [8:0] top_plus;
  logic [7:0] top_minus;

  assign top_plus = {1'b0, a_top} + 9'd1;
  assign top_minus = a_top - 8'd1;

  // Prepare stage
  always_ff @(posedge clk_prepare) begin
    prepared_sign <= sign;
    prepared_fraction_zero <= fraction_zero;
    exponent <= a_exponent;
    top <= a_top;
    top_sticky <= a_top_sticky;
    fraction_top <= a_fraction[23:17];
    fraction_rest <= |a_fraction[16:0];
    complement_top <= complement[23:17];
    complement_rest <= |complement[16:0];
    fraction_significand <= fraction_lead;
    fraction_zeros <= fraction_count;
    fraction_sticky <= |(a_fraction & (24'h00FFFF >> fraction_count));
    complement_significand <= complement_lead;
    complement_zeros <= complement_count;
    complement_sticky <= |(complement & (24'h00FFFF >> complement_count));
    same_sticky <= ~a_tail_zero;
    if (a_tail_ones) begin
      above_significand <= top_plus[8] ? 8'h80 : top_plus[7:0];
      above_carry <= top_plus[8];
      above_sticky <= 1'b0;
    end else begin
      above_significand <= a_top;
      above_carry <= 1'b0;
      above_sticky <= 1'b1;
    end
    if (a_tail_zero) begin
      below_significand <= (a_top == 8'h80) ? 8'hFF : top_minus;
      below_borrow <= a_top == 8'h80;
    end else begin
      below_significand <= a_top;
      below_borrow <= 1'b0;
    end
  end

endmodule
