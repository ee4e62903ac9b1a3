// Ray table of one lane: packet reads and the ray write channel share one single-port macro.
// A packet read goes out in the step after pkt_read, has priority, and is captured on the
// next edge whatever the stall. The write channel runs outside the stall, assembling a row or
// reading one for a t_max update; the update's read data only ever enters the row buffer.
module rtu_ray_table
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         pkt_read,
  input  logic [5:0]   pkt_entry,
  input  logic         rw_valid,
  input  logic [5:0]   rw_entry,
  input  logic [1:0]   rw_word,
  input  logic         rw_tmax,
  input  logic [63:0]  rw_data,
  output logic [5:0]   packet_entry,
  output logic [255:0] ray
);

  // Packet request, held across stalls
  logic packet_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_pending <= 1'b0;
    end else if (!stall) begin
      packet_pending <= pkt_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && pkt_read) begin
      packet_entry <= pkt_entry;
    end
  end

  // Port use, packet reads first
  logic row_pending;
  logic update_pending;
  logic packet_go;
  logic write_go;
  logic update_go;
  logic update_capture;
  logic packet_capture;
  logic [5:0]   row_entry;
  logic [255:0] row;
  logic [255:0] read_data;

  assign packet_go = packet_pending & ~stall;
  assign write_go = row_pending & ~packet_go;
  assign update_go = update_pending & ~packet_go & ~row_pending;

  rtu_sram_ray u_macro (
    .clk(clk),
    .enable(packet_go | write_go | update_go),
    .write(write_go),
    .address(packet_go ? packet_entry : row_entry),
    .write_data(row),
    .read_data(read_data)
  );

  // Write channel control
  logic        word_last;
  logic [31:0] new_t_max;

  assign word_last = rw_valid & ~rw_tmax & (rw_word == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
      update_pending <= 1'b0;
      update_capture <= 1'b0;
      packet_capture <= 1'b0;
    end else begin
      row_pending <= word_last | update_capture | (row_pending & ~write_go);
      update_pending <= (rw_valid & rw_tmax) | (update_pending & ~update_go);
      update_capture <= update_go;
      packet_capture <= packet_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rw_valid) begin
      row_entry <= rw_entry;
    end
    if (rw_valid && rw_tmax) begin
      new_t_max <= rw_data[31:0];
    end
  end

  // Row buffer, one clock gate per word
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic word_clock;
    logic [63:0] word_next;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable((rw_valid & ~rw_tmax & (rw_word == word)) | update_capture),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    // t_max sits in bits 223:192, the low half of word 3
    if (word == 3) begin : g_t_max
      assign word_next = update_capture ? {read_data[255:224], new_t_max} : rw_data;
    end else begin : g_plain
      assign word_next = update_capture ? read_data[64 * word +: 64] : rw_data;
    end

    logic [63:0] word_value;

    always_ff @(posedge word_clock) begin
      word_value <= word_next;
    end

    assign row[64 * word +: 64] = word_value;
  end

  // Packet read capture
  logic capture_clock;

  rtu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(packet_capture),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    ray <= read_data;
  end

  // Completion bounds of the write channel and the packet read spacing
  int unsigned row_age;
  int unsigned update_age;

  // The checks below start once reset has acted: from a random start the registered reset_n can read high at the
  // first edges, before the top's reset has reached it, while the rest of the tile still holds random values
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || write_go) begin
      row_age <= 0;
      update_age <= 0;
    end else begin
      if (word_last) begin
        row_age <= 1;
      end else if (row_age != 0) begin
        row_age <= row_age + 1;
      end
      if (rw_valid && rw_tmax) begin
        update_age <= 1;
      end else if (update_age != 0) begin
        update_age <= update_age + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_acted) begin
      assert (row_age < ROW_WRITE_CYCLES) else $error("ray row write later than %0d cycles", ROW_WRITE_CYCLES);
      assert (update_age < TMAX_WRITE_CYCLES) else $error("t_max write later than %0d cycles", TMAX_WRITE_CYCLES);
      assert (!(packet_go && packet_capture)) else $error("packet reads in consecutive cycles");
    end
  end

endmodule
