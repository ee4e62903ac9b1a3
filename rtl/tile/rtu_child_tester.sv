// One child tester: slab distances on three axes and the entry/exit comparison.
// Each axis forms d = q_lo - H rounded down and d = q_hi - L rounded up, multiplies both by
// the 8-bit inverse direction and sorts them into near and far by the direction's sign.
// Offsets 0 to 2 are the high ends H of x, y, z and offsets 3 to 5 the low ends L.
module rtu_child_tester (
  input  logic                   clk_add,
  input  logic                   clk_normalize,
  input  logic                   clk_multiply,
  input  logic [47:0]            box,
  // aligned terms
  input  logic [5:0]             sign,
  input  logic [5:0]             infinite,
  input  logic [5:0]             high_range,
  input  logic [5:0][15:0]       integer_part,
  input  logic [5:0]             fraction_zero,
  // prepared terms
  input  logic [5:0]             prepared_sign,
  input  logic [5:0]             prepared_fraction_zero,
  input  logic [5:0][9:0]        exponent,
  input  logic [5:0][7:0]        top,
  input  logic [5:0]             top_sticky,
  input  logic [5:0][6:0]        fraction_top,
  input  logic [5:0]             fraction_rest,
  input  logic [5:0][6:0]        complement_top,
  input  logic [5:0]             complement_rest,
  input  logic [5:0][7:0]        fraction_significand,
  input  logic [5:0][4:0]        fraction_zeros,
  input  logic [5:0]             fraction_sticky,
  input  logic [5:0][7:0]        complement_significand,
  input  logic [5:0][4:0]        complement_zeros,
  input  logic [5:0]             complement_sticky,
  input  logic [5:0]             same_sticky,
  input  logic [5:0][7:0]        above_significand,
  input  logic [5:0]             above_carry,
  input  logic [5:0]             above_sticky,
  input  logic [5:0][7:0]        below_significand,
  input  logic [5:0]             below_borrow,
  // inverse directions
  input  logic [2:0]             inverse_sign,
  input  logic [2:0]             inverse_zero,
  input  logic [2:0]             inverse_infinite,
  input  logic [2:0][6:0]        inverse_down,
  input  logic [2:0][6:0]        inverse_up,
  input  logic [2:0]             inverse_carry,
  input  logic [2:0][9:0]        inverse_exponent,
  // comparison
  input  logic [18:0]            t_max_key,
  input  logic                   fault,
  output logic                   hit
);

  localparam logic [18:0] ZERO_KEY = {1'b1, 18'd0};

  logic [5:0]       distance_zero;
  logic [5:0]       distance_infinite;
  logic [5:0]       distance_sign;
  logic [5:0][9:0]  distance_exponent;
  logic [5:0][7:0]  distance_significand;
  logic [5:0]       distance_round;
  logic [5:0]       time_positive;
  logic [5:0][17:0] time_magnitude;
  logic [5:0]       time_round;

  for (genvar offset = 0; offset < 6; offset++) begin : g_offset
    localparam int AXIS = offset % 3;
    localparam bit LOW_END = offset >= 3;

    rtu_slab_distance #(.ROUND_UP(LOW_END)) u_distance (
      .clk_add(clk_add),
      .clk_normalize(clk_normalize),
      .plane(LOW_END ? box[8 * (AXIS + 3) +: 8] : box[8 * AXIS +: 8]),
      .sign(sign[offset]),
      .infinite(infinite[offset]),
      .high_range(high_range[offset]),
      .integer_part(integer_part[offset]),
      .fraction_zero(fraction_zero[offset]),
      .prepared_sign(prepared_sign[offset]),
      .prepared_fraction_zero(prepared_fraction_zero[offset]),
      .exponent(exponent[offset]),
      .top(top[offset]),
      .top_sticky(top_sticky[offset]),
      .fraction_top(fraction_top[offset]),
      .fraction_rest(fraction_rest[offset]),
      .complement_top(complement_top[offset]),
      .complement_rest(complement_rest[offset]),
      .fraction_significand(fraction_significand[offset]),
      .fraction_zeros(fraction_zeros[offset]),
      .fraction_sticky(fraction_sticky[offset]),
      .complement_significand(complement_significand[offset]),
      .complement_zeros(complement_zeros[offset]),
      .complement_sticky(complement_sticky[offset]),
      .same_sticky(same_sticky[offset]),
      .above_significand(above_significand[offset]),
      .above_carry(above_carry[offset]),
      .above_sticky(above_sticky[offset]),
      .below_significand(below_significand[offset]),
      .below_borrow(below_borrow[offset]),
      .distance_zero(distance_zero[offset]),
      .distance_infinite(distance_infinite[offset]),
      .distance_sign(distance_sign[offset]),
      .distance_exponent(distance_exponent[offset]),
      .distance_significand(distance_significand[offset]),
      .distance_round(distance_round[offset])
    );

    rtu_slab_time #(.LOW_END(LOW_END)) u_time (
      .distance_zero(distance_zero[offset]),
      .distance_infinite(distance_infinite[offset]),
      .distance_sign(distance_sign[offset]),
      .distance_exponent(distance_exponent[offset]),
      .distance_significand(distance_significand[offset]),
      .distance_round(distance_round[offset]),
      .inverse_sign(inverse_sign[AXIS]),
      .inverse_zero(inverse_zero[AXIS]),
      .inverse_infinite(inverse_infinite[AXIS]),
      .inverse_down(inverse_down[AXIS]),
      .inverse_up(inverse_up[AXIS]),
      .inverse_carry(inverse_carry[AXIS]),
      .inverse_exponent(inverse_exponent[AXIS]),
      .time_positive(time_positive[offset]),
      .time_magnitude(time_magnitude[offset]),
      .time_round(time_round[offset])
    );
  end

  // Multiply stage, sorted into near and far planes
  logic [2:0]       near_positive;
  logic [2:0][17:0] near_magnitude;
  logic [2:0]       near_round;
  logic [2:0]       far_positive;
  logic [2:0][17:0] far_magnitude;
  logic [2:0]       far_round;

  always_ff @(posedge clk_multiply) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (inverse_sign[axis]) begin
        near_positive[axis] <= time_positive[axis + 3];
        near_magnitude[axis] <= time_magnitude[axis + 3];
        near_round[axis] <= time_round[axis + 3];
        far_positive[axis] <= time_positive[axis];
        far_magnitude[axis] <= time_magnitude[axis];
        far_round[axis] <= time_round[axis];
      end else begin
        near_positive[axis] <= time_positive[axis];
        near_magnitude[axis] <= time_magnitude[axis];
        near_round[axis] <= time_round[axis];
        far_positive[axis] <= time_positive[axis + 3];
        far_magnitude[axis] <= time_magnitude[axis + 3];
        far_round[axis] <= time_round[axis + 3];
      end
    end
  end

  // Ordered keys: negative values inverted below +0
  logic [2:0][18:0] near_key;
  logic [2:0][18:0] far_key;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [17:0] near_rounded;
      logic [17:0] far_rounded;
      near_rounded = near_magnitude[axis] + {17'd0, near_round[axis]};
      far_rounded = far_magnitude[axis] + {17'd0, far_round[axis]};
      near_key[axis] = near_positive[axis] ? {1'b1, near_rounded} : {1'b0, ~near_rounded};
      far_key[axis] = far_positive[axis] ? {1'b1, far_rounded} : {1'b0, ~far_rounded};
    end
  end

  // Entry at most exit
  logic [14:0] checks;

  always_comb begin
    for (int near = 0; near < 3; near++) begin
      for (int far = 0; far < 3; far++) begin
        checks[3 * near + far] = near_key[near] <= far_key[far];
      end
      checks[9 + near] = near_key[near] <= t_max_key;
      checks[12 + near] = far_key[near] >= ZERO_KEY;
    end
  end

  assign hit = (&checks) & ~fault;

endmodule
