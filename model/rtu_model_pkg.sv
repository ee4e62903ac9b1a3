// Reference model of the traversal unit: child test, frame compaction and per-ray traversal
package rtu_model_pkg;

  localparam int MAG_BITS = 64;
  localparam int ALIGN_LIMIT = 30;
  localparam int WIDE_BITS = 256;
  localparam int WIDE_ALIGN_LIMIT = 100;
  localparam int STACK_FRAMES = 4;
  localparam int VISIT_LIMIT = 100000;

  typedef enum int {
    MAG_DOWN,
    MAG_UP,
    MAG_NEAREST
  } mag_round_t;

  // FP32 fields

  function automatic logic fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != '0;
  endfunction

  function automatic logic fp32_is_inf(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == '0;
  endfunction

  function automatic logic fp32_is_denormal(logic [31:0] value);
    return value[30:23] == 8'h00 && value[22:0] != '0;
  endfunction

  // Value (-1)^neg * mag * 2^exp, or an infinity of that sign, at the two widths
  typedef struct {
    logic neg;
    logic inf;
    int exp;
    logic [MAG_BITS-1:0] mag;
  } dyad_t;

  typedef struct {
    logic neg;
    logic inf;
    int exp;
    logic [WIDE_BITS-1:0] mag;
  } wide_t;

  // Exact arithmetic on values of either width. The value type is a parameter, not a type
  // declared in the class, because the simulator mixes up such types between two
  // specializations of one class.
  class dyadic #(int BITS = MAG_BITS, int ALIGN = ALIGN_LIMIT, type value_t = dyad_t);

    // Basic values

    static function value_t zero();
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      return result;
    endfunction

    static function value_t infinity(logic neg);
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = neg;
      result.inf = 1'b1;
      return result;
    endfunction

    static function value_t from_integer(int unsigned value);
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.mag = BITS'(value);
      return result;
    endfunction

    static function value_t power(int exponent, logic neg);
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = neg;
      result.mag = 1;
      result.exp = exponent;
      return result;
    endfunction

    static function logic is_zero(value_t value);
      return !value.inf && value.mag == '0;
    endfunction

    static function value_t negate(value_t value);
      value_t result;
      result = value;
      if (!is_zero(value)) begin
        result.neg = !value.neg;
      end
      return result;
    endfunction

    static function value_t absolute(value_t value);
      value_t result;
      result = value;
      result.neg = 1'b0;
      return result;
    endfunction

    static function value_t scale(value_t value, int exponent);
      value_t result;
      result = value;
      if (!value.inf && value.mag != '0) begin
        result.exp = value.exp + exponent;
      end
      return result;
    endfunction

    // Index of the highest set bit, -1 for zero
    static function int top_bit(logic [BITS-1:0] value);
      /* verilator no_inline_task */
      int position;
      logic [BITS-1:0] rest;
      if (value == '0) begin
        return -1;
      end
      position = 0;
      rest = value;
      for (int step = BITS / 2; step >= 1; step = step / 2) begin
        if ((rest >> step) != '0) begin
          rest = rest >> step;
          position = position + step;
        end
      end
      return position;
    endfunction

    static function int top(value_t value);
      return value.exp + top_bit(value.mag);
    endfunction

    // Denormals read as zero of the same sign
    static function value_t from_fp32(logic [31:0] value);
      /* verilator no_inline_task */
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = value[31];
      if (value[30:23] == 8'hff) begin
        result.inf = 1'b1;
      end else if (value[30:23] != 8'h00) begin
        result.mag = BITS'({1'b1, value[22:0]});
        result.exp = int'(value[30:23]) - 150;
      end
      return result;
    endfunction

    // Denormals kept, for the real-number check
    static function value_t from_fp32_exact(logic [31:0] value);
      /* verilator no_inline_task */
      value_t result;
      if (value[30:23] != 8'h00) begin
        return from_fp32(value);
      end
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = value[31];
      result.mag = BITS'(value[22:0]);
      result.exp = -149;
      return result;
    endfunction

    // Exact sum while the operands lie within ALIGN bits of each other. Otherwise the smaller
    // operand is replaced by a power of two of its sign just below the larger one's ALIGN-bit
    // window. At 30 bits that changes no rounding of the sum to 25 bits or fewer, and at 100
    // bits it keeps the sign and a relative error below 2^-100.
    static function value_t add(value_t a, value_t b);
      /* verilator no_inline_task */
      value_t result;
      value_t left;
      value_t right;
      int low;
      logic [BITS-1:0] left_mag;
      logic [BITS-1:0] right_mag;
      if (a.inf) begin
        return a;
      end
      if (b.inf) begin
        return b;
      end
      if (is_zero(a)) begin
        return b;
      end
      if (is_zero(b)) begin
        return a;
      end
      left = a;
      right = b;
      if (top(left) - top(right) > ALIGN) begin
        right = power(top(left) - ALIGN - 1, right.neg);
      end else if (top(right) - top(left) > ALIGN) begin
        left = power(top(right) - ALIGN - 1, left.neg);
      end
      low = (left.exp < right.exp) ? left.exp : right.exp;
      left_mag = left.mag << (left.exp - low);
      right_mag = right.mag << (right.exp - low);
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.exp = low;
      if (left.neg == right.neg) begin
        result.mag = left_mag + right_mag;
        result.neg = left.neg;
      end else if (left_mag >= right_mag) begin
        result.mag = left_mag - right_mag;
        result.neg = left.neg;
      end else begin
        result.mag = right_mag - left_mag;
        result.neg = right.neg;
      end
      if (result.mag == '0) begin
        result.neg = 1'b0;
        result.exp = 0;
      end
      return result;
    endfunction

    static function value_t sub(value_t a, value_t b);
      return add(a, negate(b));
    endfunction

    // Product of finite values whose significands fit together in BITS
    static function value_t mul(value_t a, value_t b);
      /* verilator no_inline_task */
      value_t result;
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = a.neg ^ b.neg;
      if (a.inf || b.inf) begin
        result.inf = 1'b1;
        return result;
      end
      if (is_zero(a) || is_zero(b)) begin
        return zero();
      end
      result.mag = a.mag * b.mag;
      result.exp = a.exp + b.exp;
      return result;
    endfunction

    // Round the magnitude to a significand of the given width, unbounded exponent
    static function value_t round_mag(value_t value, int bits, mag_round_t mode);
      /* verilator no_inline_task */
      value_t result;
      int width;
      int drop;
      logic [BITS-1:0] kept;
      logic [BITS-1:0] rest;
      logic [BITS-1:0] half;
      logic increment;
      if (value.inf || value.mag == '0) begin
        return value;
      end
      width = top_bit(value.mag) + 1;
      if (width <= bits) begin
        return value;
      end
      drop = width - bits;
      kept = value.mag >> drop;
      rest = value.mag - (kept << drop);
      half = BITS'(1) << (drop - 1);
      case (mode)
        MAG_DOWN: increment = 1'b0;
        MAG_UP: increment = rest != '0;
        default: increment = (rest > half) || (rest == half && kept[0]);
      endcase
      result = value;
      result.mag = kept + BITS'(increment);
      result.exp = value.exp + drop;
      return result;
    endfunction

    // Directed rounding of a signed value toward -inf or +inf
    static function value_t round_toward(value_t value, int bits, logic upward);
      mag_round_t mode;
      mode = (upward ^ value.neg) ? MAG_UP : MAG_DOWN;
      return round_mag(value, bits, mode);
    endfunction

    // -1, 0 or 1; -0 equals +0
    static function int compare(value_t a, value_t b);
      /* verilator no_inline_task */
      int class_a;
      int class_b;
      int top_a;
      int top_b;
      int low;
      logic [BITS-1:0] mag_a;
      logic [BITS-1:0] mag_b;
      int magnitude_order;
      class_a = is_zero(a) ? 0 : (a.inf ? 2 : 1);
      class_b = is_zero(b) ? 0 : (b.inf ? 2 : 1);
      if (a.neg) begin
        class_a = -class_a;
      end
      if (b.neg) begin
        class_b = -class_b;
      end
      if (class_a != class_b) begin
        return (class_a < class_b) ? -1 : 1;
      end
      if (class_a == 0 || class_a == 2 || class_a == -2) begin
        return 0;
      end
      top_a = top(a);
      top_b = top(b);
      if (top_a != top_b) begin
        magnitude_order = (top_a > top_b) ? 1 : -1;
      end else begin
        low = (a.exp < b.exp) ? a.exp : b.exp;
        mag_a = a.mag << (a.exp - low);
        mag_b = b.mag << (b.exp - low);
        magnitude_order = (mag_a > mag_b) ? 1 : ((mag_a < mag_b) ? -1 : 0);
      end
      return a.neg ? -magnitude_order : magnitude_order;
    endfunction

  endclass

  // 64-bit magnitudes for the bit-exact model, 256-bit ones for the real-number check
  typedef dyadic #(MAG_BITS, ALIGN_LIMIT, dyad_t) dyad;
  typedef dyadic #(WIDE_BITS, WIDE_ALIGN_LIMIT, wide_t) wide;

  // FP32 arithmetic

  // Round to nearest even in FP32; overflow gives infinity, results below the normal range flush
  function automatic dyad_t round_fp32(dyad_t value);
    /* verilator no_inline_task */
    dyad_t result;
    if (value.inf || value.mag == '0) begin
      return value;
    end
    result = dyad::round_mag(value, 24, MAG_NEAREST);
    if (dyad::top(result) >= 128) begin
      return dyad::infinity(value.neg);
    end
    if (dyad::top(result) < -126) begin
      return dyad::zero();
    end
    return result;
  endfunction

  // Neighbouring FP32 value toward +inf of a normal value or infinity
  function automatic dyad_t fp32_next_up(dyad_t value);
    /* verilator no_inline_task */
    dyad_t result;
    int shift;
    if (value.inf) begin
      if (!value.neg) begin
        return value;
      end
      result = '{neg: 1'b0, inf: 1'b0, exp: 0, mag: '0};
      result.neg = 1'b1;
      result.mag = MAG_BITS'(24'hffffff);
      result.exp = 104;
      return result;
    end
    result = value;
    shift = dyad::top_bit(value.mag) - 23;
    if (shift > 0) begin
      result.mag = value.mag >> shift;
      result.exp = value.exp + shift;
    end else if (shift < 0) begin
      result.mag = value.mag << (-shift);
      result.exp = value.exp + shift;
    end
    if (!result.neg) begin
      result.mag = result.mag + 1;
      if (dyad::top(result) >= 128) begin
        return dyad::infinity(1'b0);
      end
    end else if (result.mag == MAG_BITS'(24'h800000)) begin
      result.mag = MAG_BITS'(24'hffffff);
      result.exp = result.exp - 1;
    end else begin
      result.mag = result.mag - 1;
    end
    return result;
  endfunction

  function automatic dyad_t fp32_next_down(dyad_t value);
    return dyad::negate(fp32_next_up(dyad::negate(value)));
  endfunction

  // Child test

  function automatic int box_base(int child);
    return (child < 4) ? 192 + 48 * child : 512 + 48 * (child - 4);
  endfunction

  function automatic logic [7:0] box_plane(logic [1023:0] node, int child, int axis, logic high);
    return node[box_base(child) + (high ? 24 : 0) + 8 * axis +: 8];
  endfunction

  // Slab distance from a rounded plane distance; near distances are lower bounds, far upper
  function automatic dyad_t slab_time(dyad_t distance, dyad_t scaled_inverse, logic inverse_neg, logic far);
    /* verilator no_inline_task */
    dyad_t inverse8;
    dyad_t product;
    logic result_neg;
    logic upward;
    if (dyad::is_zero(scaled_inverse)) begin
      return dyad::zero();
    end
    if (scaled_inverse.inf) begin
      if (dyad::is_zero(distance)) begin
        return dyad::infinity(!far);
      end
      return dyad::infinity(distance.neg ^ inverse_neg);
    end
    if (dyad::is_zero(distance)) begin
      return dyad::zero();
    end
    result_neg = distance.neg ^ inverse_neg;
    if (distance.inf) begin
      return dyad::infinity(result_neg);
    end
    upward = far ? !result_neg : result_neg;
    inverse8 = dyad::round_mag(dyad::absolute(scaled_inverse), 8, upward ? MAG_UP : MAG_DOWN);
    product = dyad::round_mag(dyad::mul(dyad::absolute(distance), inverse8), 8, upward ? MAG_UP : MAG_DOWN);
    product.neg = result_neg;
    return product;
  endfunction

  // Bit c is set when child c of the node is hit by the ray
  function automatic logic [7:0] child_hits(logic [1023:0] node, logic [95:0] origin, logic [95:0] inverse,
                                            logic [31:0] tmax);
    /* verilator no_inline_task */
    logic [7:0] hits;
    dyad_t ray_tmax;
    dyad_t translated;
    dyad_t low;
    dyad_t high;
    dyad_t low_scaled [3];
    dyad_t high_scaled [3];
    dyad_t inverse_scaled [3];
    logic [2:0] inverse_neg;
    int exponent;
    dyad_t near_distance;
    dyad_t far_distance;
    dyad_t near_time;
    dyad_t far_time;
    dyad_t entry;
    dyad_t exit;

    // Inputs with no true hit
    hits = '0;
    if (fp32_is_nan(tmax)) begin
      return hits;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (fp32_is_nan(origin[32*axis +: 32]) || fp32_is_inf(origin[32*axis +: 32])) begin
        return hits;
      end
      if (fp32_is_nan(node[32*axis +: 32]) || fp32_is_inf(node[32*axis +: 32])) begin
        return hits;
      end
      if (fp32_is_nan(inverse[32*axis +: 32])) begin
        return hits;
      end
    end
    ray_tmax = dyad::from_fp32(tmax);

    // Translation and widening per axis
    for (int axis = 0; axis < 3; axis++) begin
      translated = round_fp32(dyad::sub(dyad::from_fp32(origin[32*axis +: 32]), dyad::from_fp32(node[32*axis +: 32])));
      if (translated.inf || (!dyad::is_zero(translated) && dyad::top(translated) >= -100)) begin
        low = fp32_next_down(translated);
        high = fp32_next_up(translated);
      end else begin
        low = dyad::power(-100, 1'b1);
        high = dyad::power(-100, 1'b0);
      end
      exponent = int'(node[96 + 8*axis +: 8]);
      low_scaled[axis] = dyad::scale(low, 127 - exponent);
      high_scaled[axis] = dyad::scale(high, 127 - exponent);
      inverse_scaled[axis] = dyad::scale(dyad::from_fp32(inverse[32*axis +: 32]), exponent - 127);
      inverse_neg[axis] = inverse[32*axis + 31];
    end

    // Slabs per child
    for (int child = 0; child < 8; child++) begin
      entry = dyad::zero();
      exit = ray_tmax;
      for (int axis = 0; axis < 3; axis++) begin
        if (!inverse_neg[axis]) begin
          near_distance = dyad::round_toward(
              dyad::sub(dyad::from_integer(box_plane(node, child, axis, 1'b0)), high_scaled[axis]), 8, 1'b0);
          far_distance = dyad::round_toward(
              dyad::sub(dyad::from_integer(box_plane(node, child, axis, 1'b1)), low_scaled[axis]), 8, 1'b1);
        end else begin
          near_distance = dyad::round_toward(
              dyad::sub(dyad::from_integer(box_plane(node, child, axis, 1'b1)), low_scaled[axis]), 8, 1'b1);
          far_distance = dyad::round_toward(
              dyad::sub(dyad::from_integer(box_plane(node, child, axis, 1'b0)), high_scaled[axis]), 8, 1'b0);
        end
        near_time = slab_time(near_distance, inverse_scaled[axis], inverse_neg[axis], 1'b0);
        far_time = slab_time(far_distance, inverse_scaled[axis], inverse_neg[axis], 1'b1);
        if (dyad::compare(near_time, entry) > 0) begin
          entry = near_time;
        end
        if (dyad::compare(far_time, exit) < 0) begin
          exit = far_time;
        end
      end
      hits[child] = dyad::compare(entry, exit) <= 0;
    end
    return hits;
  endfunction

  // Real-number slab test on the raw origins and t_max and the flushed inverse direction.
  // Distances carry about 90 bits, so a hit with a relative margin of 2^-20 (or an absolute
  // one of 2^-100 near zero) is a true hit.
  function automatic wide_t real_plane_time(logic [31:0] node_origin, logic [7:0] exponent, logic [7:0] plane,
                                            logic [31:0] ray_origin, wide_t inverse, logic far);
    /* verilator no_inline_task */
    wide_t world;
    wide_t distance;
    world = wide::add(wide::from_fp32_exact(node_origin), wide::scale(wide::from_integer(plane), int'(exponent) - 127));
    distance = wide::sub(world, wide::from_fp32_exact(ray_origin));
    if (inverse.inf) begin
      if (wide::is_zero(distance)) begin
        return wide::infinity(!far);
      end
      return wide::infinity(distance.neg ^ inverse.neg);
    end
    return wide::mul(wide::round_mag(distance, 96, MAG_NEAREST), inverse);
  endfunction

  function automatic wide_t widen(wide_t value, logic upward);
    /* verilator no_inline_task */
    wide_t slack;
    if (value.inf) begin
      return value;
    end
    slack = wide::absolute(value);
    slack.exp = slack.exp - 20;
    slack = wide::add(slack, wide::power(-100, 1'b0));
    return upward ? wide::add(value, slack) : wide::sub(value, slack);
  endfunction

  // Bit c set when child c is hit by the real-number test with margin
  function automatic logic [7:0] child_hits_with_margin(logic [1023:0] node, logic [95:0] origin,
                                                        logic [95:0] inverse, logic [31:0] tmax);
    /* verilator no_inline_task */
    logic [7:0] hits;
    wide_t inverse_value;
    wide_t time_low;
    wide_t time_high;
    wide_t entry;
    wide_t exit;
    hits = '0;
    if (fp32_is_nan(tmax)) begin
      return hits;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (fp32_is_nan(origin[32*axis +: 32]) || fp32_is_inf(origin[32*axis +: 32]) ||
          fp32_is_nan(node[32*axis +: 32]) || fp32_is_inf(node[32*axis +: 32]) ||
          fp32_is_nan(inverse[32*axis +: 32])) begin
        return hits;
      end
    end
    for (int child = 0; child < 8; child++) begin
      entry = wide::zero();
      exit = wide::from_fp32_exact(tmax);
      for (int axis = 0; axis < 3; axis++) begin
        inverse_value = wide::from_fp32(inverse[32*axis +: 32]);
        time_low = real_plane_time(node[32*axis +: 32], node[96 + 8*axis +: 8], box_plane(node, child, axis, 1'b0),
                                   origin[32*axis +: 32], inverse_value, inverse[32*axis + 31]);
        time_high = real_plane_time(node[32*axis +: 32], node[96 + 8*axis +: 8], box_plane(node, child, axis, 1'b1),
                                    origin[32*axis +: 32], inverse_value, !inverse[32*axis + 31]);
        if (inverse[32*axis + 31]) begin
          if (wide::compare(time_high, entry) > 0) entry = time_high;
          if (wide::compare(time_low, exit) < 0) exit = time_low;
        end else begin
          if (wide::compare(time_low, entry) > 0) entry = time_low;
          if (wide::compare(time_high, exit) < 0) exit = time_high;
        end
      end
      hits[child] = wide::compare(widen(entry, 1'b1), widen(exit, 1'b0)) < 0;
    end
    return hits;
  endfunction

  // Frame compaction

  function automatic logic [2:0] octant(logic [95:0] inverse);
    return {inverse[95], inverse[63], inverse[31]};
  endfunction

  // {4'b0, ordered slots, hit count, child base}
  function automatic logic [63:0] compact_frame(logic [1023:0] node, logic [7:0] hits, logic [2:0] ray_octant);
    /* verilator no_inline_task */
    logic [23:0] order;
    logic [23:0] slots;
    logic [3:0] count;
    logic [2:0] child;
    order = node[704 + 24*int'(ray_octant) +: 24];
    slots = '0;
    count = '0;
    for (int position = 0; position < 8; position++) begin
      child = order[3*position +: 3];
      if (hits[child]) begin
        slots[3*count +: 3] = child;
        count = count + 1;
      end
    end
    return {4'b0, slots, count, node[151:120]};
  endfunction

  // Traversal

  typedef enum logic [1:0] {
    WALK_RESUME,
    WALK_WAIT_TMAX,
    WALK_DONE
  } walk_phase_t;

  typedef enum int {
    EVENT_LEAF,
    EVENT_DONE,
    EVENT_FAULT
  } walk_event_t;

  // Remaining children of a frame, next one in the low bits
  typedef struct packed {
    logic [31:0] base;
    logic [2:0] count;
    logic [20:0] children;
    logic [6:0] leaves;
  } stack_entry_t;

  typedef struct packed {
    logic [255:0] ray;
    logic [31:0] tmax;
    walk_phase_t phase;
    logic [2:0] depth;
    stack_entry_t [STACK_FRAMES-1:0] stack;
    logic [31:0] visits;
    logic [31:0] leaves;
    logic [1:0] status;
  } walker_t;

  // Node memory by node index, filled by the testbench
  logic [1023:0] node_memory [int unsigned];

  function automatic walker_t walk_start(logic [255:0] dispatch);
    /* verilator no_inline_task */
    walker_t walker;
    walker = '0;
    walker.ray = dispatch;
    walker.tmax = dispatch[223:192];
    walker.phase = WALK_RESUME;
    walker.depth = 3'd1;
    walker.stack[0].base = {9'b0, dispatch[246:224]};
    walker.stack[0].count = 3'd1;
    return walker;
  endfunction

  // Runs the ray to its next leaf or to its end; value is the leaf index or the done status
  function automatic void walk_next(inout walker_t walker, output walk_event_t kind, output logic [31:0] value);
    logic [31:0] index;
    logic is_leaf;
    logic have_child;
    logic [1023:0] node;
    logic [7:0] hits;
    logic [63:0] frame;
    logic [3:0] count;
    stack_entry_t pushed;
    kind = EVENT_FAULT;
    value = '0;
    if (walker.phase != WALK_RESUME) begin
      return;
    end
    for (int guard = 0; guard < VISIT_LIMIT; guard++) begin

      // Pop the next child
      if (walker.depth == 0) begin
        walker.phase = WALK_DONE;
        walker.status = 2'd0;
        kind = EVENT_DONE;
        value = 32'd0;
        return;
      end
      index = walker.stack[walker.depth - 1].base + 32'(walker.stack[walker.depth - 1].children[2:0]);
      is_leaf = walker.stack[walker.depth - 1].leaves[0];
      walker.stack[walker.depth - 1].children = walker.stack[walker.depth - 1].children >> 3;
      walker.stack[walker.depth - 1].leaves = walker.stack[walker.depth - 1].leaves >> 1;
      walker.stack[walker.depth - 1].count = walker.stack[walker.depth - 1].count - 1;
      if (walker.stack[walker.depth - 1].count == 0) begin
        walker.stack[walker.depth - 1] = '0;
        walker.depth = walker.depth - 1;
      end

      // Descend while a frame has a hit
      have_child = 1'b1;
      while (have_child) begin
        if (is_leaf) begin
          walker.phase = WALK_WAIT_TMAX;
          walker.leaves = walker.leaves + 1;
          kind = EVENT_LEAF;
          value = index;
          return;
        end
        if (!node_memory.exists(int'(index[22:0]))) begin
          kind = EVENT_FAULT;
          value = index;
          return;
        end
        node = node_memory[int'(index[22:0])];
        hits = child_hits(node, walker.ray[95:0], walker.ray[191:96], walker.tmax);
        frame = compact_frame(node, hits, octant(walker.ray[191:96]));
        walker.visits = walker.visits + 1;
        count = frame[35:32];
        if (walker.depth == 3'(STACK_FRAMES) && count > 1) begin
          walker.phase = WALK_DONE;
          walker.status = 2'd1;
          kind = EVENT_DONE;
          value = 32'd1;
          return;
        end
        if (count == 0) begin
          have_child = 1'b0;
        end else begin
          index = frame[31:0] + 32'(frame[38:36]);
          is_leaf = node[152 + int'(frame[38:36])];
          if (count > 1) begin
            pushed = '0;
            pushed.base = frame[31:0];
            pushed.count = 3'(count - 1);
            pushed.children = frame[59:39];
            for (int slot = 1; slot < 8; slot++) begin
              pushed.leaves[slot - 1] = (slot < count) && node[152 + int'(frame[36 + 3*slot +: 3])];
            end
            walker.stack[walker.depth] = pushed;
            walker.depth = walker.depth + 1;
          end
        end
      end
    end
  endfunction

  // A t_max update for a ray waiting on its leaf
  function automatic void walk_answer(inout walker_t walker, logic [31:0] tmax, logic end_flag);
    /* verilator no_inline_task */
    if (walker.phase != WALK_WAIT_TMAX) begin
      return;
    end
    if (end_flag) begin
      walker.phase = WALK_DONE;
      walker.status = 2'd2;
    end else begin
      walker.tmax = tmax;
      walker.phase = WALK_RESUME;
    end
  endfunction

endpackage
