// First-in first-out buffer with one clock gate per place and a registered ready
module rtu_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit WRITE_WHEN_READY = 1'b0,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  not_empty,
  output logic                  ready,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        places [DEPTH];

  // Pointers and count
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      ready <= count_next < COUNT_BITS'(DEPTH);
    end
  end

  assign not_empty = count != '0;

  // Storage
  // With WRITE_WHEN_READY the free place under the write pointer takes push_data in every
  // cycle in which ready is high, and push only moves the pointer and the count. A port's valid
  // then reaches no clock gate and no data enable, at the cost of clocking that place while idle.
  logic place_write;

  assign place_write = WRITE_WHEN_READY ? ready : push;

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic place_clk;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(place_write && write_pointer == POINTER_BITS'(place)),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge place_clk) begin
      value <= push_data;
    end

    assign places[place] = value;
  end

  assign head_data = places[read_pointer];

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // Never written when full, never read when empty
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) !(pop && count == '0));

  if (WRITE_WHEN_READY) begin : g_push_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) push |-> ready);
  end

endmodule
