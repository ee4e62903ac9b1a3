// Tile testbench: drives the tile's pins as the top does and checks every frame against the reference model
module rtu_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = rtu_pkg::ENTRIES;
  localparam int FRAME_STEPS = rtu_pkg::BEAT_LEAD + rtu_pkg::TILE_LATENCY;
  localparam int PERIOD_STEPS = rtu_pkg::PACKET_PERIOD;
  localparam int ROW_CYCLES = rtu_pkg::ROW_WRITE_CYCLES;
  localparam int TMAX_CYCLES = rtu_pkg::TMAX_WRITE_CYCLES;
  localparam int PLAN = 64;
  localparam logic [31:0] LARGEST = 32'h7F7FFFFF;
  localparam logic [31:0] INFINITY = 32'h7F800000;

  // Pins
  logic         clk;
  logic         rst_n;
  logic         stall;
  logic         pkt_read;
  logic [5:0]   pkt_entry;
  logic         beat_valid;
  logic         beat_second;
  logic [511:0] beat_data;
  logic         rw_valid;
  logic [5:0]   rw_entry;
  logic [1:0]   rw_word;
  logic         rw_tmax;
  logic [63:0]  rw_data;
  logic         frame_valid;
  logic [5:0]   frame_entry;
  logic [63:0]  frame_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .pkt_read(pkt_read),
    .pkt_entry(pkt_entry),
    .beat_valid(beat_valid),
    .beat_second(beat_second),
    .beat_data(beat_data),
    .rw_valid(rw_valid),
    .rw_entry(rw_entry),
    .rw_word(rw_word),
    .rw_tmax(rw_tmax),
    .rw_data(rw_data),
    .frame_valid(frame_valid),
    .frame_entry(frame_entry),
    .frame_data(frame_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          case_limit;
  int          stall_percent;
  int          disable_percent;
  int          update_percent;
  int          issue_percent;
  int          gap_percent;
  int          reset_every;
  bit          range_focus;
  bit          stall_modes;

  // Random source, independent of the simulator's seeding
  logic [63:0] random_state;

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

  // FP32 helpers
  function automatic real power2(int exponent);
    return $bitstoreal({1'b0, 11'(exponent + 1023), 52'd0});
  endfunction

  function automatic real fp32_real(logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 0.0;
    end
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0});
  endfunction

  function automatic logic [31:0] real_fp32(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 11'd0 || exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  // Ordered key of an FP32 pattern, so that neighbours differ by one
  function automatic longint order_key(logic [31:0] value);
    return value[31] ? -longint'(value[30:0]) : longint'(value[30:0]);
  endfunction

  function automatic logic [31:0] from_key(longint key);
    if (key > longint'(LARGEST)) begin
      key = longint'(LARGEST);
    end
    if (key < -longint'(LARGEST)) begin
      key = -longint'(LARGEST);
    end
    return (key < 0) ? {1'b1, 31'(-key)} : {1'b0, 31'(key)};
  endfunction

  function automatic logic [31:0] nudge(logic [31:0] value, int ulps);
    if (value[30:23] == 8'hFF) begin
      return value;
    end
    return from_key(order_key(value) + longint'(ulps));
  endfunction

  function automatic logic [31:0] random_nan();
    case (below(5))
      0: return 32'h7F800001;
      1: return 32'h7FC00000;
      2: return 32'hFFFFFFFF;
      3: return {1'(random64()), 8'hFF, 23'h400000 | 23'(random64())};
      default: return {1'(random64()), 8'hFF, 7'd0, 16'(random64()) | 16'd1};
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
      10: value = {8'h80 | (8'd1 << below(7)), 16'hFFFF};
      0: value = 24'h800000;
      1: value = 24'hFFFFFF;
      2: value = 24'h800001;
      3: value = 24'hFFFFFE;
      4: value = {value[23:16], 16'hFFFF};
      5: value = {value[23:16], 16'h0000};
      6: value = value & ~((24'd1 << between(1, 20)) - 24'd1);
      7: value = value | ((24'd1 << between(1, 16)) - 24'd1);
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] pick_inverse(logic negative);
    logic [7:0]  exponent;
    logic [22:0] fraction;
    fraction = 23'(random64());
    case (below(12))
      0: exponent = 8'd0;
      1: exponent = 8'hFF;
      2: exponent = 8'(between(1, 20));
      3: exponent = 8'(between(234, 254));
      default: exponent = 8'(between(100, 154));
    endcase
    case (below(10))
      0: fraction = 23'd0;
      1: fraction = 23'h7FFFFF;
      2: fraction = {7'h7F, 16'(random64()) | 16'd1};
      3: fraction = {fraction[22:16], 16'd0};
      default: ;
    endcase
    if (exponent == 8'hFF) begin
      fraction = 23'd0;
    end
    if (exponent == 8'd0 && chance(50)) begin
      fraction = 23'd0;
    end
    return {negative, exponent, fraction};
  endfunction

  function automatic logic [31:0] pick_t_max();
    case (below(20))
      0, 1, 2: return INFINITY;
      3: return 32'h00000000;
      4: return 32'h80000000;
      5: return {1'b1, 8'(between(1, 254)), 23'(random64())};
      6: return {1'b0, 8'd0, 23'(random64())};
      7: return {1'b1, 8'd0, 23'(random64()) | 23'd1};
      8: return LARGEST;
      default: return {1'b0, 8'(between(60, 200)), 23'(random64())};
    endcase
  endfunction

  // Model of the ray table and the packets in flight
  logic [255:0]  row [ENTRIES];
  bit            row_valid [ENTRIES];
  longint        row_ready [ENTRIES];
  bit            row_busy [ENTRIES];
  bit            row_prefer [ENTRIES];
  int            row_uses [ENTRIES];
  logic [1023:0] row_node [ENTRIES];
  logic [31:0]   row_other_t_max [ENTRIES];

  longint        plan_step [PLAN];
  logic [5:0]    plan_entry [PLAN];
  bit            plan_enable [PLAN];
  logic [1023:0] plan_node [PLAN];
  logic [63:0]   plan_frame [PLAN];

  // Checker of every ray-node pair, and the tie search
  function automatic logic [7:0] model_hits(logic [1023:0] node, logic [255:0] ray);
    return rtu_model_pkg::child_hits(node, ray[95:0], ray[191:96], ray[223:192]);
  endfunction

  function automatic logic [63:0] model_frame(logic [1023:0] node, logic [255:0] ray);
    return rtu_model_pkg::compact_frame(node, model_hits(node, ray), rtu_model_pkg::octant(ray[191:96]));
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
    bit     low_hit;
    bit     high_hit;
    found = 1'b0;
    low = order_key(ray[32 * field +: 32]) - ((direction <= 0) ? (longint'(1) << span) : 0);
    high = order_key(ray[32 * field +: 32]) + ((direction >= 0) ? (longint'(1) << span) : 0);
    low = order_key(from_key(low));
    high = order_key(from_key(high));
    low_hit = model_hits(node, with_field(ray, field, from_key(low)))[child];
    high_hit = model_hits(node, with_field(ray, field, from_key(high)))[child];
    if (low_hit == high_hit) begin
      return ray;
    end
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      if (model_hits(node, with_field(ray, field, from_key(middle)))[child] == low_hit) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    found = 1'b1;
    return with_field(ray, field, from_key(chance(50) ? low : high));
  endfunction

  // t_max on the 8-bit grid: the lowest value that hits the child, or the one below it
  function automatic void tie_t_max(logic [1023:0] node, inout logic [255:0] ray, int child,
                                    output logic [31:0] other);
    int low;
    int high;
    int middle;
    logic [31:0] hit_value;
    logic [31:0] miss_value;
    other = pick_t_max();
    if (!model_hits(node, with_field(ray, 6, INFINITY))[child]) begin
      return;
    end
    if (model_hits(node, with_field(ray, 6, 32'd0))[child]) begin
      hit_value = chance(50) ? 32'd0 : 32'h80000000;
      miss_value = {1'b1, 8'(between(0, 254)), 23'(random64()) | 23'd1};
    end else begin
      low = 0;
      high = 32'h7F80;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if (model_hits(node, with_field(ray, 6, {1'b0, 15'(middle), 16'd0}))[child]) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      hit_value = (high == 32'h7F80) ? INFINITY : {1'b0, 15'(high), 16'(random64())};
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

  // One ray and the node made for it
  function automatic void make_case(output logic [255:0] ray, output logic [1023:0] node, output logic [31:0] other);
    int          target;
    int          scale [3];
    int          mode;
    logic [7:0]  low_plane;
    logic [7:0]  high_plane;
    real         position;
    real         offset_value;
    logic [31:0] offset;
    logic [31:0] origin;
    logic [31:0] node_origin;
    logic [23:0] significand;
    int          biased;
    int          shift;
    bit          found;
    bit          negative;
    logic [23:0] order;
    int          pick;
    int          swap_with;
    int          tie_kind;
    int          focus;
    bit          exact_low;
    logic [2:0]  slots [8];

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
          significand = {(below(2) == 0) ? 8'h80 | (8'd1 << below(7)) : 8'h80 | 8'(random64()), chance(50) ? 16'h0000 : 16'hFFFF};
        end
        offset = nudge({1'(below(2)), 8'(biased), significand[22:0]}, (range_focus && chance(70)) ? 2 * below(2) - 1 : between(-2, 2));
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
      if (origin[30:23] == 8'hFF && mode < 18) begin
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
        ray[223:192] = INFINITY;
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
        ray[32 * pick +: 32] = {1'(below(2)), INFINITY[30:0]};
      end else begin
        node[32 * (pick - 3) +: 32] = {1'(below(2)), INFINITY[30:0]};
      end
    end
    cases_made++;
  endfunction

  // Run state
  longint cycle = 0;
  longint steps = 0;
  longint last_issue = -100;
  bit     last_was_step = 1'b0;
  int     reset_left = 20;
  int     quiet_left = 0;
  longint next_reset = 200;
  int     stall_left = 0;
  int     stall_style = 0;
  longint style_until = 0;
  bit     frame_known = 1'b0;
  logic [5:0]  expected_entry = 6'd0;
  logic [63:0] expected_data = 64'd0;
  int     errors = 0;
  bit     finished = 1'b0;

  // Write channel state
  bit           dispatching = 1'b0;
  int           dispatch_word = 0;
  logic [5:0]   dispatch_entry = 6'd0;
  logic [255:0] dispatch_row = '0;
  longint       channel_free = 0;
  int           cases_sent = 0;

  // Counters for the summary
  int packets = 0;
  int frames = 0;
  int disabled = 0;
  int updates = 0;
  int dispatches = 0;
  int resets = 0;
  int stalled_cycles = 0;
  int hit_frames = 0;
  int hit_counts [9];
  int tight_reads = 0;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic bit entry_free(int entry);
    return !row_busy[entry] && !(dispatching && dispatch_entry == 6'(entry));
  endfunction

  // The top's packet registers, loaded at the end of a step for the next one
  task automatic load_packet_registers(bit traffic);
    int slot_first;
    int slot_second;
    int slot;
    int start;
    int entry;
    int chosen;
    logic [1023:0] node;
    logic [63:0] frame;

    slot_first = int'((steps - 2) % PLAN);
    slot_second = int'((steps - 3) % PLAN);
    if (steps >= 2 && plan_step[slot_first] == steps - 2) begin
      beat_valid = plan_enable[slot_first];
      beat_second = 1'b0;
      beat_data = plan_node[slot_first][511:0];
    end else if (steps >= 3 && plan_step[slot_second] == steps - 3) begin
      beat_valid = plan_enable[slot_second];
      beat_second = 1'b1;
      beat_data = plan_node[slot_second][1023:512];
    end else begin
      beat_valid = 1'b0;
      beat_second = 1'(below(2));
      beat_data = random512();
    end

    pkt_read = 1'b0;
    pkt_entry = 6'(below(64));
    if (!traffic || steps - last_issue < PERIOD_STEPS || !chance(issue_percent)) begin
      return;
    end
    chosen = -1;
    start = below(ENTRIES);
    for (int index = 0; index < ENTRIES; index++) begin
      entry = (start + index) % ENTRIES;
      if (row_valid[entry] && row_uses[entry] > 0 && row_ready[entry] <= cycle && entry_free(entry)) begin
        if (row_prefer[entry]) begin
          chosen = entry;
          break;
        end
        if (chosen < 0) begin
          chosen = entry;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end
    if (row_ready[chosen] == cycle) begin
      tight_reads++;
    end

    // Node: the one made for this ray, another ray's, or a fresh one
    slot = int'(steps % PLAN);
    case (below(10))
      0, 1: node = row_node[below(ENTRIES)];
      default: node = row_node[chosen];
    endcase
    frame = model_frame(node, row[chosen]);
    plan_step[slot] = steps;
    plan_entry[slot] = 6'(chosen);
    plan_enable[slot] = !chance(disable_percent);
    plan_node[slot] = node;
    plan_frame[slot] = frame;
    row_busy[chosen] = 1'b1;
    row_prefer[chosen] = 1'b0;
    row_uses[chosen]--;
    last_issue = steps;
    pkt_read = 1'b1;
    pkt_entry = 6'(chosen);
    packets++;
    if (!plan_enable[slot]) begin
      disabled++;
    end
  endtask

  // Ray write channel, outside the stall
  task automatic drive_write_channel(bit traffic);
    int entry;
    int start;
    logic [1023:0] node;
    logic [31:0] other;
    logic [31:0] t_max;

    rw_valid = 1'b0;
    rw_entry = 6'(below(64));
    rw_word = 2'(below(4));
    rw_tmax = 1'(below(2));
    rw_data = random64();
    if (!traffic) begin
      return;
    end

    if (!dispatching && cycle >= channel_free) begin
      entry = -1;
      start = below(ENTRIES);
      if (cases_sent < case_limit && chance(update_percent)) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (row_valid[(start + index) % ENTRIES] && entry_free((start + index) % ENTRIES)) begin
            entry = (start + index) % ENTRIES;
            break;
          end
        end
      end
      if (entry >= 0) begin
        // t_max update; rw_word and the upper data bits are don't-care
        t_max = chance(60) ? row_other_t_max[entry] : pick_t_max();
        row_other_t_max[entry] = row[entry][223:192];
        row[entry][223:192] = t_max;
        row_ready[entry] = cycle + TMAX_CYCLES - 1;
        row_prefer[entry] = 1'b1;
        row_uses[entry] = between(1, 2);
        rw_valid = 1'b1;
        rw_tmax = 1'b1;
        rw_entry = 6'(entry);
        rw_data = {32'(random64()), t_max};
        channel_free = cycle + TMAX_CYCLES;
        updates++;
        return;
      end
      if (cases_sent < case_limit) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (entry_free((start + index) % ENTRIES)) begin
            entry = (start + index) % ENTRIES;
            break;
          end
        end
        if (entry >= 0) begin
          make_case(dispatch_row, node, other);
          dispatching = 1'b1;
          dispatch_word = 0;
          dispatch_entry = 6'(entry);
          row_valid[entry] = 1'b0;
          row_node[entry] = node;
          row_other_t_max[entry] = other;
          cases_sent++;
        end
      end
    end

    if (dispatching && !chance(gap_percent)) begin
      rw_valid = 1'b1;
      rw_tmax = 1'b0;
      rw_entry = dispatch_entry;
      rw_word = 2'(dispatch_word);
      rw_data = dispatch_row[64 * dispatch_word +: 64];
      if (dispatch_word == 3) begin
        dispatching = 1'b0;
        row[dispatch_entry] = dispatch_row;
        row_valid[dispatch_entry] = 1'b1;
        row_ready[dispatch_entry] = cycle + ROW_CYCLES - 1;
        row_prefer[dispatch_entry] = 1'b1;
        row_uses[dispatch_entry] = between(2, 4);
        channel_free = cycle + ROW_CYCLES;
        dispatches++;
      end
      dispatch_word++;
    end
  endtask

  // Stall register: short bursts, every other cycle, dense, and long stalls
  function automatic logic next_stall();
    if (!stall_modes) begin
      if (stall_left > 0) begin
        stall_left--;
        return 1'b1;
      end
      if (chance(stall_percent)) begin
        stall_left = below(3);
        return 1'b1;
      end
      return 1'b0;
    end
    if (cycle >= style_until) begin
      stall_style = below(6);
      style_until = cycle + between(40, 400);
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    case (stall_style)
      0: return 1'(cycle % 2);
      1: return chance(50);
      2: begin
        if (chance(1)) begin
          stall_left = between(20, 300);
          return 1'b1;
        end
        return 1'b0;
      end
      3: return chance(80);
      4: return 1'b0;
      default: begin
        if (chance(20)) begin
          stall_left = below(5);
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  task automatic forget_traffic();
    for (int slot = 0; slot < PLAN; slot++) begin
      plan_step[slot] = -100;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_busy[entry] = 1'b0;
      if (row_ready[entry] >= cycle - 1) begin
        row_valid[entry] = 1'b0;
      end
    end
    if (dispatching) begin
      row_valid[dispatch_entry] = 1'b0;
    end
    dispatching = 1'b0;
    channel_free = 0;
    frame_known = 1'b0;
    stall_left = 0;
  endtask

  task automatic drive_idle();
    pkt_read = 1'b0;
    beat_valid = 1'b0;
    rw_valid = 1'b0;
    stall = 1'b0;
  endtask

  // One cycle: inputs change on the falling edge, outputs are read there too
  task automatic run_cycle();
    int  slot;
    bit  traffic;
    bit  expected_valid;

    // Reset in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      drive_idle();
      if (reset_left == 0) begin
        rst_n = 1'b1;
        quiet_left = 3;
        last_was_step = 1'b1;
      end
      return;
    end
    if (reset_every > 0 && cycle >= next_reset && cases_sent < case_limit) begin
      rst_n = 1'b0;
      reset_left = between(16, 24);
      next_reset = cycle + reset_left + between(reset_every / 2, reset_every * 3 / 2);
      resets++;
      forget_traffic();
      drive_idle();
      return;
    end
    traffic = (quiet_left == 0);
    if (quiet_left > 0) begin
      quiet_left--;
    end

    if (last_was_step) begin
      load_packet_registers(traffic);
    end
    drive_write_channel(traffic);
    stall = next_stall();
    scan_in = 8'(below(256));

    // Frame of the coming step, and the held frame
    slot = int'((steps - FRAME_STEPS) % PLAN);
    expected_valid = steps >= FRAME_STEPS && plan_step[slot] == steps - FRAME_STEPS && plan_enable[slot];
    if (expected_valid) begin
      frame_known = 1'b1;
      expected_entry = plan_entry[slot];
      expected_data = plan_frame[slot];
    end
    if (frame_valid !== expected_valid) begin
      fail($sformatf("frame_valid %b, expected %b in step %0d", frame_valid, expected_valid, steps));
    end
    if (frame_known && (frame_entry !== expected_entry || frame_data !== expected_data)) begin
      fail($sformatf("frame entry %0d data %h, expected entry %0d data %h (valid %b, stall %b)", frame_entry,
                     frame_data, expected_entry, expected_data, frame_valid, stall));
      if (expected_valid) begin
        $display("  ray %h", row[expected_entry]);
        $display("  node %h", plan_node[slot]);
      end
    end
    if (scan_out !== 8'd0) begin
      fail("scan_out not low");
    end

    if (!stall) begin
      if (steps >= FRAME_STEPS && plan_step[slot] == steps - FRAME_STEPS) begin
        row_busy[plan_entry[slot]] = 1'b0;
        if (expected_valid) begin
          frames++;
          hit_counts[expected_data[35:32]]++;
          if (expected_data[35:32] != 4'd0) begin
            hit_frames++;
          end
        end
      end
      steps++;
      last_was_step = 1'b1;
    end else begin
      stalled_cycles++;
      last_was_step = 1'b0;
    end

    // Done when every case has been sent and every packet has left
    if (cases_sent >= case_limit && !dispatching && steps - last_issue > FRAME_STEPS + 4 && cycle > channel_free + 8) begin
      finished = 1'b1;
    end
  endtask

  // Every variable starts known, whatever the simulator fills in
  task automatic clear_state();
    for (int count = 0; count < 9; count++) begin
      hit_counts[count] = 0;
    end
    for (int slot = 0; slot < PLAN; slot++) begin
      plan_step[slot] = -100;
      plan_entry[slot] = 6'd0;
      plan_enable[slot] = 1'b0;
      plan_node[slot] = '0;
      plan_frame[slot] = 64'd0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row[entry] = '0;
      row_valid[entry] = 1'b0;
      row_busy[entry] = 1'b0;
      row_prefer[entry] = 1'b0;
      row_uses[entry] = 0;
      row_ready[entry] = 0;
      row_node[entry] = {random512(), random512()};
      row_other_t_max[entry] = INFINITY;
    end

  endtask

  // Summary and verdict; read in a task so that the counters the tasks wrote are seen
  task automatic report();
    $display("cases %0d (tied %0d, NaN or infinity %0d, overflow axes %0d, tiny axes %0d)", cases_made, cases_tied,
             cases_nan, cases_overflow, cases_tiny);
    $display("packets %0d, frames %0d, disabled %0d, dispatches %0d, updates %0d, resets %0d", packets, frames,
             disabled, dispatches, updates, resets);
    $display("steps %0d, stalled cycles %0d", steps, stalled_cycles);
    $display("reads at the completion bound %0d, frames with hits %0d", tight_reads, hit_frames);
    $display("hit counts 0..8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", hit_counts[0], hit_counts[1], hit_counts[2],
             hit_counts[3], hit_counts[4], hit_counts[5], hit_counts[6], hit_counts[7], hit_counts[8]);
    if (errors == 0 && frames > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    longint cycle_limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "arith";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random64());

    // Settings per run
    case_limit = 1500;
    stall_percent = 5;
    disable_percent = 12;
    update_percent = 25;
    issue_percent = 90;
    gap_percent = 20;
    reset_every = 0;
    range_focus = 1'b0;
    stall_modes = 1'b0;
    if (!$value$plusargs("cases=%d", case_limit)) begin
      case (test_name)
        "arith": case_limit = 8000;
        "stalls": case_limit = 3000;
        "writes": case_limit = 4000;
        "reset": case_limit = 3000;
        "ranges": case_limit = 6000;
        default: case_limit = 1500;
      endcase
    end
    case (test_name)
      "arith": begin
        stall_percent = 3;
        update_percent = 15;
      end
      "stalls": begin
        stall_modes = 1'b1;
        update_percent = 30;
      end
      "writes": begin
        update_percent = 60;
        gap_percent = 35;
        stall_percent = 10;
      end
      "ranges": begin
        range_focus = 1'b1;
        stall_percent = 3;
        update_percent = 10;
      end
      "reset": begin
        reset_every = 600;
        stall_percent = 8;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("tile bench: test %s seed %0d cases %0d period %0.6f ns", test_name, seed, case_limit, period_ns);

    clear_state();

    // Reset from the first edge
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    pkt_entry = 6'd0;
    beat_second = 1'b0;
    beat_data = '0;
    rw_entry = 6'd0;
    rw_word = 2'd0;
    rw_tmax = 1'b0;
    rw_data = 64'd0;
    drive_idle();
    cycle_limit = 64'(case_limit) * 400 + 20000;

    while (!finished) begin
      @(negedge clk);
      cycle++;
      if (cycle > cycle_limit) begin
        fail("watchdog: the run did not finish");
        $finish;
      end
      run_cycle();
    end

    report();
    $finish;
  end

endmodule
