// L1 requests, fill word capture and the cache invalidate
//
// Requests go out one at a time from a register, and the order list keeps the miss entry of
// each request so the untagged responses can be matched in order. Each response word is
// captured straight from the pins into one buffer, which is written to its macro in a free
// cycle; l1_rsp_ready is asserted only while that buffer will be empty in the next cycle.
module rtu_l1_fill
  import rtu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [31:7]                             cfg_bvh_base,
  input  logic                                    cfg_invalidate,
  input  logic                                    request_valid,
  input  logic [1:0]                              request_index,
  input  logic [NODE_BITS-1:0]                    request_node,
  output logic                                    request_taken,
  output logic                                    l1_req_valid,
  input  logic                                    l1_req_ready,
  output logic [31:0]                             l1_req_addr,
  input  logic                                    l1_rsp_valid,
  output logic                                    l1_rsp_ready,
  input  logic [255:0]                            l1_rsp_data,
  input  logic [MISS_ENTRIES-1:0][NODE_BITS-1:0]  entry_node,
  output logic                                    fill_valid,
  output logic [1:0]                              fill_word,
  output logic [7:0]                              fill_set,
  output logic [255:0]                            fill_data,
  input  logic                                    fill_written,
  output logic                                    fill_done,
  output logic [1:0]                              fill_done_index,
  output logic                                    inval_pending,
  output logic                                    inval_clear,
  output logic                                    fills_in_flight
);

  // Order list of requested entries
  logic [1:0] order_index [MISS_ENTRIES];
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [2:0] order_count;
  logic       order_empty;

  assign order_empty = (order_count == '0);

  // Request register
  // A new request is loaded only when the register is empty, which keeps l1_req_ready
  // out of every path but its own valid flop.
  assign request_taken = request_valid && !inval_pending && !l1_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= request_taken || (l1_req_valid && !l1_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      l1_req_addr <= {cfg_bvh_base + 25'(request_node), 7'd0};
    end
  end

  // Response capture
  logic       capture_clk;
  logic       word_arrives;
  logic       buffer_next;

  assign word_arrives = l1_rsp_valid && l1_rsp_ready;
  assign buffer_next = word_arrives || (fill_valid && !fill_written);

  rtu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(l1_rsp_ready),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  logic [255:0] word_buffer;

  always_ff @(posedge capture_clk) begin
    word_buffer <= l1_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      l1_rsp_ready <= 1'b0;
    end else begin
      fill_valid <= buffer_next;
      l1_rsp_ready <= !buffer_next;
    end
  end

  // Word order
  logic [1:0]           head_index;
  logic [NODE_BITS-1:0] head_node;

  assign head_index = order_index[order_read];
  assign head_node = entry_node[head_index];
  assign fill_set = head_node[7:0];

  // The tag goes into word 0's reserved field, with zeros above it
  always_comb begin
    fill_data = word_buffer;
    if (fill_word == 2'd0) begin
      fill_data[191:160] = {17'd0, head_node[22:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= '0;
    end else if (fill_written) begin
      fill_word <= fill_word + 1'b1;
    end
  end

  assign fill_done = fill_written && (fill_word == 2'd3);
  assign fill_done_index = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (request_taken) begin
        order_write <= order_write + 1'b1;
      end
      if (fill_done) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + 3'(request_taken) - 3'(fill_done);
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      order_index[order_write] <= request_index;
    end
  end

  // Invalidate
  // All valid bits are cleared once no request is in flight and every fill has been written.
  assign inval_clear = inval_pending && !l1_req_valid && order_empty;
  assign fills_in_flight = l1_req_valid || !order_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_pending <= 1'b0;
    end else begin
      inval_pending <= cfg_invalidate || (inval_pending && !inval_clear);
    end
  end

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if (word_arrives) begin
        assert (!order_empty) else $error("L1 response with no request outstanding");
      end
    end
  end
`endif

endmodule
