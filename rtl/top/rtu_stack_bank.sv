// Stack macros of one lane: frame k of ray entry r sits in macro k[0] at row {r, k[1]}
module rtu_stack_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        read_macro,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        write_macro,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  logic [1:0][63:0] macro_data;
  logic             read_macro_last;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    rtu_regfile_stack u_stack (
      .clk(clk),
      .read_enable(read_enable && read_macro == macro[0]),
      .read_address(read_row),
      .read_data(macro_data[macro]),
      .write_enable(write_enable && write_macro == macro[0]),
      .write_address(write_row),
      .write_data(write_data)
    );
  end

  // Output of the macro read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro_last <= 1'b0;
    end else if (read_enable) begin
      read_macro_last <= read_macro;
    end
  end

  assign read_data = macro_data[read_macro_last];

endmodule
