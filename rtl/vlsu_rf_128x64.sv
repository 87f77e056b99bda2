// Register file wrapper, 128 x 64, one read and one write port on the core clock.
module vlsu_rf_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in (raddr),
    .ren_in   (re),
    .wdata_in (wdata),
    .waddr_in (waddr),
    .wen_in   (we),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

endmodule
