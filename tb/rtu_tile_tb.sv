// Tile testbench: drives the tile's pins as the top does and checks every frame against the reference model
module rtu_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_tb_pkg::*;

  localparam int ENTRIES = rtu_pkg::ENTRIES;
  localparam int FRAME_STEPS = rtu_pkg::BEAT_LEAD + rtu_pkg::TILE_LATENCY;
  localparam int PERIOD_STEPS = rtu_pkg::PACKET_PERIOD;
  localparam int ROW_CYCLES = rtu_pkg::ROW_WRITE_CYCLES;
  localparam int TMAX_CYCLES = rtu_pkg::TMAX_WRITE_CYCLES;
  localparam int PLAN = 64;

  // Pins
  logic         clk;
  logic         rst_n;
  logic         stall;
  logic         pkt_read;
  logic [5:0]   pkt_entry;
  logic         beat_valid;
  logic         beat_second;
  logic [511:0] beat_data;
  logic         rw_valid;
  logic [5:0]   rw_entry;
  logic [1:0]   rw_word;
  logic         rw_tmax;
  logic [63:0]  rw_data;
  logic         frame_valid;
  logic [5:0]   frame_entry;
  logic [63:0]  frame_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .pkt_read(pkt_read),
    .pkt_entry(pkt_entry),
    .beat_valid(beat_valid),
    .beat_second(beat_second),
    .beat_data(beat_data),
    .rw_valid(rw_valid),
    .rw_entry(rw_entry),
    .rw_word(rw_word),
    .rw_tmax(rw_tmax),
    .rw_data(rw_data),
    .frame_valid(frame_valid),
    .frame_entry(frame_entry),
    .frame_data(frame_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          case_limit;
  int          stall_percent;
  int          disable_percent;
  int          update_percent;
  int          issue_percent;
  int          gap_percent;
  int          reset_every;
  bit          range_focus;
  bit          stall_modes;

  // Model of the ray table and the packets in flight
  logic [255:0]  row [ENTRIES];
  bit            row_valid [ENTRIES];
  longint        row_ready [ENTRIES];
  bit            row_busy [ENTRIES];
  bit            row_prefer [ENTRIES];
  int            row_uses [ENTRIES];
  logic [1023:0] row_node [ENTRIES];
  logic [31:0]   row_other_t_max [ENTRIES];

  longint        plan_step [PLAN];
  logic [5:0]    plan_entry [PLAN];
  bit            plan_enable [PLAN];
  logic [1023:0] plan_node [PLAN];
  logic [63:0]   plan_frame [PLAN];

  // Expected frame of a ray-node pair
  function automatic logic [63:0] model_frame(logic [1023:0] node, logic [255:0] ray);
    return rtu_model_pkg::compact_frame(node, case_hits(node, ray), rtu_model_pkg::octant(ray[191:96]));
  endfunction

  // Run state
  longint cycle = 0;
  longint steps = 0;
  longint last_issue = -100;
  bit     last_was_step = 1'b0;
  int     reset_left = 20;
  int     quiet_left = 0;
  longint next_reset = 200;
  int     stall_left = 0;
  int     stall_style = 0;
  longint style_until = 0;
  bit     frame_known = 1'b0;
  logic [5:0]  expected_entry = 6'd0;
  logic [63:0] expected_data = 64'd0;
  int     errors = 0;
  bit     finished = 1'b0;

  // Write channel state
  bit           dispatching = 1'b0;
  int           dispatch_word = 0;
  logic [5:0]   dispatch_entry = 6'd0;
  logic [255:0] dispatch_row = '0;
  longint       channel_free = 0;
  int           cases_sent = 0;

  // Counters for the summary
  int packets = 0;
  int frames = 0;
  int disabled = 0;
  int updates = 0;
  int dispatches = 0;
  int resets = 0;
  int stalled_cycles = 0;
  int hit_frames = 0;
  int hit_counts [9];
  int tight_reads = 0;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic bit entry_free(int entry);
    return !row_busy[entry] && !(dispatching && dispatch_entry == 6'(entry));
  endfunction

  // The top's packet registers, loaded at the end of a step for the next one
  task automatic load_packet_registers(bit traffic);
    int slot_first;
    int slot_second;
    int slot;
    int start;
    int entry;
    int chosen;
    logic [1023:0] node;
    logic [63:0] frame;

    slot_first = int'((steps - 2) % PLAN);
    slot_second = int'((steps - 3) % PLAN);
    if (steps >= 2 && plan_step[slot_first] == steps - 2) begin
      beat_valid = plan_enable[slot_first];
      beat_second = 1'b0;
      beat_data = plan_node[slot_first][511:0];
    end else if (steps >= 3 && plan_step[slot_second] == steps - 3) begin
      beat_valid = plan_enable[slot_second];
      beat_second = 1'b1;
      beat_data = plan_node[slot_second][1023:512];
    end else begin
      beat_valid = 1'b0;
      beat_second = 1'(below(2));
      beat_data = random512();
    end

    pkt_read = 1'b0;
    pkt_entry = 6'(below(64));
    if (!traffic || steps - last_issue < PERIOD_STEPS || !chance(issue_percent)) begin
      return;
    end
    chosen = -1;
    start = below(ENTRIES);
    for (int index = 0; index < ENTRIES; index++) begin
      entry = (start + index) % ENTRIES;
      if (row_valid[entry] && row_uses[entry] > 0 && row_ready[entry] <= cycle && entry_free(entry)) begin
        if (row_prefer[entry]) begin
          chosen = entry;
          break;
        end
        if (chosen < 0) begin
          chosen = entry;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end
    if (row_ready[chosen] == cycle) begin
      tight_reads++;
    end

    // Node: the one made for this ray, another ray's, or a fresh one
    slot = int'(steps % PLAN);
    case (below(10))
      0, 1: node = row_node[below(ENTRIES)];
      default: node = row_node[chosen];
    endcase
    frame = model_frame(node, row[chosen]);
    plan_step[slot] = steps;
    plan_entry[slot] = 6'(chosen);
    plan_enable[slot] = !chance(disable_percent);
    plan_node[slot] = node;
    plan_frame[slot] = frame;
    row_busy[chosen] = 1'b1;
    row_prefer[chosen] = 1'b0;
    row_uses[chosen]--;
    last_issue = steps;
    pkt_read = 1'b1;
    pkt_entry = 6'(chosen);
    packets++;
    if (!plan_enable[slot]) begin
      disabled++;
    end
  endtask

  // Ray write channel, outside the stall
  task automatic drive_write_channel(bit traffic);
    int entry;
    int start;
    logic [1023:0] node;
    logic [31:0] other;
    logic [31:0] t_max;

    rw_valid = 1'b0;
    rw_entry = 6'(below(64));
    rw_word = 2'(below(4));
    rw_tmax = 1'(below(2));
    rw_data = random64();
    if (!traffic) begin
      return;
    end

    if (!dispatching && cycle >= channel_free) begin
      entry = -1;
      start = below(ENTRIES);
      if (cases_sent < case_limit && chance(update_percent)) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (row_valid[(start + index) % ENTRIES] && entry_free((start + index) % ENTRIES)) begin
            entry = (start + index) % ENTRIES;
            break;
          end
        end
      end
      if (entry >= 0) begin
        // t_max update; rw_word and the upper data bits are don't-care
        t_max = chance(60) ? row_other_t_max[entry] : pick_t_max();
        row_other_t_max[entry] = row[entry][223:192];
        row[entry][223:192] = t_max;
        row_ready[entry] = cycle + TMAX_CYCLES - 1;
        row_prefer[entry] = 1'b1;
        row_uses[entry] = between(1, 2);
        rw_valid = 1'b1;
        rw_tmax = 1'b1;
        rw_entry = 6'(entry);
        rw_data = {32'(random64()), t_max};
        channel_free = cycle + TMAX_CYCLES;
        updates++;
        return;
      end
      if (cases_sent < case_limit) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (entry_free((start + index) % ENTRIES)) begin
            entry = (start + index) % ENTRIES;
            break;
          end
        end
        if (entry >= 0) begin
          make_case(range_focus, dispatch_row, node, other);
          dispatching = 1'b1;
          dispatch_word = 0;
          dispatch_entry = 6'(entry);
          row_valid[entry] = 1'b0;
          row_node[entry] = node;
          row_other_t_max[entry] = other;
          cases_sent++;
        end
      end
    end

    if (dispatching && !chance(gap_percent)) begin
      rw_valid = 1'b1;
      rw_tmax = 1'b0;
      rw_entry = dispatch_entry;
      rw_word = 2'(dispatch_word);
      rw_data = dispatch_row[64 * dispatch_word +: 64];
      if (dispatch_word == 3) begin
        dispatching = 1'b0;
        row[dispatch_entry] = dispatch_row;
        row_valid[dispatch_entry] = 1'b1;
        row_ready[dispatch_entry] = cycle + ROW_CYCLES - 1;
        row_prefer[dispatch_entry] = 1'b1;
        row_uses[dispatch_entry] = between(2, 4);
        channel_free = cycle + ROW_CYCLES;
        dispatches++;
      end
      dispatch_word++;
    end
  endtask

  // Stall register: short bursts, every other cycle, dense, and long stalls
  function automatic logic next_stall();
    if (!stall_modes) begin
      if (stall_left > 0) begin
        stall_left--;
        return 1'b1;
      end
      if (chance(stall_percent)) begin
        stall_left = below(3);
        return 1'b1;
      end
      return 1'b0;
    end
    if (cycle >= style_until) begin
      stall_style = below(6);
      style_until = cycle + between(40, 400);
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    case (stall_style)
      0: return 1'(cycle % 2);
      1: return chance(50);
      2: begin
        if (chance(1)) begin
          stall_left = between(20, 300);
          return 1'b1;
        end
        return 1'b0;
      end
      3: return chance(80);
      4: return 1'b0;
      default: begin
        if (chance(20)) begin
          stall_left = below(5);
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  task automatic forget_traffic();
    for (int slot = 0; slot < PLAN; slot++) begin
      plan_step[slot] = -100;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_busy[entry] = 1'b0;
      if (row_ready[entry] >= cycle - 1) begin
        row_valid[entry] = 1'b0;
      end
    end
    if (dispatching) begin
      row_valid[dispatch_entry] = 1'b0;
    end
    dispatching = 1'b0;
    channel_free = 0;
    frame_known = 1'b0;
    stall_left = 0;
  endtask

  task automatic drive_idle();
    pkt_read = 1'b0;
    beat_valid = 1'b0;
    rw_valid = 1'b0;
    stall = 1'b0;
  endtask

  // One cycle: inputs change on the falling edge, outputs are read there too
  task automatic run_cycle();
    int  slot;
    bit  traffic;
    bit  expected_valid;

    // Reset in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      drive_idle();
      if (reset_left == 0) begin
        rst_n = 1'b1;
        quiet_left = 3;
        last_was_step = 1'b1;
      end
      return;
    end
    if (reset_every > 0 && cycle >= next_reset && cases_sent < case_limit) begin
      rst_n = 1'b0;
      reset_left = between(16, 24);
      next_reset = cycle + reset_left + between(reset_every / 2, reset_every * 3 / 2);
      resets++;
      forget_traffic();
      drive_idle();
      return;
    end
    traffic = (quiet_left == 0);
    if (quiet_left > 0) begin
      quiet_left--;
    end

    if (last_was_step) begin
      load_packet_registers(traffic);
    end
    drive_write_channel(traffic);
    stall = next_stall();
    scan_in = 8'(below(256));

    // Frame of the coming step, and the held frame
    slot = int'((steps - FRAME_STEPS) % PLAN);
    expected_valid = steps >= FRAME_STEPS && plan_step[slot] == steps - FRAME_STEPS && plan_enable[slot];
    if (expected_valid) begin
      frame_known = 1'b1;
      expected_entry = plan_entry[slot];
      expected_data = plan_frame[slot];
    end
    if (frame_valid !== expected_valid) begin
      fail($sformatf("frame_valid %b, expected %b in step %0d", frame_valid, expected_valid, steps));
    end
    if (frame_known && (frame_entry !== expected_entry || frame_data !== expected_data)) begin
      fail($sformatf("frame entry %0d data %h, expected entry %0d data %h (valid %b, stall %b)", frame_entry,
                     frame_data, expected_entry, expected_data, frame_valid, stall));
      if (expected_valid) begin
        $display("  ray %h", row[expected_entry]);
        $display("  node %h", plan_node[slot]);
      end
    end
    if (scan_out !== 8'd0) begin
      fail("scan_out not low");
    end

    if (!stall) begin
      if (steps >= FRAME_STEPS && plan_step[slot] == steps - FRAME_STEPS) begin
        row_busy[plan_entry[slot]] = 1'b0;
        if (expected_valid) begin
          frames++;
          hit_counts[expected_data[35:32]]++;
          if (expected_data[35:32] != 4'd0) begin
            hit_frames++;
          end
        end
      end
      steps++;
      last_was_step = 1'b1;
    end else begin
      stalled_cycles++;
      last_was_step = 1'b0;
    end

    // Done when every case has been sent and every packet has left
    if (cases_sent >= case_limit && !dispatching && steps - last_issue > FRAME_STEPS + 4 && cycle > channel_free + 8) begin
      finished = 1'b1;
    end
  endtask

  // Every variable starts known, whatever the simulator fills in
  task automatic clear_state();
    for (int count = 0; count < 9; count++) begin
      hit_counts[count] = 0;
    end
    for (int slot = 0; slot < PLAN; slot++) begin
      plan_step[slot] = -100;
      plan_entry[slot] = 6'd0;
      plan_enable[slot] = 1'b0;
      plan_node[slot] = '0;
      plan_frame[slot] = 64'd0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row[entry] = '0;
      row_valid[entry] = 1'b0;
      row_busy[entry] = 1'b0;
      row_prefer[entry] = 1'b0;
      row_uses[entry] = 0;
      row_ready[entry] = 0;
      row_node[entry] = {random512(), random512()};
      row_other_t_max[entry] = FP_INF;
    end

  endtask

  // Summary and verdict; read in a task so that the counters the tasks wrote are seen
  task automatic report();
    $display("cases %0d (tied %0d, NaN or infinity %0d, overflow axes %0d, tiny axes %0d)", cases_made, cases_tied,
             cases_nan, cases_overflow, cases_tiny);
    $display("packets %0d, frames %0d, disabled %0d, dispatches %0d, updates %0d, resets %0d", packets, frames,
             disabled, dispatches, updates, resets);
    $display("steps %0d, stalled cycles %0d", steps, stalled_cycles);
    $display("reads at the completion bound %0d, frames with hits %0d", tight_reads, hit_frames);
    $display("hit counts 0..8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", hit_counts[0], hit_counts[1], hit_counts[2],
             hit_counts[3], hit_counts[4], hit_counts[5], hit_counts[6], hit_counts[7], hit_counts[8]);
    if (errors == 0 && frames > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    longint cycle_limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "arith";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);

    // Settings per run
    case_limit = 1500;
    stall_percent = 5;
    disable_percent = 12;
    update_percent = 25;
    issue_percent = 90;
    gap_percent = 20;
    reset_every = 0;
    range_focus = 1'b0;
    stall_modes = 1'b0;
    if (!$value$plusargs("cases=%d", case_limit)) begin
      case (test_name)
        "arith": case_limit = 8000;
        "stalls": case_limit = 3000;
        "writes": case_limit = 4000;
        "reset": case_limit = 3000;
        "ranges": case_limit = 6000;
        default: case_limit = 1500;
      endcase
    end
    case (test_name)
      "arith": begin
        stall_percent = 3;
        update_percent = 15;
      end
      "stalls": begin
        stall_modes = 1'b1;
        update_percent = 30;
      end
      "writes": begin
        update_percent = 60;
        gap_percent = 35;
        stall_percent = 10;
      end
      "ranges": begin
        range_focus = 1'b1;
        stall_percent = 3;
        update_percent = 10;
      end
      "reset": begin
        reset_every = 600;
        stall_percent = 8;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("tile bench: test %s seed %0d cases %0d period %0.6f ns", test_name, seed, case_limit, period_ns);

    clear_state();

    // Reset from the first edge
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    pkt_entry = 6'd0;
    beat_second = 1'b0;
    beat_data = '0;
    rw_entry = 6'd0;
    rw_word = 2'd0;
    rw_tmax = 1'b0;
    rw_data = 64'd0;
    drive_idle();
    cycle_limit = 64'(case_limit) * 400 + 20000;

    while (!finished) begin
      @(negedge clk);
      cycle++;
      if (cycle > cycle_limit) begin
        fail("watchdog: the run did not finish");
        $finish;
      end
      run_cycle();
    end

    report();
    $finish;
  end

endmodule
