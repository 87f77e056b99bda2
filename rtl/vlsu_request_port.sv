// L1D request port: output register with skid, first-fault mask, micro-op table write.
module vlsu_request_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [113:0] push_request,
  output logic [1:0]   count,
  output logic         idle,
  input  logic [63:0]  ffr_keep,
  output logic         request_valid,
  input  logic         request_ready,
  output logic [41:0]  request_line,
  output logic [63:0]  request_mask,
  output logic         request_store,
  output logic [7:0]   request_tag,
  output logic         table_write,
  output logic [6:0]   table_address,
  output logic [63:0]  table_mask,
  output logic         sent            // one transfer, seen a cycle late
);

  logic         out_valid;
  logic [113:0] out_request;
  logic         transfers;
  logic         transfers_seen;

  vlsu_port_reg #(
    .WIDTH      (114),
    .COUNT_WIDTH(1)
  ) u_port (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_request),
    .count    (count),
    .ready    (request_ready),
    .out_valid(out_valid),
    .out_data (out_request),
    .transfers(transfers)
  );

  assign idle = !out_valid && count == 2'd0;

  // PORT
  // Line 0 of a first-fault op loses the bytes that the first-fault state
  // has cleared while it waits.

  assign request_valid = out_valid && !rst;
  assign request_line = out_request[41:0];
  assign request_mask = out_request[113] ? out_request[105:42] & ffr_keep : out_request[105:42];
  // The output register has no reset, so the store bit is qualified to keep it known while idle.
  assign request_store = out_request[112] && request_valid;
  assign request_tag = {2'b00, out_request[111:106]};

  // MICRO-OP TABLE
  // The row is written in every cycle the request is offered, so the last
  // write is the mask of the transfer itself.

  assign table_write = request_valid;
  assign table_address = {1'b0, out_request[111:106]};
  assign table_mask = request_mask;

  // TRANSFER EVENT

  always_ff @(posedge clk) begin
    if (rst) begin
      transfers_seen <= 1'b0;
    end
    else begin
      transfers_seen <= transfers;
    end
  end

  assign sent = transfers != transfers_seen;

endmodule
