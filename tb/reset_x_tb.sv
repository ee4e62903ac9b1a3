// Four-state reset check of rtu_top: every flop and memory starts at X, and no control output may be unknown once
// the reset of its domain has acted
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_tb_pkg::*;
  import rtu_model_pkg::node_memory;

  // Minimum reset lengths of the interface specification, section Resets
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam logic [31:0] ID_VALUE = 32'h52540104;
  localparam logic [22:0] ROOT = 23'h010;
  localparam int RAYS = 24;

  // Clocks, with hclk started off the clk grid
  logic clk = 1'b0;
  logic hclk = 1'b0;
  initial begin
    forever #(0.888889 / 2.0) clk = ~clk;
  end
  initial begin
    #0.37;
    forever #(2.5 / 2.0) hclk = ~hclk;
  end

  // Ports
  logic         rst_n;
  logic         hresetn;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [255:0] disp_data = '0;
  logic         done_valid;
  logic         done_ready = 1'b1;
  logic [31:0]  done_data;
  logic         tmax_valid = 1'b0;
  logic         tmax_ready;
  logic [47:0]  tmax_data = '0;
  logic         leaf_valid;
  logic         leaf_ready = 1'b1;
  logic [63:0]  leaf_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [31:0]  l1_req_addr;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [255:0] l1_rsp_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rtu_top dut (
    .clk, .hclk, .rst_n, .hresetn,
    .disp_valid, .disp_ready, .disp_data,
    .done_valid, .done_ready, .done_data,
    .tmax_valid, .tmax_ready, .tmax_data,
    .leaf_valid, .leaf_ready, .leaf_data,
    .l1_req_valid, .l1_req_ready, .l1_req_addr,
    .l1_rsp_valid, .l1_rsp_ready, .l1_rsp_data,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst, .hprot, .hwdata,
    .hready(hreadyout), .hreadyout, .hresp, .hrdata,
    .scan_en, .scan_in, .scan_out
  );

  rtu_tb_ahb u_ahb (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst, .hprot, .hwdata,
    .hready(hreadyout), .hresp, .hrdata
  );

  rtu_tb_l1 u_l1 (
    .clk, .rst_n,
    .req_valid(l1_req_valid), .req_ready(l1_req_ready), .req_addr(l1_req_addr),
    .rsp_valid(l1_rsp_valid), .rsp_ready(l1_rsp_ready), .rsp_data(l1_rsp_data)
  );

  // Checks
  // A domain is checked from the first edge of its clock at which its reset is low. From such an edge until the
  // reset rises its valids and readies must also be 0, and a data output must be known whenever its valid is 1.
  bit compute_acted = 1'b0;
  bit fabric_acted = 1'b0;
  bit compute_edge_in_reset = 1'b0;
  bit fabric_edge_in_reset = 1'b0;
  int compute_cycles = 0;
  int fabric_cycles = 0;
  int unknown_count = 0;
  int reset_count = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("RESET X FAIL: %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void known(string name, logic [255:0] value, int width);
    if ($isunknown(value & ({256{1'b1}} >> (256 - width)))) begin
      unknown_count++;
      fail($sformatf("%s is unknown (%0h)", name, value));
    end
  endfunction

  always @(posedge clk) begin
    compute_edge_in_reset <= rst_n === 1'b0;
    if (rst_n === 1'b0) begin
      compute_acted <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    fabric_edge_in_reset <= hresetn === 1'b0;
    if (hresetn === 1'b0) begin
      fabric_acted <= 1'b1;
    end
  end

  logic [5:0] handshakes;

  always @(negedge clk) begin
    if (compute_acted) begin
      compute_cycles++;
      known("disp_ready", disp_ready, 1);
      known("tmax_ready", tmax_ready, 1);
      known("done_valid", done_valid, 1);
      known("leaf_valid", leaf_valid, 1);
      known("l1_req_valid", l1_req_valid, 1);
      known("l1_rsp_ready", l1_rsp_ready, 1);
      known("scan_out", scan_out, 16);
      if (done_valid === 1'b1) known("done_data", done_data, 32);
      if (leaf_valid === 1'b1) known("leaf_data", leaf_data, 64);
      if (l1_req_valid === 1'b1) known("l1_req_addr", l1_req_addr, 32);
      handshakes = {disp_ready, tmax_ready, l1_rsp_ready, done_valid, leaf_valid, l1_req_valid};
      if (rst_n === 1'b0 && compute_edge_in_reset && handshakes !== '0) begin
        reset_count++;
        fail($sformatf("in the compute reset, readies and valids are %b, not 0", handshakes));
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_acted) begin
      fabric_cycles++;
      known("hreadyout", hreadyout, 1);
      known("hresp", hresp, 1);
      known("hrdata", hrdata, 32);
      if (hresetn === 1'b0 && fabric_edge_in_reset && hreadyout !== 1'b0) begin
        reset_count++;
        fail($sformatf("in the fabric reset, hreadyout is %b, not 0", hreadyout));
      end
    end
  end

  // Intersection unit: every leaf is answered with a t_max update, and one leaf in four ends its ray. Updates
  // still waiting are dropped on the compute reset, as the interface requires.
  logic [47:0] updates [$];
  int leaves = 0;
  int dones = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      updates.delete();
      tmax_valid <= 1'b0;
    end else begin
      if (tmax_valid && tmax_ready) begin
        void'(updates.pop_front());
      end
      if (leaf_valid && leaf_ready) begin
        leaves++;
        updates.push_back({6'b0, leaf_data[10:9] == 2'b01, FP_ONE, leaf_data[8:0]});
      end
      if (done_valid && done_ready) begin
        dones++;
      end
      if (updates.size() != 0) begin
        tmax_valid <= 1'b1;
        tmax_data <= updates[0];
      end else begin
        tmax_valid <= 1'b0;
      end
      leaf_ready <= $urandom_range(3, 0) != 0;
      done_ready <= $urandom_range(3, 0) != 0;
    end
  end

  // SM: dispatches one ray at a time, each into a slot of its own
  logic [255:0] dispatches [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else if (!disp_valid || disp_ready) begin
      if (dispatches.size() != 0) begin
        disp_valid <= 1'b1;
        disp_data <= dispatches.pop_front();
      end else begin
        disp_valid <= 1'b0;
      end
    end
  end

  task automatic dispatch_rays(int first);
    for (int ray = 0; ray < RAYS; ray++) begin
      dispatches.push_back(box_ray(32'(first + ray), ROOT, {3'(ray % 8), 6'(first + ray / 8)}));
    end
  endtask

  task automatic enable_unit();
    @(posedge hclk);
    u_ahb.write(12'h00C, 32'h0);
    @(posedge hclk);
    u_ahb.write(12'h004, 32'h1);
  endtask

  task automatic read_registers();
    logic [31:0] value;
    for (int address = 0; address < 12'h40; address += 4) begin
      @(posedge hclk);
      u_ahb.read(12'(address), value);
      if (address == 0 && value !== ID_VALUE) begin
        fail($sformatf("ID reads %h", value));
      end
    end
  endtask

  // Resets at their minimum lengths, asserted and released away from the clock edges
  task automatic pulse_compute_reset();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    dispatches.delete();
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(posedge hclk);
    #0.6;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.6;
    hresetn = 1'b1;
  endtask

  // Nodes: a root with four leaves and four inner children, each of those with eight leaves
  initial begin
    node_memory[int'(ROOT)] = box_node(32'h100, 8'hff, 8'h0f);
    for (int child = 4; child < 8; child++) begin
      node_memory[32'h100 + child] = box_node(32'h200 + 32'(8 * child), 8'hff, 8'hff);
    end
    u_l1.base = 32'h0;
    u_l1.latency_min = 10;
    u_l1.latency_max = 30;
  end

  initial begin
    automatic int unknown_at_start;
    logic [31:0] value;
    logic error;

    // The start state: outputs are X before any edge
    #0.1;
    unknown_at_start = $countbits({disp_ready, tmax_ready, done_valid, leaf_valid, l1_req_valid, l1_rsp_ready,
                                   hreadyout, hresp}, 1'bx, 1'bz);
    $display("%0d of 8 control outputs unknown before the first edge", unknown_at_start);

    // Both resets at their minimum lengths from the start, asserted from X so that the synchronizers see an edge
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.6;
        hresetn = 1'b1;
      end
    join

    // Registers and traffic
    read_registers();
    enable_unit();
    dispatch_rays(0);
    repeat (400) @(posedge clk);

    // The compute reset alone in mid-traffic, then new rays
    dispatch_rays(8);
    repeat (60) @(posedge clk);
    pulse_compute_reset();
    dispatch_rays(16);
    repeat (300) @(posedge clk);

    // The fabric reset alone in mid-traffic, and a read in the first cycle after it
    dispatch_rays(24);
    repeat (40) @(posedge clk);
    pulse_fabric_reset();
    u_ahb.access(1'b0, 12'h000, 3'b010, 32'h0, value, error);
    if (value !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID read in the first cycle after the fabric reset gives %h (error %b)", value, error));
    end
    read_registers();
    enable_unit();
    dispatch_rays(32);
    repeat (300) @(posedge clk);

    // Both together in mid-traffic
    dispatch_rays(40);
    repeat (50) @(posedge clk);
    fork
      pulse_compute_reset();
      pulse_fabric_reset();
    join
    read_registers();
    repeat (100) @(posedge clk);

    $display("%0d clk and %0d hclk cycles checked, %0d leaves, %0d dones, %0d L1 requests", compute_cycles,
             fabric_cycles, leaves, dones, u_l1.requests);
    if (leaves == 0 || dones == 0 || u_l1.requests == 0) begin
      fail("the traffic did not reach the leaf, done and L1 ports");
    end
    if (u_ahb.errors != 0 || u_l1.errors != 0) begin
      fail($sformatf("%0d AHB and %0d L1 faults", u_ahb.errors, u_l1.errors));
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d errors, %0d unknown outputs, %0d outputs not 0 in reset", errors, unknown_count,
             reset_count);
    end
    $finish;
  end

endmodule
