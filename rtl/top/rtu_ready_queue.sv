// Ready queue of one lane: places stay in arrival order and any one place can leave
//
// Places fill from place 0 upward, so place 0 is the lane's oldest ray. A decision compares
// the leader's node with every place and hands out the first match; when the packet issues,
// the places above the match move down by one in the next cycle, from registered match
// prefixes. Instead of a stamp per place we keep one timer per lane that counts the cycles the
// current head has spent at the head.
module rtu_ready_queue
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push_valid,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic [NODE_BITS-1:0]  push_node,
  input  logic                  decision_step,
  input  logic [NODE_BITS-1:0]  match_node,
  input  logic                  remove,
  output logic                  head_valid,
  output logic [NODE_BITS-1:0]  head_node,
  output logic [4:0]            head_age,
  output logic                  match_any,
  output logic [ENTRY_BITS-1:0] match_entry,
  output logic                  full
);

  localparam int PLACES = QUEUE_PLACES;

  logic                  queue_clk;
  logic                  clock_enable;
  logic [PLACES-1:0]     valid_q;
  logic [ENTRY_BITS-1:0] entry_q [PLACES];
  logic [NODE_BITS-1:0]  node_q [PLACES];

  // Queue clock
  // The places change only on a push, a decision step or the removal that follows an issue.
  logic removal_pending;

  assign clock_enable = !rst_n || push_valid || decision_step || removal_pending;

  rtu_clock_gate u_queue_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  // Compare with the leader's node
  // The bit differences are kept so that each compare maps to one gate per bit on the flop
  // output; without them synthesis builds both polarities of every stored node bit.
  (* keep *) logic [NODE_BITS-1:0] differ [PLACES];
  logic [PLACES-1:0] match;
  logic [PLACES-1:0] match_prefix;
  logic [PLACES-1:0] earliest_match;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      differ[p] = node_q[p] ^ match_node;
      match[p] = valid_q[p] && (differ[p] == '0);
    end
  end

  // Each prefix is its own OR tree to keep the depth logarithmic
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      match_prefix[p] = |(match & PLACES'((64'd2 << p) - 64'd1));
    end
  end

  always_comb begin
    earliest_match[0] = match[0];
    for (int p = 1; p < PLACES; p++) begin
      earliest_match[p] = match[p] && !match_prefix[p-1];
    end
  end

  assign match_any = match_prefix[PLACES-1];

  always_comb begin
    match_entry = '0;
    for (int p = 0; p < PLACES; p++) begin
      match_entry = match_entry | (earliest_match[p] ? entry_q[p] : '0);
    end
  end

  // Removal, one cycle after the decision
  // Cutting the compare off the shift selects keeps the decision step short. The queue still
  // holds the taken ray in that cycle, which is safe because the decision rests for at least
  // one step after an issue, and the head outputs already show the queue after the removal.
  logic [PLACES-1:0] removal_prefix;
  logic [PLACES-1:0] shift;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      removal_pending <= 1'b0;
    end else begin
      removal_pending <= remove;
    end
  end

  always_ff @(posedge queue_clk) begin
    removal_prefix <= match_prefix;
  end

  assign shift = {PLACES{removal_pending}} & removal_prefix;

  // Push
  logic [PLACES-1:0] kept_valid;
  logic [PLACES-1:0] push_here;

  always_comb begin
    for (int p = 0; p < PLACES - 1; p++) begin
      kept_valid[p] = shift[p] ? valid_q[p+1] : valid_q[p];
    end
    kept_valid[PLACES-1] = shift[PLACES-1] ? 1'b0 : valid_q[PLACES-1];
  end

  always_comb begin
    push_here[0] = push_valid && !kept_valid[0];
    for (int p = 1; p < PLACES; p++) begin
      push_here[p] = push_valid && !kept_valid[p] && kept_valid[p-1];
    end
  end

  // Places
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int p = 0; p < PLACES; p++) begin
        valid_q[p] <= kept_valid[p] || push_here[p];
      end
    end
  end

  // Next contents of each place when it shifts down
  logic [ENTRY_BITS-1:0] entry_above [PLACES];
  logic [NODE_BITS-1:0]  node_above [PLACES];

  always_comb begin
    for (int p = 0; p < PLACES - 1; p++) begin
      entry_above[p] = entry_q[p+1];
      node_above[p] = node_q[p+1];
    end
    entry_above[PLACES-1] = entry_q[PLACES-1];
    node_above[PLACES-1] = node_q[PLACES-1];
  end

  always_ff @(posedge queue_clk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (push_here[p]) begin
        entry_q[p] <= push_entry;
        node_q[p] <= push_node;
      end else if (shift[p]) begin
        entry_q[p] <= entry_above[p];
        node_q[p] <= node_above[p];
      end
    end
  end

  // Head timer
  // The count restarts whenever a new ray reaches the head. Counting from the time the queue
  // last became non-empty would age every head of a busy queue at once, and a young partial
  // packet would then issue without waiting for the rest of its group. The count starts at 1
  // and stops at 16. A ray that moves up by a removal is shown as head with age 1 in the
  // cycle of the removal, so it continues at 2.
  logic [4:0] head_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_timer <= 5'd1;
    end else if (push_here[0]) begin
      head_timer <= 5'd1;
    end else if (shift[0]) begin
      head_timer <= 5'd2;
    end else if (valid_q[0] && !head_timer[4]) begin
      head_timer <= head_timer + 5'd1;
    end
  end

  // Head, as it stands after a pending removal
  assign head_valid = shift[0] ? valid_q[1] : valid_q[0];
  assign head_node = shift[0] ? node_q[1] : node_q[0];
  assign head_age = shift[0] ? 5'd1 : head_timer;
  assign full = valid_q[PLACES-1];

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // A decision never sees a queue with a removal still pending
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) removal_pending |-> !decision_step);

endmodule
