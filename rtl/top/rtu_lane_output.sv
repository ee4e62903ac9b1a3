// Round-robin merge of the lanes' requests into one registered valid/ready port. A request is
// taken only while the spare register is empty, so the take never waits on the port's ready.
module rtu_lane_output
  import rtu_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            request,
  input  logic [LANES-1:0][WIDTH-1:0] request_data,
  output logic [LANES-1:0]            take,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        out_ready
);

  logic             found;
  logic [2:0]       index;
  logic             taking;
  logic [WIDTH-1:0] selected;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             out_load;
  logic             spare_load;
  logic             out_clk;
  logic             spare_clk;

  rtu_lane_picker #(
    .N(LANES)
  ) u_picker (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(taking),
    .found(found),
    .index(index)
  );

  assign taking = found && !spare_valid;
  assign selected = request_data[index];

  always_comb begin
    take = '0;
    take[index] = taking;
  end

  // Output register and spare
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (spare_valid || taking);
  assign spare_load = !out_free && taking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || taking;
        spare_valid <= 1'b0;
      end else if (taking) begin
        spare_valid <= 1'b1;
      end
    end
  end

  rtu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  rtu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : selected;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= selected;
  end

endmodule
