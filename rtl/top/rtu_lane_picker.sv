// Round-robin choice of one request, searching upward from the last grant
module rtu_lane_picker #(
  parameter int N = 64,
  localparam int INDEX_BITS = $clog2(N)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [N-1:0]          request,
  input  logic                  advance,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Lowest set bit by a tree of two-way choices
  function automatic logic [INDEX_BITS:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] valid;
    logic [INDEX_BITS-1:0] position [N];
    valid = bits;
    for (int node = 0; node < N; node++) begin
      position[node] = '0;
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (N >> (level + 1)); node++) begin
        position[node] = valid[2 * node] ? position[2 * node]
                                         : position[2 * node + 1] | (INDEX_BITS'(1) << level);
        valid[node] = valid[2 * node] | valid[2 * node + 1];
      end
    end
    return {valid[0], position[0]};
  endfunction

  logic [INDEX_BITS-1:0] last;
  logic [N-1:0]          above_last;
  logic [INDEX_BITS:0]   masked_choice;
  logic [INDEX_BITS:0]   plain_choice;

  assign above_last[0] = 1'b0;

  for (genvar bit_index = 1; bit_index < N; bit_index++) begin : g_mask
    assign above_last[bit_index] = INDEX_BITS'(bit_index) > last;
  end

  assign masked_choice = lowest(request & above_last);
  assign plain_choice = lowest(request);
  assign found = plain_choice[INDEX_BITS];
  assign index = masked_choice[INDEX_BITS] ? masked_choice[INDEX_BITS-1:0] : plain_choice[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '1;
    end else if (advance) begin
      last <= index;
    end
  end

endmodule
