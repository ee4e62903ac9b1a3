// Slab distance t = d * I with 8-bit significands and directed rounding, as an ordered key.
// LOW_END marks d = q_hi - L, the far plane for a positive direction; otherwise d = q_lo - H.
module rtu_slab_time #(
  parameter bit LOW_END = 1'b0
) (
  input  logic        distance_zero,
  input  logic        distance_infinite,
  input  logic        distance_sign,
  input  logic signed [9:0] distance_exponent,
  input  logic [7:0]  distance_significand,
  input  logic        distance_round,
  input  logic        inverse_sign,
  input  logic        inverse_zero,
  input  logic        inverse_infinite,
  input  logic [6:0]  inverse_down,
  input  logic [6:0]  inverse_up,
  input  logic        inverse_carry,
  input  logic [9:0]  inverse_exponent,
  output logic        time_positive,
  output logic [17:0] time_magnitude,
  output logic        time_round
);

  localparam logic [10:0] KEY_BIAS = 11'd1024;

  // Round magnitudes up where the bound must not shrink
  logic        magnitude_up;
  logic        near_plane;
  logic [7:0]  inverse_significand;
  logic [9:0]  inverse_scaled;

  assign magnitude_up = LOW_END ? ~distance_sign : distance_sign;
  assign near_plane = LOW_END ? inverse_sign : ~inverse_sign;
  assign inverse_significand = (magnitude_up && !inverse_carry) ? {1'b1, inverse_up} : (magnitude_up ? 8'h80 : {1'b1, inverse_down});
  assign inverse_scaled = inverse_exponent + {9'd0, magnitude_up & inverse_carry};

  // Product of the rounded distance and the inverse direction
  logic [15:0]       product;
  logic              product_high;
  logic [6:0]        product_fraction;
  logic              product_sticky;
  logic signed [10:0] product_exponent;

  assign product = ({7'd0, distance_significand} + {14'd0, distance_round}) * {8'd0, inverse_significand};
  assign product_high = product[15];
  assign product_fraction = product_high ? product[14:8] : product[13:7];
  assign product_sticky = product_high ? (|product[7:0]) : (|product[6:0]);
  assign product_exponent = $signed({distance_exponent[9], distance_exponent}) + $signed({inverse_scaled[9], inverse_scaled}) + $signed({10'd0, product_high});

  logic        result_sign;
  logic        result_zero;
  logic        result_infinite;
  logic [10:0] biased;

  assign biased = 11'(product_exponent) + KEY_BIAS;

  always_comb begin
    result_sign = distance_sign ^ inverse_sign;
    result_zero = 1'b0;
    result_infinite = 1'b0;
    if (inverse_zero) begin
      result_zero = 1'b1;
    end else if (inverse_infinite) begin
      result_infinite = 1'b1;
      if (distance_zero) begin
        result_sign = near_plane;
      end
    end else if (distance_infinite) begin
      result_infinite = 1'b1;
    end else if (distance_zero) begin
      result_zero = 1'b1;
    end
  end

  assign time_positive = result_zero | ~result_sign;
  assign time_round = magnitude_up & product_sticky & ~result_zero & ~result_infinite;

  always_comb begin
    if (result_zero) begin
      time_magnitude = 18'd0;
    end else if (result_infinite) begin
      time_magnitude = {18{1'b1}};
    end else begin
      time_magnitude = {biased, product_fraction};
    end
  end

endmodule
