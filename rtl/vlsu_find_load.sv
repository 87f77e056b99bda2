// First load slot at or after a slot pointer, before the allocation pointer.
module vlsu_find_load #(
  parameter bit AFTER = 1'b0           // search from the slot after the pointer
) (
  input  logic [5:0]  from,            // slot pointer with wrap bit
  input  logic [5:0]  tail,
  input  logic [31:0] loads,           // per slot, the op writes registers
  output logic [5:0]  found            // tail when there is none
);

  // The search starts at start = from + AFTER and covers the slots up to
  // the tail, in ring order. Slots at or above the start come first, then
  // the wrapped ones below it, so the first load is the lowest set bit of
  // a 64-bit vector and needs no rotation and no addition.

  logic        last_slot;
  logic        start_wrap;
  logic [31:0] upper;             // slot at or above the start
  logic [31:0] below_tail;
  logic        tail_under;        // tail slot below the start slot
  logic [31:0] span;
  logic [31:0] candidate;
  logic [63:0] order;
  logic [63:0] seen;              // a candidate below this position
  logic [63:0] first;
  logic [5:0]  position;

  assign last_slot = from[4:0] == 5'd31;
  assign start_wrap = AFTER ? from[5] ^ last_slot : from[5];

  for (genvar index = 0; index < 32; index++) begin : g_slot
    if (AFTER && index == 0) begin : g_after_bottom
      assign upper[index] = last_slot;
    end
    else if (AFTER) begin : g_after
      assign upper[index] = 5'(index) > from[4:0] || last_slot;
    end
    else if (index == 31) begin : g_at_top
      assign upper[index] = 1'b1;
    end
    else begin : g_at
      assign upper[index] = 5'(index) >= from[4:0];
    end

    if (index == 31) begin : g_tail_top
      assign below_tail[index] = 1'b0;
    end
    else begin : g_tail
      assign below_tail[index] = 5'(index) < tail[4:0];
    end
  end

  if (AFTER) begin : g_after_under
    assign tail_under = tail[4:0] <= from[4:0] && !last_slot;
  end
  else begin : g_at_under
    assign tail_under = tail[4:0] < from[4:0];
  end

  // SPAN
  // Slots from the start up to the tail; all of them from 32 slots apart.

  assign span = tail[5] == start_wrap ? (upper & below_tail) | {32{tail_under}} : upper | below_tail;
  assign candidate = loads & span;
  assign order = {candidate & ~upper, candidate & upper};

  // FIRST CANDIDATE
  // Prefix OR in six doubling steps, then the one-hot position encoded.

  for (genvar step = 0; step <= 6; step++) begin : g_prefix
    logic [63:0] any;

    if (step == 0) begin : g_first
      assign any = {order[62:0], 1'b0};
    end
    else begin : g_later
      localparam int SHIFT = 1 << (step - 1);

      assign any = g_prefix[step - 1].any | (g_prefix[step - 1].any << SHIFT);
    end
  end

  assign seen = g_prefix[6].any;
  assign first = order & ~seen;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_encode
    logic [63:0] select;

    for (genvar index = 0; index < 64; index++) begin : g_select
      assign select[index] = first[index] && ((index >> bit_index) & 1) == 1;
    end

    assign position[bit_index] = select != 64'd0;
  end

  assign found = order != 64'd0 ? {start_wrap ^ position[5], position[4:0]} : tail;

endmodule
