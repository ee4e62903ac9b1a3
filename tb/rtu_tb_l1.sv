// L1 model: four words per node request, in request order, dropped on the compute reset
module rtu_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_addr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_model_pkg::*;

  // Settings from the test
  logic [31:0] base;
  int latency_min;
  int latency_max;
  int req_ready_per_16;
  int rsp_gap_per_16;
  bit hold_responses;
  bit unit_ignored;

  // Counts and errors for the test
  int unsigned requests;
  int unsigned words;
  int unsigned errors;
  int unsigned max_outstanding;

  // Requests in order, with the cycle their first word may go
  logic [22:0] pending_index [$];
  longint pending_due [$];
  int word_number;
  longint cycle;

  initial begin
    base = '0;
    latency_min = 20;
    latency_max = 60;
    req_ready_per_16 = 12;
    rsp_gap_per_16 = 3;
    hold_responses = 1'b0;
    unit_ignored = 1'b0;
    requests = 0;
    words = 0;
    errors = 0;
    max_outstanding = 0;
    word_number = 0;
    cycle = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns L1: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    logic [31:0] offset;
    logic [22:0] index;
    cycle <= cycle + 1;
    if (!rst_n) begin

      // The return path is reset with the unit
      pending_index.delete();
      pending_due.delete();
      word_number <= 0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else if (unit_ignored) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin

      // Request taken
      if (req_valid && req_ready) begin
        offset = req_addr - base;
        index = offset[29:7];
        requests++;
        if (offset[6:0] != 0 || offset[31:30] != 0) begin
          report($sformatf("request address %h is not a node of base %h", req_addr, base));
        end else if (!node_memory.exists(int'(index))) begin
          report($sformatf("request for node %0d, which the BVH does not hold", index));
        end
        foreach (pending_index[position]) begin
          if (pending_index[position][7:0] == index[7:0]) begin
            report($sformatf("second request on set %0d (nodes %0d and %0d)", index[7:0],
                             pending_index[position], index));
          end
        end
        pending_index.push_back(index);
        pending_due.push_back(cycle + longint'($urandom_range(latency_max, latency_min)));
        if (pending_index.size() > 4) begin
          report($sformatf("%0d requests outstanding", pending_index.size()));
        end
        if (pending_index.size() > max_outstanding) begin
          max_outstanding = pending_index.size();
        end
      end
      req_ready <= ($urandom_range(15, 0) < req_ready_per_16);

      // Response words, held until taken
      if (rsp_valid && rsp_ready) begin
        words++;
        if (word_number == 3) begin
          void'(pending_index.pop_front());
          void'(pending_due.pop_front());
          word_number <= 0;
        end else begin
          word_number <= word_number + 1;
        end
      end
      if (!rsp_valid || rsp_ready) begin
        if (rsp_valid && rsp_ready && word_number == 3) begin
          rsp_valid <= 1'b0;
        end else if (pending_index.size() != 0 && pending_due[0] <= cycle && !hold_responses &&
                     $urandom_range(15, 0) >= rsp_gap_per_16) begin
          rsp_valid <= 1'b1;
          rsp_data <= node_memory.exists(int'(pending_index[0])) ?
                      node_memory[int'(pending_index[0])][256 * ((rsp_valid && rsp_ready) ? word_number + 1 : word_number) +: 256] :
                      {8{32'hdeadbeef}};
        end else begin
          rsp_valid <= 1'b0;
        end
      end
    end
  end

endmodule
