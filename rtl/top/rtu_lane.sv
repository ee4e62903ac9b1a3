// One lane of the lane unit: the state of its 64 rays, the frame pipeline with its stack,
// the t_max buffer and ray write channel, the leaf buffer and the picks of the next resume
// and the next done report. Writers of the ray state each act only on their own source state,
// so at most one of them meets a ray in a cycle.
module rtu_lane
  import rtu_pkg::*;
#(
  parameter int UPDATE_PLACES = 2,
  parameter int LEAF_PLACES = 4,
  parameter int LEAF_HIGH_WATER = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        stall_request,

  // Frame from the tile and the packet's leaf mask
  input  logic        frame_valid,
  input  logic [5:0]  frame_entry,
  input  logic [63:0] frame_data,
  input  logic [7:0]  leaf_mask,

  // Dispatch check
  input  logic        check_valid,
  input  logic [5:0]  check_entry,
  output logic        check_idle,

  // Root and row of a claimed dispatch
  input  logic        root_valid,
  input  logic [5:0]  root_entry,
  input  logic [22:0] root_node,
  output logic        root_take,
  input  logic        row_valid,
  input  logic [5:0]  row_entry,
  input  logic [63:0] row_word,
  output logic        row_take,

  // t_max update check
  input  logic        update_valid,
  input  logic [5:0]  update_entry,
  input  logic        update_end,
  input  logic [31:0] update_value,
  output logic        update_consumed,
  output logic        update_drop,

  // Leaf buffer head
  output logic        leaf_valid,
  output logic [40:0] leaf_data,
  input  logic        leaf_pop,
  output logic        leaf_claims_high,

  // Done report of an ended ray
  output logic        done_valid,
  output logic [5:0]  done_entry,
  output logic [1:0]  done_status,
  input  logic        done_take,

  // Ready queue push
  output logic        q_push_valid,
  output logic [5:0]  q_push_entry,
  output logic [22:0] q_push_node,

  // Ray write channel
  output logic        rw_valid,
  output logic [5:0]  rw_entry,
  output logic [1:0]  rw_word,
  output logic        rw_tmax,
  output logic [63:0] rw_data,

  output logic        busy
);

  // Ray states; the END states carry the done status in their low bits
  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] TRAVERSING = 3'b001;
  localparam logic [2:0] WAIT_TMAX = 3'b010;
  localparam logic [2:0] WAIT_WRITE = 3'b011;
  localparam logic [2:0] WAIT_RESUME = 3'b111;
  localparam logic [2:0] END_FINISHED = {1'b1, DONE_FINISHED};
  localparam logic [2:0] END_OVERFLOW = {1'b1, DONE_OVERFLOW};
  localparam logic [2:0] END_ENDED = {1'b1, DONE_ENDED};

  localparam int CREDIT_BITS = $clog2(QUEUE_PLACES + 1);
  localparam int LEAF_COUNT_BITS = $clog2(LEAF_PLACES + 1);
  localparam int CLAIM_BITS = $clog2(LEAF_PLACES + 3);

  logic [63:0][2:0] state;
  logic [63:0][2:0] depth;

  // Dispatch check and claim
  logic claim;

  assign check_idle = state[check_entry] == IDLE;
  assign claim = check_valid && check_idle;

  // t_max update check
  logic update_waiting;
  logic update_accept;
  logic update_buffer_ready;
  logic update_push;

  assign update_waiting = state[update_entry] == WAIT_TMAX;
  assign update_accept = update_valid && update_waiting && (update_end || update_buffer_ready);
  assign update_push = update_accept && !update_end;
  assign update_consumed = update_valid && (!update_waiting || update_end || update_buffer_ready);
  assign update_drop = update_valid && !update_waiting;

  // t_max writes waiting for the write channel
  // The free place is written whenever the buffer has room, so the state select that accepts an
  // update reaches only the pointer and the count.
  logic        buffered_update_valid;
  logic [37:0] buffered_update;
  logic        buffered_update_pop;

  rtu_lane_fifo #(
    .WIDTH(38),
    .DEPTH(UPDATE_PLACES),
    .WRITE_WHEN_READY(1'b1)
  ) u_update_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(update_push),
    .push_data({update_value, update_entry}),
    .pop(buffered_update_pop),
    .head_data(buffered_update),
    .not_empty(buffered_update_valid),
    .ready(update_buffer_ready),
    .count()
  );

  // Ray write channel
  logic       complete_valid;
  logic [5:0] complete_entry;

  rtu_lane_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(buffered_update_valid),
    .update_entry(buffered_update[5:0]),
    .update_value(buffered_update[37:6]),
    .update_pop(buffered_update_pop),
    .row_valid(row_valid),
    .row_entry(row_entry),
    .row_word(row_word),
    .row_take(row_take),
    .complete_valid(complete_valid),
    .complete_entry(complete_entry),
    .rw_valid(rw_valid),
    .rw_entry(rw_entry),
    .rw_word(rw_word),
    .rw_tmax(rw_tmax),
    .rw_data(rw_data)
  );

  // Next resume
  // Waiting rays resume in the order their writes completed. While the lanes keep pace, every
  // lane sees the writes of a group of rays in the same order, so the group resumes together in
  // all lanes; a lane whose rays trail their groups resumes them later than the other lanes
  // (specification, section Workload and throughput). A round-robin choice over the 64 rays
  // would split the group across lanes whenever the queue places are all taken and rays pile
  // up waiting for them.
  logic       resume_found;
  logic [8:0] resume_head;
  logic [5:0] resume_next;
  logic       resume_candidate;
  logic [5:0] resume_entry;
  logic [2:0] resume_depth;
  logic       resume_take;
  logic       resume_load;

  assign resume_load = !resume_candidate && resume_found;
  assign resume_next = resume_head[5:0];

  // The FIFO keeps each ray's stack depth beside its entry. The depth no longer changes once the
  // write completes, and taking it from the FIFO keeps the 64-way depth select off the FIFO's
  // own 64-way head select.
  rtu_lane_fifo #(
    .WIDTH(9),
    .DEPTH(64)
  ) u_resume_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(complete_valid),
    .push_data({depth[complete_entry], complete_entry}),
    .pop(resume_load),
    .head_data(resume_head),
    .not_empty(resume_found),
    .ready(),
    .count()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_candidate <= 1'b0;
      resume_entry <= '0;
      resume_depth <= '0;
    end else if (resume_take) begin
      resume_candidate <= 1'b0;
    end else if (resume_load) begin
      resume_candidate <= 1'b1;
      resume_entry <= resume_next;
      resume_depth <= resume_head[8:6];
    end
  end

  // Queue places and leaf buffer headroom
  logic [CREDIT_BITS-1:0]     credits;
  logic [1:0]                 maybe_leaves;
  logic [LEAF_COUNT_BITS-1:0] leaf_count;
  logic [CLAIM_BITS-1:0]      leaf_claims;
  logic                       leaf_claims_high_last;
  logic                       resume_allowed;

  assign leaf_claims = CLAIM_BITS'(leaf_count) + CLAIM_BITS'(maybe_leaves);
  assign leaf_claims_high = leaf_claims >= CLAIM_BITS'(LEAF_HIGH_WATER);
  assign resume_allowed = resume_candidate && !stall && !stall_request && !leaf_claims_high_last
                          && credits < CREDIT_BITS'(QUEUE_PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_claims_high_last <= 1'b0;
    end else begin
      leaf_claims_high_last <= leaf_claims_high;
    end
  end

  // Frame pipeline
  logic        capture_valid;
  logic [5:0]  lookup_entry;
  logic [2:0]  used_depth;
  logic        result_valid;
  logic [5:0]  result_entry;
  logic        result_inner;
  logic        result_leaf;
  logic        result_finished;
  logic        result_overflow;
  logic [2:0]  result_depth;
  logic [31:0] result_base;
  logic [2:0]  result_child;
  logic        frame_check_valid;
  logic        depth_valid;

  assign capture_valid = frame_valid && !stall;

  rtu_lane_pipeline u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture_valid(capture_valid),
    .capture_entry(frame_entry),
    .capture_data(frame_data[59:0]),
    .leaf_mask(leaf_mask),
    .lookup_entry(lookup_entry),
    .lookup_depth(depth[lookup_entry]),
    .used_depth(used_depth),
    .root_valid(root_valid),
    .root_entry(root_entry),
    .root_node(root_node),
    .root_take(root_take),
    .resume_valid(resume_allowed),
    .resume_entry(resume_entry),
    .resume_depth(resume_depth),
    .resume_take(resume_take),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_inner(result_inner),
    .result_leaf(result_leaf),
    .result_finished(result_finished),
    .result_overflow(result_overflow),
    .result_depth(result_depth),
    .result_base(result_base),
    .result_child(result_child),
    .depth_valid(depth_valid),
    .maybe_leaves(maybe_leaves),
    .frame_check_valid(frame_check_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(resume_take) - CREDIT_BITS'(result_valid && !result_inner);
    end
  end

  // Result state
  logic [2:0] result_state;

  always_comb begin
    if (result_leaf) begin
      result_state = WAIT_TMAX;
    end else if (result_finished) begin
      result_state = END_FINISHED;
    end else if (result_overflow) begin
      result_state = END_OVERFLOW;
    end else begin
      result_state = TRAVERSING;
    end
  end

  // Leaf buffer
  // Places hold the child base and number; the leaf index is summed at the leaf port. The free
  // place is written whenever the buffer has room, which keeps the stack read and the state
  // select off the places' clock gates, as in the update buffer above.
  logic [40:0] leaf_head;

  rtu_lane_fifo #(
    .WIDTH(41),
    .DEPTH(LEAF_PLACES),
    .WRITE_WHEN_READY(1'b1)
  ) u_leaf_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(result_valid && result_leaf),
    .push_data({result_base, result_child, result_entry}),
    .pop(leaf_pop),
    .head_data(leaf_head),
    .not_empty(leaf_valid),
    .ready(),
    .count(leaf_count)
  );

  assign leaf_data = leaf_head;

  // Queue push
  // The node index is summed after the push registers (see the lane pipeline).
  logic                 push_clk;
  logic [NODE_BITS-1:0] q_push_base;
  logic [2:0]           q_push_child;

  rtu_clock_gate u_push_gate (
    .clk(clk),
    .enable(result_valid && result_inner),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_push_valid <= 1'b0;
    end else begin
      q_push_valid <= result_valid && result_inner;
    end
  end

  always_ff @(posedge push_clk) begin
    q_push_entry <= result_entry;
    q_push_base <= result_base[NODE_BITS-1:0];
    q_push_child <= result_child;
  end

  assign q_push_node = q_push_base + NODE_BITS'(q_push_child);

  // Next done report
  // The choice is registered first and the status read from the chosen ray in the next cycle,
  // which keeps the 64-way pick and the 64-way status select in separate cycles. A chosen ray
  // stays in its end state until its report is taken.
  logic [63:0] end_request;
  logic        end_found;
  logic [5:0]  end_index;
  logic        done_chosen;

  for (genvar ray = 0; ray < 64; ray++) begin : g_end
    assign end_request[ray] = state[ray][2] && state[ray] != WAIT_RESUME;
  end

  rtu_lane_group_picker #(
    .N(64)
  ) u_done_picker (
    .clk(clk),
    .rst_n(rst_n),
    .request(end_request),
    .advance(!done_valid && !done_chosen && end_found),
    .found(end_found),
    .index(end_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_chosen <= 1'b0;
      done_entry <= '0;
      done_status <= '0;
    end else if (done_take) begin
      done_valid <= 1'b0;
    end else if (done_chosen) begin
      done_valid <= 1'b1;
      done_chosen <= 1'b0;
      done_status <= state[done_entry][1:0];
    end else if (!done_valid) begin
      done_chosen <= end_found;
      done_entry <= end_index;
    end
  end

  // Ray state
  rtu_ray_state u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .claim_valid(claim),
    .claim_entry(check_entry),
    .claim_state(WAIT_WRITE),
    .update_valid(update_valid && (update_end || update_buffer_ready)),
    .update_entry(update_entry),
    .update_source(WAIT_TMAX),
    .update_state(update_end ? END_ENDED : WAIT_WRITE),
    .complete_valid(complete_valid),
    .complete_entry(complete_entry),
    .complete_state(WAIT_RESUME),
    .resume_valid(resume_take),
    .resume_entry(resume_entry),
    .resume_state(TRAVERSING),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_state(result_state),
    .depth_valid(depth_valid),
    .depth_entry(result_entry),
    .depth_value(result_depth),
    .done_valid(done_take),
    .done_entry(done_entry),
    .done_state(IDLE),
    .state(state),
    .depth(depth)
  );

  // Busy when any ray is not idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= state != '0;
    end
  end

  // Invariants
  logic [6:0] traversing_rays;

  always_comb begin
    traversing_rays = '0;
    for (int ray = 0; ray < 64; ray++) begin
      traversing_rays = traversing_rays + 7'(state[ray] == TRAVERSING);
    end
  end

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) credits <= CREDIT_BITS'(QUEUE_PLACES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) 7'(credits) == traversing_rays);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    frame_check_valid |-> state[lookup_entry] == TRAVERSING);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    resume_take |-> used_depth == depth[resume_entry]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) leaf_claims <= CLAIM_BITS'(LEAF_PLACES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    complete_valid |-> state[complete_entry] == WAIT_WRITE);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    result_valid |-> state[result_entry] == TRAVERSING);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    (done_valid || done_chosen) |-> state[done_entry][2] && state[done_entry] != WAIT_RESUME);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    resume_candidate |-> state[resume_entry] == WAIT_RESUME);

endmodule
