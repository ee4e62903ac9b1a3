// Round-robin merge of the lanes' requests into one valid/ready port through a two-place
// output buffer. The port shows the place under the read pointer, and a request is taken only
// into the place under the write pointer while that place is empty. Both places and their
// clock gates are loaded from registered state alone, so out_ready only moves the pointers
// and the valid flops.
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
  logic [1:0]       place_valid;
  logic [1:0]       place_valid_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             read_pointer_next;
  logic             sent;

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

  assign taking = found && !place_valid[write_pointer];
  assign selected = request_data[index];

  always_comb begin
    take = '0;
    take[index] = taking;
  end

  // Pointers and valid flops
  assign sent = out_valid && out_ready;
  assign read_pointer_next = read_pointer ^ sent;

  always_comb begin
    for (int place = 0; place < 2; place++) begin
      place_valid_next[place] = (taking && write_pointer == 1'(place))
                                || (place_valid[place] && !(sent && read_pointer == 1'(place)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      place_valid <= place_valid_next;
      write_pointer <= write_pointer ^ taking;
      read_pointer <= read_pointer_next;
      out_valid <= place_valid_next[read_pointer_next];
    end
  end

  // Places
  logic [WIDTH-1:0] place_data [2];

  for (genvar place = 0; place < 2; place++) begin : g_place
    logic place_clk;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(taking && write_pointer == 1'(place)),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge place_clk) begin
      value <= selected;
    end

    assign place_data[place] = value;
  end

  assign out_data = place_data[read_pointer];

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // The shown place holds while it waits
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) out_valid == place_valid[read_pointer]);

endmodule
