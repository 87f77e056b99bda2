// L1D return capture register of one port.
module vlsu_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         return_valid,
  input  logic [5:0]   return_tag,      // slot and upper line
  input  logic         return_fault,
  input  logic [511:0] return_data,
  output logic         valid,
  output logic [4:0]   slot,
  output logic         upper,
  output logic         fault,
  output logic [511:0] data
);

  logic data_clk;

  // Responses are dropped while the core is in reset.

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end
    else begin
      valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot <= return_tag[5:1];
    upper <= return_tag[0];
    fault <= return_fault;
  end

  vlsu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (return_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= return_data;
  end

endmodule
