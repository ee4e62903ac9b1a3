// Step bound monitor: a second top beside rtu_tb that times every hit packet from its node read
// to the cycle in which the last of its lanes writes the frame into the stack (lane stage 2). It
// reads the design through hierarchical names, so it is never part of the sign-off bench, which
// may only drive the ports. At the end it prints the largest time in cycles, and the same less the
// stalled cycles between the two, as FIGURE lines.
module rtu_step_monitor;
  import rtu_pkg::*;

  typedef struct {
    longint read_cycle;
    longint stalls_before;
    logic [LANES-1:0] waiting;
  } packet_t;

  typedef struct {
    longint read_cycle;
    longint stalls_before;
  } read_t;

  logic clk;
  logic rst_n;
  logic stall;
  logic read_first;
  logic read_second;
  logic hit;
  logic [LANES-1:0] mid_lanes;
  logic [LANES-1:0] frame_written;
  logic [LANES-1:0] frame_in_stage1;

  assign clk = rtu_tb.dut.clk;
  assign rst_n = rtu_tb.dut.u_packet_unit.rst_n;
  assign stall = rtu_tb.dut.u_packet_unit.stall;
  assign read_first = rtu_tb.dut.u_packet_unit.u_issue.read_first;
  assign read_second = rtu_tb.dut.u_packet_unit.u_issue.read_second;
  assign hit = rtu_tb.dut.u_packet_unit.u_issue.hit;
  assign mid_lanes = rtu_tb.dut.u_packet_unit.u_issue.mid_lanes;

  // A frame is in lane stage 1 while r0 holds it; stage 2 follows whenever stage 1 was a frame
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign frame_in_stage1[lane] = rtu_tb.dut.u_lane_unit.g_lane[lane].u_lane.u_pipeline.r0_valid;
  end

  logic [LANES-1:0] frame_was_stage1;
  logic [LANES-1:0] stage2_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage2
    assign stage2_valid[lane] = rtu_tb.dut.u_lane_unit.g_lane[lane].u_lane.u_pipeline.r1_valid;
  end

  assign frame_written = frame_was_stage1 & stage2_valid;

  longint cycle;
  longint stalls;
  read_t reads[$];
  packet_t packets[$];
  int lane_queue[LANES][$];
  int longest;
  int longest_steps;
  int timed;
  int stalled_packets;
  int unmatched;

  initial begin
    cycle = 0;
    stalls = 0;
    longest = 0;
    longest_steps = 0;
    timed = 0;
    stalled_packets = 0;
    unmatched = 0;
    frame_was_stage1 = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    stalls <= stalls + longint'(stall);
    frame_was_stage1 <= rst_n ? frame_in_stage1 : '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      packets.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].delete();
      end
    end else begin
      // Frames written in this cycle, oldest packet of each lane first
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame_written[lane]) begin
          if (lane_queue[lane].size() == 0) begin
            unmatched++;
          end else begin
            int index;
            index = lane_queue[lane].pop_front();
            foreach (packets[k]) begin
              if (int'(packets[k].read_cycle) == index) begin
                packets[k].waiting[lane] = 1'b0;
              end
            end
          end
        end
      end

      // Packets whose last frame is written
      while (packets.size() > 0 && packets[0].waiting == '0) begin
        int cycles;
        int steps;
        cycles = int'(cycle - packets[0].read_cycle);
        steps = cycles - int'(stalls + longint'(stall) - packets[0].stalls_before);
        timed++;
        if (steps != cycles) begin
          stalled_packets++;
        end
        if (cycles > longest) begin
          longest = cycles;
        end
        if (steps > longest_steps) begin
          longest_steps = steps;
        end
        void'(packets.pop_front());
      end

      // Node reads: the first read step opens a packet, the second decides hit or miss
      if (read_second) begin
        read_t read;
        read = reads.pop_front();
        if (hit && mid_lanes != '0) begin
          packets.push_back('{read_cycle: read.read_cycle, stalls_before: read.stalls_before, waiting: mid_lanes});
          for (int lane = 0; lane < LANES; lane++) begin
            if (mid_lanes[lane]) begin
              lane_queue[lane].push_back(int'(read.read_cycle));
            end
          end
        end
      end
      if (read_first) begin
        reads.push_back('{read_cycle: cycle, stalls_before: stalls});
      end
    end
  end

  final begin
    $display("FIGURE step_packets %0d", timed);
    $display("FIGURE step_stalled_packets %0d", stalled_packets);
    $display("FIGURE step_unmatched_frames %0d", unmatched);
    $display("FIGURE step_open_packets %0d", packets.size());
    $display("FIGURE step_cycles_max %0d", longest);
    $display("FIGURE step_steps_max %0d", longest_steps);
  end

endmodule
