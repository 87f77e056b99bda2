// Simulation model of the 32 x 46 register file macro, one read and one write port.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Unknown controls corrupt what they could have touched.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 32; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // A read of the row being written returns the old row.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= (^raddr_in) === 1'bx ? 'x : memory[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
