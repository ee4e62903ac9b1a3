// Per-ray terms of the child test: 8-bit inverse directions, the t_max key and faults.
// Each inverse direction is rounded down and up to an 8-bit significand and scaled by
// the node's power of two. t_max is rounded down to 8 bits and turned into an ordered
// key, so that the testers compare distances as unsigned integers.
module rtu_ray_prep (
  input  logic [95:0]       inverse,
  input  logic [31:0]       t_max,
  input  logic [23:0]       scale,
  output logic [2:0]        inverse_sign,
  output logic [2:0]        inverse_zero,
  output logic [2:0]        inverse_infinite,
  output logic [2:0][6:0]   inverse_down,
  output logic [2:0][6:0]   inverse_up,
  output logic [2:0]        inverse_carry,
  output logic [2:0][9:0]   inverse_exponent,
  output logic [18:0]       t_max_key,
  output logic              fault
);

  localparam logic [10:0] KEY_BIAS = 11'd1024;

  // Inverse direction per axis
  logic [2:0] inverse_nan;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] value;
      logic [7:0]  raw_exponent;
      logic        rest;
      logic [7:0]  up_fraction;
      value = inverse[32 * axis +: 32];
      raw_exponent = value[30:23];
      rest = |value[15:0];
      up_fraction = {1'b0, value[22:16]} + {7'd0, rest};
      inverse_sign[axis] = value[31];
      inverse_zero[axis] = raw_exponent == 8'd0;
      inverse_infinite[axis] = (raw_exponent == 8'hFF) & (value[22:0] == 23'd0);
      inverse_nan[axis] = (raw_exponent == 8'hFF) & (value[22:0] != 23'd0);
      inverse_down[axis] = value[22:16];
      inverse_up[axis] = up_fraction[6:0];
      inverse_carry[axis] = up_fraction[7];
      inverse_exponent[axis] = {2'b00, raw_exponent} + {2'b00, scale[8 * axis +: 8]} - 10'd254;
    end
  end

  // t_max rounded down to 8 bits. A negative t_max misses every child, so only its
  // sign reaches the key.
  logic        t_max_zero;
  logic        t_max_special;
  logic        t_max_negative;
  logic [17:0] t_max_magnitude;

  assign t_max_zero = t_max[30:23] == 8'd0;
  assign t_max_special = &t_max[30:23];
  assign t_max_negative = t_max[31] & ~t_max_zero;

  always_comb begin
    if (t_max_zero) begin
      t_max_magnitude = 18'd0;
    end else if (t_max_special) begin
      t_max_magnitude = {18{1'b1}};
    end else begin
      t_max_magnitude = {{3'd0, t_max[30:23]} - 11'd127 + KEY_BIAS, t_max[22:16]};
    end
  end

  assign t_max_key = {~t_max_negative, t_max_magnitude};

  // A NaN anywhere, or a negative t_max, misses every child
  assign fault = (|inverse_nan) | (t_max_special & (t_max[22:0] != 23'd0)) | t_max_negative;

endmodule
