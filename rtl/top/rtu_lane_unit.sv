// Lane side of the top: ray dispatch and t_max ports, the eight lanes with their per-ray state,
// stacks and ray write channels, and the leaf and done ports. Dispatches and t_max updates are
// taken into per-ray state, so their readies depend only on this unit's own input buffers. The
// stall request rises when a lane's leaf buffer, counting the frames and resumes still on their
// way to it, reaches its high-water mark.
module rtu_lane_unit
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,
  input  logic                       cfg_enable,

  // Ray ports
  input  logic                       disp_valid,
  output logic                       disp_ready,
  input  logic [255:0]               disp_data,
  input  logic                       tmax_valid,
  output logic                       tmax_ready,
  input  logic [47:0]                tmax_data,
  output logic                       leaf_valid,
  input  logic                       leaf_ready,
  output logic [63:0]                leaf_data,
  output logic                       done_valid,
  input  logic                       done_ready,
  output logic [31:0]                done_data,

  // Ready queue pushes to the packet unit
  output logic [LANES-1:0]           q_push_valid,
  output logic [LANES-1:0][5:0]      q_push_entry,
  output logic [LANES-1:0][22:0]     q_push_node,

  output logic                       stall_request,

  // Frames from the tiles
  input  logic [LANES-1:0]           frame_valid,
  input  logic [LANES-1:0][5:0]      frame_entry,
  input  logic [LANES-1:0][63:0]     frame_data,
  input  logic                       ret_valid,
  input  logic [7:0]                 ret_leaf_mask,

  // Ray write channels to the tiles
  output logic [LANES-1:0]           rw_valid,
  output logic [LANES-1:0][5:0]      rw_entry,
  output logic [LANES-1:0][1:0]      rw_word,
  output logic [LANES-1:0]           rw_tmax,
  output logic [LANES-1:0][63:0]     rw_data,

  // Status and events
  output logic                       busy,
  output logic                       ev_drop_disp,
  output logic                       ev_drop_tmax,
  output logic                       ev_leaf,
  output logic                       ev_done
);

  // Leaf mask of the packet whose frames are captured
  logic [7:0] leaf_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_mask <= '0;
    end else if (ret_valid && !stall) begin
      leaf_mask <= ret_leaf_mask;
    end
  end

  // Dispatch places
  logic                   check_valid;
  logic [SLOT_BITS-1:0]   check_slot;
  logic [LANES-1:0]       check_idle;
  logic [LANES-1:0]       root_valid;
  logic [LANES-1:0][5:0]  root_entry;
  logic [LANES-1:0][22:0] root_node;
  logic [LANES-1:0]       root_take;
  logic [LANES-1:0]       row_valid;
  logic [LANES-1:0][5:0]  row_entry;
  logic [LANES-1:0][63:0] row_word;
  logic [LANES-1:0]       row_take;
  logic                   disp_drop;
  logic                   disp_occupied;

  rtu_dispatch_buffer u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .check_valid(check_valid),
    .check_slot(check_slot),
    .check_idle(check_idle[check_slot[8:6]]),
    .root_valid(root_valid),
    .root_entry(root_entry),
    .root_node(root_node),
    .root_take(root_take),
    .row_valid(row_valid),
    .row_entry(row_entry),
    .row_word(row_word),
    .row_take(row_take),
    .drop(disp_drop),
    .occupied(disp_occupied)
  );

  // t_max updates
  // The buffer writes its free place whenever tmax_ready is high, so tmax_valid moves only
  // the pointer and the count and never reaches the place's clock gate.
  logic                   update_valid;
  logic [41:0]            update;
  logic [LANES-1:0]       update_consumed;
  logic [LANES-1:0]       update_drop;

  rtu_lane_fifo #(
    .WIDTH(42),
    .DEPTH(2),
    .WRITE_WHEN_READY(1'b1)
  ) u_tmax_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(tmax_valid && tmax_ready),
    .push_data(tmax_data[41:0]),
    .pop(|update_consumed),
    .head_data(update),
    .not_empty(update_valid),
    .ready(tmax_ready),
    .count()
  );

  // Lanes
  logic [LANES-1:0]              lane_leaf_valid;
  logic [LANES-1:0][40:0]        lane_leaf_data;
  logic [LANES-1:0][43:0]        lane_leaf_report;
  logic [LANES-1:0]              lane_leaf_pop;
  logic [LANES-1:0]              lane_claims_high;
  logic [LANES-1:0]              lane_done_valid;
  logic [LANES-1:0][5:0]         lane_done_entry;
  logic [LANES-1:0][1:0]         lane_done_status;
  logic [LANES-1:0][10:0]        lane_done_report;
  logic [LANES-1:0]              lane_done_take;
  logic [LANES-1:0]              lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rtu_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .stall(stall),
      .stall_request(stall_request),
      .frame_valid(frame_valid[lane]),
      .frame_entry(frame_entry[lane]),
      .frame_data(frame_data[lane]),
      .leaf_mask(leaf_mask),
      .check_valid(check_valid && check_slot[8:6] == 3'(lane)),
      .check_entry(check_slot[5:0]),
      .check_idle(check_idle[lane]),
      .root_valid(root_valid[lane]),
      .root_entry(root_entry[lane]),
      .root_node(root_node[lane]),
      .root_take(root_take[lane]),
      .row_valid(row_valid[lane]),
      .row_entry(row_entry[lane]),
      .row_word(row_word[lane]),
      .row_take(row_take[lane]),
      .update_valid(update_valid && update[8:6] == 3'(lane)),
      .update_entry(update[5:0]),
      .update_end(update[41]),
      .update_value(update[40:9]),
      .update_consumed(update_consumed[lane]),
      .update_drop(update_drop[lane]),
      .leaf_valid(lane_leaf_valid[lane]),
      .leaf_data(lane_leaf_data[lane]),
      .leaf_pop(lane_leaf_pop[lane]),
      .leaf_claims_high(lane_claims_high[lane]),
      .done_valid(lane_done_valid[lane]),
      .done_entry(lane_done_entry[lane]),
      .done_status(lane_done_status[lane]),
      .done_take(lane_done_take[lane]),
      .q_push_valid(q_push_valid[lane]),
      .q_push_entry(q_push_entry[lane]),
      .q_push_node(q_push_node[lane]),
      .rw_valid(rw_valid[lane]),
      .rw_entry(rw_entry[lane]),
      .rw_word(rw_word[lane]),
      .rw_tmax(rw_tmax[lane]),
      .rw_data(rw_data[lane]),
      .busy(lane_busy[lane])
    );

    assign lane_leaf_report[lane] = {lane_leaf_data[lane][40:6], 3'(lane), lane_leaf_data[lane][5:0]};
    assign lane_done_report[lane] = {lane_done_status[lane], 3'(lane), lane_done_entry[lane]};
  end

  // Leaf port
  // The output places hold the child base and the child number, and the leaf index is summed
  // on the way out, off the merge's path.
  logic [43:0] leaf_report;

  rtu_lane_output #(
    .WIDTH(44)
  ) u_leaf_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(lane_leaf_valid),
    .request_data(lane_leaf_report),
    .take(lane_leaf_pop),
    .out_valid(leaf_valid),
    .out_data(leaf_report),
    .out_ready(leaf_ready)
  );

  assign leaf_data = {23'd0, leaf_report[43:12] + 32'(leaf_report[11:9]), leaf_report[8:0]};

  // Done port
  logic [10:0] done_report;

  rtu_lane_output #(
    .WIDTH(11)
  ) u_done_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(lane_done_valid),
    .request_data(lane_done_report),
    .take(lane_done_take),
    .out_valid(done_valid),
    .out_data(done_report),
    .out_ready(done_ready)
  );

  assign done_data = {21'd0, done_report};

  // Stall request, status and events
  // The done transfer is registered once beside its pin before it travels to the counters.
  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_request <= 1'b0;
      busy <= 1'b0;
      ev_drop_disp <= 1'b0;
      ev_drop_tmax <= 1'b0;
      ev_leaf <= 1'b0;
      ev_done <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      stall_request <= |lane_claims_high;
      busy <= disp_occupied || |lane_busy;
      ev_drop_disp <= disp_drop;
      ev_drop_tmax <= |update_drop;
      done_sent <= done_valid && done_ready;
      ev_leaf <= leaf_valid && leaf_ready;
      ev_done <= done_sent;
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

  // Every captured frame comes with its packet's leaf mask
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) (|frame_valid && !stall) |-> ret_valid);

  // The leaf mask holds for the cycle after its capture, while the lanes still read it
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    (ret_valid && !stall) |=> !(ret_valid && !stall));

endmodule
