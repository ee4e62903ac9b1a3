// Frame processing of one lane in two stages. The first stage takes a captured frame, a new ray's
// root or a resume (a frame always first), with the ray's stack depth, decides overflow and
// issues the stack read of a pop. The second stage takes the read data straight from the macro,
// writes the stack and hands on the child as a base and a child number. The captured frame and the
// leaf mask hold still through both stages because one lane sees at most one frame every
// PACKET_PERIOD steps.
module rtu_lane_pipeline
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame from the tile, already qualified by the step
  input  logic        capture_valid,
  input  logic [5:0]  capture_entry,
  input  logic [59:0] capture_data,
  input  logic [7:0]  leaf_mask,

  // Stack depth of the captured frame's ray, and the depth used in the first stage
  output logic [5:0]  lookup_entry,
  input  logic [2:0]  lookup_depth,
  output logic [2:0]  used_depth,

  // Root of a new ray
  input  logic        root_valid,
  input  logic [5:0]  root_entry,
  input  logic [22:0] root_node,
  output logic        root_take,

  // Resume of a waiting ray
  input  logic        resume_valid,
  input  logic [5:0]  resume_entry,
  input  logic [2:0]  resume_depth,
  output logic        resume_take,

  // Result, one per frame or resume
  output logic        result_valid,
  output logic [5:0]  result_entry,
  output logic        result_inner,
  output logic        result_leaf,
  output logic        result_finished,
  output logic        result_overflow,
  output logic [2:0]  result_depth,
  output logic [31:0] result_base,
  output logic [2:0]  result_child,

  // Depth write of every operation in the second stage, a root's included
  output logic        depth_valid,

  // Operations that may still write the leaf buffer
  output logic [1:0]  maybe_leaves,

  // Frame in the first stage, for the state check
  output logic        frame_check_valid
);

  // Stack entry: base [31:0], count [34:32], child numbers [55:35], leaf flags [62:56]
  localparam int COUNT_LOW = 32;
  localparam int SLOT_LOW = 35;
  localparam int FLAG_LOW = 56;

  // Capture
  logic        r0_valid;
  logic [5:0]  r0_entry;
  logic [59:0] r0_frame;
  logic        capture_clk;

  rtu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= capture_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    r0_entry <= capture_entry;
    r0_frame <= capture_data;
  end

  // Operation select
  logic op_frame;
  logic op_root;
  logic op_resume;
  logic p1_valid;

  assign op_frame = r0_valid;
  assign op_root = !r0_valid && root_valid;
  assign op_resume = !r0_valid && !root_valid && resume_valid;
  assign p1_valid = op_frame || op_root || op_resume;
  assign root_take = op_root;
  assign resume_take = op_resume;
  assign frame_check_valid = op_frame;

  // Depth of the ray
  // A frame's depth is selected by the capture register alone, and a resume brings the depth
  // that the lane registered with the candidate, so the operation select stays off the 64-way
  // depth select.
  logic [5:0] p1_entry;
  logic [2:0] p1_depth;

  assign lookup_entry = r0_entry;
  assign p1_entry = op_root ? root_entry : (r0_valid ? r0_entry : resume_entry);
  assign p1_depth = r0_valid ? lookup_depth : resume_depth;
  assign used_depth = p1_depth;

  // Frame decode
  logic [3:0] hit_count;
  logic [2:0] first_slot;
  logic       frame_overflow;
  logic       frame_pop;
  logic       frame_push;

  assign hit_count = r0_frame[35:32];
  assign first_slot = r0_frame[38:36];
  assign frame_overflow = p1_depth == 3'(STACK_FRAMES) && hit_count > 4'd1;
  assign frame_pop = hit_count == 4'd0;
  assign frame_push = hit_count > 4'd1 && !frame_overflow;

  // Stack read of a pop
  logic       p1_pop;
  logic [1:0] top_frame;
  logic [1:0] write_frame;
  logic       read_enable;
  logic [6:0] read_row;

  assign p1_pop = op_resume || (op_frame && frame_pop);
  assign top_frame = 2'(p1_depth - 3'd1);
  assign write_frame = op_root ? 2'd0 : (p1_pop ? top_frame : p1_depth[1:0]);
  assign read_enable = p1_pop && p1_depth != 3'd0;
  assign read_row = {p1_entry, top_frame[1]};

  // Stage 1 registers
  logic        r1_valid;
  logic        r1_read;
  logic        r1_take;
  logic        r1_root;
  logic        r1_finished;
  logic        r1_overflow;
  logic        r1_push;
  logic [5:0]  r1_entry;
  logic [2:0]  r1_depth;
  logic [1:0]  r1_write_frame;
  logic [2:0]  r1_child;
  logic        r1_leaf;
  logic [22:0] r1_root_node;
  logic        stage1_clk;

  rtu_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(p1_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= p1_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    r1_read <= read_enable;
    r1_take <= op_frame && !frame_pop && !frame_overflow;
    r1_root <= op_root;
    r1_finished <= p1_pop && p1_depth == 3'd0;
    r1_overflow <= op_frame && frame_overflow;
    r1_push <= op_root || (op_frame && frame_push);
    r1_entry <= p1_entry;
    r1_depth <= p1_depth;
    r1_write_frame <= write_frame;
    r1_child <= first_slot;
    r1_leaf <= leaf_mask[first_slot];
    r1_root_node <= root_node;
  end

  // Stack macros
  logic [63:0] read_data;
  logic        write_enable;
  logic [63:0] write_data;

  rtu_stack_bank u_stack (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(read_enable),
    .read_macro(top_frame[0]),
    .read_row(read_row),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_macro(r1_write_frame[0]),
    .write_row({r1_entry, r1_write_frame[1]}),
    .write_data(write_data)
  );

  // Stage 2: pop or push, stack write
  logic [2:0]  pop_count;
  logic        pop_keeps_entry;
  logic [6:0]  push_flags;
  logic [63:0] pop_entry_data;
  logic [63:0] frame_entry_data;
  logic [63:0] root_entry_data;
  logic        child_leaf;

  assign pop_count = read_data[COUNT_LOW +: 3];
  assign pop_keeps_entry = pop_count > 3'd1;

  for (genvar slot = 0; slot < 7; slot++) begin : g_flag
    assign push_flags[slot] = leaf_mask[r0_frame[39 + 3 * slot +: 3]];
  end

  assign pop_entry_data = {2'b00, read_data[62:FLAG_LOW+1], 3'b000, read_data[FLAG_LOW-1:SLOT_LOW+3],
                           pop_count - 3'd1, read_data[31:0]};
  assign frame_entry_data = {1'b0, push_flags, r0_frame[59:39], 3'(r0_frame[35:32] - 4'd1), r0_frame[31:0]};
  assign root_entry_data = {1'b0, 7'd0, 21'd0, 3'd1, 9'd0, r1_root_node};

  always_comb begin
    if (r1_read) begin
      write_data = pop_entry_data;
    end else if (r1_root) begin
      write_data = root_entry_data;
    end else begin
      write_data = frame_entry_data;
    end
  end

  assign write_enable = r1_valid && (r1_read ? pop_keeps_entry : r1_push);

  // The macro's clock-to-output leaves no room for the child index sum in this stage, so the
  // base and the child number go on separately and are added after the next registers.
  assign result_child = r1_read ? read_data[SLOT_LOW +: 3] : r1_child;
  assign child_leaf = r1_read ? read_data[FLAG_LOW] : r1_leaf;
  assign result_base = r1_read ? read_data[31:0] : r0_frame[31:0];

  // Result
  assign result_valid = r1_valid && !r1_root;
  assign result_entry = r1_entry;
  assign result_inner = (r1_read || r1_take) && !child_leaf;
  assign result_leaf = (r1_read || r1_take) && child_leaf;
  assign result_finished = r1_finished;
  assign result_overflow = r1_overflow;

  assign depth_valid = r1_valid;

  always_comb begin
    if (r1_root) begin
      result_depth = 3'd1;
    end else if (r1_read) begin
      result_depth = pop_keeps_entry ? r1_depth : r1_depth - 3'd1;
    end else if (r1_push) begin
      result_depth = r1_depth + 3'd1;
    end else begin
      result_depth = r1_depth;
    end
  end

  // Leaf buffer claims: a pop counts until its entry is read
  logic p1_maybe_leaf;
  logic r1_maybe_leaf;

  assign p1_maybe_leaf = op_resume || (op_frame && (frame_pop || leaf_mask[first_slot]));
  assign r1_maybe_leaf = r1_valid && (r1_read || (r1_take && r1_leaf));
  assign maybe_leaves = 2'(p1_maybe_leaf) + 2'(r1_maybe_leaf);

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // One ray is never in two stages at once
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    p1_valid |-> !(r1_valid && r1_entry == p1_entry));

  // The capture, its leaf mask and the frame's base hold through the second stage
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) r0_valid |-> !capture_valid);

  // A captured frame writes the stack two cycles after its capture edge
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) r0_valid |=> r1_valid && !r1_root);

  // A push never goes past the last frame
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    (op_frame && frame_push) |-> p1_depth < 3'(STACK_FRAMES));

  // A read never meets a write of its own row, so the macro needs no bypass
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    !(read_enable && write_enable && top_frame[0] == r1_write_frame[0] && read_row == {r1_entry, r1_write_frame[1]}));

endmodule
