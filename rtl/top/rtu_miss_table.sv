// Miss entries: a packet that missed waits here with its rays until its node is filled
//
// Every new packet reserves a free entry in the step after its decision, when its rays are copied
// in, and gives it back if its read hits. The decision rests in that step, so no other packet can
// pick the same entry, and the gatherer's decision never reaches the entries' state.
// On a miss the entry keeps the packet and either owns the fill of its set or, when another
// entry already owns that set, waits without a request. An owner's fill leads to a replay;
// when the replay hits, the entry is freed and the waiting entries of the same set replay too,
// which is how a second miss on the same node is served without a second request.
module rtu_miss_table
  import rtu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    issue_new,
  input  logic                                    issue_replay,
  output logic                                    free_available,
  output logic [1:0]                              free_index,
  output logic                                    replay_ready,
  output logic [1:0]                              replay_index,
  output logic [NODE_BITS-1:0]                    replay_node,
  output logic [LANES-1:0]                        replay_lanes,
  output logic [LANES-1:0][ENTRY_BITS-1:0]        replay_entries,
  input  logic                                    load_valid,
  input  logic [1:0]                              load_index,
  input  logic [NODE_BITS-1:0]                    load_node,
  input  logic [LANES-1:0]                        load_lanes,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]        load_entries,
  input  logic                                    check_valid,
  input  logic [1:0]                              check_index,
  input  logic                                    check_hit,
  output logic                                    request_valid,
  output logic [1:0]                              request_index,
  output logic [NODE_BITS-1:0]                    request_node,
  input  logic                                    request_taken,
  input  logic                                    fill_done,
  input  logic [1:0]                              fill_done_index,
  output logic [MISS_ENTRIES-1:0][NODE_BITS-1:0]  entry_node,
  output logic                                    any_request
);

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    WAITING,
    REQUEST,
    FILLING,
    READY,
    REPLAY
  } entry_state_t;

  entry_state_t [MISS_ENTRIES-1:0] state;

  // Packet contents
  logic [MISS_ENTRIES-1:0][LANES-1:0]                 entry_lanes;
  logic [MISS_ENTRIES-1:0][LANES-1:0][ENTRY_BITS-1:0] entry_rays;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = load_valid && (load_index == 2'(e));

    rtu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [NODE_BITS-1:0]             node_q;
    logic [LANES-1:0]                 lanes_q;
    logic [LANES-1:0][ENTRY_BITS-1:0] rays_q;

    always_ff @(posedge entry_clk) begin
      node_q <= load_node;
      lanes_q <= load_lanes;
      rays_q <= load_entries;
    end

    assign entry_node[e] = node_q;
    assign entry_lanes[e] = lanes_q;
    assign entry_rays[e] = rays_q;
  end

  // Entry classes
  logic [MISS_ENTRIES-1:0] is_free;
  logic [MISS_ENTRIES-1:0] is_ready;
  logic [MISS_ENTRIES-1:0] is_request;
  logic [MISS_ENTRIES-1:0] is_owner;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      is_free[e] = (state[e] == FREE);
      is_ready[e] = (state[e] == READY);
      is_request[e] = (state[e] == REQUEST);
      is_owner[e] = (state[e] == REQUEST) || (state[e] == FILLING) || (state[e] == READY) || (state[e] == REPLAY);
    end
  end

  // Lowest entry of a class
  function automatic logic [1:0] lowest(input logic [MISS_ENTRIES-1:0] candidates);
    lowest = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        lowest = 2'(e);
      end
    end
  endfunction

  assign free_available = |is_free;
  assign free_index = lowest(is_free);
  assign replay_ready = |is_ready;
  assign replay_index = lowest(is_ready);
  assign replay_node = entry_node[replay_index];
  assign replay_lanes = entry_lanes[replay_index];
  assign replay_entries = entry_rays[replay_index];
  assign request_valid = |is_request;
  assign request_index = lowest(is_request);
  assign request_node = entry_node[request_index];
  assign any_request = request_valid;

  // Read outcome
  // A miss owns the fill of its set unless another entry owns it already.
  logic [7:0]              check_set;
  logic [MISS_ENTRIES-1:0] same_set;
  logic                    set_owned;
  logic                    owner_hit;

  assign check_set = entry_node[check_index][7:0];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      same_set[e] = (entry_node[e][7:0] == check_set);
    end
  end

  always_comb begin
    set_owned = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (2'(e) != check_index && is_owner[e] && same_set[e]) begin
        set_owned = 1'b1;
      end
    end
  end

  assign owner_hit = check_valid && check_hit && (state[check_index] == REPLAY);

  // States
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        state[e] <= FREE;
      end
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (check_valid && check_index == 2'(e)) begin
          if (check_hit) begin
            state[e] <= FREE;
          end else if (set_owned) begin
            state[e] <= WAITING;
          end else begin
            state[e] <= REQUEST;
          end
        end else if (load_valid && load_index == 2'(e) && is_free[e]) begin
          state[e] <= RESERVED;
        end else if (issue_replay && replay_index == 2'(e) && is_ready[e]) begin
          state[e] <= REPLAY;
        end else if (request_taken && request_index == 2'(e) && is_request[e]) begin
          state[e] <= FILLING;
        end else if (fill_done && fill_done_index == 2'(e)) begin
          state[e] <= READY;
        end else if (owner_hit && state[e] == WAITING && same_set[e]) begin
          state[e] <= READY;
        end
      end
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

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if (check_valid) begin
        assert (state[check_index] == RESERVED || state[check_index] == REPLAY)
          else $error("read outcome for an entry that has no packet in flight");
      end
      if (fill_done) begin
        assert (state[fill_done_index] == FILLING)
          else $error("fill completed for an entry that is not filling");
      end
      if (issue_new) begin
        assert (free_available) else $error("new packet issued without a free miss entry");
        assert (!load_valid) else $error("new packet issued before the last one took its entry");
      end
    end
  end
`endif

endmodule
