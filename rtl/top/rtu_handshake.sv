// Four-phase crossing with held data.
// The source loads its data into a held register and raises the request as soon as the previous transfer has
// finished, so transfers repeat without a pause. The destination takes the held data when the synchronized
// request rises and keeps the acknowledge high until the request falls. The held register has no reset, so a
// reset of the source alone never changes data that the destination may be sampling. After its own reset the
// destination acknowledges a request that is already up without taking the data, because that data may be as
// old as the reset.
module rtu_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_load,
  output logic             source_done,
  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic             destination_load,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             armed;
  logic [WIDTH-1:0] held_data;

  // Source side
  rtu_sync u_acknowledge_sync (
    .clk(source_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign source_load = source_reset_n & !request & !acknowledge_sync;
  assign source_done = source_reset_n & request & acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
    end else if (source_load) begin
      request <= 1'b1;
    end else if (source_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_load) begin
      held_data <= source_data;
    end
  end

  // Destination side
  rtu_sync u_request_sync (
    .clk(destination_clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign destination_load = destination_reset_n & request_sync & !acknowledge & armed;
  assign destination_data = held_data;

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

endmodule
