// Leading zero count as a binary tree
module rtu_leading_zeros #(
  parameter int WIDTH = 24,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  all_zero
);

  localparam int LEVELS = COUNT_BITS;
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;
  logic [LEVELS:0][PADDED-1:0] zero;
  logic [LEVELS:0][PADDED-1:0][LEVELS-1:0] partial;

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // Node i of a level covers bits from the top down
  always_comb begin
    zero = '0;
    partial = '0;
    for (int i = 0; i < PADDED; i++) begin
      zero[0][i] = ~padded[PADDED - 1 - i];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (PADDED >> level); i++) begin
        zero[level][i] = zero[level - 1][2 * i] & zero[level - 1][2 * i + 1];
        if (zero[level - 1][2 * i]) begin
          partial[level][i] = partial[level - 1][2 * i + 1];
          partial[level][i][level - 1] = 1'b1;
        end else begin
          partial[level][i] = partial[level - 1][2 * i];
        end
      end
    end
  end

  assign count = partial[LEVELS][0];
  assign all_zero = zero[LEVELS][0];

endmodule
