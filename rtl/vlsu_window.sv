// Window register: returned lines merged by byte lane, and masked bank write data.
module vlsu_window (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [511:0]  return_data [2],
  input  logic [63:0]   return_mask [2],  // micro-op table, as sent
  input  logic [1:0]    bypass,
  input  logic [511:0]  bank_data [2],
  input  logic [1:0]    read_data_valid,
  input  logic [1:0]    fresh,
  output logic [511:0]  bank_write_data [2],
  output logic [1023:0] window
);

  // Half p holds window bytes 64p to 64p+63, the lines of address bit 6 = p.

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [511:0] masked;
    logic [511:0] merged;
    logic         half_clk;
    logic [511:0] contents;

    for (genvar lane = 0; lane < 64; lane++) begin : g_lane
      assign masked[lane * 8 +: 8] = return_data[half][lane * 8 +: 8] & {8{return_mask[half][lane]}};
    end

    assign bank_write_data[half] = masked;

    always_comb begin
      merged = fresh[half] ? 512'd0 : contents;
      if (bypass[half]) begin
        merged = merged | masked;
      end
      if (read_data_valid[half]) begin
        merged = merged | bank_data[half];
      end
    end

    vlsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (bypass[half] || read_data_valid[half]),
      .scan_en  (scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      contents <= merged;
    end
  end

  assign window = {g_half[1].contents, g_half[0].contents};

endmodule
