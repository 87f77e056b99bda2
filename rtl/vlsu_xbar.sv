// De-interleave crossbar: one pass of registers from the rotated window, inactive bytes zeroed.
module vlsu_xbar #(
  parameter int REGS_PER_PASS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          rotate_valid,
  input  logic [1:0]    pass,
  input  logic [1023:0] rotated,
  input  logic [31:0]   keep,
  input  logic [1:0]    size,
  input  logic [1:0]    register_count,
  input  logic [27:0]   destinations,
  output logic          pass_accept,
  output logic [1:0]    port_valid,
  output logic [255:0]  port_data [2],
  output logic [6:0]    port_destination [2]
);

  localparam int PASSES = (4 + REGS_PER_PASS - 1) / REGS_PER_PASS;

  logic [5:0]   shape;
  logic         load;
  logic         data_clk;
  logic [255:0] result [REGS_PER_PASS];
  logic [6:0]   result_destination [REGS_PER_PASS];
  logic [REGS_PER_PASS-1:0] result_valid;
  logic [REGS_PER_PASS-1:0] result_port;
  logic [255:0] data [REGS_PER_PASS];
  logic [6:0]   destination [REGS_PER_PASS];
  logic [REGS_PER_PASS-1:0] pending;
  logic [REGS_PER_PASS-1:0] port_of;
  logic [REGS_PER_PASS-1:0] taken;
  logic [1:0]   crowded;

  assign shape = {pass, size, register_count};

  // CROSSBAR
  // Byte j of register r is image byte ((j / E) * N + r) * E + j % E. The
  // source is fixed for each pass, element size and structure count.

  for (genvar slot = 0; slot < REGS_PER_PASS; slot++) begin : g_slot
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic [7:0] choice [64];

      for (genvar index = 0; index < 64; index++) begin : g_shape
        localparam int SHAPE_PASS = index / 16;
        localparam int SHAPE_SIZE = (index / 4) % 4;
        localparam int SHAPE_COUNT = index % 4 + 1;
        localparam int REGISTER = SHAPE_PASS * REGS_PER_PASS + slot;
        localparam int ELEMENT_BYTES = 1 << SHAPE_SIZE;
        localparam int SOURCE = ((lane >> SHAPE_SIZE) * SHAPE_COUNT + REGISTER) * ELEMENT_BYTES + lane % ELEMENT_BYTES;

        if (SHAPE_PASS < PASSES && REGISTER < SHAPE_COUNT) begin : g_used
          assign choice[index] = rotated[SOURCE * 8 +: 8];
        end
        else begin : g_unused
          assign choice[index] = 8'd0;
        end
      end

      assign result[slot][lane * 8 +: 8] = keep[lane] ? choice[shape] : 8'd0;
    end

    localparam int FIRST = slot;

    logic [2:0] register_index;

    assign register_index = 3'(32'(pass) * REGS_PER_PASS + FIRST);
    assign result_valid[slot] = register_index <= {1'b0, register_count};
    assign result_port[slot] = register_index[0];
    assign result_destination[slot] = destinations[register_index[1:0] * 7 +: 7];
  end

  // CROSSBAR REGISTER
  // The write-port stage takes one register per port every cycle, so the
  // register is free once no port has two left.

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [REGS_PER_PASS-1:0] mine;
    logic [REGS_PER_PASS-1:0] first;

    assign mine = pending & (port == 0 ? ~port_of : port_of);
    assign first = mine & (~mine + 1'b1);
    assign crowded[port] = (mine & ~first) != '0;
    assign port_valid[port] = mine != '0;

    always_comb begin
      port_data[port] = data[0];
      port_destination[port] = destination[0];
      for (int slot = REGS_PER_PASS - 1; slot >= 0; slot--) begin
        if (mine[slot]) begin
          port_data[port] = data[slot];
          port_destination[port] = destination[slot];
        end
      end
    end
  end

  assign taken = (pending & ~port_of & (~(pending & ~port_of) + 1'b1)) | (pending & port_of & (~(pending & port_of) + 1'b1));
  assign pass_accept = crowded == 2'b00;
  assign load = rotate_valid && pass_accept;

  vlsu_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int slot = 0; slot < REGS_PER_PASS; slot++) begin
      data[slot] <= result[slot];
      destination[slot] <= result_destination[slot];
    end
  end

  // A register goes to the write port of its number's parity. With an even
  // number of registers a pass, that is its slot's parity, a constant; an odd
  // number needs the ports loaded with the pass.
  if (REGS_PER_PASS % 2 == 0) begin : g_fixed_port
    for (genvar slot = 0; slot < REGS_PER_PASS; slot++) begin : g_slot
      assign port_of[slot] = 1'(slot % 2);
    end
  end
  else begin : g_loaded_port
    always_ff @(posedge data_clk) begin
      port_of <= result_port;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end
    else if (load) begin
      pending <= result_valid;
    end
    else begin
      pending <= pending & ~taken;
    end
  end

endmodule
