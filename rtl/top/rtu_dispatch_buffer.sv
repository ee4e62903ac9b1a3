// Dispatch places: a dispatch is captured from the port into a two-place input buffer and,
// once at its head, checked against its slot's state while it moves into the lowest free place. A
// dropped dispatch leaves that place empty. A place offers its root to its lane's frame
// pipeline and, once the root is taken, its row to the lane's write channel one word at a
// time. Each place frees itself after its fourth word, so two lanes can receive rows at once.
module rtu_dispatch_buffer
  import rtu_pkg::*;
#(
  parameter int PLACES = LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_enable,

  input  logic                       disp_valid,
  output logic                       disp_ready,
  input  logic [255:0]               disp_data,

  // State check of the slot
  output logic                       check_valid,
  output logic [SLOT_BITS-1:0]       check_slot,
  input  logic                       check_idle,

  // Roots offered to the lanes
  output logic [LANES-1:0]           root_valid,
  output logic [LANES-1:0][5:0]      root_entry,
  output logic [LANES-1:0][22:0]     root_node,
  input  logic [LANES-1:0]           root_take,

  // Row words offered to the lanes
  output logic [LANES-1:0]           row_valid,
  output logic [LANES-1:0][5:0]      row_entry,
  output logic [LANES-1:0][63:0]     row_word,
  input  logic [LANES-1:0]           row_take,

  output logic                       drop,
  output logic                       occupied
);

  localparam int PLACE_BITS = (PLACES > 1) ? $clog2(PLACES) : 1;

  logic [PLACES-1:0]                 valid;
  logic [PLACES-1:0]                 root_done;
  logic [PLACES-1:0]                 sending;
  logic [PLACES-1:0][1:0]            words_sent;
  logic [PLACES-1:0][SLOT_BITS-1:0]  slot;
  logic [PLACES-1:0][255:0]          row;
  logic [PLACES-1:0][63:0]           next_word;

  // Input buffer
  // Two places by the west pins take the port, and disp_ready comes from their own count and a
  // local copy of the enable, so nothing from the lanes reaches the port. Each 64-bit word has a
  // buffer of its own, so that every clock gate sits near its flops. The places are written
  // whenever the buffer is ready, so disp_valid reaches no clock gate and no data flop.
  logic                  accept;
  logic                  input_valid;
  logic                  input_ready;
  logic                  port_enable;
  logic [255:0]          input_data;
  logic                  move;
  logic [PLACES-1:0]     lowest_free;

  assign accept = disp_valid && disp_ready;
  assign move = input_valid && |lowest_free;
  assign disp_ready = input_ready && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= cfg_enable;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_input_word
    logic word_valid;
    logic word_ready;

    rtu_lane_fifo #(
      .WIDTH(64),
      .DEPTH(2),
      .WRITE_WHEN_READY(1'b1)
    ) u_input (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(accept),
      .push_data(disp_data[64 * word +: 64]),
      .pop(move),
      .head_data(input_data[64 * word +: 64]),
      .not_empty(word_valid),
      .ready(word_ready),
      .count()
    );

    if (word == 0) begin : g_control
      assign input_valid = word_valid;
      assign input_ready = word_ready;
    end
  end

  // Check of the slot and move into the lowest free place
  // The place is written whether or not the slot is idle, which keeps the slot state out of
  // the place enables; a dropped dispatch is simply not marked valid. The lowest free place
  // is chosen at the edge before, so a place's clock gates see only two flops.
  logic [PLACES-1:0] arrive;

  assign arrive = input_valid ? lowest_free : '0;

  assign check_valid = move;
  assign check_slot = input_data[255:247];
  assign drop = move && !check_idle;

  // Roots and row words per lane
  logic [LANES-1:0][PLACE_BITS-1:0] root_place;
  logic [LANES-1:0][PLACE_BITS-1:0] row_place;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      root_valid[lane] = 1'b0;
      root_place[lane] = '0;
      row_valid[lane] = 1'b0;
      row_place[lane] = '0;
      for (int place = PLACES - 1; place >= 0; place--) begin
        if (valid[place] && slot[place][8:6] == 3'(lane)) begin
          if (!root_done[place]) begin
            root_valid[lane] = 1'b1;
            root_place[lane] = PLACE_BITS'(place);
          end else if (!row_valid[lane] || !sending[row_place[lane]]) begin
            row_valid[lane] = 1'b1;
            row_place[lane] = PLACE_BITS'(place);
          end
        end
      end
      root_entry[lane] = slot[root_place[lane]][5:0];
      root_node[lane] = row[root_place[lane]][246:224];
      row_entry[lane] = slot[row_place[lane]][5:0];
      row_word[lane] = next_word[row_place[lane]];
    end
  end

  // Place updates
  logic [PLACES-1:0] take_root;
  logic [PLACES-1:0] take_word;
  logic [PLACES-1:0] valid_next;
  logic [PLACES-1:0] free_next;
  logic [PLACES-1:0] lowest_free_next;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      take_root[place] = root_take[slot[place][8:6]] && root_place[slot[place][8:6]] == PLACE_BITS'(place)
                         && valid[place] && !root_done[place];
      take_word[place] = row_take[slot[place][8:6]] && row_place[slot[place][8:6]] == PLACE_BITS'(place)
                         && valid[place] && root_done[place];
      valid_next[place] = (arrive[place] && check_idle)
                          || (valid[place] && !(take_word[place] && words_sent[place] == 2'd3));
    end
  end

  // Lowest free place after this edge
  assign free_next = ~valid_next;

  always_comb begin
    lowest_free_next = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (free_next[place]) begin
        lowest_free_next = '0;
        lowest_free_next[place] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      lowest_free <= PLACES'(1);
      root_done <= '0;
      sending <= '0;
      words_sent <= '0;
    end else begin
      valid <= valid_next;
      lowest_free <= lowest_free_next;
      for (int place = 0; place < PLACES; place++) begin
        if (arrive[place]) begin
          root_done[place] <= 1'b0;
          sending[place] <= 1'b0;
          words_sent[place] <= 2'd0;
        end else begin
          if (take_root[place]) begin
            root_done[place] <= 1'b1;
          end
          if (take_word[place]) begin
            sending[place] <= 1'b1;
            words_sent[place] <= words_sent[place] + 2'd1;
          end
        end
      end
    end
  end

  // Places
  // A row stays in its place and the word sent is picked by words_sent, so the places load
  // only on arrival. Each place has a gate per 64-bit word, the slot going with the top word.
  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic [SLOT_BITS-1:0] place_slot;
    logic [255:0]         place_row;

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic word_clk;

      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(arrive[place]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      logic [63:0] value;

      always_ff @(posedge word_clk) begin
        value <= input_data[64 * word +: 64];
      end

      assign place_row[64 * word +: 64] = value;

      if (word == 3) begin : g_slot
        always_ff @(posedge word_clk) begin
          place_slot <= input_data[255:247];
        end
      end
    end

    assign slot[place] = place_slot;
    assign row[place] = place_row;
    assign next_word[place] = place_row[64 * words_sent[place] +: 64];
  end

  assign occupied = input_valid || |valid;

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // The registered choice is the lowest free place
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    lowest_free == (~valid & ~(~valid - PLACES'(1))));

endmodule
