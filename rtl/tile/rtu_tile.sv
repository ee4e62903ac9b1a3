// Ray tile: tests one lane's ray against the eight children of a broadcast node.
// The ray is read in the step after pkt_read and meets beat 0 two steps later; the origin
// is translated into the node frame once per packet, and the testers then take the eight
// children in groups, one group per step. Stage registers load only in steps that carry
// their packet, so each holds a packet for a whole packet period and the testers read the
// shared terms in every group step.
module rtu_tile
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         pkt_read,
  input  logic [5:0]   pkt_entry,
  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [511:0] beat_data,
  input  logic         rw_valid,
  input  logic [5:0]   rw_entry,
  input  logic [1:0]   rw_word,
  input  logic         rw_tmax,
  input  logic [63:0]  rw_data,
  output logic         frame_valid,
  output logic [5:0]   frame_entry,
  output logic [63:0]  frame_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Each beat is held for BEAT_STEPS steps and the testers take GROUPS steps per packet
  localparam int BEAT_STEPS = (4 + CHILD_TESTERS - 1) / CHILD_TESTERS;
  localparam int GROUPS = 2 * BEAT_STEPS;
  localparam int STAGES = 8 + GROUPS;

  if (CHILD_TESTERS < 2 || CHILD_TESTERS > 4 || PACKET_PERIOD < GROUPS || TILE_LATENCY != STAGES + 1) begin : g_testers_check
    $error("rtu_tile needs 2 to 4 testers, a packet period of %0d steps and a latency of %0d", GROUPS, STAGES + 1);
  end

  assign scan_out = 8'd0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Step within the beat, counted while the top holds it
  logic [1:0] beat_step;
  logic       beat_start;

  if (BEAT_STEPS == 1) begin : g_single_step
    assign beat_step = 2'd0;
  end else begin : g_held_beat
    logic       last_valid;
    logic       last_second;
    logic [1:0] last_step;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_valid <= 1'b0;
      end else if (!stall) begin
        last_valid <= beat_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        last_second <= beat_second;
        last_step <= beat_step;
      end
    end

    assign beat_step = (last_valid && (last_second == beat_second) && (last_step != 2'(BEAT_STEPS - 1))) ? last_step + 2'd1 : 2'd0;
  end

  assign beat_start = beat_valid & ~beat_second & (beat_step == 2'd0);

  // Packet token, one bit per step after beat 0
  logic [STAGES:1] token;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token <= '0;
    end else if (!stall) begin
      token <= {token[STAGES-1:1], beat_start};
    end
  end

  // Clock gates: beat captures, stages and tester stage pairs
  logic               first_clock;
  logic               box_clock;
  logic               second_clock;
  logic [STAGES:1]    stage_clock;
  logic [7:1]         span_clock;

  rtu_clock_gate u_first_gate (
    .clk(clk),
    .enable(~stall & beat_start),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  rtu_clock_gate u_box_gate (
    .clk(clk),
    .enable(~stall & beat_valid),
    .test_enable(scan_en),
    .gated_clk(box_clock)
  );

  rtu_clock_gate u_second_gate (
    .clk(clk),
    .enable(~stall & beat_valid & beat_second),
    .test_enable(scan_en),
    .gated_clk(second_clock)
  );

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(~stall & token[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clock[stage])
    );
  end

  // Tester stages load once per group
  for (genvar stage = 1; stage <= 7; stage++) begin : g_span_gate
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(~stall & (|token[stage + GROUPS - 1:stage])),
      .test_enable(scan_en),
      .gated_clk(span_clock[stage])
    );
  end

  // Ray table
  logic [5:0]   packet_entry;
  logic [255:0] ray;

  rtu_ray_table u_ray_table (
    .clk(clk),
    .reset_n(reset_n),
    .stall(stall),
    .scan_en(scan_en),
    .pkt_read(pkt_read),
    .pkt_entry(pkt_entry),
    .rw_valid(rw_valid),
    .rw_entry(rw_entry),
    .rw_word(rw_word),
    .rw_tmax(rw_tmax),
    .rw_data(rw_data),
    .packet_entry(packet_entry),
    .ray(ray)
  );

  // Beat capture
  logic [95:0]  node_origin;
  logic [23:0]  scale_first;
  logic [31:0]  base_first;
  logic [5:0]   entry_first;
  logic [48*CHILD_TESTERS-1:0] box_capture;
  logic [23:0]  order_first;
  logic [2:0]   octant;

  always_ff @(posedge first_clock) begin
    node_origin <= beat_data[95:0];
    scale_first <= beat_data[119:96];
    base_first <= beat_data[151:120];
    entry_first <= packet_entry;
  end

  // Boxes of the children of this step; a tester past the beat's fourth child idles
  logic [48*CHILD_TESTERS-1:0] box_next;

  always_comb begin
    box_next = '0;
    for (int tester = 0; tester < CHILD_TESTERS; tester++) begin
      for (int step = 0; step < BEAT_STEPS; step++) begin
        if (beat_step == 2'(step) && step * CHILD_TESTERS + tester < 4) begin
          box_next[48 * tester +: 48] = beat_second ? beat_data[48 * (step * CHILD_TESTERS + tester) +: 48] : beat_data[192 + 48 * (step * CHILD_TESTERS + tester) +: 48];
        end
      end
    end
  end

  always_ff @(posedge box_clock) begin
    box_capture <= box_next;
  end

  // The octant comes from the ray captured two cycles earlier
  assign octant = {ray[191], ray[159], ray[127]};

  always_ff @(posedge second_clock) begin
    order_first <= beat_data[192 + 24 * octant +: 24];
  end

  // Translation, stages 1 to 3
  logic [2:0]       special;
  logic [2:0][31:0] low;
  logic [2:0][31:0] high;

  for (genvar axis = 0; axis < 3; axis++) begin : g_translate
    rtu_translate u_translate (
      .clk_align(stage_clock[1]),
      .clk_add(stage_clock[2]),
      .clk_round(stage_clock[3]),
      .ray_origin(ray[32 * axis +: 32]),
      .node_origin(node_origin[32 * axis +: 32]),
      .special(special[axis]),
      .low(low[axis]),
      .high(high[axis])
    );
  end

  // Ray terms, stage 1
  logic [2:0]       inverse_sign;
  logic [2:0]       inverse_zero;
  logic [2:0]       inverse_infinite;
  logic [2:0][6:0]  inverse_down;
  logic [2:0][6:0]  inverse_up;
  logic [2:0]       inverse_carry;
  logic [2:0][9:0]  inverse_exponent;
  logic [18:0]      t_max_key;
  logic             ray_fault;

  rtu_ray_prep u_ray_prep (
    .inverse(ray[191:96]),
    .t_max(ray[223:192]),
    .scale(scale_first),
    .inverse_sign(inverse_sign),
    .inverse_zero(inverse_zero),
    .inverse_infinite(inverse_infinite),
    .inverse_down(inverse_down),
    .inverse_up(inverse_up),
    .inverse_carry(inverse_carry),
    .inverse_exponent(inverse_exponent),
    .t_max_key(t_max_key),
    .fault(ray_fault)
  );

  // Packet terms carried to their users; each copy holds for a packet period
  localparam int INVERSE_BITS = 3 * 28;
  localparam int LIMIT_BITS = 20;
  localparam int FRAME_BITS = 38;

  logic [INVERSE_BITS-1:0] inverse_terms_1;
  logic [INVERSE_BITS-1:0] inverse_terms_3;
  logic [INVERSE_BITS-1:0] inverse_terms_5;
  logic [INVERSE_BITS-1:0] inverse_terms_6;
  logic [LIMIT_BITS-1:0]   limit_terms_1;
  logic [LIMIT_BITS-1:0]   limit_terms_3;
  logic [LIMIT_BITS-1:0]   limit_terms_5;
  logic [LIMIT_BITS-1:0]   limit_terms_7;
  logic [23:0]             scale_carry;
  logic [FRAME_BITS-1:0]   frame_terms_2;
  logic [FRAME_BITS-1:0]   frame_terms_4;
  logic [FRAME_BITS-1:0]   frame_terms_6;
  logic [FRAME_BITS-1:0]   frame_terms_8;
  logic [23:0]             order_terms_3;
  logic [23:0]             order_terms_5;
  logic [23:0]             order_terms_7;
  logic [23:0]             order_terms_9;

  always_ff @(posedge stage_clock[1]) begin
    inverse_terms_1 <= {inverse_sign, inverse_zero, inverse_infinite, inverse_down, inverse_up, inverse_carry, inverse_exponent};
    limit_terms_1 <= {t_max_key, ray_fault | (|special)};
  end

  always_ff @(posedge stage_clock[2]) begin
    scale_carry <= scale_first;
    frame_terms_2 <= {entry_first, base_first};
  end

  always_ff @(posedge stage_clock[3]) begin
    inverse_terms_3 <= inverse_terms_1;
    limit_terms_3 <= limit_terms_1;
    order_terms_3 <= order_first;
  end

  always_ff @(posedge stage_clock[4]) begin
    frame_terms_4 <= frame_terms_2;
  end

  always_ff @(posedge stage_clock[5]) begin
    inverse_terms_5 <= inverse_terms_3;
    limit_terms_5 <= limit_terms_3;
    order_terms_5 <= order_terms_3;
  end

  always_ff @(posedge stage_clock[6]) begin
    inverse_terms_6 <= inverse_terms_5;
    frame_terms_6 <= frame_terms_4;
  end

  always_ff @(posedge stage_clock[7]) begin
    limit_terms_7 <= limit_terms_5;
    order_terms_7 <= order_terms_5;
  end

  always_ff @(posedge stage_clock[8]) begin
    frame_terms_8 <= frame_terms_6;
  end

  always_ff @(posedge stage_clock[9]) begin
    order_terms_9 <= order_terms_7;
  end

  // Boxes of the group in each step, four steps to the testers
  logic [48*CHILD_TESTERS-1:0] box_terms_1;
  logic [48*CHILD_TESTERS-1:0] box_terms_2;
  logic [48*CHILD_TESTERS-1:0] box_terms_3;
  logic [48*CHILD_TESTERS-1:0] box_terms_4;

  always_ff @(posedge span_clock[1]) begin
    box_terms_1 <= box_capture;
  end

  always_ff @(posedge span_clock[2]) begin
    box_terms_2 <= box_terms_1;
  end

  always_ff @(posedge span_clock[3]) begin
    box_terms_3 <= box_terms_2;
  end

  always_ff @(posedge span_clock[4]) begin
    box_terms_4 <= box_terms_3;
  end

  // Shared terms of the interval ends, stages 4 and 5
  logic [5:0]       sign;
  logic [5:0]       infinite;
  logic [5:0]       high_range;
  logic [5:0][15:0] integer_part;
  logic [5:0]       fraction_zero;
  logic [5:0]       prepared_sign;
  logic [5:0]       prepared_fraction_zero;
  logic [5:0][9:0]  exponent;
  logic [5:0][7:0]  top;
  logic [5:0]       top_sticky;
  logic [5:0][6:0]  fraction_top;
  logic [5:0]       fraction_rest;
  logic [5:0][6:0]  complement_top;
  logic [5:0]       complement_rest;
  logic [5:0][7:0]  fraction_significand;
  logic [5:0][4:0]  fraction_zeros;
  logic [5:0]       fraction_sticky;
  logic [5:0][7:0]  complement_significand;
  logic [5:0][4:0]  complement_zeros;
  logic [5:0]       complement_sticky;
  logic [5:0]       same_sticky;
  logic [5:0][7:0]  above_significand;
  logic [5:0]       above_carry;
  logic [5:0]       above_sticky;
  logic [5:0][7:0]  below_significand;
  logic [5:0]       below_borrow;

  for (genvar offset = 0; offset < 6; offset++) begin : g_offset
    localparam int AXIS = offset % 3;

    rtu_offset_prep u_offset_prep (
      .clk_align(stage_clock[4]),
      .clk_prepare(stage_clock[5]),
      .offset((offset < 3) ? high[AXIS] : low[AXIS]),
      .scale(scale_carry[8 * AXIS +: 8]),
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
      .below_borrow(below_borrow[offset])
    );
  end

  // Child testers, stages 5 to 8 for the first group and one step later for each further one
  logic [2:0]       late_inverse_sign;
  logic [2:0]       late_inverse_zero;
  logic [2:0]       late_inverse_infinite;
  logic [2:0][6:0]  late_inverse_down;
  logic [2:0][6:0]  late_inverse_up;
  logic [2:0]       late_inverse_carry;
  logic [2:0][9:0]  late_inverse_exponent;
  logic [18:0]      late_t_max_key;
  logic             late_fault;
  logic [CHILD_TESTERS-1:0] hit;

  assign {late_inverse_sign, late_inverse_zero, late_inverse_infinite, late_inverse_down, late_inverse_up, late_inverse_carry, late_inverse_exponent} = inverse_terms_6;
  assign {late_t_max_key, late_fault} = limit_terms_7;

  for (genvar tester = 0; tester < CHILD_TESTERS; tester++) begin : g_tester
    rtu_child_tester u_tester (
      .clk_add(span_clock[5]),
      .clk_normalize(span_clock[6]),
      .clk_multiply(span_clock[7]),
      .box(box_terms_4[48 * tester +: 48]),
      .sign(sign),
      .infinite(infinite),
      .high_range(high_range),
      .integer_part(integer_part),
      .fraction_zero(fraction_zero),
      .prepared_sign(prepared_sign),
      .prepared_fraction_zero(prepared_fraction_zero),
      .exponent(exponent),
      .top(top),
      .top_sticky(top_sticky),
      .fraction_top(fraction_top),
      .fraction_rest(fraction_rest),
      .complement_top(complement_top),
      .complement_rest(complement_rest),
      .fraction_significand(fraction_significand),
      .fraction_zeros(fraction_zeros),
      .fraction_sticky(fraction_sticky),
      .complement_significand(complement_significand),
      .complement_zeros(complement_zeros),
      .complement_sticky(complement_sticky),
      .same_sticky(same_sticky),
      .above_significand(above_significand),
      .above_carry(above_carry),
      .above_sticky(above_sticky),
      .below_significand(below_significand),
      .below_borrow(below_borrow),
      .inverse_sign(late_inverse_sign),
      .inverse_zero(late_inverse_zero),
      .inverse_infinite(late_inverse_infinite),
      .inverse_down(late_inverse_down),
      .inverse_up(late_inverse_up),
      .inverse_carry(late_inverse_carry),
      .inverse_exponent(late_inverse_exponent),
      .t_max_key(late_t_max_key),
      .fault(late_fault),
      .hit(hit[tester])
    );
  end

  // Hit mask, one group per step from stage 8
  logic [GROUPS-1:0][CHILD_TESTERS-1:0] group_hits;
  logic [7:0] hits;

  for (genvar group = 0; group < GROUPS; group++) begin : g_hits
    logic [CHILD_TESTERS-1:0] group_value;

    always_ff @(posedge stage_clock[8 + group]) begin
      group_value <= hit;
    end

    assign group_hits[group] = group_value;
  end

  always_comb begin
    hits = 8'd0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int tester = 0; tester < CHILD_TESTERS; tester++) begin
        if ((group % BEAT_STEPS) * CHILD_TESTERS + tester < 4) begin
          hits[4 * (group / BEAT_STEPS) + (group % BEAT_STEPS) * CHILD_TESTERS + tester] = group_hits[group][tester];
        end
      end
    end
  end

  // Compaction and frame, last stage
  logic [3:0]  count;
  logic [23:0] slots;

  rtu_compact u_compact (
    .hits(hits),
    .order(order_terms_9),
    .count(count),
    .slots(slots)
  );

  always_ff @(posedge stage_clock[STAGES]) begin
    frame_entry <= frame_terms_8[37:32];
    frame_data <= {4'd0, slots, count, frame_terms_8[31:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else if (!stall) begin
      frame_valid <= token[STAGES];
    end
  end

endmodule
