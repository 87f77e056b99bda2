// Two-flop synchroniser for signals from another clock domain.
module vlsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;  // first stage, feeds only the second

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
