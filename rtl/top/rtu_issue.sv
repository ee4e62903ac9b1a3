// Issue pipeline: packet registers, tag check, node beats and the leaf mask return
//
// A packet chosen at the end of a decision step is presented to the tiles and reads words 0
// and 1 in step s, reads words 2 and 3 and is tag checked in step s+1, and leaves as beat 0 in
// step s+2 and beat 1 in step s+3. Its leaf mask follows the beats through a shift register
// and is presented with the frames in step s+2+TILE_LATENCY. Every register here loads only
// at the end of a step, apart from the one-cycle outcome pulses for the miss entries.
module rtu_issue
  import rtu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              stall,
  input  logic                              replay_go,
  input  logic [1:0]                        replay_index,
  input  logic [NODE_BITS-1:0]              replay_node,
  input  logic [LANES-1:0]                  replay_lanes,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  replay_entries,
  input  logic                              gather_go,
  input  logic [1:0]                        reserve_index,
  input  logic [NODE_BITS-1:0]              gather_node,
  input  logic [LANES-1:0]                  gather_lanes,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  gather_entries,
  output logic [LANES-1:0]                  pkt_read,
  output logic [LANES-1:0][ENTRY_BITS-1:0]  pkt_entry,
  output logic [LANES-1:0]                  beat_valid,
  output logic                              beat_second,
  output logic [511:0]                      beat_data,
  output logic                              ret_valid,
  output logic [7:0]                        ret_leaf_mask,
  output logic                              read_first,
  output logic [7:0]                        first_set,
  output logic                              read_second,
  output logic [7:0]                        second_set,
  output logic                              between_reads,
  input  logic [511:0]                      node_data,
  input  logic                              first_set_valid,
  input  logic                              second_set_valid,
  output logic                              load_valid,
  output logic [1:0]                        load_index,
  output logic [NODE_BITS-1:0]              load_node,
  output logic                              check_valid,
  output logic [1:0]                        check_index,
  output logic                              check_hit,
  output logic                              ev_packet,
  output logic [3:0]                        ev_tests,
  output logic                              ev_miss
);

  // Issue stage, step s
  logic                 issue_valid;
  logic                 issue_replay;
  logic [1:0]           issue_index;
  logic [NODE_BITS-1:0] issue_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_replay <= 1'b0;
      pkt_read <= '0;
    end else if (!stall) begin
      issue_valid <= replay_go || gather_go;
      issue_replay <= replay_go;
      if (replay_go) begin
        pkt_read <= replay_lanes;
      end else if (gather_go) begin
        pkt_read <= gather_lanes;
      end else begin
        pkt_read <= '0;
      end
    end
  end

  // The packet's node and entries load in every step, whether or not a packet issues, so the
  // gatherer's decision reaches only the valid flops above. Nothing reads them without issue_valid
  // or pkt_read.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (replay_go) begin
        issue_index <= replay_index;
        issue_node <= replay_node;
        pkt_entry <= replay_entries;
      end else begin
        issue_index <= reserve_index;
        issue_node <= gather_node;
        pkt_entry <= gather_entries;
      end
    end
  end

  assign read_first = issue_valid && !stall;
  assign first_set = issue_node[7:0];

  // A new packet is copied into its reserved miss entry while it waits to read
  assign load_valid = issue_valid && !issue_replay;
  assign load_index = issue_index;
  assign load_node = issue_node;

  // Second read and tag check, step s+1
  logic                 mid_valid;
  logic [1:0]           mid_index;
  logic [NODE_BITS-1:0] mid_node;
  logic [LANES-1:0]     mid_lanes;
  logic                 mid_first_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else if (!stall) begin
      mid_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && issue_valid) begin
      mid_index <= issue_index;
      mid_node <= issue_node;
      mid_lanes <= pkt_read;
      mid_first_valid <= first_set_valid;
    end
  end

  assign read_second = mid_valid && !stall;
  assign second_set = mid_node[7:0];
  assign between_reads = mid_valid;

  logic hit;

  assign hit = mid_first_valid && second_set_valid && (node_data[174:160] == mid_node[22:8]);

  // Beats, steps s+2 and s+3
  logic beat_clk;
  logic second_pending;

  rtu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(!stall && (mid_valid || second_pending)),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= node_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_second <= 1'b0;
      second_pending <= 1'b0;
    end else if (!stall) begin
      second_pending <= mid_valid;
      if (mid_valid) begin
        beat_valid <= hit ? mid_lanes : '0;
        beat_second <= 1'b0;
      end else if (second_pending) begin
        beat_second <= 1'b1;
      end else begin
        beat_valid <= '0;
        beat_second <= 1'b0;
      end
    end
  end

  // Read outcome for the miss entries and the counters
  logic [3:0] lane_count;

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_count = lane_count + 4'(mid_lanes[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      ev_packet <= 1'b0;
      ev_tests <= '0;
      ev_miss <= 1'b0;
    end else begin
      check_valid <= read_second;
      ev_packet <= read_second && hit;
      ev_tests <= (read_second && hit) ? lane_count : 4'd0;
      ev_miss <= read_second && !hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_second) begin
      check_index <= mid_index;
      check_hit <= hit;
    end
  end

  // Leaf mask return
  // Stage k holds the context of the packet whose beat 0 was presented k steps ago.
  logic [TILE_LATENCY:0]      return_valid;
  logic [7:0]                 return_mask [TILE_LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else if (!stall) begin
      return_valid <= {return_valid[TILE_LATENCY-1:0], read_second && hit};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      return_mask[0] <= (read_second && hit) ? node_data[159:152] : 8'd0;
      for (int k = 1; k <= TILE_LATENCY; k++) begin
        return_mask[k] <= return_mask[k-1];
      end
    end
  end

  assign ret_valid = return_valid[TILE_LATENCY];
  assign ret_leaf_mask = return_mask[TILE_LATENCY];

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

`ifndef SYNTHESIS
  // Step bound, packet side
  // A node read in step s must give beat 0 in step s+BEAT_LEAD and the return context in
  // step s+BEAT_LEAD+TILE_LATENCY. Without stalls that is BEAT_LEAD+TILE_LATENCY+1 cycles from
  // the read cycle to the end of the frame step, which leaves STEP_BOUND minus that for the
  // lane side to write the frames into the stacks.
  localparam int RETURN_STEPS = BEAT_LEAD + TILE_LATENCY;

  logic [RETURN_STEPS-1:0] read_history;
  logic [RETURN_STEPS-1:0] hit_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_history <= '0;
      hit_history <= '0;
    end else if (!stall) begin
      read_history <= {read_history[RETURN_STEPS-2:0], read_first};
      hit_history <= {hit_history[RETURN_STEPS-2:0], read_second && hit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_acted && !stall) begin
      if (beat_valid != '0 && !beat_second) begin
        assert (read_history[BEAT_LEAD-1]) else $error("beat 0 not BEAT_LEAD steps after its node read");
      end
      if (ret_valid) begin
        assert (read_history[RETURN_STEPS-1] && hit_history[RETURN_STEPS-2])
          else $error("return context not BEAT_LEAD+TILE_LATENCY steps after its node read");
      end
      if (read_history[RETURN_STEPS-1] && hit_history[RETURN_STEPS-2]) begin
        assert (ret_valid) else $error("hit packet without its return context");
      end
    end
  end

  initial begin
    assert (BEAT_LEAD == 2) else $error("the issue pipeline is built for a beat lead of 2 steps");
    assert (PACKET_PERIOD >= 2) else $error("the issue pipeline needs a packet period of 2 steps or more");
    assert (STEP_BOUND > RETURN_STEPS + 1) else $error("no cycles left for the frame writes");
  end
`endif

endmodule
