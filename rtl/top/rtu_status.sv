// Status and counter crossing from the compute domain to the fabric registers.
// The compute side registers its status inputs and the handshake snapshots them with all counters in every
// round, so a copy on the fabric side is a few fabric cycles old at most. The copies read 0 while the compute
// domain is in reset, which also clears any snapshot that was taken before that reset and lands during it.
module rtu_status (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             busy,
  input  logic             inval_pending,
  input  logic             fill_outstanding,
  input  logic             invalidate,
  input  logic [8:0][31:0] counter_values,
  input  logic             hclk,
  input  logic             hreset_n,
  input  logic             compute_in_reset,
  output logic             status_capture,
  output logic             status_busy,
  output logic             status_invalidate,
  output logic             status_fill,
  output logic [8:0][31:0] counter_copies
);

  localparam int WIDTH = 3 + 9 * 32;

  logic             busy_held;
  logic             invalidate_held;
  logic             fill_held;
  logic             arrived;
  logic [WIDTH-1:0] arrived_data;

  // Compute side status registers
  // The invalidate pulse itself counts as pending, so that no snapshot falls in the gap before the packet
  // side raises inval_pending.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_held <= 1'b0;
      invalidate_held <= 1'b0;
      fill_held <= 1'b0;
    end else begin
      busy_held <= busy;
      invalidate_held <= inval_pending | invalidate;
      fill_held <= fill_outstanding;
    end
  end

  rtu_handshake #(
    .WIDTH(WIDTH)
  ) u_handshake (
    .source_clk(clk),
    .source_reset_n(reset_n),
    .source_data({busy_held, invalidate_held, fill_held, counter_values}),
    .source_load(),
    .source_done(),
    .destination_clk(hclk),
    .destination_reset_n(hreset_n),
    .destination_load(arrived),
    .destination_data(arrived_data)
  );

  // Fabric side copies
  always_ff @(posedge hclk) begin
    if (!hreset_n || compute_in_reset) begin
      status_busy <= 1'b0;
      status_invalidate <= 1'b0;
      status_fill <= 1'b0;
      counter_copies <= '0;
    end else if (arrived) begin
      status_busy <= arrived_data[WIDTH-1];
      status_invalidate <= arrived_data[WIDTH-2];
      status_fill <= arrived_data[WIDTH-3];
      counter_copies <= arrived_data[WIDTH-4:0];
    end
  end

  assign status_capture = arrived & !compute_in_reset;

endmodule
