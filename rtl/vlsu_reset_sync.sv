// Synchroniser of an asynchronous active-low reset into one clock domain.
module vlsu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  vlsu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (rst_n_sync)
  );

  // Scan tests drive the reset straight from the pin.
  assign rst = test_mode ? !rst_n_async : !rst_n_sync;

endmodule
