// Rotate stage: the window turned to the op's start, and the bytes to keep.
module vlsu_rotate #(
  parameter int REGS_PER_PASS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1023:0] window,
  input  logic [6:0]    window_offset,
  input  logic [63:0]   payload,
  input  logic [5:0]    clear_point,
  input  logic          load,
  output logic          accept,
  input  logic          pass_accept,    // the crossbar takes a pass
  output logic          valid,
  output logic [1:0]    pass,
  output logic [1023:0] rotated,
  output logic [31:0]   keep,
  output logic [1:0]    size,
  output logic [1:0]    register_count,
  output logic [27:0]   destinations
);

  logic [31:0]   predicate;
  logic [1:0]    op_size;
  logic [1:0]    op_count;
  logic [31:0]   active;
  logic [31:0]   op_keep;
  logic          last_pass;
  logic          data_clk;

  assign predicate = payload[31:0];
  assign op_size = payload[61:60];
  assign op_count = payload[63:62];

  // ROTATION
  // Byte o of the result is window byte (offset + o) modulo 128.

  for (genvar step = 0; step < 7; step++) begin : g_step
    localparam int SHIFT = 8 << step;

    logic [1023:0] unturned;
    logic [1023:0] turned;

    if (step == 0) begin : g_first
      assign unturned = window;
    end
    else begin : g_later
      assign unturned = g_step[step - 1].turned;
    end

    assign turned = window_offset[step] ? {unturned[SHIFT-1:0], unturned[1023:SHIFT]} : unturned;
  end

  // KEPT BYTES
  // A byte is kept when its element is active and it lies below the
  // first-fault clear point.

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_keep
    logic [3:0] by_size;

    for (genvar size_index = 0; size_index < 4; size_index++) begin : g_size
      assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
    end

    assign active[byte_index] = by_size[op_size];
    assign op_keep[byte_index] = active[byte_index] && 6'(byte_index) < clear_point;
  end

  // STAGE REGISTER

  vlsu_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rotated <= g_step[6].turned;
    keep <= op_keep;
    size <= op_size;
    register_count <= op_count;
    destinations <= payload[59:32];
  end

  // PASSES
  // Pass q makes registers q * REGS_PER_PASS and up.

  assign last_pass = (32'(pass) + 1) * REGS_PER_PASS >= 32'(register_count) + 1;
  assign accept = !valid || (pass_accept && last_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      pass <= 2'd0;
    end
    else if (load) begin
      valid <= 1'b1;
      pass <= 2'd0;
    end
    else if (valid && pass_accept) begin
      valid <= !last_pass;
      pass <= pass + 2'd1;
    end
  end

  // CHECKS

`ifndef SYNTHESIS
  // The reset synchroniser powers up at random and can read released on the
  // first edges, before any reset has reached the state, so the checks wait
  // until the reset has been applied once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  load_busy : assert property (@(posedge clk) disable iff (rst || !reset_seen) !load || accept);
`endif

endmodule
