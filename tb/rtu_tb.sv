// Top-level testbench of rtu_top, checked against the reference model
module rtu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_model_pkg::*;
  import rtu_tb_pkg::*;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_INVALIDATE = 12'h008;
  localparam logic [11:0] REG_BVH_BASE = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_DROP_DISP = 12'h014;
  localparam logic [11:0] REG_DROP_TMAX = 12'h018;
  localparam logic [11:0] REG_CYCLES = 12'h020;
  localparam logic [11:0] REG_TESTS = 12'h024;
  localparam logic [11:0] REG_PACKETS = 12'h028;
  localparam logic [11:0] REG_MISSES = 12'h02c;
  localparam logic [11:0] REG_STALLS = 12'h030;
  localparam logic [11:0] REG_LEAVES = 12'h034;
  localparam logic [11:0] REG_DONES = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h52540104;
  localparam int GROUPS = 64;
  localparam int LANES = 8;
  localparam int SPECIAL_CASES = 206;
  localparam int SPREAD_CASES = 18;
  localparam logic [22:0] SPECIAL_BASE = 23'h400;
  localparam int TIE_CASES = 800;
  localparam logic [22:0] TIE_BASE = 23'h10000;
  localparam logic [31:0] TIE_LEAVES = 32'h00400000;
  localparam int LARGE_CASES = 314;
  localparam logic [22:0] LARGE_BASE = 23'h18000;
  localparam logic [31:0] LARGE_LEAVES = 32'h00800000;

  // Clocks and resets
  real clk_period_ns;
  real hclk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Ports of the unit
  logic         disp_valid;
  logic         disp_ready;
  logic [255:0] disp_data;
  logic         done_valid;
  logic         done_ready;
  logic [31:0]  done_data;
  logic         tmax_valid;
  logic         tmax_ready;
  logic [47:0]  tmax_data;
  logic         leaf_valid;
  logic         leaf_ready;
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
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rtu_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_data(tmax_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_data(l1_rsp_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rtu_tb_l1 u_l1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(l1_req_valid),
    .req_ready(l1_req_ready),
    .req_addr(l1_req_addr),
    .rsp_valid(l1_rsp_valid),
    .rsp_ready(l1_rsp_ready),
    .rsp_data(l1_rsp_data)
  );

  rtu_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // The unit's slave alone drives hready, except where a run lets another slave hold it high
  logic other_slave_ready;

  assign hready = hreadyout | other_slave_ready;

  // Run settings
  string test_name;
  int seed;
  int unsigned errors;
  longint cycle;
  bit checking;
  bit trace;

  // After a shift and until the compute reset, the unit's inputs are held idle and its outputs ignored
  bit unit_ignored;

  // Intersection unit settings
  int leaf_ready_per_16;
  bit leaf_hold_low;
  bit leaf_hold_high;
  int leaf_pattern_period;
  int leaf_pattern_high;
  bit serial_intersect;
  int answer_delay_min;
  int answer_delay_max;
  int end_per_256;

  // SM settings
  int done_ready_per_16;
  bit done_hold_low;
  int disp_gap_per_16;
  bit expect_tmax_ready;

  // Scoreboard, per slot
  walker_t walkers [SLOTS];
  bit busy [SLOTS];
  bit reserved [SLOTS];
  bit diverged [SLOTS];
  logic [31:0] tags [SLOTS];
  bit margin_check [SLOTS];
  bit answer_forced [SLOTS];
  logic [31:0] forced_tmax [SLOTS];
  logic [7:0] leaf_children [SLOTS];

  // Totals since the last compute reset
  int unsigned dispatched;
  int unsigned dones;
  int unsigned leaves;
  int unsigned expected_tests;
  int unsigned drops_disp_expected;
  int unsigned drops_tmax_expected;
  int unsigned dones_by_status [4];
  int unsigned true_hits_checked;
  longint last_progress;

  // Lanes of the leaves taken while a directed run watches the port's order
  bit leaf_order_watch;
  logic [2:0] leaf_lanes [$];

  // Dispatches waiting in the SM, and updates in the intersection unit
  logic [255:0] disp_queue [$];
  bit disp_queue_drop [$];
  bit disp_current_drop;
  logic [47:0] update_queue [$];
  longint update_due [$];
  logic [47:0] stray_queue [$];

  // Previous cycle, for the handshake rules
  logic prev_rst_n;
  logic prev_leaf_stuck;
  logic [63:0] prev_leaf_data;
  logic prev_done_stuck;
  logic [31:0] prev_done_data;
  logic prev_req_stuck;
  logic [31:0] prev_req_addr;

  // Clocks

  initial begin
    clk_period_ns = 0.888889;
    hclk_period_ns = 2.5;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.6f ns", clk_period_ns);
    end
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return int'(errors + u_l1.errors + u_ahb.errors);
  endfunction

  // Scoreboard

  function automatic void clear_rays();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy[slot]) begin
        reserved[slot] = 1'b0;
      end
      busy[slot] = 1'b0;
      diverged[slot] = 1'b0;
      answer_forced[slot] = 1'b0;
    end
    dispatched = 0;
    dones = 0;
    leaves = 0;
    expected_tests = 0;
    drops_disp_expected = 0;
    drops_tmax_expected = 0;
    for (int status = 0; status < 4; status++) begin
      dones_by_status[status] = 0;
    end
  endfunction

  function automatic void take_update(logic [47:0] data);
    int slot;
    slot = int'(data[8:0]);
    if (busy[slot] && walkers[slot].phase == WALK_WAIT_TMAX) begin
      walk_answer(walkers[slot], data[40:9], data[41]);
    end else begin
      drops_tmax_expected++;
    end
  endfunction

  function automatic void take_dispatch(logic [255:0] data, bit drop_intended);
    int slot;
    slot = int'(data[255:247]);
    if (busy[slot]) begin
      drops_disp_expected++;
      if (!drop_intended) begin
        fail($sformatf("testbench dispatched into busy slot %0d", slot));
      end
    end else begin
      if (drop_intended) begin
        fail($sformatf("dispatch into slot %0d meant to be dropped found the slot idle", slot));
      end
      walkers[slot] = walk_start(data);
      busy[slot] = 1'b1;
      reserved[slot] = 1'b1;
      diverged[slot] = 1'b0;
      leaf_children[slot] = '0;
      dispatched++;
    end
  endfunction

  function automatic void take_leaf(logic [63:0] data);
    int slot;
    walk_event_t kind;
    logic [31:0] value;
    slot = int'(data[8:0]);
    leaves++;
    if (data[63:41] != 0) begin
      fail($sformatf("leaf of slot %0d has nonzero bits 63:41 (%h)", slot, data));
    end
    if (!busy[slot]) begin
      fail($sformatf("leaf %0d for idle slot %0d", data[40:9], slot));
      return;
    end
    if (diverged[slot]) begin
      return;
    end
    if (walkers[slot].phase != WALK_RESUME) begin
      fail($sformatf("slot %0d sent leaf %0d while %s", slot, data[40:9],
                     (walkers[slot].phase == WALK_WAIT_TMAX) ? "waiting for an update" : "ended"));
      diverged[slot] = 1'b1;
      return;
    end
    walk_next(walkers[slot], kind, value);
    if (kind != EVENT_LEAF || value != data[40:9]) begin
      fail($sformatf("slot %0d sent leaf %0d, model expects %s %0d", slot, data[40:9],
                     (kind == EVENT_LEAF) ? "leaf" : ((kind == EVENT_DONE) ? "done with status" : "a fault at node"),
                     value));
      diverged[slot] = 1'b1;
    end
    leaf_children[slot][data[11:9]] = 1'b1;
  endfunction

  function automatic void take_done(logic [31:0] data);
    int slot;
    walk_event_t kind;
    logic [31:0] value;
    logic [7:0] required;
    logic [22:0] root;
    slot = int'(data[8:0]);
    if (data[31:11] != 0 || data[10:9] == 2'd3) begin
      fail($sformatf("done of slot %0d is malformed (%h)", slot, data));
    end
    if (!busy[slot]) begin
      fail($sformatf("done for idle slot %0d", slot));
      return;
    end
    dones++;
    dones_by_status[data[10:9]]++;
    if (!diverged[slot]) begin
      if (walkers[slot].phase == WALK_WAIT_TMAX) begin
        fail($sformatf("slot %0d ended with status %0d while waiting for an update", slot, data[10:9]));
      end else if (walkers[slot].phase == WALK_DONE) begin
        if (data[10:9] != walkers[slot].status) begin
          fail($sformatf("slot %0d ended with status %0d, model expects %0d", slot, data[10:9],
                         walkers[slot].status));
        end
      end else begin
        walk_next(walkers[slot], kind, value);
        if (kind != EVENT_DONE || value[1:0] != data[10:9]) begin
          fail($sformatf("slot %0d ended with status %0d, model expects %s %0d", slot, data[10:9],
                         (kind == EVENT_LEAF) ? "leaf" : ((kind == EVENT_DONE) ? "status" : "a fault at node"),
                         value));
        end
      end
    end
    expected_tests += walkers[slot].visits;

    // Every hit of the real-number test with margin must have come out as a leaf
    if (margin_check[slot] && !diverged[slot]) begin
      root = walkers[slot].ray[246:224];
      required = child_hits_with_margin(node_memory[int'(root)], walkers[slot].ray[95:0],
                                        walkers[slot].ray[191:96], walkers[slot].ray[223:192]);
      true_hits_checked += $countones(required);
      if ((required & ~leaf_children[slot]) != 0 || (required & ~child_hits(node_memory[int'(root)],
          walkers[slot].ray[95:0], walkers[slot].ray[191:96], walkers[slot].ray[223:192])) != 0) begin
        fail($sformatf("slot %0d node %0d lost a true hit: real test %b, leaves seen %b", slot, root, required,
                       leaf_children[slot]));
      end
    end
    busy[slot] = 1'b0;
    reserved[slot] = 1'b0;
  endfunction

  // The SM, the intersection unit and the checks, one clock edge at a time

  always @(posedge clk) begin
    int slot;
    int chosen;
    bit ready_now;
    cycle <= cycle + 1;
    chosen = -1;

    // Handshake rules on the unit's outputs
    if (checking && rst_n && prev_rst_n) begin
      if (prev_leaf_stuck && (!leaf_valid || leaf_data != prev_leaf_data)) begin
        fail($sformatf("leaf_valid or leaf_data changed before the transfer (%h to %b/%h)", prev_leaf_data,
                       leaf_valid, leaf_data));
      end
      if (prev_done_stuck && (!done_valid || done_data != prev_done_data)) begin
        fail($sformatf("done_valid or done_data changed before the transfer (%h to %b/%h)", prev_done_data,
                       done_valid, done_data));
      end
      if (prev_req_stuck && (!l1_req_valid || l1_req_addr != prev_req_addr)) begin
        fail($sformatf("l1_req_valid or l1_req_addr changed before the transfer (%h)", prev_req_addr));
      end
      if ($isunknown({disp_ready, tmax_ready, leaf_valid, done_valid, l1_req_valid, l1_rsp_ready})) begin
        fail("a handshake output is unknown");
      end
      if (expect_tmax_ready && !tmax_ready) begin
        fail("tmax_ready is low");
      end
    end
    if (checking && !rst_n && !prev_rst_n) begin
      if (disp_ready !== 1'b0 || tmax_ready !== 1'b0 || l1_rsp_ready !== 1'b0 || done_valid !== 1'b0 ||
          leaf_valid !== 1'b0 || l1_req_valid !== 1'b0) begin
        fail($sformatf("port active in reset (disp_ready %b tmax_ready %b l1_rsp_ready %b done_valid %b leaf_valid %b l1_req_valid %b)",
                       disp_ready, tmax_ready, l1_rsp_ready, done_valid, leaf_valid, l1_req_valid));
      end
    end
    prev_rst_n <= rst_n;
    prev_leaf_stuck <= leaf_valid && !leaf_ready;
    prev_leaf_data <= leaf_data;
    prev_done_stuck <= done_valid && !done_ready;
    prev_done_data <= done_data;
    prev_req_stuck <= l1_req_valid && !l1_req_ready;
    prev_req_addr <= l1_req_addr;

    if (!rst_n) begin

      // The compute reset ends every ray; the intersection unit drops what it holds
      clear_rays();
      update_queue.delete();
      update_due.delete();
      tmax_valid <= 1'b0;
      leaf_ready <= 1'b0;
      last_progress = cycle;
    end else if (unit_ignored) begin
      tmax_valid <= 1'b0;
      leaf_ready <= 1'b0;
    end else begin

      // Transfers of this edge: update, leaf, done, dispatch
      if (trace) begin
        if (tmax_valid && tmax_ready) $display("%0d update %h", cycle, tmax_data);
        if (leaf_valid && leaf_ready) $display("%0d leaf %h", cycle, leaf_data);
        if (done_valid && done_ready) $display("%0d done %h", cycle, done_data);
        if (disp_valid && disp_ready) $display("%0d dispatch slot %0d root %h", cycle, disp_data[255:247],
                                               disp_data[246:224]);
        if (l1_req_valid && l1_req_ready) $display("%0d l1 request %h", cycle, l1_req_addr);
        if (l1_rsp_valid && l1_rsp_ready) $display("%0d l1 word", cycle);
      end
      if (tmax_valid && tmax_ready) begin
        take_update(tmax_data);
      end
      if (leaf_valid && leaf_ready) begin
        slot = int'(leaf_data[8:0]);
        take_leaf(leaf_data);
        if (leaf_order_watch) begin
          leaf_lanes.push_back(leaf_data[8:6]);
        end
        last_progress = cycle;
        if (answer_forced[slot]) begin
          update_queue.push_back({6'b0, 1'b0, forced_tmax[slot], leaf_data[8:0]});
          answer_forced[slot] = 1'b0;
        end else begin
          update_queue.push_back({6'b0, leaf_answer(tags[slot], leaf_data[40:9], walkers[slot].ray[223:192],
                                                    end_per_256), leaf_data[8:0]});
        end
        update_due.push_back(cycle + longint'($urandom_range(answer_delay_max, answer_delay_min)));
      end
      if (done_valid && done_ready) begin
        take_done(done_data);
        last_progress = cycle;
      end
      if (disp_valid && disp_ready) begin
        take_dispatch(disp_data, disp_current_drop);
        last_progress = cycle;
      end

      // Next update, deliberate strays first
      if (!tmax_valid || tmax_ready) begin
        if (stray_queue.size() != 0) begin
          tmax_valid <= 1'b1;
          tmax_data <= stray_queue.pop_front();
        end else begin
          foreach (update_due[position]) begin
            if (chosen < 0 && update_due[position] <= cycle) begin
              chosen = position;
            end
          end
          if (chosen >= 0) begin
            tmax_valid <= 1'b1;
            tmax_data <= update_queue[chosen];
            update_queue.delete(chosen);
            update_due.delete(chosen);
          end else begin
            tmax_valid <= 1'b0;
          end
        end
      end

      // Leaf acceptance
      ready_now = ($urandom_range(15, 0) < leaf_ready_per_16);
      if (leaf_pattern_period > 0) begin
        ready_now = (cycle % leaf_pattern_period) < leaf_pattern_high;
      end
      if (leaf_hold_high) begin
        ready_now = 1'b1;
      end
      if (leaf_hold_low) begin
        ready_now = 1'b0;
      end
      if (serial_intersect && (update_queue.size() != 0 || (leaf_valid && leaf_ready) ||
                               (tmax_valid && !tmax_ready) || (chosen >= 0))) begin
        ready_now = 1'b0;
      end
      leaf_ready <= ready_now;
    end

    // Done acceptance
    done_ready <= !done_hold_low && !unit_ignored && ($urandom_range(15, 0) < done_ready_per_16);

    // Dispatch offers, held until taken
    if (unit_ignored) begin
      disp_valid <= 1'b0;
    end else if (!disp_valid || disp_ready) begin
      if (disp_queue.size() != 0 && $urandom_range(15, 0) >= disp_gap_per_16) begin
        disp_valid <= 1'b1;
        disp_data <= disp_queue.pop_front();
        disp_current_drop <= disp_queue_drop.pop_front();
      end else begin
        disp_valid <= 1'b0;
      end
    end
  end

  // Watchdogs

  initial begin
    longint limit_ns;
    limit_ns = 120000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

  always @(posedge clk) begin
    if (checking && cycle - last_progress > 20000) begin
      fail("no leaf, done or dispatch for 20000 cycles");
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
  end

  // Helpers for the runs

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    u_ahb.read(address, data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    u_ahb.write(address, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic enqueue(logic [255:0] data, bit drop = 1'b0);
    if (!drop) begin
      reserved[int'(data[255:247])] = 1'b1;
    end
    disp_queue.push_back(data);
    disp_queue_drop.push_back(drop);
  endtask

  function automatic logic [8:0] slot_of(int lane, int entry);
    return {3'(lane), 6'(entry)};
  endfunction

  task automatic wait_busy(logic [8:0] slot);
    int waited;
    waited = 0;
    while (!busy[slot] && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!busy[slot]) begin
      fail($sformatf("slot %0d never took its dispatch", slot));
    end
  endtask

  // Waits until every ray has ended and every queue has drained
  task automatic drain(int limit_cycles = 200000);
    int waited;
    bit any_busy;
    waited = 0;
    forever begin
      any_busy = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        any_busy |= busy[slot];
      end
      if (!any_busy && disp_queue.size() == 0 && !disp_valid && update_queue.size() == 0 && !tmax_valid &&
          stray_queue.size() == 0) begin
        break;
      end
      if (waited > limit_cycles) begin
        fail("rays did not drain");
        break;
      end
      clocks(16);
      waited += 16;
    end
  endtask

  // Counters against the scoreboard, after the copies have caught up
  task automatic check_counters(string what);
    logic [31:0] value;
    logic [31:0] tests;
    logic [31:0] packets;
    clocks(64);
    hclocks(120);
    reg_read(REG_DONES, value);
    if (value != dones) fail($sformatf("%s: DONES %0d, %0d seen", what, value, dones));
    reg_read(REG_LEAVES, value);
    if (value != leaves) fail($sformatf("%s: LEAVES %0d, %0d seen", what, value, leaves));
    reg_read(REG_TESTS, tests);
    if (tests != expected_tests) fail($sformatf("%s: TESTS %0d, model %0d", what, tests, expected_tests));
    reg_read(REG_PACKETS, packets);
    if (packets > tests || 8 * packets < tests) begin
      fail($sformatf("%s: PACKETS %0d does not fit TESTS %0d", what, packets, tests));
    end
    reg_read(REG_DROP_DISP, value);
    if (value != drops_disp_expected) begin
      fail($sformatf("%s: DROP_DISP %0d, expected %0d", what, value, drops_disp_expected));
    end
    reg_read(REG_DROP_TMAX, value);
    if (value != drops_tmax_expected) begin
      fail($sformatf("%s: DROP_TMAX %0d, expected %0d", what, value, drops_tmax_expected));
    end
    expect_reg(REG_STATUS, 32'h7, 32'h0, {what, ": STATUS after the drain"});
    $display("%s: %0d rays, %0d leaves, %0d tests, %0d packets, dones by status %0d/%0d/%0d", what, dispatched,
             leaves, tests, packets, dones_by_status[0], dones_by_status[1], dones_by_status[2]);
  endtask

  // Reset both domains at their minimum lengths and enable the unit
  task automatic start(logic [31:0] base = 32'h0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0 * clk_period_ns + 8.0 * hclk_period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    checking = 1'b1;
    clocks(4);
    u_l1.base = base;
    reg_write(REG_BVH_BASE, base);
    reg_write(REG_CTRL, 32'h1);
    clocks(20);
  endtask

  // Rays

  // A ray from a sphere around the workload scene toward a point inside it
  function automatic logic [255:0] scene_ray(logic [8:0] slot);
    real theta;
    real phi;
    real origin [3];
    real target [3];
    logic [95:0] origin_bits;
    logic [95:0] inverse_bits;
    real direction;
    theta = real'($urandom_range(10000, 0)) / 10000.0 * 3.14159265;
    phi = real'($urandom_range(10000, 0)) / 10000.0 * 6.28318531;
    origin[0] = 60.0 * $sin(theta) * $cos(phi);
    origin[1] = 60.0 * $sin(theta) * $sin(phi);
    origin[2] = 60.0 * $cos(theta);
    for (int axis = 0; axis < 3; axis++) begin
      target[axis] = real'($urandom_range(56000, 0)) / 1000.0 - 28.0;
      direction = target[axis] - origin[axis];
      if (direction < 1.0e-3 && direction > -1.0e-3) begin
        direction = 1.0e-3;
      end
      origin_bits[32 * axis +: 32] = fp32_of(origin[axis]);
      inverse_bits[32 * axis +: 32] = fp32_of(1.0 / direction);
    end
    return dispatch_word(origin_bits, inverse_bits, fp32_of(1000.0), 23'd0, slot);
  endfunction

  int unsigned next_tag;

  function automatic logic [31:0] new_tag();
    next_tag++;
    return next_tag;
  endfunction

  // Keeps every group of eight slots (entry g in every lane) busy with a coherent group
  bit groups_running;

  task automatic run_groups(int group_count);
    logic [255:0] ray;
    logic [31:0] tag;
    bit free;
    while (groups_running) begin
      for (int group = 0; group < group_count; group++) begin
        free = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          free &= !reserved[slot_of(lane, group)];
        end
        if (free && groups_running) begin
          ray = scene_ray(slot_of(0, group));
          tag = new_tag();
          for (int lane = 0; lane < 8; lane++) begin
            ray[255:247] = slot_of(lane, group);
            tags[slot_of(lane, group)] = tag;
            enqueue(ray);
          end
        end
      end
      clocks(8);
    end
  endtask

  function automatic int reserved_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count += int'(reserved[slot]);
    end
    return count;
  endfunction

  // Keeps a share of the slots busy with independent rays, at most rays_limit of them reserved; a quarter go to
  // leaf-heavy trees
  bit singles_running;

  task automatic run_singles(int slot_count, int leafy_per_4 = 1, int rays_limit = SLOTS);
    logic [255:0] ray;
    int slot;
    while (singles_running) begin
      for (int count = 0; count < 8; count++) begin
        slot = $urandom_range(slot_count - 1, 0);
        if (!reserved[slot] && reserved_slots() < rays_limit) begin
          if ($urandom_range(3, 0) < leafy_per_4) begin
            ray = box_ray($urandom(), 23'h600 + 23'($urandom_range(15, 0)), 9'(slot));
          end else begin
            ray = scene_ray(9'(slot));
          end
          tags[slot] = new_tag();
          enqueue(ray);
        end
      end
      clocks(4);
    end
  endtask

  // Leaf-heavy trees at 0x600..0x60f: eight inner children, each with eight leaves
  task automatic load_leafy_trees();
    for (int tree = 0; tree < 16; tree++) begin
      node_memory[32'h600 + tree] = box_node(32'h1000 + 32'(16 * tree), 8'hff, 8'h00);
      for (int child = 0; child < 8; child++) begin
        node_memory[32'h1000 + 16 * tree + child] = box_node(32'h40000 + 32'(64 * (8 * tree + child)),
                                                             8'(8'hff >> (child % 4)), 8'hff);
      end
    end
  endtask

  task automatic load_workload();
    logic [1023:0] nodes [0:255];
    for (int index = 0; index < 256; index++) begin
      nodes[index] = '1;
    end
    $readmemh("tests/cases/workload_nodes.hex", nodes);
    for (int index = 0; index < 256; index++) begin
      if (nodes[index] != '1) begin
        node_memory[index] = nodes[index];
      end
    end
  endtask

  // Reads TESTS and CYCLES together
  task automatic read_rate(output logic [31:0] tests, output logic [31:0] cycles);
    reg_read(REG_TESTS, tests);
    reg_read(REG_CYCLES, cycles);
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] tests_start;
    logic [31:0] cycles_start;
    logic [31:0] tests_end;
    logic [31:0] cycles_end;
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    logic [31:0] tests_next;
    logic [31:0] cycles_next;
    int windows;
    real rate;
    windows = 1;
    void'($value$plusargs("windows=%d", windows));
    load_workload();
    start();
    answer_delay_min = 12;
    answer_delay_max = 12;
    end_per_256 = 24;

    // The workload: 64 groups of eight rays, ray g of every lane in group g. The eight rays of a
    // group have one origin, inverse direction, t_max and root, and the intersection unit gives
    // them the same answers, so they follow one node path. Groups are independent random rays
    // through the scene, and a group is dispatched again once all eight of its rays are done.
    groups_running = 1'b1;
    fork
      run_groups(GROUPS);
    join_none

    // Warm cache, then the steady window
    clocks(1500);
    $display("FIGURE steady_start_ns %0d", $time);
    read_rate(tests_start, cycles_start);
    clocks(12500);
    read_rate(tests_end, cycles_end);
    $display("FIGURE steady_end_ns %0d", $time);
    rate = real'(tests_end - tests_start) / real'(cycles_end - cycles_start);
    $display("FIGURE ray_node_tests_per_cycle %0.3f", rate);
    $display("steady window: %0d tests in %0d cycles", tests_end - tests_start, cycles_end - cycles_start);

    // A sustained run (+windows=N) reads the counters N - 1 more times, 12,500 cycles apart, and gives
    // the rate of each window; the first window is the steady window above
    $display("window 1 of %0d: %0d tests in %0d cycles, %0.3f per cycle", windows, tests_end - tests_start,
             cycles_end - cycles_start, rate);
    for (int window = 2; window <= windows; window++) begin
      if (window == windows) begin
        $display("FIGURE last_start_ns %0d", $time);
      end
      clocks(12500);
      read_rate(tests_next, cycles_next);
      $display("window %0d of %0d: %0d tests in %0d cycles, %0.3f per cycle", window, windows,
               tests_next - tests_end, cycles_next - cycles_end,
               real'(tests_next - tests_end) / real'(cycles_next - cycles_end));
      if (window == windows) begin
        $display("FIGURE last_end_ns %0d", $time);
      end
      tests_end = tests_next;
      cycles_end = cycles_next;
    end

    // Stalled with packets held: the intersection unit takes no leaves
    reg_read(REG_STALLS, stalls_start);
    leaf_hold_low = 1'b1;
    clocks(300);
    $display("FIGURE stall_start_ns %0d", $time);
    clocks(1500);
    $display("FIGURE stall_end_ns %0d", $time);
    reg_read(REG_STALLS, stalls_end);
    leaf_hold_low = 1'b0;
    $display("FIGURE stalled_cycles %0d", stalls_end - stalls_start);
    if (stalls_end - stalls_start < 1500) begin
      fail($sformatf("only %0d stalled cycles while leaves were held", stalls_end - stalls_start));
    end

    groups_running = 1'b0;
    drain();
    check_counters("workload");
  endtask

  task automatic test_cold_cache();
    logic [31:0] tests;
    logic [31:0] cycles;
    logic [31:0] misses;
    load_workload();
    start();
    answer_delay_min = 12;
    answer_delay_max = 12;
    end_per_256 = 24;
    groups_running = 1'b1;
    fork
      run_groups(GROUPS);
    join_none
    clocks(4000);
    read_rate(tests, cycles);
    reg_read(REG_MISSES, misses);
    $display("FIGURE cold_cache_misses %0d", misses);
    $display("FIGURE cold_cache_l1_requests %0d", u_l1.requests);
    $display("FIGURE cold_ray_node_tests_per_cycle %0.3f", real'(tests) / real'(cycles));
    if (u_l1.requests < 100 || u_l1.requests > misses) begin
      fail($sformatf("%0d L1 requests for %0d misses and a BVH of 169 nodes", u_l1.requests, misses));
    end
    groups_running = 1'b0;
    drain();
    check_counters("cold_cache");
  endtask

  // Three levels of box nodes with leaves at every level, at base index root
  task automatic load_packet_tree(logic [22:0] root);
    node_memory[int'(root)] = box_node(32'(root) + 32'h10, 8'b0110_0111, 8'b0000_0100);
    node_memory[int'(root) + 16] = box_node(32'(root) + 32'h20, 8'b0000_0011, 8'b0000_0001);
    node_memory[int'(root) + 17] = box_node(32'(root) + 32'h30, 8'b0001_0001, 8'b0001_0000);
    node_memory[int'(root) + 21] = box_node(32'h30000 + 32'(root), 8'b0000_0111, 8'b0000_0111);
    node_memory[int'(root) + 22] = box_node(32'h31000 + 32'(root), 8'b0000_0001, 8'b0000_0001);
    node_memory[int'(root) + 33] = box_node(32'h32000 + 32'(root), 8'b0000_0011, 8'b0000_0011);
    node_memory[int'(root) + 48] = box_node(32'h33000 + 32'(root), 8'b0000_0001, 8'b0000_0001);
  endtask

  // Leaf port order. Three groups of eight rays, one ray per lane in each, on a root whose only
  // hit is a leaf, reach the leaf buffers while leaf_ready is low, so every lane holds leaves.
  // Lanes holding leaves must then be served in turn: after lane a comes the first lane after
  // a (cyclically) that still holds one, and the first leaf after the compute reset comes
  // from the lowest lane holding one. Expects the unit idle and just out of the compute reset,
  // with leaf_ready low since then. Before the rays go out, leaf_ready is raised for
  // idle_ready cycles while no leaf is offered, which must move nothing in the port.
  task automatic leaf_rotation(int idle_ready);
    logic [255:0] ray;
    logic [31:0] tag;
    int pending [8];
    int previous;
    int expected;
    int waited;
    string seen;
    node_memory[32'h0e0] = box_node(32'h58000, 8'h01, 8'h01);
    leaf_lanes.delete();
    leaf_order_watch = 1'b1;
    @(negedge clk);
    leaf_hold_low = 1'b0;
    leaf_hold_high = 1'b1;
    repeat (idle_ready) @(negedge clk);
    leaf_hold_high = 1'b0;
    leaf_hold_low = 1'b1;
    clocks(4);
    for (int lane = 0; lane < 8; lane++) begin
      pending[lane] = 0;
    end
    for (int group = 0; group < 3; group++) begin
      ray = box_ray(32'(200 + group), 23'h0e0, 9'd0);
      tag = new_tag();
      for (int lane = 0; lane < 8; lane++) begin
        ray[255:247] = slot_of(lane, 40 + group);
        tags[slot_of(lane, 40 + group)] = tag;
        enqueue(ray);
        pending[lane]++;
      end
      while (dispatched < 8 * (group + 1)) @(posedge clk);
      clocks(150);
    end
    clocks(300);
    if (leaves != 0) begin
      fail($sformatf("%0d leaves went out with leaf_ready low", leaves));
    end

    // Released one cycle in three, so the port also waits with every lane requesting
    leaf_hold_low = 1'b0;
    leaf_pattern_period = 3;
    leaf_pattern_high = 1;
    waited = 0;
    while (leaf_lanes.size() < 24 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    leaf_pattern_period = 0;
    drain();
    leaf_order_watch = 1'b0;

    seen = "";
    foreach (leaf_lanes[position]) begin
      seen = {seen, $sformatf(" %0d", leaf_lanes[position])};
    end
    $display("leaf port lanes:%s", seen);
    if (leaf_lanes.size() != 24) begin
      fail($sformatf("%0d of 24 leaves seen in the leaf order phase", leaf_lanes.size()));
    end
    previous = 7;
    foreach (leaf_lanes[position]) begin
      expected = previous;
      for (int step = 1; step <= 8; step++) begin
        if (pending[(previous + step) % 8] > 0 && expected == previous) begin
          expected = (previous + step) % 8;
        end
      end
      if (int'(leaf_lanes[position]) != expected) begin
        fail($sformatf("leaf %0d of the order phase came from lane %0d, lane %0d was next in turn (lanes:%s)",
                       position, leaf_lanes[position], expected, seen));
        break;
      end
      pending[expected]--;
      previous = expected;
    end
  endtask

  task automatic test_packets();
    logic [255:0] ray;
    logic [31:0] tests;
    logic [31:0] packets;
    logic [31:0] tag;
    longint first_dispatch;
    int spread;
    load_packet_tree(23'h100);
    start();
    answer_delay_min = 10;
    answer_delay_max = 10;
    end_per_256 = 0;
    for (int round = 0; round < 12; round++) begin
      first_dispatch = -1;
      ray = box_ray(32'(round), 23'h100, 9'd0);
      tag = new_tag();
      for (int lane = 0; lane < 8; lane++) begin
        ray[255:247] = slot_of(lane, round);
        tags[slot_of(lane, round)] = tag;
        enqueue(ray);
      end
      while (dispatched < 8 * (round + 1)) begin
        @(posedge clk);
        if (disp_valid && disp_ready && first_dispatch < 0) first_dispatch = cycle;
      end
      spread = int'(cycle - first_dispatch);
      $display("group %0d dispatched over %0d cycles", round, spread);
      drain();
    end
    $display("FIGURE group_dispatch_cycles %0d", spread);
    check_counters("packets");
    reg_read(REG_TESTS, tests);
    reg_read(REG_PACKETS, packets);
    $display("FIGURE packet_fullness %0.3f", real'(tests) / real'(packets));
    if (tests != 8 * packets) begin
      fail($sformatf("%0d tests in %0d packets: not every packet is full", tests, packets));
    end

    // The order rule counts from the compute reset. leaf_ready stays low from the reset on, so
    // the single idle cycle with leaf_ready high in the rotation is the only one.
    leaf_hold_low = 1'b1;
    reset_compute(48);
    clocks(40);
    leaf_rotation(1);
    check_counters("leaf order");
  endtask

  // Four levels of two equal inner children fill the stack, then a node with two leaves or two
  // inner children overflows it, whichever child the ray's octant puts first
  task automatic load_overflow_chain(logic [22:0] root, bit leaf_first);
    node_memory[int'(root)] = box_node(32'(root) + 32'h8, 8'b0000_0011, 8'h00);
    for (int level = 1; level < 4; level++) begin
      for (int copy = 0; copy < 2; copy++) begin
        node_memory[int'(root) + 8 * level + copy] = box_node(32'(root) + 32'(8 * level + 8), 8'b0000_0011, 8'h00);
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      node_memory[int'(root) + 32 + copy] = box_node(32'(root) + 32'h40, 8'b0000_0011, leaf_first ? 8'h03 : 8'h00);
      node_memory[int'(root) + 64 + copy] = box_node(32'h51000 + 32'(root) + 32'(8 * copy), 8'b0000_0001, 8'h01);
    end
  endtask

  // The same four levels, then a node with one leaf: its ray waits and resumes with four frames
  task automatic load_deep_chain(logic [22:0] root);
    load_overflow_chain(root, 1'b0);
    for (int copy = 0; copy < 2; copy++) begin
      node_memory[int'(root) + 32 + copy] = box_node(32'h52000 + 32'(root) + 32'(8 * copy), 8'b0000_0001, 8'h01);
    end
  endtask

  task automatic test_overflow();
    logic [255:0] ray;
    load_overflow_chain(23'h200, 1'b1);
    load_overflow_chain(23'h300, 1'b0);
    load_deep_chain(23'h380);
    node_memory[32'h0f0] = box_node(32'h60000, 8'b0000_0111, 8'b0000_0111);
    start();
    end_per_256 = 0;

    // Overflow with a leaf first (entries 0) and an inner node first (entries 1) in every lane
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 0)] = new_tag();
      enqueue(box_ray(32'(lane), 23'h200, slot_of(lane, 0)));
      tags[slot_of(lane, 1)] = new_tag();
      enqueue(box_ray(32'(lane + 8), 23'h300, slot_of(lane, 1)));
    end
    drain();
    if (dones_by_status[1] != 16) begin
      fail($sformatf("%0d of 16 rays overflowed", dones_by_status[1]));
    end

    // A leaf under four frames in every lane, so that each lane resumes a ray at stack depth 4
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 2)] = new_tag();
      enqueue(box_ray(32'(lane + 40), 23'h380, slot_of(lane, 2)));
    end
    drain();
    if (dones_by_status[0] != 8) begin
      fail($sformatf("%0d of 8 rays through the deep chain ended without overflow", dones_by_status[0]));
    end

    // Slot reuse with a stray update right behind the dispatch, and strays for idle slots
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 0)] = new_tag();
      enqueue(box_ray(32'(lane + 16), 23'h0f0, slot_of(lane, 0)));
    end
    for (int lane = 0; lane < 8; lane++) begin
      wait_busy(slot_of(lane, 0));
      stray_queue.push_back({6'b0, 1'b0, FP_ONE, slot_of(lane, 0)});
      stray_queue.push_back({6'b0, 1'b1, FP_ONE, slot_of(lane, 1)});
    end
    drain();
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 1)] = new_tag();
      enqueue(box_ray(32'(lane + 24), 23'h300, slot_of(lane, 1)));
    end
    drain();
    check_counters("overflow");
    if (drops_tmax_expected != 16) begin
      fail($sformatf("%0d of 16 stray updates were judged as strays", drops_tmax_expected));
    end
  endtask

  task automatic test_intersect();
    load_workload();
    load_leafy_trees();
    start();
    serial_intersect = 1'b1;
    answer_delay_min = 2;
    answer_delay_max = 10;
    end_per_256 = 16;
    clocks(10);
    expect_tmax_ready = 1'b1;
    singles_running = 1'b1;
    fork
      run_singles(128, 1);
    join_none

    // Long spells with leaf_ready held low
    for (int spell = 0; spell < 4; spell++) begin
      clocks(200);
      leaf_hold_low = 1'b1;
      clocks(500 + 100 * spell);
      leaf_hold_low = 1'b0;
    end
    singles_running = 1'b0;
    drain();
    expect_tmax_ready = 1'b0;
    check_counters("intersect");
  endtask

  task automatic test_stall_pulses();
    logic [31:0] stalls;
    logic [31:0] misses;

    // The leaf-heavy trees share cache sets with the scene, so fills go on under the stalls
    load_leafy_trees();
    load_workload();
    start();
    answer_delay_min = 1;
    answer_delay_max = 40;
    end_per_256 = 8;
    singles_running = 1'b1;
    fork
      run_singles(SLOTS, 3);
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      leaf_pattern_period = 2 + phase % 5;
      leaf_pattern_high = 1 + (phase / 5);
      if (phase % 3 == 2) begin
        leaf_pattern_period = 0;
        leaf_ready_per_16 = 6;
      end
      if (phase % 4 == 1) begin
        reg_write(REG_INVALIDATE, 32'h1);
      end
      clocks(400);
    end
    leaf_pattern_period = 0;
    leaf_ready_per_16 = 16;
    singles_running = 1'b0;
    drain();
    check_counters("stall_pulses");
    reg_read(REG_STALLS, stalls);
    reg_read(REG_MISSES, misses);
    $display("FIGURE stall_pulse_cycles %0d", stalls);
    $display("FIGURE stall_pulse_misses %0d", misses);
    if (misses < 100) begin
      fail($sformatf("only %0d misses, so fills hardly met the stalls", misses));
    end
    if (stalls < 500) begin
      fail($sformatf("only %0d stalled cycles", stalls));
    end
  endtask

  task automatic test_refill();
    logic [255:0] ray;

    // One set, two tags, and eight nodes on one set
    for (int tag = 1; tag <= 8; tag++) begin
      node_memory[32'h100 * tag + 32'h42] = box_node(32'h70000 + 32'(64 * tag), 8'(8'hff >> (tag - 1)), 8'hff);
    end
    start();
    end_per_256 = 0;
    for (int round = 0; round < 6; round++) begin
      tags[slot_of(round, 0)] = new_tag();
      enqueue(box_ray(32'(round), (round % 2 == 0) ? 23'h142 : 23'h242, slot_of(round, 0)));
      drain();
    end

    // Two misses on one set with different nodes, then on one node
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 1)] = new_tag();
      enqueue(box_ray(32'(lane + 10), (lane % 2 == 0) ? 23'h142 : 23'h242, slot_of(lane, 1)));
    end
    drain();

    // Eight nodes of one set missing together, in rounds with shuffled lanes
    for (int round = 0; round < 4; round++) begin
      for (int tag = 1; tag <= 8; tag++) begin
        tags[slot_of((tag + round) % 8, 2 + round)] = new_tag();
        enqueue(box_ray(32'(100 * round + tag), 23'(32'h100 * tag + 32'h42), slot_of((tag + round) % 8, 2 + round)));
      end
      drain();
    end
    $display("FIGURE refill_l1_requests %0d", u_l1.requests);
    check_counters("refill");
  endtask

  task automatic test_reset_miss();
    logic [31:0] status;
    int words_before;
    int unsigned leaves_before;

    // Nodes on set 0x55 under four tags
    for (int tag = 1; tag <= 4; tag++) begin
      node_memory[32'h100 * tag + 32'h55] = box_node(32'h80000 + 32'(64 * tag), 8'(8'hff >> tag), 8'hff);
    end
    start();
    end_per_256 = 0;

    // Mid-miss: the request is out, its answer held back
    u_l1.hold_responses = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 0)] = new_tag();
      enqueue(box_ray(32'(lane), 23'h155, slot_of(lane, 0)));
    end
    while (!(u_l1.requests == 1)) @(posedge clk);
    clocks(5);
    reset_compute(48);
    u_l1.hold_responses = 1'b0;
    reg_read(REG_TESTS, status);
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 0)] = new_tag();
      enqueue(box_ray(32'(lane + 8), 23'h255, slot_of(lane, 0)));
    end
    drain();
    check_counters("reset in mid-miss");

    // Mid-fill: two words of the node have gone in
    u_l1.rsp_gap_per_16 = 12;
    words_before = u_l1.words;
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 1)] = new_tag();
      enqueue(box_ray(32'(lane + 16), 23'h355, slot_of(lane, 1)));
    end
    while (!(u_l1.words == words_before + 2)) @(posedge clk);
    reset_compute(48);
    u_l1.rsp_gap_per_16 = 3;
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 1)] = new_tag();
      enqueue(box_ray(32'(lane + 24), 23'h455, slot_of(lane, 1)));
    end
    drain();
    check_counters("reset in mid-fill");

    // Updates held by the intersection unit are dropped at the reset; a late one is a stray
    answer_delay_min = 400;
    answer_delay_max = 400;
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 2)] = new_tag();
      enqueue(box_ray(32'(lane + 32), 23'h155, slot_of(lane, 2)));
    end
    leaves_before = leaves;
    while (!(leaves >= leaves_before + 8)) @(posedge clk);
    clocks(20);
    reset_compute(48);
    answer_delay_min = 4;
    answer_delay_max = 20;
    for (int lane = 0; lane < 8; lane++) begin
      tags[slot_of(lane, 2)] = new_tag();
      enqueue(box_ray(32'(lane + 40), 23'h255, slot_of(lane, 2)));
    end
    for (int lane = 0; lane < 8; lane++) begin
      wait_busy(slot_of(lane, 2));
      stray_queue.push_back({6'b0, 1'b1, FP_ONE, slot_of(lane, 2)});
    end
    drain();
    check_counters("updates dropped at the reset");
  endtask

  // The compute reset alone, for a number of clk cycles, started between edges
  task automatic reset_compute(int length);
    logic [31:0] status;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    fork
      begin
        #(real'(length) * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        hclocks(3);
        u_ahb.read(REG_STATUS, status);
        if (rst_n == 1'b0 && !status[4]) begin
          fail($sformatf("STATUS %h does not show the compute reset", status));
        end
      end
    join
  endtask

  task automatic test_done_backpressure();
    int leaves_before;
    load_workload();
    load_leafy_trees();
    start();
    end_per_256 = 128;
    answer_delay_min = 2;
    answer_delay_max = 30;
    singles_running = 1'b1;
    fork
      run_singles(SLOTS, 1);
    join_none
    for (int spell = 0; spell < 4; spell++) begin
      clocks(300);
      leaves_before = leaves;
      done_hold_low = 1'b1;
      clocks(1200);
      if (leaves == leaves_before) begin
        fail("no leaf went out while done_ready was low");
      end
      done_hold_low = 1'b0;
    end
    singles_running = 1'b0;
    drain();
    check_counters("done_backpressure");
    if (dones_by_status[2] < 100) begin
      fail($sformatf("only %0d rays ended by updates", dones_by_status[2]));
    end
  endtask

  // Cases at the points where a child flips between hit and miss, from the construction that the
  // tile testbench also uses. Every fourth ray first meets a carrier node centred on its origin, whose first
  // child is a leaf and whose second is the case node. The leaf's answer brings the case's t_max
  // at once, so the case node is tested with a t_max written through the update path.
  task automatic tie_cases();
    logic [255:0] ray;
    logic [1023:0] node;
    logic [1023:0] carrier;
    logic [31:0] other;
    logic [22:0] index;
    logic [8:0] slot;
    int carried;
    carried = 0;
    random_seed(32'd11);
    for (int number = 0; number < TIE_CASES; number++) begin
      make_case(number % 2 == 1, ray, node, other);
      index = TIE_BASE + 23'(2 * number);
      node[151:120] = TIE_LEAVES + 32'(8 * number);
      node[159:152] = 8'hff;
      node_memory[int'(index)] = node;
      slot = 9'((number * 67) % SLOTS);
      while (reserved[slot]) begin
        @(posedge clk);
      end
      tags[slot] = new_tag();
      margin_check[slot] = 1'b0;
      if (number % 4 == 0) begin
        carrier = box_node(32'(index) - 32'd1, 8'b0000_0011, 8'b0000_0001);
        carrier[95:0] = ray[95:0];
        for (int octant = 0; octant < 8; octant++) begin
          carrier[704 + 24 * octant +: 24] = 24'o76543210;
        end
        node_memory[int'(index) + 1] = carrier;
        answer_forced[slot] = 1'b1;
        forced_tmax[slot] = ray[223:192];
        enqueue(dispatch_word(ray[95:0], ray[191:96], FP_INF, index + 23'd1, slot));
        carried++;
      end else begin
        enqueue(dispatch_word(ray[95:0], ray[191:96], ray[223:192], index, slot));
      end
    end
    drain();
    $display("FIGURE fp_tie_cases %0d", TIE_CASES);
    $display("FIGURE fp_tie_updates %0d", carried);
  endtask

  // Both neighbours of an entry that meets an exit set in the large range, at the top of the
  // exponent range or by an overflowed translation
  task automatic large_range_cases();
    logic [255:0] ray;
    logic [255:0] hit_ray;
    logic [255:0] miss_ray;
    logic [255:0] nan_ray;
    logic [1023:0] node;
    logic [22:0] index;
    logic [8:0] slot;
    bit found;
    int found_count;
    found_count = 0;
    for (int number = 0; number < LARGE_CASES; number++) begin
      large_case(number, hit_ray, miss_ray, nan_ray, node, found);
      found_count += int'(found);
      if (!found) begin
        $display("large-range case %0d has no flip within reach", number);
      end
      index = LARGE_BASE + 23'(number);
      node[151:120] = LARGE_LEAVES + 32'(8 * number);
      node[159:152] = 8'hff;
      node_memory[int'(index)] = node;
      for (int side = 0; side < ((number % 4 == 0) ? 3 : 2); side++) begin
        slot = 9'((3 * number + side) * 67 % SLOTS);
        while (reserved[slot]) begin
          @(posedge clk);
        end
        tags[slot] = new_tag();
        margin_check[slot] = 1'b0;
        ray = (side == 0) ? hit_ray : ((side == 1) ? miss_ray : nan_ray);
        enqueue(dispatch_word(ray[95:0], ray[191:96], ray[223:192], index, slot));
      end
    end
    drain();
    $display("FIGURE fp_large_ties %0d", found_count);
    if (found_count < LARGE_CASES * 3 / 4) begin
      fail($sformatf("only %0d of %0d large-range cases found their flip", found_count, LARGE_CASES));
    end
  endtask

  task automatic test_fp_special();
    logic [1023:0] nodes [0:SPECIAL_CASES+SPREAD_CASES-1];
    logic [255:0] rays [0:SPECIAL_CASES+SPREAD_CASES-1];
    logic [255:0] ray;
    $readmemh("tests/cases/special_nodes.hex", nodes);
    $readmemh("tests/cases/special_rays.hex", rays);
    for (int number = 0; number < SPECIAL_CASES + SPREAD_CASES; number++) begin
      node_memory[int'(SPECIAL_BASE) + number] = nodes[number];
    end
    start();
    end_per_256 = 0;
    for (int number = 0; number < SPECIAL_CASES; number++) begin
      ray = rays[number];
      ray[255:247] = 9'(number);
      tags[number] = new_tag();
      margin_check[number] = 1'b1;
      enqueue(ray);
    end
    drain();

    // Rounding cases in every lane, each tile with its own offset and tester instances
    for (int number = 0; number < SPREAD_CASES; number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ray = rays[SPECIAL_CASES + number];
        ray[255:247] = slot_of(lane, number);
        tags[int'(slot_of(lane, number))] = new_tag();
        margin_check[int'(slot_of(lane, number))] = 1'b1;
        enqueue(ray);
      end
    end
    drain();

    // Every tie case node is a miss, so the L1 and the intersection unit answer quickly
    answer_delay_min = 0;
    answer_delay_max = 2;
    u_l1.latency_min = 2;
    u_l1.latency_max = 6;
    u_l1.rsp_gap_per_16 = 0;
    u_l1.req_ready_per_16 = 16;
    tie_cases();
    large_range_cases();
    $display("FIGURE fp_cases %0d", SPECIAL_CASES + LANES * SPREAD_CASES);
    $display("FIGURE fp_true_hits %0d", true_hits_checked);
    if (true_hits_checked < 100) begin
      fail($sformatf("only %0d true hits among the floating-point cases", true_hits_checked));
    end
    check_counters("fp_special");
  endtask

  // One ray on a small tree, offered right away and checked to the end
  task automatic one_ray(int entry);
    tags[slot_of(entry % 8, entry / 8)] = new_tag();
    enqueue(box_ray(32'(entry), 23'h0f0, slot_of(entry % 8, entry / 8)));
  endtask

  // An ID read presented from the moment the fabric reset ends; it must wait and then complete
  task automatic first_access_after_fabric_reset();
    logic [31:0] value;
    logic error;
    u_ahb.access(1'b0, REG_ID, 3'b010, 32'h0, value, error);
    if (value != ID_VALUE || error) begin
      fail($sformatf("ID read in the first cycle after the fabric reset gives %h (error %b)", value, error));
    end
  endtask

  // The fabric reset alone, then an access in the first cycle after it while another slave holds hready high.
  // Its address phase is taken while the slave's synchronized reset is still low.
  task automatic access_beside_another_slave(input logic write, input logic [11:0] address,
                                             input logic [31:0] write_data, output logic [31:0] read_data,
                                             output int edges);
    logic error;
    realtime released;
    @(posedge hclk);
    hresetn = 1'b0;
    #(8.0 * hclk_period_ns);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    released = $realtime;
    other_slave_ready = 1'b1;
    fork
      u_ahb.access(write, address, 3'b010, write_data, read_data, error);
      begin
        @(posedge hclk);
        #0.05;
        other_slave_ready = 1'b0;
      end
    join
    edges = int'(($realtime - released) / hclk_period_ns + 0.5);
    if (error) begin
      fail($sformatf("access at %h taken in the fabric reset's last cycles answered ERROR", address));
    end
  endtask

  // Waits until no ray is inside, with dispatches possibly held back
  task automatic wait_idle();
    bit any_busy;
    do begin
      clocks(16);
      any_busy = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        any_busy |= busy[slot];
      end
    end while (any_busy);
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] status;
    bit reset_fabric;
    bit reset_compute_domain;
    bit enable_after;
    int waited;
    load_workload();
    load_leafy_trees();
    node_memory[32'h0f0] = box_node(32'h60000, 8'b0000_0111, 8'b0000_0111);
    start();
    end_per_256 = 16;

    // Each reset alone and both together, in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      reset_fabric = kind != 0;
      reset_compute_domain = kind != 1;
      singles_running = 1'b1;
      fork
        run_singles(256, 1);
      join_none
      clocks(800);
      singles_running = 1'b0;
      fork
        begin
          if (reset_compute_domain) begin
            #(clk_period_ns * 0.4);
            rst_n = 1'b0;
            #(16.0 * clk_period_ns);
            rst_n = 1'b1;
          end
        end
        begin
          if (reset_fabric) begin
            hresetn = 1'b0;
            #(8.0 * hclk_period_ns);
            hresetn = 1'b1;
            first_access_after_fabric_reset();
          end
        end
      join
      disp_queue.delete();
      disp_queue_drop.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!busy[slot]) begin
          reserved[slot] = 1'b0;
        end
      end
      if (reset_fabric) begin
        expect_reg(REG_CTRL, 32'h1, 32'h0, "CTRL after the fabric reset");
        wait_idle();
        reg_write(REG_CTRL, 32'h1);
      end else begin
        @(posedge clk);
        one_ray(5);
      end
      drain();
    end
    check_counters("resets in mid-traffic");

    // Resets at their minimum length, started at each point of a settings write crossing
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        reset_fabric = kind != 0;
        reset_compute_domain = kind != 1;
        reg_read(REG_CTRL, control);
        control = {31'b0, !control[0]};
        reg_write(REG_CTRL, control);
        #(real'(offset) * 1.13);
        fork
          begin
            if (reset_compute_domain) begin
              rst_n = 1'b0;
              #(16.0 * clk_period_ns);
              rst_n = 1'b1;
              @(posedge clk);
              one_ray(offset);
            end
          end
          begin
            if (reset_fabric) begin
              hresetn = 1'b0;
              #(8.0 * hclk_period_ns);
              hresetn = 1'b1;
              first_access_after_fabric_reset();
            end
          end
        join

        // The settings must arrive and agree with the register, once the status copy is fresh
        enable_after = reset_fabric ? 1'b0 : control[0];
        hclocks(45);
        waited = 0;
        do begin
          reg_read(REG_STATUS, status);
          waited++;
        end while ((status[3] || status[4]) && waited < 50);
        if (status[3] || status[4]) begin
          fail($sformatf("STATUS %h after the reset (kind %0d, offset %0d)", status, kind, offset));
        end
        expect_reg(REG_CTRL, 32'h1, {31'b0, enable_after}, $sformatf("CTRL after reset kind %0d offset %0d", kind,
                                                                  offset));
        if (!reset_compute_domain) begin
          one_ray(offset);
        end
        clocks(150);
        if (!enable_after && disp_queue.size() + int'(disp_valid) == 0) begin
          fail($sformatf("a dispatch was taken with enable 0 (kind %0d, offset %0d)", kind, offset));
        end
        if (enable_after && (disp_queue.size() != 0 || disp_valid)) begin
          fail($sformatf("no dispatch taken with enable 1 (kind %0d, offset %0d)", kind, offset));
        end
        reg_write(REG_CTRL, 32'h1);
        drain();
        if (offset % 2 == 1) begin
          reg_write(REG_CTRL, 32'h0);
        end
      end
    end
    reg_write(REG_CTRL, 32'h1);
    check_counters("resets at each point of a crossing");

    // The shift mode in mid-traffic, then both resets
    shift_in_traffic();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic error;
    int edges;
    load_workload();
    load_leafy_trees();
    node_memory[32'h0f0] = box_node(32'h60000, 8'b0000_0111, 8'b0000_0111);
    start();

    // Identification and reset values
    reg_read(REG_ID, value);
    $display("FIGURE child_testers %0d", value[3:0]);
    if (value[31:4] != ID_VALUE[31:4] || value[3:0] < 2 || value[3:0] > 4) begin
      fail($sformatf("ID reads %h", value));
    end
    expect_reg(12'h01c, 32'hffffffff, 32'h0, "unmapped 0x1C");
    expect_reg(12'h03c, 32'hffffffff, 32'h0, "unmapped 0x3C");
    expect_reg(12'hffc, 32'hffffffff, 32'h0, "unmapped 0xFFC");

    // Read-write fields
    reg_write(REG_BVH_BASE, 32'hffffffff);
    expect_reg(REG_BVH_BASE, 32'hffffffff, 32'hffffff80, "BVH_BASE all ones");
    reg_write(REG_BVH_BASE, 32'h12345678);
    expect_reg(REG_BVH_BASE, 32'hffffffff, 32'h12345600, "BVH_BASE pattern");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hffffffff, ID_VALUE, "ID after a write");
    reg_write(12'h01c, 32'hffffffff);
    expect_reg(12'h01c, 32'hffffffff, 32'h0, "unmapped 0x1C after a write");

    // Non-word transfers: two-cycle ERROR, no effect
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        @(posedge hclk);
        u_ahb.access(1'b1, REG_BVH_BASE, 3'(size), 32'h0, value, error);
        if (!error) fail($sformatf("write of size %0d answered OKAY", size));
        @(posedge hclk);
        u_ahb.access(1'b0, REG_ID, 3'(size), 32'h0, value, error);
        if (!error) fail($sformatf("read of size %0d answered OKAY", size));
      end
    end
    @(posedge hclk);
    u_ahb.access(1'b1, REG_CTRL, 3'b000, 32'h0, value, error);
    expect_reg(REG_BVH_BASE, 32'hffffffff, 32'h12345600, "BVH_BASE after refused writes");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after a refused write");

    // Traffic from a moved base; the base changes only while idle, followed by an invalidate
    reg_write(REG_BVH_BASE, 32'h00040000);
    u_l1.base = 32'h00040000;
    reg_write(REG_INVALIDATE, 32'h1);
    do reg_read(REG_INVALIDATE, value); while (value[0]);
    tags[300] = new_tag();
    enqueue(box_ray(32'd7, 23'h600, 9'd300));

    // A dispatch into a busy slot and a stray update for an idle one
    wait_busy(9'd300);
    disp_queue.push_front(box_ray(32'd1, 23'h0f0, 9'd300));
    disp_queue_drop.push_front(1'b1);
    stray_queue.push_back({6'b0, 1'b0, FP_ONE, 9'd400});
    singles_running = 1'b1;
    fork
      run_singles(256, 1);
    join_none
    clocks(300);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.busy with rays inside");

    // Invalidates during traffic
    for (int count = 0; count < 6; count++) begin
      reg_write(REG_INVALIDATE, 32'h1);
      clocks(200 + 50 * count);
    end

    // Counters advance while the unit runs
    reg_read(REG_CYCLES, first);
    clocks(1000);
    reg_read(REG_CYCLES, second);
    if (second - first < 880 || second - first > 1250) begin
      fail($sformatf("CYCLES advanced by %0d in 1000 cycles", second - first));
    end
    singles_running = 1'b0;

    // Enable cleared with rays inside: no dispatch taken, the rays inside go on to their end
    while (disp_queue.size() != 0 || disp_valid) @(posedge clk);
    reg_write(REG_CTRL, 32'h0);
    clocks(40);
    one_ray(3);
    wait_idle();
    if (!disp_valid) fail("a dispatch was taken with enable 0");
    reg_write(REG_CTRL, 32'h1);
    drain();
    check_counters("registers");

    // The fabric reset alone sets the registers back and keeps the counters
    reg_read(REG_DONES, first);
    hresetn = 1'b0;
    #(8.0 * hclk_period_ns);
    hresetn = 1'b1;
    @(posedge hclk);
    u_ahb.read(REG_BVH_BASE, value);
    if (value != 0) fail($sformatf("BVH_BASE reads %h after the fabric reset", value));
    expect_reg(REG_CTRL, 32'hffffffff, 32'h0, "CTRL after the fabric reset");
    hclocks(120);
    expect_reg(REG_DONES, 32'hffffffff, first, "DONES after the fabric reset");
    expect_reg(REG_INVALIDATE, 32'h1, 32'h0, "INVALIDATE after the fabric reset");

    // Accesses right after the fabric reset with hready held high by another slave
    access_beside_another_slave(1'b0, REG_ID, 32'h0, value, edges);
    $display("ID read beside another slave ended at hclk edge %0d after the release", edges);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the fabric reset, beside another slave, gives %h", value));
    end
    access_beside_another_slave(1'b1, REG_BVH_BASE, 32'h00abcd80, value, edges);
    $display("BVH_BASE write beside another slave ended at hclk edge %0d after the release", edges);
    expect_reg(REG_BVH_BASE, 32'hffffffff, 32'h00abcd80, "BVH_BASE written in the first cycle after the fabric reset");
  endtask

  // Shift mode entered at a functional edge in mid-traffic, then both resets and checked traffic
  task automatic shift_in_traffic();
    real clk_functional_ns;
    real hclk_functional_ns;
    int shift_cycles;
    int rays_inside;
    int waited;
    bit in_flight;
    load_workload();
    load_leafy_trees();
    shift_cycles = $urandom_range(400, 50);
    clk_functional_ns = clk_period_ns;
    hclk_functional_ns = hclk_period_ns;
    start();
    end_per_256 = 16;

    // Traffic until rays, leaves, updates and fills are all in flight
    singles_running = 1'b1;
    fork
      run_singles(SLOTS, 1, 100);
    join_none
    clocks(500);
    waited = 0;
    do begin
      @(negedge clk);
      in_flight = leaf_valid && update_queue.size() != 0 && u_l1.pending_index.size() != 0;
      waited++;
    end while (!in_flight && waited < 1000);
    if (!in_flight) begin
      fail("no cycle with a leaf offered, an update waiting and a fill outstanding");
    end
    rays_inside = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rays_inside += int'(busy[slot]);
    end

    // Shift mode from this edge on; the SM, the intersection unit and the L1 stay idle
    @(posedge clk);
    singles_running = 1'b0;
    checking = 1'b0;
    unit_ignored = 1'b1;
    u_l1.unit_ignored = 1'b1;
    scan_en = 1'b1;
    clk_period_ns = 10.0;
    hclk_period_ns = 10.0;
    $display("shift mode from %0.3f ns, %0d cycles, with %0d rays inside, %0d updates waiting, %0d fills outstanding",
             $realtime, shift_cycles, rays_inside, update_queue.size(), u_l1.pending_index.size());
    repeat (shift_cycles) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      @(posedge clk);
    end
    $display("functional mode from %0.3f ns", $realtime);

    // Functional mode, with the queued dispatches lost
    scan_en = 1'b0;
    scan_in = '0;
    clk_period_ns = clk_functional_ns;
    hclk_period_ns = hclk_functional_ns;
    disp_queue.delete();
    disp_queue_drop.delete();
    clocks(2);

    // Both resets at their minimum lengths
    fork
      begin
        #(clk_period_ns * 0.4);
        rst_n = 1'b0;
        unit_ignored = 1'b0;
        u_l1.unit_ignored = 1'b0;
        checking = 1'b1;
        #(16.0 * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        hresetn = 1'b0;
        #(8.0 * hclk_period_ns);
        hresetn = 1'b1;
      end
    join
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!busy[slot]) begin
        reserved[slot] = 1'b0;
      end
    end

    // Checked traffic to the end
    expect_reg(REG_CTRL, 32'h1, 32'h0, "CTRL after the fabric reset");
    reg_write(REG_CTRL, 32'h1);
    singles_running = 1'b1;
    fork
      run_singles(SLOTS, 1, 100);
    join_none
    clocks(1500);
    singles_running = 1'b0;
    drain();
    check_counters("after the shift");
  endtask

  // Main sequence

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    trace = 1'b0;
    unit_ignored = 1'b0;
    leaf_ready_per_16 = 16;
    leaf_hold_low = 1'b0;
    leaf_hold_high = 1'b0;
    leaf_pattern_period = 0;
    leaf_pattern_high = 1;
    serial_intersect = 1'b0;
    answer_delay_min = 4;
    answer_delay_max = 24;
    end_per_256 = 16;
    done_ready_per_16 = 15;
    done_hold_low = 1'b0;
    disp_gap_per_16 = 0;
    expect_tmax_ready = 1'b0;
    other_slave_ready = 1'b0;
    next_tag = 0;
    groups_running = 1'b0;
    singles_running = 1'b0;
    true_hits_checked = 0;
    last_progress = 0;
    leaf_order_watch = 1'b0;
    disp_valid = 1'b0;
    disp_data = '0;
    disp_current_drop = 1'b0;
    tmax_valid = 1'b0;
    tmax_data = '0;
    leaf_ready = 1'b0;
    done_ready = 1'b0;
    prev_rst_n = 1'b0;
    prev_leaf_stuck = 1'b0;
    prev_done_stuck = 1'b0;
    prev_req_stuck = 1'b0;
    prev_leaf_data = '0;
    prev_done_data = '0;
    prev_req_addr = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = 1'b0;
      reserved[slot] = 1'b0;
      diverged[slot] = 1'b0;
      margin_check[slot] = 1'b0;
      answer_forced[slot] = 1'b0;
      tags[slot] = '0;
      leaf_children[slot] = '0;
    end
    clear_rays();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "packets": test_packets();
      "overflow": test_overflow();
      "intersect": test_intersect();
      "stall_pulses": test_stall_pulses();
      "refill": test_refill();
      "reset_miss": test_reset_miss();
      "cold_cache": test_cold_cache();
      "done_backpressure": test_done_backpressure();
      "fp_special": test_fp_special();
      "reset_traffic": test_reset_traffic();
      "registers": test_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    clocks(10);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
