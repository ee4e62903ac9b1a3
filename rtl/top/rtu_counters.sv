// Event counters of the compute domain.
// Events are registered first, because they come from across the band, and each counter adds its event on
// the next edge. CYCLES counts the edges since the compute reset ended. Every counter wraps at 32 bits and
// clears with the compute reset. The order of counter_values is DROP_DISP, DROP_TMAX, CYCLES, TESTS, PACKETS,
// MISSES, STALLS, LEAVES, DONES.
module rtu_counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ev_drop_disp,
  input  logic             ev_drop_tmax,
  input  logic [3:0]       ev_tests,
  input  logic             ev_packet,
  input  logic             ev_miss,
  input  logic             ev_stall,
  input  logic             ev_leaf,
  input  logic             ev_done,
  output logic [8:0][31:0] counter_values
);

  logic       drop_disp;
  logic       drop_tmax;
  logic [3:0] tests;
  logic       packet;
  logic       miss;
  logic       stall;
  logic       leaf;
  logic       done;

  // Event registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_disp <= 1'b0;
      drop_tmax <= 1'b0;
      tests <= 4'd0;
      packet <= 1'b0;
      miss <= 1'b0;
      stall <= 1'b0;
      leaf <= 1'b0;
      done <= 1'b0;
    end else begin
      drop_disp <= ev_drop_disp;
      drop_tmax <= ev_drop_tmax;
      tests <= ev_tests;
      packet <= ev_packet;
      miss <= ev_miss;
      stall <= ev_stall;
      leaf <= ev_leaf;
      done <= ev_done;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_values <= '0;
    end else begin
      counter_values[0] <= counter_values[0] + {31'd0, drop_disp};
      counter_values[1] <= counter_values[1] + {31'd0, drop_tmax};
      counter_values[2] <= counter_values[2] + 32'd1;
      counter_values[3] <= counter_values[3] + {28'd0, tests};
      counter_values[4] <= counter_values[4] + {31'd0, packet};
      counter_values[5] <= counter_values[5] + {31'd0, miss};
      counter_values[6] <= counter_values[6] + {31'd0, stall};
      counter_values[7] <= counter_values[7] + {31'd0, leaf};
      counter_values[8] <= counter_values[8] + {31'd0, done};
    end
  end

endmodule
