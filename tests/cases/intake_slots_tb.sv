`timescale 1ns/1ps

module intake_slots_tb;

  localparam real PERIOD_NS = 1.176;
  localparam real DRIVE_NS = 0.2;  // after the rising edge

  logic         clk = 0;
  logic         rst_n = 0;
  logic         rst;
  logic         dispatch_valid = 0;
  logic         dispatch_ready;
  logic [125:0] dispatch_op = '0;
  logic         head_valid;
  logic [125:0] head_op;
  logic         pop;
  logic         retire = 0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  vlsu_reset_sync u_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (1'b0),
    .rst        (rst)
  );

  vlsu_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_op   (dispatch_op),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .pop           (pop),
    .retire        (retire)
  );

  // Every queued op takes a slot at once, and no op ever leaves its slot
  assign pop = head_valid;

  int taken = 0;

  always @(posedge clk) begin
    if (dispatch_valid && dispatch_ready) begin
      taken++;
    end
  end

  initial begin
    // Reset from time zero, as at power-up
    repeat (6) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1;
    repeat (4) @(posedge clk);

    // With +retire_empty, an op leaves a slot while none is taken
    if ($test$plusargs("retire_empty")) begin
      #(DRIVE_NS);
      retire = 1;
      @(posedge clk);
      #(DRIVE_NS);
      retire = 0;
    end

    // Dispatch until the intake refuses
    repeat (60) begin
      #(DRIVE_NS);
      dispatch_valid = 1;
      dispatch_op = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(posedge clk);
    end
    #(DRIVE_NS);
    dispatch_valid = 0;
    repeat (4) @(posedge clk);

    if (taken != 31 || dispatch_ready) begin
      $display("CASE FAIL: %0d ops taken with no slot freed, dispatch_ready %0d; 31 fit and ready must stay low", taken, dispatch_ready);
      $finish;
    end
    $display("intake: %0d ops taken, then dispatch_ready stayed low", taken);
    $display("CASE RUN PASS");
    $finish;
  end

endmodule
