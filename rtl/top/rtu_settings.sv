// Settings crossing from the fabric registers to the compute domain.
// The handshake repeats without a pause, so the compute side always gets the current register values
// within one round and takes them again by itself after its own reset. An invalidate request rides along
// with one transfer and becomes a one-cycle pulse where that transfer lands.
module rtu_settings (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        enable,
  input  logic [31:7] bvh_base,
  input  logic        invalidate_request,
  output logic        settings_load,
  output logic        settings_done,
  input  logic        clk,
  input  logic        reset_n,
  output logic        cfg_enable,
  output logic [31:7] cfg_bvh_base,
  output logic        cfg_invalidate
);

  logic        arrived;
  logic [26:0] arrived_data;

  rtu_handshake #(
    .WIDTH(27)
  ) u_handshake (
    .source_clk(hclk),
    .source_reset_n(hreset_n),
    .source_data({invalidate_request, enable, bvh_base}),
    .source_load(settings_load),
    .source_done(settings_done),
    .destination_clk(clk),
    .destination_reset_n(reset_n),
    .destination_load(arrived),
    .destination_data(arrived_data)
  );

  // Compute side registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_bvh_base <= '0;
      cfg_invalidate <= 1'b0;
    end else begin
      cfg_invalidate <= arrived & arrived_data[26];
      if (arrived) begin
        cfg_enable <= arrived_data[25];
        cfg_bvh_base <= arrived_data[24:0];
      end
    end
  end

endmodule
