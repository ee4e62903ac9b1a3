// Packet side of the top: gatherer, node cache, miss entries, L1 fill, issue and the stall
//
// Rays that wait on a node are gathered from the lane queues into packets of up to eight,
// one every PACKET_PERIOD steps. Each packet reads its node from the cache and broadcasts it
// to the tiles in two beats; a miss parks the packet in a miss entry until the L1 fill, and
// replays go ahead of new packets. The stall register here holds every packet-path register
// of the top and the tiles; it is built as identical copies to share out its load.
module rtu_packet_unit
  import rtu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  q_push_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  q_push_entry,
  input  logic [LANES-1:0][NODE_BITS-1:0]   q_push_node,

  input  logic                              stall_request,
  output logic                              stall,
  output logic [LANES/2-1:0]                tile_stall,

  output logic [LANES-1:0]                  pkt_read,
  output logic [LANES-1:0][ENTRY_BITS-1:0]  pkt_entry,
  output logic [LANES-1:0]                  beat_valid,
  output logic                              beat_second,
  output logic [511:0]                      beat_data,

  output logic                              ret_valid,
  output logic [7:0]                        ret_leaf_mask,

  output logic                              l1_req_valid,
  input  logic                              l1_req_ready,
  output logic [31:0]                       l1_req_addr,
  input  logic                              l1_rsp_valid,
  output logic                              l1_rsp_ready,
  input  logic [255:0]                      l1_rsp_data,

  input  logic [31:7]                       cfg_bvh_base,
  input  logic                              cfg_invalidate,

  output logic                              inval_pending,
  output logic                              fill_outstanding,
  output logic                              ev_packet,
  output logic [3:0]                        ev_tests,
  output logic                              ev_miss,
  output logic                              ev_stall
);

  // Stall register
  // The one stall register is built as identical copies, all loaded from stall_request on the
  // same edge, so that no copy drives more than a share of the enables. Tiles i and i+4 share
  // a copy placed between them, the packet side has one and the lane side (stall) has one.
  logic packet_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_stall <= 1'b0;
      stall <= 1'b0;
    end else begin
      packet_stall <= stall_request;
      stall <= stall_request;
    end
  end

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    logic pair_stall;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_stall <= 1'b0;
      end else begin
        pair_stall <= stall_request;
      end
    end

    assign tile_stall[pair] = pair_stall;
  end

  assign ev_stall = packet_stall;

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // The copies never differ
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    stall == packet_stall && tile_stall == {(LANES / 2){packet_stall}});

  // Gatherer
  logic                             new_allowed;
  logic                             decision_step;
  logic                             gather_go;
  logic [LANES-1:0]                 gather_lanes;
  logic [LANES-1:0][ENTRY_BITS-1:0] gather_entries;
  logic [NODE_BITS-1:0]             gather_node;
  logic [LANES-1:0]                 queue_full;
  logic                             free_available;
  logic                             replay_ready;

  assign new_allowed = free_available && !replay_ready;

  rtu_gatherer u_gatherer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(packet_stall),
    .q_push_valid(q_push_valid),
    .q_push_entry(q_push_entry),
    .q_push_node(q_push_node),
    .new_allowed(new_allowed),
    .decision_step(decision_step),
    .gather_issue(gather_go),
    .gather_lanes(gather_lanes),
    .gather_entries(gather_entries),
    .gather_node(gather_node),
    .queue_full(queue_full)
  );

  // Issue pipeline
  logic                                   replay_go;
  logic [1:0]                             replay_index;
  logic [NODE_BITS-1:0]                   replay_node;
  logic [LANES-1:0]                       replay_lanes;
  logic [LANES-1:0][ENTRY_BITS-1:0]       replay_entries;
  logic [1:0]                             free_index;
  logic                                   read_first;
  logic [7:0]                             first_set;
  logic                                   read_second;
  logic [7:0]                             second_set;
  logic                                   between_reads;
  logic [511:0]                           node_data;
  logic                                   first_set_valid;
  logic                                   second_set_valid;
  logic                                   load_valid;
  logic [1:0]                             load_index;
  logic [NODE_BITS-1:0]                   load_node;
  logic                                   check_valid;
  logic [1:0]                             check_index;
  logic                                   check_hit;

  assign replay_go = decision_step && replay_ready;

  rtu_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(packet_stall),
    .replay_go(replay_go),
    .replay_index(replay_index),
    .replay_node(replay_node),
    .replay_lanes(replay_lanes),
    .replay_entries(replay_entries),
    .gather_go(gather_go),
    .reserve_index(free_index),
    .gather_node(gather_node),
    .gather_lanes(gather_lanes),
    .gather_entries(gather_entries),
    .pkt_read(pkt_read),
    .pkt_entry(pkt_entry),
    .beat_valid(beat_valid),
    .beat_second(beat_second),
    .beat_data(beat_data),
    .ret_valid(ret_valid),
    .ret_leaf_mask(ret_leaf_mask),
    .read_first(read_first),
    .first_set(first_set),
    .read_second(read_second),
    .second_set(second_set),
    .between_reads(between_reads),
    .node_data(node_data),
    .first_set_valid(first_set_valid),
    .second_set_valid(second_set_valid),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_node(load_node),
    .check_valid(check_valid),
    .check_index(check_index),
    .check_hit(check_hit),
    .ev_packet(ev_packet),
    .ev_tests(ev_tests),
    .ev_miss(ev_miss)
  );

  // Miss entries
  logic                                   request_valid;
  logic [1:0]                             request_index;
  logic [NODE_BITS-1:0]                   request_node;
  logic                                   request_taken;
  logic                                   fill_done;
  logic [1:0]                             fill_done_index;
  logic [MISS_ENTRIES-1:0][NODE_BITS-1:0] entry_node;
  logic                                   any_request;

  rtu_miss_table u_miss_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_new(gather_go),
    .issue_replay(replay_go),
    .free_available(free_available),
    .free_index(free_index),
    .replay_ready(replay_ready),
    .replay_index(replay_index),
    .replay_node(replay_node),
    .replay_lanes(replay_lanes),
    .replay_entries(replay_entries),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_node(load_node),
    .load_lanes(pkt_read),
    .load_entries(pkt_entry),
    .check_valid(check_valid),
    .check_index(check_index),
    .check_hit(check_hit),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_node(request_node),
    .request_taken(request_taken),
    .fill_done(fill_done),
    .fill_done_index(fill_done_index),
    .entry_node(entry_node),
    .any_request(any_request)
  );

  // L1 requests and fill words
  logic         fill_valid;
  logic [1:0]   fill_word;
  logic [7:0]   fill_set;
  logic [255:0] fill_data;
  logic         fill_written;
  logic         inval_clear;
  logic         fills_in_flight;

  rtu_l1_fill u_l1_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_bvh_base(cfg_bvh_base),
    .cfg_invalidate(cfg_invalidate),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_node(request_node),
    .request_taken(request_taken),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_data(l1_rsp_data),
    .entry_node(entry_node),
    .fill_valid(fill_valid),
    .fill_word(fill_word),
    .fill_set(fill_set),
    .fill_data(fill_data),
    .fill_written(fill_written),
    .fill_done(fill_done),
    .fill_done_index(fill_done_index),
    .inval_pending(inval_pending),
    .inval_clear(inval_clear),
    .fills_in_flight(fills_in_flight)
  );

  // Node cache
  rtu_node_cache u_node_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_first(read_first),
    .first_set(first_set),
    .read_second(read_second),
    .second_set(second_set),
    .between_reads(between_reads),
    .fill_valid(fill_valid),
    .fill_word(fill_word),
    .fill_set(fill_set),
    .fill_data(fill_data),
    .fill_written(fill_written),
    .inval_clear(inval_clear),
    .node_data(node_data),
    .first_set_valid(first_set_valid),
    .second_set_valid(second_set_valid)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_outstanding <= 1'b0;
    end else begin
      fill_outstanding <= any_request || fills_in_flight;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_acted) begin
      for (int i = 0; i < LANES; i++) begin
        if (q_push_valid[i]) begin
          assert (!queue_full[i]) else $error("push into a full ready queue");
        end
      end
    end
  end
`endif

endmodule
