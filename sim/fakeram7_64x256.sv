// Simulation model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Unknown controls corrupt what they could have touched.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= (^addr_in) === 1'bx ? 'x : memory[addr_in];
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= 'x;
    end
  end

endmodule
