// Simulation checks qualifier: high once reset has acted, low from the shift mode until it acts again.
// The shift mode opens every clock gate and leaves the state arbitrary, and a random start does the same before the
// first reset. The flag feeds only the checks, so synthesis removes it.
module rtu_reset_acted (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  output logic acted
);

  bit flag = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      flag <= 1'b0;
    end else if (!reset_n) begin
      flag <= 1'b1;
    end
  end

  assign acted = flag;

endmodule
