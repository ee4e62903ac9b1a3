// Gatherer: eight lane ready queues and the two-step packet decision
//
// In every step we pick one lane head as leader: the head that has waited longest among those
// that have waited 8 cycles or more at the head of their queue, or, when no head has, the next
// lane with a queued ray in round-robin order. In the next step every queue compares that node
// with all its places, and the packet takes the first match of each lane. It issues if it is
// full or its leader has waited 8 cycles, so a partial packet of young rays waits for more
// rays while full packets of other nodes go ahead. After a decision step that issued a packet,
// gave way to a replay or found no free miss entry, the decision rests for PACKET_PERIOD - 1
// steps.
module rtu_gatherer
  import rtu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,
  input  logic [LANES-1:0]                    q_push_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]    q_push_entry,
  input  logic [LANES-1:0][NODE_BITS-1:0]     q_push_node,
  input  logic                                new_allowed,
  output logic                                decision_step,
  output logic                                gather_issue,
  output logic [LANES-1:0]                    gather_lanes,
  output logic [LANES-1:0][ENTRY_BITS-1:0]    gather_entries,
  output logic [NODE_BITS-1:0]                gather_node,
  output logic [LANES-1:0]                    queue_full
);

  localparam int PHASE_BITS = $clog2(PACKET_PERIOD);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PACKET_PERIOD - 1);

  // Packet period
  // A leader chosen in the step of an issue may name a ray that has just left, which is why
  // the decision rests in the step after an issue. A leader whose packet has to wait then costs
  // one step, not a whole period.
  logic [PHASE_BITS-1:0] rest;
  logic                  leader_step;
  logic                  slot_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest <= '0;
    end else if (!stall) begin
      if (slot_used) begin
        rest <= LAST_PHASE;
      end else if (rest != '0) begin
        rest <= rest - 1'b1;
      end
    end
  end

  assign leader_step = !stall;
  assign decision_step = !stall && (rest == '0);

  // Lane queues
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][NODE_BITS-1:0]  head_node;
  logic [LANES-1:0][4:0]            head_age;
  logic [LANES-1:0]                 match_any;
  logic [LANES-1:0][ENTRY_BITS-1:0] match_entry;
  logic [LANES-1:0]                 remove;
  logic [LANES-1:0][NODE_BITS-1:0]  leader_node;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    rtu_ready_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push_valid(q_push_valid[lane]),
      .push_entry(q_push_entry[lane]),
      .push_node(q_push_node[lane]),
      .decision_step(decision_step),
      .match_node(leader_node[lane]),
      .remove(remove[lane]),
      .head_valid(head_valid[lane]),
      .head_node(head_node[lane]),
      .head_age(head_age[lane]),
      .match_any(match_any[lane]),
      .match_entry(match_entry[lane]),
      .full(queue_full[lane])
    );
  end

  // Leader choice
  // The key orders heads by validity, then by age once 8 cycles are reached, then by lane in
  // round-robin order from the pointer, so every valid key is distinct.
  logic [2:0]            round_robin;
  logic [LANES-1:0][8:0] key;
  logic [LANES-1:0]      head_aged;
  logic [LANES-1:0]      winner;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_aged[i] = head_age[i][4] || head_age[i][3];
      if (head_valid[i]) begin
        key[i] = {1'b1, head_aged[i] ? head_age[i] : 5'd0, 3'(round_robin - 3'(i) - 3'd1)};
      end else begin
        key[i] = '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = head_valid[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i && key[i] <= key[j]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  logic [NODE_BITS-1:0] winner_node;
  logic [2:0]           winner_lane;

  always_comb begin
    winner_node = '0;
    winner_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      winner_node = winner_node | (winner[i] ? head_node[i] : '0);
      winner_lane = winner_lane | (winner[i] ? 3'(i) : 3'd0);
    end
  end

  // Leader registers
  // The node is kept once per lane to split the fanout into the 160 comparators.
  logic leader_valid;
  logic leader_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_valid <= 1'b0;
      leader_aged <= 1'b0;
      round_robin <= '0;
    end else if (leader_step) begin
      leader_valid <= |head_valid;
      leader_aged <= |(winner & head_aged);
      if (|head_valid) begin
        round_robin <= winner_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leader_step) begin
      for (int i = 0; i < LANES; i++) begin
        leader_node[i] <= winner_node;
      end
    end
  end

  // Decision
  logic packet_ready;

  assign packet_ready = leader_valid && (leader_aged || (&match_any));
  assign gather_issue = decision_step && new_allowed && packet_ready;
  assign slot_used = decision_step && (gather_issue || !new_allowed);
  assign remove = {LANES{gather_issue}} & match_any;
  assign gather_lanes = match_any;
  assign gather_entries = match_entry;
  assign gather_node = leader_node[0];

endmodule
