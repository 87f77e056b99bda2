// VRF write port: result buffer FIFO, output register with skid, transfer count.
module vlsu_write_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic [6:0]   result_destination,
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [5:0]   buffer_row,
  input  logic [255:0] buffer_read_data,
  output logic         buffered,         // the result buffer holds a register
  output logic         write_valid,
  input  logic         write_ready,
  output logic [6:0]   write_destination,
  output logic [255:0] write_data,
  output logic [7:0]   transfers
);

  logic [6:0]   write_pointer;   // with wrap bit
  logic [6:0]   read_pointer;
  logic         empty;
  logic         direct;
  logic         store;
  logic         fetch;
  logic         fetched;         // read data is out of the buffer
  logic [6:0]   fetched_destination;
  logic [6:0]   buffer_destination [64];
  logic [1:0]   count;
  logic         push;
  logic [262:0] push_data;
  logic         out_valid;
  logic [262:0] out_data;

  assign empty = write_pointer == read_pointer;

  // ROUTE
  // A register goes straight to the skid only when nothing older waits.
  // Otherwise it is written to the buffer, which never fills, because the
  // 32 slots hold at most 64 registers for one port. Reads use free cycles.

  assign direct = result_valid && empty && !fetched && count <= 2'd1;
  assign store = result_valid && !direct;
  assign fetch = !empty && !store && {1'b0, count} + {2'b00, fetched} <= 3'd1;

  assign buffer_enable = store || fetch;
  assign buffer_write = store;
  assign buffer_row = store ? write_pointer[5:0] : read_pointer[5:0];
  assign buffered = !empty || fetched;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      fetched <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {6'd0, store};
      read_pointer <= read_pointer + {6'd0, fetch};
      fetched <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      buffer_destination[write_pointer[5:0]] <= result_destination;
    end
  end

  always_ff @(posedge clk) begin
    fetched_destination <= buffer_destination[read_pointer[5:0]];
  end

  // OUTPUT REGISTER

  assign push = direct || fetched;
  assign push_data = fetched ? {fetched_destination, buffer_read_data} : {result_destination, result_data};

  vlsu_port_reg #(
    .WIDTH      (263),
    .COUNT_WIDTH(8)
  ) u_port (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .count    (count),
    .ready    (write_ready),
    .out_valid(out_valid),
    .out_data (out_data),
    .transfers(transfers)
  );

  assign write_valid = out_valid && !rst;
  assign write_destination = out_data[262:256];
  assign write_data = out_data[255:0];

  // CHECKS

`ifndef SYNTHESIS
  // The reset synchroniser powers up at random and can read released on the
  // first edges, before any reset has reached the state, so the checks wait
  // until the reset has been applied once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  buffer_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !store || !(write_pointer[6] != read_pointer[6] && write_pointer[5:0] == read_pointer[5:0]));
`endif

endmodule
