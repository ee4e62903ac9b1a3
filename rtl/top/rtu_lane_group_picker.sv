// Choice of one of 64 requests in groups of eight. The groups take turns round-robin, and inside
// the chosen group the lowest request wins, so the wide choice needs only one 8-to-1 select.
module rtu_lane_group_picker #(
  parameter int N = 64,
  localparam int GROUPS = N / 8,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int INDEX_BITS = $clog2(N)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [N-1:0]          request,
  input  logic                  advance,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Groups with a request
  logic [GROUPS-1:0] group_any;

  for (genvar group = 0; group < GROUPS; group++) begin : g_any
    assign group_any[group] = |request[8 * group +: 8];
  end

  // Next group after the last grant
  logic [GROUP_BITS-1:0] last_group;
  logic [GROUPS-1:0]     above_last;
  logic                  masked_found;
  logic [GROUP_BITS-1:0] masked_group;
  logic [GROUP_BITS-1:0] plain_group;
  logic [GROUP_BITS-1:0] group;

  assign above_last[0] = 1'b0;

  for (genvar group_index = 1; group_index < GROUPS; group_index++) begin : g_mask
    assign above_last[group_index] = GROUP_BITS'(group_index) > last_group;
  end

  always_comb begin
    masked_found = 1'b0;
    masked_group = '0;
    plain_group = '0;
    for (int group_index = GROUPS - 1; group_index >= 0; group_index--) begin
      if (group_any[group_index] && above_last[group_index]) begin
        masked_found = 1'b1;
        masked_group = GROUP_BITS'(group_index);
      end
      if (group_any[group_index]) begin
        plain_group = GROUP_BITS'(group_index);
      end
    end
  end

  assign group = masked_found ? masked_group : plain_group;
  assign found = |group_any;

  // Lowest request in the chosen group
  logic [7:0] group_request;
  logic [2:0] low;

  assign group_request = request[8 * group +: 8];

  always_comb begin
    low = '0;
    for (int position = 7; position >= 0; position--) begin
      if (group_request[position]) begin
        low = 3'(position);
      end
    end
  end

  assign index = {group, low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= '1;
    end else if (advance) begin
      last_group <= group;
    end
  end

endmodule
