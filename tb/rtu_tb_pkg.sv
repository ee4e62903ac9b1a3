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

endpackage
