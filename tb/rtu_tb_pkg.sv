// Testbench helpers: ray and node construction, the intersection unit's answer rule
package rtu_tb_pkg;

  localparam int SLOTS = 512;
  localparam logic [31:0] FP_ONE = 32'h3f800000;
  localparam logic [31:0] FP_INF = 32'h7f800000;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Nearest FP32 value of a real, through its double encoding
  function automatic logic [31:0] fp32_of(real value);
    /* verilator no_inline_task */
    logic [63:0] bits;
    logic [10:0] exponent;
    logic [52:0] significand;
    logic [23:0] kept;
    logic [28:0] rest;
    int biased;
    bits = $realtobits(value);
    exponent = bits[62:52];
    if (exponent == 0) begin
      return {bits[63], 31'b0};
    end
    if (exponent == 11'h7ff) begin
      return {bits[63], 8'hff, (bits[51:0] != 0) ? 23'h400000 : 23'h0};
    end
    significand = {1'b1, bits[51:0]};
    kept = significand[52:29];
    rest = significand[28:0];
    biased = int'(exponent) - 1023 + 127;
    if (rest > 29'h10000000 || (rest == 29'h10000000 && kept[0])) begin
      kept = kept + 1;
      if (kept == 24'h0) begin
        kept = 24'h800000;
        biased = biased + 1;
      end
    end
    if (biased >= 255) begin
      return {bits[63], 8'hff, 23'h0};
    end
    if (biased <= 0) begin
      return {bits[63], 31'b0};
    end
    return {bits[63], 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [255:0] dispatch_word(logic [95:0] origin, logic [95:0] inverse, logic [31:0] tmax,
                                                 logic [22:0] root, logic [8:0] slot);
    return {slot, root, tmax, inverse, origin};
  endfunction

  // Answer of the intersection unit for one leaf: {end flag, new t_max}. It depends only on
  // the ray's tag, the leaf and the ray's first t_max, so rays that share a tag share a path.
  function automatic logic [32:0] leaf_answer(logic [31:0] tag, logic [31:0] leaf, logic [31:0] first_tmax,
                                              int end_per_256);
    /* verilator no_inline_task */
    logic [31:0] hash;
    logic [31:0] tmax;
    logic [31:0] step;
    hash = mix32(tag ^ mix32(leaf + 32'h9e3779b9));
    tmax = first_tmax;
    step = {14'b0, hash[31:14]};
    if (!first_tmax[31] && first_tmax[30:23] != 8'h00 && first_tmax <= FP_INF) begin
      if (hash[0] && first_tmax < 32'h7f000000) begin
        tmax = first_tmax + step;
      end else if (first_tmax > step + 32'h00800000) begin
        tmax = first_tmax - step;
      end
    end
    return {int'(hash[11:4]) < end_per_256, tmax};
  endfunction

  // Directed nodes: scale 1 at origin 0, so a child box of 0..255 holds every ray that starts
  // inside the node, and the hit count equals the number of children present
  function automatic logic [1023:0] box_node(logic [31:0] child_base, logic [7:0] present, logic [7:0] leaves);
    /* verilator no_inline_task */
    logic [1023:0] node;
    int base;
    node = '0;
    node[103:96] = 8'd127;
    node[111:104] = 8'd127;
    node[119:112] = 8'd127;
    node[151:120] = child_base;
    node[159:152] = leaves & present;
    for (int child = 0; child < 8; child++) begin
      base = (child < 4) ? 192 + 48 * child : 512 + 48 * (child - 4);
      if (present[child]) begin
        node[base +: 24] = 24'h000000;
        node[base + 24 +: 24] = 24'hffffff;
      end else begin
        node[base +: 24] = 24'hffffff;
        node[base + 24 +: 24] = 24'h000000;
      end
    end
    for (int octant = 0; octant < 8; octant++) begin
      for (int position = 0; position < 8; position++) begin
        node[704 + 24 * octant + 3 * position +: 3] = 3'(position ^ octant);
      end
    end
    return node;
  endfunction

  // A ray inside the directed nodes' box, direction chosen by the seed
  function automatic logic [255:0] box_ray(logic [31:0] seed, logic [22:0] root, logic [8:0] slot);
    /* verilator no_inline_task */
    logic [95:0] origin;
    logic [95:0] inverse;
    logic [31:0] hash;
    for (int axis = 0; axis < 3; axis++) begin
      hash = mix32(seed * 3 + axis);
      origin[32 * axis +: 32] = fp32_of(20.0 + real'(hash[7:0]) * 0.8);
      inverse[32 * axis +: 32] = fp32_of((hash[8] ? -1.0 : 1.0) / (0.05 + real'(hash[19:12]) / 256.0));
    end
    return dispatch_word(origin, inverse, FP_INF, root, slot);
  endfunction

  // Floating-point tie cases: a random node, a ray placed against one child's slab in every
  // exponent range, then t_max, an origin or an inverse direction moved to the neighbouring
  // values where that child's hit flips. The cases come from their own random source, so the
  // simulator's seeding leaves them unchanged. The tile testbench draws all of its stimulus
  // from the same source, and its cases then depend on the order of its other draws.
  localparam logic [31:0] FP_LARGEST = 32'h7f7fffff;

  logic [63:0] random_state;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hd1b54a32d192ed03);
    void'(random64());
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int part = 0; part < 8; part++) begin
      value[64 * part +: 64] = random64();
    end
    return value;
  endfunction

  function automatic real power2(int exponent);
    return $bitstoreal({1'b0, 11'(exponent + 1023), 52'd0});
  endfunction

  function automatic real fp32_real(logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 0.0;
    end
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0});
  endfunction

  // Truncating conversion, for the placements
  function automatic logic [31:0] real_fp32(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 11'd0 || exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hff, 23'd0};
    end
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  // Ordered key of an FP32 pattern, so that neighbours differ by one
  function automatic longint order_key(logic [31:0] value);
    return value[31] ? -longint'(value[30:0]) : longint'(value[30:0]);
  endfunction

  function automatic logic [31:0] from_key(longint key);
    if (key > longint'(FP_LARGEST)) begin
      key = longint'(FP_LARGEST);
    end
    if (key < -longint'(FP_LARGEST)) begin
      key = -longint'(FP_LARGEST);
    end
    return (key < 0) ? {1'b1, 31'(-key)} : {1'b0, 31'(key)};
  endfunction

  function automatic logic [31:0] nudge(logic [31:0] value, int ulps);
    if (value[30:23] == 8'hff) begin
      return value;
    end
    return from_key(order_key(value) + longint'(ulps));
  endfunction

  function automatic logic [31:0] random_nan();
    case (below(5))
      0: return 32'h7f800001;
      1: return 32'h7fc00000;
      2: return 32'hffffffff;
      3: return {1'(random64()), 8'hff, 23'h400000 | 23'(random64())};
      default: return {1'(random64()), 8'hff, 7'd0, 16'(random64()) | 16'd1};
    endcase
  endfunction

  // Node exponent bytes, the ends of the range often
  function automatic int pick_scale();
    case (below(8))
      0: return chance(50) ? 0 : 255;
      1: return between(126, 128);
      2: return chance(50) ? 1 : 254;
      default: return below(256);
    endcase
  endfunction

  // Significand shapes that reach the rounding and carry corners
  function automatic logic [23:0] pick_significand();
    logic [23:0] value;
    value = {1'b1, 23'(random64())};
    case (below(11))
      9: value = {8'h80 | (8'd1 << below(7)), 16'h0000};
      10: value = {8'h80 | (8'd1 << below(7)), 16'hffff};
      0: value = 24'h800000;
      1: value = 24'hffffff;
      2: value = 24'h800001;
      3: value = 24'hfffffe;
      4: value = {value[23:16], 16'hffff};
      5: value = {value[23:16], 16'h0000};
      6: value = value & ~((24'd1 << between(1, 20)) - 24'd1);
      7: value = value | ((24'd1 << between(1, 16)) - 24'd1);
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] pick_inverse(logic negative);
    logic [7:0] exponent;
    logic [22:0] fraction;
    fraction = 23'(random64());
    case (below(12))
      0: exponent = 8'd0;
      1: exponent = 8'hff;
      2: exponent = 8'(between(1, 20));
      3: exponent = 8'(between(234, 254));
      default: exponent = 8'(between(100, 154));
    endcase
    case (below(10))
      0: fraction = 23'd0;
      1: fraction = 23'h7fffff;
      2: fraction = {7'h7f, 16'(random64()) | 16'd1};
      3: fraction = {fraction[22:16], 16'd0};
      default: ;
    endcase
    if (exponent == 8'hff) begin
      fraction = 23'd0;
    end
    if (exponent == 8'd0 && chance(50)) begin
      fraction = 23'd0;
    end
    return {negative, exponent, fraction};
  endfunction

  function automatic logic [31:0] pick_t_max();
    case (below(20))
      0, 1, 2: return FP_INF;
      3: return 32'h00000000;
      4: return 32'h80000000;
      5: return {1'b1, 8'(between(1, 254)), 23'(random64())};
      6: return {1'b0, 8'd0, 23'(random64())};
      7: return {1'b1, 8'd0, 23'(random64()) | 23'd1};
      8: return FP_LARGEST;
      default: return {1'b0, 8'(between(60, 200)), 23'(random64())};
    endcase
  endfunction

  function automatic logic [7:0] case_hits(logic [1023:0] node, logic [255:0] ray);
    return rtu_model_pkg::child_hits(node, ray[95:0], ray[191:96], ray[223:192]);
  endfunction

  function automatic logic [255:0] with_field(logic [255:0] ray, int field, logic [31:0] value);
    ray[32 * field +: 32] = value;
    return ray;
  endfunction

  // Moves one 32-bit field of the ray to a pair of neighbours where the child's hit changes
  function automatic logic [255:0] tie_field(logic [1023:0] node, logic [255:0] ray, int field, int child, int span,
                                             int direction, output bit found);
    longint low;
    longint high;
    longint middle;
    bit low_hit;
    bit high_hit;
    found = 1'b0;
    low = order_key(ray[32 * field +: 32]) - ((direction <= 0) ? (longint'(1) << span) : 0);
    high = order_key(ray[32 * field +: 32]) + ((direction >= 0) ? (longint'(1) << span) : 0);
    low = order_key(from_key(low));
    high = order_key(from_key(high));
    low_hit = case_hits(node, with_field(ray, field, from_key(low)))[child];
    high_hit = case_hits(node, with_field(ray, field, from_key(high)))[child];
    if (low_hit == high_hit) begin
      return ray;
    end
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      if (case_hits(node, with_field(ray, field, from_key(middle)))[child] == low_hit) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    found = 1'b1;
    return with_field(ray, field, from_key(chance(50) ? low : high));
  endfunction

  // t_max on the 8-bit grid: the lowest value that hits the child, or the one below it
  function automatic void tie_t_max(logic [1023:0] node, inout logic [255:0] ray, input int child,
                                    output logic [31:0] other);
    int low;
    int high;
    int middle;
    logic [31:0] hit_value;
    logic [31:0] miss_value;
    other = pick_t_max();
    if (!case_hits(node, with_field(ray, 6, FP_INF))[child]) begin
      return;
    end
    if (case_hits(node, with_field(ray, 6, 32'd0))[child]) begin
      hit_value = chance(50) ? 32'd0 : 32'h80000000;
      miss_value = {1'b1, 8'(between(0, 254)), 23'(random64()) | 23'd1};
    end else begin
      low = 0;
      high = 32'h7f80;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if (case_hits(node, with_field(ray, 6, {1'b0, 15'(middle), 16'd0}))[child]) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      hit_value = (high == 32'h7f80) ? FP_INF : {1'b0, 15'(high), 16'(random64())};
      miss_value = {1'b0, 15'(low), 16'(random64())};
    end
    if (chance(50)) begin
      ray[223:192] = hit_value;
      other = miss_value;
    end else begin
      ray[223:192] = miss_value;
      other = hit_value;
    end
  endfunction

  // Case statistics
  int cases_made = 0;
  int cases_tied = 0;
  int cases_nan = 0;
  int cases_overflow = 0;
  int cases_tiny = 0;

  // One ray and the node made for it; other is a t_max on the far side of a t_max tie
  function automatic void make_case(bit range_focus, output logic [255:0] ray, output logic [1023:0] node,
                                    output logic [31:0] other);
    int target;
    int scale [3];
    int mode;
    logic [7:0] low_plane;
    logic [7:0] high_plane;
    real position;
    real offset_value;
    logic [31:0] offset;
    logic [31:0] origin;
    logic [31:0] node_origin;
    logic [23:0] significand;
    int biased;
    int shift;
    bit found;
    bit negative;
    logic [23:0] order;
    int pick;
    int swap_with;
    int tie_kind;
    int focus;
    bit exact_low;
    logic [2:0] slots [8];

    node = {random512(), random512()};
    target = below(8);

    // Boxes: ordinary, full, flat and empty ones
    for (int child = 0; child < 8; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        low_plane = 8'(random64());
        high_plane = 8'(random64());
        if (low_plane > high_plane && !chance(8)) begin
          {low_plane, high_plane} = {high_plane, low_plane};
        end
        case (below(12))
          0: {low_plane, high_plane} = {8'd0, 8'd255};
          1: high_plane = low_plane;
          2: low_plane = 8'd0;
          3: high_plane = 8'd255;
          default: ;
        endcase
        node[rtu_model_pkg::box_base(child) + 8 * axis +: 8] = low_plane;
        node[rtu_model_pkg::box_base(child) + 24 + 8 * axis +: 8] = high_plane;
      end
    end

    // Child orders, a permutation per octant
    for (int octant = 0; octant < 8; octant++) begin
      for (int position_index = 0; position_index < 8; position_index++) begin
        slots[position_index] = 3'(position_index);
      end
      for (int position_index = 7; position_index > 0; position_index--) begin
        swap_with = below(position_index + 1);
        {slots[position_index], slots[swap_with]} = {slots[swap_with], slots[position_index]};
      end
      for (int position_index = 0; position_index < 8; position_index++) begin
        order[3 * position_index +: 3] = slots[position_index];
      end
      node[704 + 24 * octant +: 24] = order;
    end

    // Origin per axis, placed against the target child's slab
    focus = below(3);
    for (int axis = 0; axis < 3; axis++) begin
      low_plane = node[rtu_model_pkg::box_base(target) + 8 * axis +: 8];
      high_plane = node[rtu_model_pkg::box_base(target) + 24 + 8 * axis +: 8];
      scale[axis] = pick_scale();
      node_origin = 32'd0;
      mode = below(20);
      if (range_focus) begin
        // One axis in the far ranges; the others inside their slabs, so that it decides the entry
        if (axis != focus) begin
          mode = below(6);
        end else begin
          case (below(10))
            0, 1: mode = 17;
            2: mode = 18;
            3, 4: mode = 6;
            default: mode = 12;
          endcase
        end
      end
      if (mode < 6) begin
        position = real'(low_plane) + (real'(high_plane) - real'(low_plane)) * real'(below(1001)) / 1000.0;
        offset = nudge(real_fp32(position * power2(scale[axis] - 127)), chance(30) ? between(-2, 2) : 0);
      end else if (mode < 10) begin
        position = chance(50) ? real'(low_plane) : real'(high_plane);
        if (chance(20)) begin
          position = position + real'(between(-64, 64)) / 128.0;
        end
        offset = nudge(real_fp32(position * power2(scale[axis] - 127)), between(-3, 3));
      end else if (mode < 12) begin
        position = real'(between(-1000000, 1000000)) * power2(between(-20, 10));
        offset = real_fp32(position * power2(scale[axis] - 127));
      end else if (mode < 17) begin
        // Offsets whose scaled exponent lands in every window range, exponent bytes at the ends
        shift = (below(3) == 0) ? between(-30, 40) : between(12, 33);
        exact_low = range_focus && chance(30);
        if (exact_low) begin
          shift = 23;
        end
        case (below(6))
          0: biased = between(240, 254);
          1: biased = between(1, 40);
          2: biased = between(150, 200);
          default: biased = scale[axis] + shift;
        endcase
        if (biased < 1 || biased > 254) begin
          biased = between(1, 254);
        end
        scale[axis] = biased - shift;
        if (scale[axis] < 0 || scale[axis] > 255) begin
          scale[axis] = pick_scale();
        end
        significand = pick_significand();
        if (exact_low) begin
          // An integer offset whose low byte is the plane, so that q - X is exact in its low byte
          significand = {1'b1, 15'(random64()), chance(50) ? low_plane : high_plane};
        end else if (range_focus && chance(60)) begin
          significand = {(below(2) == 0) ? 8'h80 | (8'd1 << below(7)) : 8'h80 | 8'(random64()),
                         chance(50) ? 16'h0000 : 16'hffff};
        end
        offset = nudge({1'(below(2)), 8'(biased), significand[22:0]},
                       (range_focus && chance(70)) ? 2 * below(2) - 1 : between(-2, 2));
      end else if (mode < 18) begin
        // Offsets around the widening threshold of 2^-100
        cases_tiny++;
        significand = pick_significand();
        offset = nudge({1'(below(2)), 8'(between(22, 32)), significand[22:0]}, between(-2, 2));
        if (chance(10)) begin
          offset = {1'(below(2)), 8'd0, 23'(random64())};
        end
        scale[axis] = between(0, 60);
      end else begin
        // Translation that overflows, or nearly so
        cases_overflow++;
        negative = 1'(below(2));
        offset = {negative, 8'(between(252, 254)), 23'(random64())};
        node_origin = {~negative, 8'(between(252, 254)), 23'(random64())};
        scale[axis] = between(240, 255);
      end

      // Node origin: zero, comparable, or unrelated
      if (mode < 18) begin
        pick = below(20);
        if (pick < 10) begin
          node_origin = chance(80) ? 32'h00000000 : 32'h80000000;
        end else if (pick < 16) begin
          offset_value = fp32_real(offset);
          node_origin = real_fp32(offset_value * real'(between(-400, 400)) / 100.0);
        end else if (pick < 18) begin
          node_origin = {1'(below(2)), 8'(between(1, 254)), 23'(random64())};
        end else begin
          node_origin = {1'(below(2)), 8'd0, 23'(random64())};
        end
      end
      if (node_origin[30:23] == 8'd0 || mode >= 18) begin
        origin = offset;
      end else begin
        origin = real_fp32(fp32_real(offset) + fp32_real(node_origin));
      end
      if (origin[30:23] == 8'hff && mode < 18) begin
        origin = offset;
        node_origin = 32'd0;
      end

      // Direction toward the box when outside it
      position = fp32_real(offset) * power2(127 - scale[axis]);
      if (offset[30:23] == 8'd0) begin
        position = 0.0;
      end
      if (position < real'(low_plane)) begin
        negative = 1'b0;
      end else if (position > real'(high_plane)) begin
        negative = 1'b1;
      end else begin
        negative = 1'(below(2));
      end
      if (chance(8)) begin
        negative = ~negative;
      end

      node[32 * axis +: 32] = node_origin;
      node[96 + 8 * axis +: 8] = 8'(scale[axis]);
      ray[32 * axis +: 32] = origin;
      ray[96 + 32 * axis +: 32] = pick_inverse(negative);

      // Scaled inverses that let the far axis decide the entry: about one over its offset there, larger elsewhere
      if (range_focus && chance(80)) begin
        if (axis == focus && position != 0.0) begin
          offset_value = (position < 0.0) ? -position : position;
          offset_value = power2(between(-2, 2)) / offset_value;
        end else begin
          offset_value = power2(between(0, 4));
        end
        ray[96 + 32 * axis +: 32] = real_fp32(offset_value * power2(127 - scale[axis]));
        ray[96 + 32 * axis + 31] = negative;
      end
    end
    ray[223:192] = pick_t_max();
    ray[255:224] = 32'(random64());

    // Ties: t_max on the grid, or an origin or inverse nudged to where the hit flips
    other = pick_t_max();
    tie_kind = below(20);
    if (range_focus) begin
      case (below(20))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: tie_kind = 0;
        10, 11, 12: tie_kind = 15;
        default: tie_kind = 20;
      endcase
    end
    if (tie_kind < 9) begin
      tie_t_max(node, ray, target, other);
      cases_tied++;
    end else if (tie_kind < 15) begin
      pick = below(3);
      for (int attempt = 0; attempt < 3; attempt++) begin
        ray = tie_field(node, ray, pick, target, between(2, 24), 0, found);
        if (found) begin
          cases_tied++;
          break;
        end
      end
    end else if (tie_kind == 20) begin
      // Another axis's origin moved against its direction, so that its entry grows onto the exit the far axis sets
      pick = (focus + 1 + below(2)) % 3;
      if (chance(70)) begin
        ray[223:192] = FP_INF;
      end
      for (int attempt = 0; attempt < 3; attempt++) begin
        ray = tie_field(node, ray, pick, target, between(8, 28), ray[96 + 32 * pick + 31] ? 1 : -1, found);
        if (found) begin
          cases_tied++;
          break;
        end
      end
    end else if (tie_kind < 17) begin
      pick = range_focus ? 3 + focus : 3 + below(3);
      ray = tie_field(node, ray, pick, target, between(2, 22), 0, found);
      if (found) begin
        cases_tied++;
      end
    end

    // NaN or infinity in one field
    if (chance(7)) begin
      cases_nan++;
      pick = below(10);
      if (pick < 7) begin
        ray[32 * pick +: 32] = random_nan();
      end else begin
        node[32 * (pick - 7) +: 32] = random_nan();
      end
    end else if (chance(3)) begin
      pick = below(6);
      if (pick < 3) begin
        ray[32 * pick +: 32] = {1'(below(2)), FP_INF[30:0]};
      end else begin
        node[32 * (pick - 3) +: 32] = {1'(below(2)), FP_INF[30:0]};
      end
    end
    cases_made++;
  endfunction

  // A far axis sets the exit, a second axis the entry, whose origin is moved to where the two
  // meet; a third axis has an infinite inverse and imposes nothing. The pair of rays is the two
  // neighbours of that flip. The box stands in four children, one for each tester. The far
  // axis is one of four kinds, by the case number:
  //   0 to 20    the translation overflows, and the exit comes from the largest FP32 value
  //   21 to 65   translated offsets with exponent bytes 240 to 254
  //   66 to 77   an interval end that is an integer, so that the exit distance is exact
  //   78 and up  offsets in the large range (2^16 and up in node units), where the exit comes
  //              from the low-byte, tail and neighbour terms: first every top byte, tail,
  //              ulp step, sign and axis in turn, then random ones
  // All but the random ones take every axis in turn. nan_ray is the hit ray with a NaN inverse
  // on its free axis, so it must miss.
  function automatic void large_case(int number, output logic [255:0] hit_ray, output logic [255:0] miss_ray,
                                     output logic [255:0] nan_ray, output logic [1023:0] node, output bit found);
    int far_axis;
    int entry_axis;
    int free_axis;
    int target;
    int child;
    int scale;
    int range_exponent;
    int pattern;
    logic [7:0] low_plane [3];
    logic [7:0] high_plane [3];
    logic [7:0] top_bytes [6];
    logic [23:0] significand;
    logic [7:0] plane_byte;
    logic negative;
    real magnitude;
    real far_time;
    real inverse_value;
    real position;
    logic [31:0] offset;
    logic [255:0] ray;
    logic [255:0] partner;
    bit hit;

    top_bytes = '{8'h80, 8'h81, 8'h88, 8'ha5, 8'hfe, 8'hff};
    far_axis = below(3);
    if (number < 21) begin
      far_axis = number / 7;
    end else if (number < 66) begin
      far_axis = (number - 21) / 15;
    end else if (number < 78) begin
      far_axis = (number - 66) % 3;
    end else if (number < 78 + 216) begin
      far_axis = (number - 78) % 3;
    end
    entry_axis = (far_axis + 1 + below(2)) % 3;
    free_axis = 3 - far_axis - entry_axis;
    target = below(4);
    node = '0;
    for (int child = 0; child < 8; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        node[rtu_model_pkg::box_base(child) + 8 * axis +: 8] = 8'hff;
        node[rtu_model_pkg::box_base(child) + 24 + 8 * axis +: 8] = 8'h00;
      end
    end
    for (int octant = 0; octant < 8; octant++) begin
      node[704 + 24 * octant +: 24] = 24'o76543210;
    end
    for (int axis = 0; axis < 3; axis++) begin
      low_plane[axis] = 8'(between(1, 200));
      high_plane[axis] = low_plane[axis] + 8'(between(1, 55));
      node[96 + 8 * axis +: 8] = 8'd127;
    end
    hit_ray = '0;
    negative = 1'b1;

    if (number < 21) begin
      // Origins of opposite signs near 2^127, exponent byte 255 - j: the low end, the largest
      // FP32 value, is 2^-24 below 2^j in node units, and the high plane is 2^j
      scale = 255 - number % 7;
      low_plane[far_axis] = 8'(between(1, (1 << (number % 7))));
      high_plane[far_axis] = 8'(1 << (number % 7));
      hit_ray[32 * far_axis +: 32] = {1'b0, 8'hfe, 23'(random64()) | 23'h400000};
      node[32 * far_axis +: 32] = {1'b1, 8'hfe, 23'(random64()) | 23'h400000};
      inverse_value = power2(24 - number % 7 + between(-2, 2));
      far_time = power2(-24 + number % 7) * inverse_value;
    end else if (number < 66) begin
      // Exponent bytes at the top of the range, in node units 16 to 32 below the slab
      scale = 240 + (number - 21) % 15 - 4;
      low_plane[far_axis] = 8'(between(33, 40));
      high_plane[far_axis] = low_plane[far_axis] + 8'(between(1, 55));
      hit_ray[32 * far_axis +: 32] = {1'b0, 8'(240 + (number - 21) % 15), 23'(random64())};
      magnitude = fp32_real({1'b0, 8'd131, hit_ray[32 * far_axis +: 23]});
      // The inverse stays above 2^-126 even at exponent byte 254
      inverse_value = power2(between(-2, 0));
      far_time = (real'(high_plane[far_axis]) - magnitude) * inverse_value;
    end else begin
      negative = 1'(below(2));
      plane_byte = negative ? high_plane[far_axis] : low_plane[far_axis];
      range_exponent = between(16, 38);
      significand = pick_significand();
      pattern = (number - 78) / 3;
      if (number < 78) begin
        // Interval end one ulp from the offset, plus or minus the plane a multiple of 256
        negative = 1'((number - 66) / 3 % 2);
        plane_byte = negative ? high_plane[far_axis] : low_plane[far_axis];
        if (number < 72) begin
          range_exponent = 15;
          significand = {1'b1, 7'(random64()), negative ? 8'(-plane_byte - 8'd1) : 8'(plane_byte - 8'd1), 8'hff};
        end else begin
          range_exponent = 23;
          significand = {1'b1, 15'(random64()), negative ? 8'(-plane_byte - 8'd1) : 8'(plane_byte - 8'd1)};
        end
      end else if (pattern < 72) begin
        significand = {top_bytes[pattern % 6], (pattern / 6 % 2 == 0) ? 16'h0000 : 16'hffff};
        negative = 1'(pattern / 36);
      end
      scale = between(100, 160);
      if (range_exponent + scale > 254) begin
        scale = 254 - range_exponent;
      end
      offset = {negative, 8'(range_exponent + scale), significand[22:0]};
      if (number >= 78) begin
        offset = nudge(offset, (pattern < 72) ? pattern / 12 % 3 - 1 : between(-1, 1));
      end
      hit_ray[32 * far_axis +: 32] = offset;
      magnitude = fp32_real({1'b0, 8'(range_exponent + 127), offset[22:0]});
      inverse_value = power2(between(-2, 2)) / magnitude;
      far_time = (magnitude + real'(negative ? high_plane[far_axis] : -low_plane[far_axis])) * inverse_value;
    end
    node[96 + 8 * far_axis +: 8] = 8'(scale);
    hit_ray[96 + 32 * far_axis +: 32] = real_fp32(inverse_value * power2(127 - scale));
    hit_ray[96 + 32 * far_axis + 31] = ~negative;
    for (int tester = 0; tester < 4; tester++) begin
      child = tester + 4 * below(2);
      if (tester == target) begin
        target = child;
      end
      for (int axis = 0; axis < 3; axis++) begin
        node[rtu_model_pkg::box_base(child) + 8 * axis +: 8] = low_plane[axis];
        node[rtu_model_pkg::box_base(child) + 24 + 8 * axis +: 8] = high_plane[axis];
      end
    end

    // Entry axis: origin below its slab by the far axis's exit time
    inverse_value = power2(between(0, 4));
    hit_ray[96 + 32 * entry_axis +: 32] = real_fp32(inverse_value);
    position = real'(low_plane[entry_axis]) - far_time / inverse_value;
    hit_ray[32 * entry_axis +: 32] = fp32_of(position);

    // Free axis: inside its slab, infinite inverse
    hit_ray[32 * free_axis +: 32] = fp32_of(real'(low_plane[free_axis]) + 0.5);
    hit_ray[96 + 32 * free_axis +: 32] = FP_INF;
    hit_ray[223:192] = FP_INF;

    for (int span = 20; span >= 6; span -= 7) begin
      ray = tie_field(node, hit_ray, entry_axis, target, span, 0, found);
      if (found) begin
        break;
      end
    end
    hit = case_hits(node, ray)[target];
    partner = with_field(ray, entry_axis, nudge(ray[32 * entry_axis +: 32], 1));
    if (case_hits(node, partner)[target] == hit) begin
      partner = with_field(ray, entry_axis, nudge(ray[32 * entry_axis +: 32], -1));
    end
    found = found && case_hits(node, partner)[target] != hit;
    hit_ray = hit ? ray : partner;
    miss_ray = hit ? partner : ray;
    nan_ray = with_field(hit_ray, 3 + free_axis, random_nan());
  endfunction

endpackage
