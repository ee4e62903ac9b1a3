// Hit children in octant order, packed into the frame's count and slots
module rtu_compact (
  input  logic [7:0]  hits,
  input  logic [23:0] order,
  output logic [3:0]  count,
  output logic [23:0] slots
);

  // Hits in order position
  logic [7:0] ordered;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      ordered[position] = hits[order[3 * position +: 3]];
    end
  end

  // Slot number of each position
  logic [7:0][2:0] preceding;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      preceding[position] = 3'd0;
      for (int earlier = 0; earlier < position; earlier++) begin
        preceding[position] = preceding[position] + {2'd0, ordered[earlier]};
      end
    end
  end

  always_comb begin
    slots = 24'd0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int position = slot; position < 8; position++) begin
        if (ordered[position] && preceding[position] == slot[2:0]) begin
          slots[3 * slot +: 3] = slots[3 * slot +: 3] | order[3 * position +: 3];
        end
      end
    end
    count = {1'b0, preceding[7]} + {3'd0, ordered[7]};
  end

endmodule
