// First load slot at or after a slot pointer, before the allocation pointer.
module vlsu_find_load (
  input  logic [5:0]  from,          // slot pointer with wrap bit
  input  logic [5:0]  tail,
  input  logic [31:0] loads,         // per slot, the op writes registers
  output logic [5:0]  found          // tail when there is none
);

  logic [31:0] turned;
  logic [5:0]  span;
  logic [31:0] candidate;
  logic [4:0]  distance;

  // Slot from moves to bit 0; only the slots up to the tail count.

  assign turned = (loads >> from[4:0]) | (loads << (6'd32 - {1'b0, from[4:0]}));
  assign span = tail - from;

  for (genvar index = 0; index < 32; index++) begin : g_span
    assign candidate[index] = turned[index] && 6'(index) < span;
  end

  always_comb begin
    distance = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (candidate[index]) begin
        distance = 5'(index);
      end
    end
  end

  assign found = candidate != 32'd0 ? from + {1'b0, distance} : tail;

endmodule
