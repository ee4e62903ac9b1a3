// Ray write channel of one lane: t_max writes go ahead of dispatch rows, one transfer at a time
module rtu_lane_write
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // t_max write waiting in the lane's buffer
  input  logic        update_valid,
  input  logic [5:0]  update_entry,
  input  logic [31:0] update_value,
  output logic        update_pop,

  // Dispatch row, one word per take
  input  logic        row_valid,
  input  logic [5:0]  row_entry,
  input  logic [63:0] row_word,
  output logic        row_take,

  // Write of a ray complete at the end of the previous cycle
  output logic        complete_valid,
  output logic [5:0]  complete_entry,

  output logic        rw_valid,
  output logic [5:0]  rw_entry,
  output logic [1:0]  rw_word,
  output logic        rw_tmax,
  output logic [63:0] rw_data
);

  logic       in_row;
  logic [2:0] countdown;
  logic       free;
  logic       start_update;
  logic       start_row;
  logic       load;
  logic       last_word;
  logic       load_clk;

  // Next transfer only once the previous one is complete
  assign free = !in_row && countdown <= 3'd1;
  assign start_update = free && update_valid;
  assign start_row = free && !update_valid && row_valid;
  assign row_take = start_row || in_row;
  assign update_pop = start_update;
  assign load = start_update || row_take;
  assign last_word = in_row && rw_word == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row <= 1'b0;
      countdown <= 3'd0;
      rw_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      rw_valid <= load;
      complete_valid <= countdown == 3'd1;
      if (start_row) begin
        in_row <= 1'b1;
      end else if (last_word) begin
        in_row <= 1'b0;
      end
      if (start_update) begin
        countdown <= 3'(TMAX_WRITE_CYCLES);
      end else if (last_word) begin
        countdown <= 3'(ROW_WRITE_CYCLES);
      end else if (countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end
    end
  end

  // The entry is kept because the next transfer may start in the last cycle of this one
  always_ff @(posedge clk) begin
    if (countdown == 3'd1) begin
      complete_entry <= rw_entry;
    end
  end

  // Transfer registers, clocked only when a word goes out
  rtu_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    rw_tmax <= start_update;
    rw_entry <= start_update ? update_entry : row_entry;
    rw_word <= in_row ? rw_word + 2'd1 : 2'd0;
    rw_data <= start_update ? {32'd0, update_value} : row_word;
  end

  // Checks from a compute reset on
  logic reset_acted;

  rtu_reset_acted u_reset_acted (
    .clk(clk),
    .reset_n(rst_n),
    .scan_en(scan_en),
    .acted(reset_acted)
  );

  // Rows are sent whole, from one dispatch
  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted) in_row |-> row_valid && row_entry == rw_entry);

endmodule
