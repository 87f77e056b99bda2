// Scan shift through every chain of a vlsu netlist, with a known pattern per chain.
`timescale 1ns/1ps

module vlsu_scan_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 96;  // random bits at the head of each pattern

  // PATTERN
  // Bit k of chain c is bit c of a 9-bit word from a 32-bit LFSR, so that the
  // chains carry different sequences and a swap between them shows. Zeros
  // follow the first PATTERN bits, because a constant input leaves the
  // chain's flops still and the simulation runs several times faster.

  logic [8:0] word [$];
  logic [31:0] lfsr = 32'hace1_2345;

  function automatic logic [8:0] next_word();
    for (int step = 0; step < 9; step++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    return lfsr[8:0];
  endfunction

  // CHAIN LENGTHS
  // Chains 0 to 7 shift on clk and chain 8 on pclk. Each stage inverts,
  // because the scan flops have only QN.

  int length [CHAINS];
  int core_cycles = 0;  // shift edges of clk
  int apb_cycles = 0;  // shift edges of pclk

  initial begin
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (chain < 8 && value + PATTERN > core_cycles) begin
        core_cycles = value + PATTERN;
      end
    end
    apb_cycles = length[8] + PATTERN;
    for (int k = 0; k < core_cycles || k < apb_cycles; k++) begin
      word.push_back(k < PATTERN ? next_word() : 9'd0);
    end
  end

  // CLOCKS
  // clk shifts at 100 MHz. pclk runs at 37 MHz instead, so that a flop on
  // the other clock breaks its chain's pattern. At each falling edge the
  // outputs are strobed, and then the inputs change.

  logic clk = 0;
  logic pclk = 0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #13.5 pclk = ~pclk;
  end

  // DUT
  // Shift mode, resets inactive, functional inputs at zero

  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  vlsu dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(1'b0),
    .disp_kind(2'd0),
    .disp_addr(48'd0),
    .disp_pred(32'd0),
    .disp_esize(3'd0),
    .disp_nreg(2'd0),
    .disp_ff(1'b0),
    .disp_pdst(28'd0),
    .disp_rob_id(8'd0),
    .l1d_req0_ready(1'b0),
    .l1d_req1_ready(1'b0),
    .l1d_ret0_valid(1'b0),
    .l1d_ret0_tag(8'd0),
    .l1d_ret0_fault(1'b0),
    .l1d_ret0_data(512'd0),
    .l1d_ret1_valid(1'b0),
    .l1d_ret1_tag(8'd0),
    .l1d_ret1_fault(1'b0),
    .l1d_ret1_data(512'd0),
    .vrf_wr0_ready(1'b0),
    .vrf_wr1_ready(1'b0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0)
  );

  // SHIFT AND CHECK
  // Bit k enters at shift edge k of its clock and leaves after length
  // edges, inverted when the length is odd.

  logic [8:0] bits;
  int shifted [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  task automatic shift(input int first, input int last);
    int k;
    logic [8:0] bits;
    logic expected;

    k = shifted[first];
    for (int chain = first; chain <= last; chain++) begin
      if (k >= length[chain]) begin
        bits = word[k - length[chain]];
        expected = bits[chain] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) begin
            $display("chain %0d: bit %0d reads %b, expected %b", chain, k - length[chain], scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (shifted[0] < core_cycles) begin
      shift(0, 7);
      bits = word[shifted[0]];
      scan_in[7:0] = bits[7:0];
      for (int chain = 0; chain < 8; chain++) begin
        shifted[chain]++;
      end
    end
  end

  always @(negedge pclk) begin
    if (shifted[8] < apb_cycles) begin
      shift(8, 8);
      bits = word[shifted[8]];
      scan_in[8] = bits[8];
      shifted[8]++;
    end
  end

  // VERDICT

  initial begin
    int failures;

    #1;
    wait (shifted[0] == core_cycles && shifted[8] == apb_cycles);
    #10;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %0s: %0d flops, %0d bits checked, %0d wrong", chain, chain == 8 ? "pclk" : "clk", length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < PATTERN) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift their patterns", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
