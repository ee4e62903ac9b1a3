// Node cache: four word macros, the valid bits and the read capture register
//
// A packet reads words 0 and 1 in its read step and words 2 and 3 in the next step, so at
// full rate each macro has every other cycle free for a fill word. Every read is captured on
// the edge after its data appears, whatever the stall, and node_data shows the macro outputs
// only in that cycle, so a read acts as an ordinary pipeline stage across stall cycles.
module rtu_node_cache
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_first,
  input  logic [7:0]   first_set,
  input  logic         read_second,
  input  logic [7:0]   second_set,
  input  logic         between_reads,
  input  logic         fill_valid,
  input  logic [1:0]   fill_word,
  input  logic [7:0]   fill_set,
  input  logic [255:0] fill_data,
  output logic         fill_written,
  input  logic         inval_clear,
  output logic [511:0] node_data,
  output logic         first_set_valid,
  output logic         second_set_valid
);

  // Fill slot
  // A fill word is held back from a set while a packet has read its first words there and
  // waits out a stall before its second read; a write in the cycle of the second read is
  // safe because it goes to the other pair of macros.
  logic       fill_blocked;
  logic [3:0] macro_busy;
  logic [3:0] macro_write;

  assign fill_blocked = between_reads && !read_second && (second_set == fill_set);
  assign macro_busy = {read_second, read_second, read_first, read_first};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      macro_write[w] = fill_valid && !fill_blocked && (fill_word == 2'(w)) && !macro_busy[w];
    end
  end

  assign fill_written = |macro_write;

  // Word macros
  logic [3:0][255:0] macro_data;

  for (genvar w = 0; w < 4; w++) begin : g_macro
    logic [7:0] address;

    assign address = macro_write[w] ? fill_set : ((w < 2) ? first_set : second_set);

    rtu_sram_node u_macro (
      .clk(clk),
      .enable(macro_busy[w] || macro_write[w]),
      .write(macro_write[w]),
      .address(address),
      .write_data(fill_data),
      .read_data(macro_data[w])
    );
  end

  // Read capture
  logic         first_last;
  logic         second_last;
  logic         capture_clk;
  logic [511:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_last <= 1'b0;
      second_last <= 1'b0;
    end else begin
      first_last <= read_first;
      second_last <= read_second;
    end
  end

  always_comb begin
    if (first_last) begin
      node_data = {macro_data[1], macro_data[0]};
    end else if (second_last) begin
      node_data = {macro_data[3], macro_data[2]};
    end else begin
      node_data = captured;
    end
  end

  rtu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(first_last || second_last),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= node_data;
  end

  // Valid bits
  // Word 0 of a fill clears its set and word 3 sets it again.
  logic         valid_clk;
  logic [255:0] set_valid;
  logic         clear_set;
  logic         mark_set;

  assign clear_set = macro_write[0];
  assign mark_set = macro_write[3];

  rtu_clock_gate u_valid_gate (
    .clk(clk),
    .enable(!rst_n || inval_clear || clear_set || mark_set),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n || inval_clear) begin
      set_valid <= '0;
    end else if (clear_set) begin
      set_valid[fill_set] <= 1'b0;
    end else if (mark_set) begin
      set_valid[fill_set] <= 1'b1;
    end
  end

  assign first_set_valid = set_valid[first_set];
  assign second_set_valid = set_valid[second_set];

endmodule
