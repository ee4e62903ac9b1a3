// Scan shift bench for the stitched netlist of the tile or the top
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, LENGTH, INVERT and FABRIC of the traced chains, and SCAN_LEVEL_TOP at the top
  `include "scan_chains.svh"

  // Eight marker bits, then 0011 repeated
  localparam int PATTERN = 64;
  localparam logic [7:0] MARKER = 8'b1110_1001;

  function automatic logic pattern_bit(int index);
    if (index < 8) begin
      return MARKER[7 - index];
    end
    return ((index - 8) % 4) >= 2;
  endfunction

  // Clocks
  // hclk runs at another period than clk, so that a chain that strays into the other domain loses its count.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #5 clk = ~clk;
  always #7 hclk = ~hclk;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Design under test, functional inputs left open: a shift must not depend on them
`ifdef SCAN_LEVEL_TOP
  rtu_top dut (
    .clk      (clk),
    .hclk     (hclk),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rtu_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // One shifter per chain on its own clock. At the falling edge after n rising edges the output shows the bit
  // that went in n - LENGTH edges ago, and X before that, since every flop starts at X.
  int errors [CHAINS];
  bit finished [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire chain_clock = FABRIC[k] ? hclk : clk;
    int edges = 0;

    initial begin
      scan_in[k] = pattern_bit(0);
      errors[k] = 0;
      finished[k] = 1'b0;
    end

    always @(posedge chain_clock) begin
      edges <= edges + 1;
    end

    always @(negedge chain_clock) begin
      automatic int index = edges - LENGTH[k];
      automatic logic expected;
      if (index < 0) begin
        if (scan_out[k] !== 1'bx && errors[k] < 5) begin
          $display("chain %0d: scan_out is %b after %0d edges, before the first bit can arrive", k, scan_out[k],
                   edges);
          errors[k]++;
        end
      end else if (index < PATTERN) begin
        expected = pattern_bit(index) ^ INVERT[k];
        if (scan_out[k] !== expected) begin
          if (errors[k] < 5) begin
            $display("chain %0d: bit %0d is %b after %0d edges, expected %b", k, index, scan_out[k], edges,
                     expected);
          end
          errors[k]++;
        end
      end else if (!finished[k]) begin
        finished[k] = 1'b1;
        if (errors[k] == 0) begin
          $display("CHAIN %0d PASS length %0d inverted %0d clock %s", k, LENGTH[k], INVERT[k],
                   FABRIC[k] ? "hclk" : "clk");
        end else begin
          $display("CHAIN %0d FAIL %0d errors, length %0d", k, errors[k], LENGTH[k]);
        end
      end
      scan_in[k] = edges < PATTERN ? pattern_bit(edges) : 1'b0;
    end
  end

  // Verdict once every chain has passed its pattern
  initial begin
    automatic int longest = 0;
    automatic int pending = CHAINS;
    automatic int failed = 0;
    foreach (LENGTH[k]) begin
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
    end
    for (int cycle = 0; pending > 0; cycle++) begin
      @(negedge hclk);
      if (cycle > longest + PATTERN + 16) begin
        $error("SCAN SHIFT FAIL: time-out with %0d chains unfinished", pending);
        $finish;
      end
      pending = 0;
      foreach (finished[k]) begin
        pending += finished[k] ? 0 : 1;
      end
    end
    foreach (errors[k]) begin
      if (errors[k] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
