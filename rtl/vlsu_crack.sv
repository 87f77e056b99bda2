// Line count, line addresses and byte masks of one op.
module vlsu_crack (
  input  logic [47:0] address,
  input  logic [31:0] predicate,
  input  logic [2:0]  element_size,
  input  logic [1:0]  register_count,   // registers per structure less one
  input  logic        first_fault,
  input  logic [1:0]  kind,
  input  logic        no_first_fault,   // chicken bit
  output logic        illegal,
  output logic        store,
  output logic        load,
  output logic        effective_ff,
  output logic        near_port,        // port of lines 0 and 2
  output logic [41:0] line_address,     // line 0; the others follow it
  output logic [63:0] line_mask [3],
  output logic [5:0]  line_offset,      // start address modulo 64
  output logic        line1_holds_first,
  output logic [5:0]  line1_clear,      // clear point when line 1 faults
  output logic [63:0] line0_kill        // line 0 bytes that such a fault clears
);

  logic [1:0]   size;
  logic [31:0]  active;
  logic [127:0] image;
  logic [127:0] window;
  logic [6:0]   offset;
  logic [63:0]  upper_part;
  logic [4:0]   first_byte;
  logic [5:0]  line1_low;
  logic [6:0]  kill_start;

  assign size = element_size[1:0];
  assign offset = address[6:0];
  assign line_offset = address[5:0];
  assign near_port = address[6];

  // LEGALITY

  assign effective_ff = first_fault && !no_first_fault;
  assign store = kind == 2'd1;
  assign illegal = kind[1] || element_size[2] || (effective_ff && (store || register_count != 2'd0));
  assign load = !store && !illegal;

  // ACTIVE BYTES OF THE VECTOR

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_active
    logic [3:0] by_size;

    for (genvar size_index = 0; size_index < 4; size_index++) begin : g_size
      assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
    end

    assign active[byte_index] = by_size[size];
  end

  // ACTIVE BYTES OF THE MEMORY IMAGE
  // Image byte o belongs to element (o / E) / N; the division is fixed per
  // element size and structure count, so each byte is a 16-way choice.

  for (genvar image_byte = 0; image_byte < 128; image_byte++) begin : g_image
    logic [15:0] by_shape;

    for (genvar shape = 0; shape < 16; shape++) begin : g_shape
      localparam int SHAPE_SIZE = shape / 4;
      localparam int SHAPE_COUNT = shape % 4 + 1;
      localparam int ELEMENT = (image_byte >> SHAPE_SIZE) / SHAPE_COUNT;

      if (image_byte < 32 * SHAPE_COUNT) begin : g_inside
        assign by_shape[shape] = predicate[ELEMENT << SHAPE_SIZE];
      end
      else begin : g_outside
        assign by_shape[shape] = 1'b0;
      end
    end

    assign image[image_byte] = by_shape[{size, register_count}];
  end

  // IMAGE TO WINDOW
  // Window byte x holds image byte (x - offset) modulo 128.

  for (genvar stage = 0; stage < 7; stage++) begin : g_rotate
    localparam int SHIFT = 1 << stage;

    logic [127:0] unturned;
    logic [127:0] turned;

    if (stage == 0) begin : g_first
      assign unturned = image;
    end
    else begin : g_later
      assign unturned = g_rotate[stage - 1].turned;
    end

    assign turned = offset[stage] ? {unturned[127-SHIFT:0], unturned[127:128-SHIFT]} : unturned;
  end

  assign window = g_rotate[6].turned;

  // LINE MASKS
  // Lines 0 and 2 share the window half of the start address: line 0 takes
  // the bytes from the line offset up, line 2 the bytes below it.

  for (genvar line_byte = 0; line_byte < 64; line_byte++) begin : g_upper
    assign upper_part[line_byte] = line_byte >= line_offset;
  end

  always_comb begin
    if (illegal) begin
      line_mask[0] = '0;
      line_mask[1] = '0;
      line_mask[2] = '0;
    end
    else if (near_port) begin
      line_mask[0] = window[127:64] & upper_part;
      line_mask[1] = window[63:0];
      line_mask[2] = window[127:64] & ~upper_part;
    end
    else begin
      line_mask[0] = window[63:0] & upper_part;
      line_mask[1] = window[127:64];
      line_mask[2] = window[63:0] & ~upper_part;
    end
  end

  // LINE ADDRESS

  assign line_address = address[47:6];

  // FIRST-FAULT JUDGEMENT
  // A first-fault load has one register, so image offsets are vector bytes
  // and only line 1 can fault beyond the first active element.

  always_comb begin
    first_byte = 5'd31;
    for (int byte_index = 31; byte_index >= 0; byte_index--) begin
      if (active[byte_index]) begin
        first_byte = 5'(byte_index);
      end
    end
  end

  assign line1_low = 6'd0 - line_offset;
  assign line1_clear = line1_low & ~6'((1 << size) - 1);
  assign line1_holds_first = {1'b0, first_byte} >= line1_clear;
  assign kill_start = {1'b0, line_offset} + {1'b0, line1_clear};

  for (genvar line_byte = 0; line_byte < 64; line_byte++) begin : g_kill
    assign line0_kill[line_byte] = 7'(line_byte) >= kill_start;
  end

endmodule
