// State and stack depth of one lane's 64 rays, clock gated per ray. The writers act
// on rays in different source states and never meet on one ray, so their values are simply ORed.
// An update checks its source state at the ray itself, which keeps the 64-way state select of
// the lane off the rays' clock gates.
// A depth is written by the second pipeline stage only, a new ray's by its root push, and is
// never read before that, so it needs no reset.
module rtu_ray_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Writers, each for rays in its own source states
  input  logic             claim_valid,
  input  logic [5:0]       claim_entry,
  input  logic [2:0]       claim_state,
  input  logic             update_valid,
  input  logic [5:0]       update_entry,
  input  logic [2:0]       update_source,
  input  logic [2:0]       update_state,
  input  logic             complete_valid,
  input  logic [5:0]       complete_entry,
  input  logic [2:0]       complete_state,
  input  logic             resume_valid,
  input  logic [5:0]       resume_entry,
  input  logic [2:0]       resume_state,
  input  logic             result_valid,
  input  logic [5:0]       result_entry,
  input  logic [2:0]       result_state,
  input  logic             depth_valid,
  input  logic [5:0]       depth_entry,
  input  logic [2:0]       depth_value,
  input  logic             done_valid,
  input  logic [5:0]       done_entry,
  input  logic [2:0]       done_state,

  output logic [63:0][2:0] state,
  output logic [63:0][2:0] depth
);

  // Writer selects per ray
  logic [63:0] claim_hit;
  logic [63:0] update_hit;
  logic [63:0] complete_hit;
  logic [63:0] resume_hit;
  logic [63:0] result_hit;
  logic [63:0] done_hit;
  logic [63:0] write;
  logic [63:0] depth_write;

  always_comb begin
    for (int ray = 0; ray < 64; ray++) begin
      claim_hit[ray] = claim_valid && claim_entry == 6'(ray);
      update_hit[ray] = update_valid && update_entry == 6'(ray) && state[ray] == update_source;
      complete_hit[ray] = complete_valid && complete_entry == 6'(ray);
      resume_hit[ray] = resume_valid && resume_entry == 6'(ray);
      result_hit[ray] = result_valid && result_entry == 6'(ray);
      done_hit[ray] = done_valid && done_entry == 6'(ray);
      depth_write[ray] = depth_valid && depth_entry == 6'(ray);
    end
  end

  assign write = claim_hit | update_hit | complete_hit | resume_hit | result_hit | done_hit;

  // Next values per ray
  logic [63:0][2:0] state_next;

  always_comb begin
    for (int ray = 0; ray < 64; ray++) begin
      state_next[ray] = ({3{claim_hit[ray]}} & claim_state)
                        | ({3{update_hit[ray]}} & update_state)
                        | ({3{complete_hit[ray]}} & complete_state)
                        | ({3{resume_hit[ray]}} & resume_state)
                        | ({3{result_hit[ray]}} & result_state)
                        | ({3{done_hit[ray]}} & done_state);
    end
  end

  // Storage, one clock gate per ray for the state and one for the depth, so no flop needs a hold
  // path. The flops keep the values inverted because the library's flop has only an inverted
  // output, which then drives the readers without an inverter.
  for (genvar ray = 0; ray < 64; ray++) begin : g_ray
    logic state_clk;
    logic depth_clk;
    logic [2:0] ray_state_low;
    logic [2:0] ray_depth_low;

    rtu_clock_gate u_state_gate (
      .clk(clk),
      .enable(!rst_n || write[ray]),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    rtu_clock_gate u_depth_gate (
      .clk(clk),
      .enable(depth_write[ray]),
      .test_enable(scan_en),
      .gated_clk(depth_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        ray_state_low <= 3'b111;
      end else begin
        ray_state_low <= ~state_next[ray];
      end
    end

    always_ff @(posedge depth_clk) begin
      ray_depth_low <= ~depth_value;
    end

    assign state[ray] = ~ray_state_low;
    assign depth[ray] = ~ray_depth_low;
  end

  // Writers never meet on one ray
  logic collision;

  logic [5:0] writers;

  always_comb begin
    collision = 1'b0;
    writers = '0;
    for (int ray = 0; ray < 64; ray++) begin
      writers = {claim_hit[ray], update_hit[ray], complete_hit[ray], resume_hit[ray], result_hit[ray], done_hit[ray]};
      if ((writers & (writers - 6'd1)) != 6'd0) begin
        collision = 1'b1;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) !collision);

endmodule
