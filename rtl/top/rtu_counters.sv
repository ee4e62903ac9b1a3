// Event counters of the compute domain.
// Events are registered first, because they come from across the band, and each counter adds its event on
// the next edge. CYCLES counts the edges since the compute reset ended. Every counter wraps at 32 bits and
// clears with the compute reset. The order of counter_values is DROP_DISP, DROP_TMAX, CYCLES, TESTS, PACKETS,
// MISSES, STALLS, LEAVES, DONES.
module rtu_counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ev_drop_disp,
  input  logic             ev_drop_tmax,
  input  logic [3:0]       ev_tests,
  input  logic             ev_packet,
  input  logic             ev_miss,
  input  logic             ev_stall,
  input  logic             ev_leaf,
  input  logic             ev_done,
  output logic [8:0][31:0] counter_values
);

  logic       drop_disp;
  logic       drop_tmax;
  logic [3:0] tests;
  logic       packet;
  logic       miss;
  logic       stall;
  logic       leaf;
  logic       done;

  // Event registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_disp <= 1'b0;
      drop_tmax <= 1'b0;
      tests <= 4'd0;
      packet <= 1'b0;
      miss <= 1'b0;
      stall <= 1'b0;
      leaf <= 1'b0;
      done <= 1'b0;
    end else begin
      drop_disp <= ev_drop_disp;
      drop_tmax <= ev_drop_tmax;
      tests <= ev_tests;
      packet <= ev_packet;
      miss <= ev_miss;
      stall <= ev_stall;
      leaf <= ev_leaf;
      done <= ev_done;
    end
  end

  // Counters
  // Each counter adds in two 16-bit halves. The upper half keeps its successor in a register
  // and takes it when the lower half wraps, so no carry runs through all 32 bits in one cycle
  // and the value is never seen half updated.
  logic [8:0][3:0] increment;

  assign increment[0] = {3'd0, drop_disp};
  assign increment[1] = {3'd0, drop_tmax};
  assign increment[2] = 4'd1;
  assign increment[3] = tests;
  assign increment[4] = {3'd0, packet};
  assign increment[5] = {3'd0, miss};
  assign increment[6] = {3'd0, stall};
  assign increment[7] = {3'd0, leaf};
  assign increment[8] = {3'd0, done};

  for (genvar counter = 0; counter < 9; counter++) begin : g_counter
    logic [31:0] value;
    logic [16:0] low_sum;
    logic [15:0] high_next;

    assign low_sum = {1'b0, value[15:0]} + 17'(increment[counter]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        value <= '0;
        high_next <= 16'd1;
      end else begin
        value[15:0] <= low_sum[15:0];
        if (low_sum[16]) begin
          value[31:16] <= high_next;
          high_next <= high_next + 16'd1;
        end
      end
    end

    assign counter_values[counter] = value;
  end

endmodule
