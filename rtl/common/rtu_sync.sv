// Two-flop synchronizer, one bit
module rtu_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset: both stages settle within two edges of a reset source
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
