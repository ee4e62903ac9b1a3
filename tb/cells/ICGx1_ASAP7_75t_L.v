// Behavioural model of the ASAP7 integrated clock gate, for simulation only
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Transparent while CLK is low
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
