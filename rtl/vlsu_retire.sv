// In-order completion to the ROB.
module vlsu_retire (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  head,              // oldest op not past the window
  output logic [4:0]  retire_slot,
  input  logic [10:0] retire_outcome,
  input  logic [1:0]  retire_count,
  input  logic [7:0]  retire_rob_id,
  input  logic [3:0]  retire_fault,
  input  logic        retire_answered,
  input  logic [7:0]  transfers [2],     // VRF write transfers per port
  output logic        retire,
  output logic        rob_valid,
  output logic [7:0]  rob_id,
  output logic [1:0]  rob_status,
  output logic [31:0] rob_ffr
);

  logic [5:0]  oldest;        // with wrap bit
  logic [7:0]  counted [2];
  logic [7:0]  available [2];
  logic [1:0]  status;
  logic [5:0]  clear_point;
  logic        writes;
  logic [7:0]  needed [2];
  logic        written;
  logic        valid_register;
  logic [31:0] ffr;

  assign retire_slot = oldest[4:0];

  vlsu_settle u_settle (
    .outcome    (retire_outcome[10:1]),
    .fault      (retire_fault),
    .status     (status),
    .clear_point(clear_point)
  );

  assign writes = !retire_outcome[0] && status == 2'd0;

  // WRITES DONE
  // Register r goes to port r % 2, so port 0 takes ceil(N / 2) registers
  // and port 1 floor(N / 2).

  assign needed[0] = writes ? {7'd0, 1'b1} + {7'd0, retire_count[1]} : 8'd0;
  assign needed[1] = writes ? {6'd0, 2'(({1'b0, retire_count} + 3'd1) >> 1)} : 8'd0;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign available[port] = transfers[port] - counted[port];
  end

  assign written = available[0] >= needed[0] && available[1] >= needed[1];

  // An op has passed the window once the head pointer has moved beyond it.

  assign retire = oldest != head && written && retire_answered;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_ffr
    assign ffr[bit_index] = 6'(bit_index) < clear_point;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 6'd0;
      counted[0] <= 8'd0;
      counted[1] <= 8'd0;
      valid_register <= 1'b0;
    end
    else begin
      oldest <= oldest + {5'd0, retire};
      counted[0] <= counted[0] + (retire ? needed[0] : 8'd0);
      counted[1] <= counted[1] + (retire ? needed[1] : 8'd0);
      valid_register <= retire;
    end
  end

  always_ff @(posedge clk) begin
    rob_id <= retire_rob_id;
    rob_status <= status;
    rob_ffr <= ffr;
  end

  assign rob_valid = valid_register && !rst;

endmodule
