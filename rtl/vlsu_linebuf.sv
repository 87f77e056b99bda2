// Line buffer: two single-port banks of 64 lines, each line in two 32-byte macros.
module vlsu_linebuf (
  input  logic         clk,
  input  logic [1:0]   enable,
  input  logic [1:0]   write,
  input  logic [5:0]   row [2],
  input  logic [511:0] write_data [2],
  output logic [511:0] read_data [2]
);

  vlsu_sram_64x256 u_bank0_lo (
    .clk  (clk),
    .ce   (enable[0]),
    .we   (write[0]),
    .addr (row[0]),
    .wdata(write_data[0][255:0]),
    .rdata(read_data[0][255:0])
  );

  vlsu_sram_64x256 u_bank0_hi (
    .clk  (clk),
    .ce   (enable[0]),
    .we   (write[0]),
    .addr (row[0]),
    .wdata(write_data[0][511:256]),
    .rdata(read_data[0][511:256])
  );

  vlsu_sram_64x256 u_bank1_lo (
    .clk  (clk),
    .ce   (enable[1]),
    .we   (write[1]),
    .addr (row[1]),
    .wdata(write_data[1][255:0]),
    .rdata(read_data[1][255:0])
  );

  vlsu_sram_64x256 u_bank1_hi (
    .clk  (clk),
    .ce   (enable[1]),
    .we   (write[1]),
    .addr (row[1]),
    .wdata(write_data[1][511:256]),
    .rdata(read_data[1][511:256])
  );

endmodule
