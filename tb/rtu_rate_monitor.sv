// Rate monitor: a second top beside rtu_tb that shows, for each window of 12,500 cycles, what the
// gatherer issued and how the rays stood in the lanes: packets and the rays they carried, full
// packets, decision steps, stalled cycles, and each lane's mean ready-queue occupancy and mean
// number of idle slots. Its windows start 1,500 cycles after rst_n rises, as the bench's steady
// window does. It reads the design through hierarchical names, so it is never part of the sign-off
// bench, which may only drive the ports. It checks nothing: its lines explain the bench's rates.
module rtu_rate_monitor;
  import rtu_pkg::*;

  localparam int WINDOW = 12500;
  localparam int WARM = 1500;

  logic clk;
  logic rst_n;
  logic stall;
  logic decision_step;
  logic gather_issue;
  logic [LANES-1:0] gather_lanes;
  logic [LANES-1:0][QUEUE_PLACES-1:0] queue_valid;
  logic [LANES-1:0][63:0] slot_idle;

  assign clk = rtu_tb.dut.clk;
  assign rst_n = rtu_tb.dut.u_packet_unit.rst_n;
  assign stall = rtu_tb.dut.u_packet_unit.u_gatherer.stall;
  assign decision_step = rtu_tb.dut.u_packet_unit.u_gatherer.decision_step;
  assign gather_issue = rtu_tb.dut.u_packet_unit.u_gatherer.gather_issue;
  assign gather_lanes = rtu_tb.dut.u_packet_unit.u_gatherer.gather_lanes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign queue_valid[lane] = rtu_tb.dut.u_packet_unit.u_gatherer.g_queue[lane].u_queue.valid_q;
    for (genvar slot = 0; slot < 64; slot++) begin : g_slot
      assign slot_idle[lane][slot] = rtu_tb.dut.u_lane_unit.g_lane[lane].u_lane.state[slot] == 3'b000;
    end
  end

  longint since_reset;
  int window_index;
  int window_cycle;
  longint packets;
  longint rays;
  longint full_packets;
  longint decisions;
  longint stalls;
  longint queued[LANES];
  longint idle[LANES];

  task automatic clear_window();
    packets = 0;
    rays = 0;
    full_packets = 0;
    decisions = 0;
    stalls = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      queued[lane] = 0;
      idle[lane] = 0;
    end
  endtask

  initial begin
    since_reset = 0;
    window_index = 0;
    window_cycle = 0;
    clear_window();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset = 0;
      window_index = 0;
      window_cycle = 0;
      clear_window();
    end else begin
      since_reset++;
      if (since_reset > WARM) begin
        if (gather_issue) begin
          packets++;
          rays += $countones(gather_lanes);
          if (gather_lanes == '1) begin
            full_packets++;
          end
        end
        decisions += longint'(decision_step);
        stalls += longint'(stall);
        for (int lane = 0; lane < LANES; lane++) begin
          queued[lane] += $countones(queue_valid[lane]);
          idle[lane] += $countones(slot_idle[lane]);
        end
        window_cycle++;
        if (window_cycle == WINDOW) begin
          string queue_text;
          string idle_text;
          window_index++;
          queue_text = "";
          idle_text = "";
          for (int lane = 0; lane < LANES; lane++) begin
            queue_text = {queue_text, $sformatf(" %0.1f", real'(queued[lane]) / WINDOW)};
            idle_text = {idle_text, $sformatf(" %0.1f", real'(idle[lane]) / WINDOW)};
          end
          $display("monitor window %0d: %0d packets, %0.2f rays each, %0d full, %0d decision steps, %0d stalled cycles",
                   window_index, packets, packets > 0 ? real'(rays) / real'(packets) : 0.0, full_packets, decisions,
                   stalls);
          $display("monitor window %0d: mean queued rays by lane%s", window_index, queue_text);
          $display("monitor window %0d: mean idle slots by lane%s", window_index, idle_text);
          window_cycle = 0;
          clear_window();
        end
      end
    end
  end

endmodule
