// Output register of a valid/ready port with a two-entry skid behind it.
module vlsu_port_reg #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic [1:0]             count,        // skid entries in use
  input  logic                   ready,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  output logic [COUNT_WIDTH-1:0] transfers     // transfers so far, modulo
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;   // in the output register's clock
  logic [1:0]       entry_clk;
  logic             out_clk;
  logic             waiting;

  assign count = write_pointer - read_pointer;
  assign waiting = count != 2'd0;

  // SKID ENTRIES

  for (genvar index = 0; index < 2; index++) begin : g_entry
    vlsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer[0] == index[0]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
    end
    else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // OUTPUT REGISTER
  // The ready input only opens this register's clock gate, so nothing else
  // depends on it. The skid entries are freed through read_pointer.

  vlsu_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (ready || !out_valid || rst),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      read_pointer <= 2'd0;
      transfers <= '0;
    end
    else begin
      out_valid <= waiting || push;
      read_pointer <= read_pointer + {1'b0, waiting || push};
      transfers <= transfers + COUNT_WIDTH'(out_valid);
    end
  end

  always_ff @(posedge out_clk) begin
    if (waiting) begin
      out_data <= read_pointer[0] ? g_entry[1].value : g_entry[0].value;
    end
    else begin
      out_data <= push_data;
    end
  end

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

  skid_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push && count == 2'd2));
  skid_count : assert property (@(posedge clk) disable iff (rst || !reset_seen) count <= 2'd2);
`endif

endmodule
