// Four-state check that no control output of vlsu is unknown once reset has acted.
`timescale 1ns/1ps

module vlsu_xprop_tb;

  localparam int CYCLES = 400;  // clk cycles after the core reset ends
  localparam int SETTLE = 4;  // edges for a reset to reach the outputs

  // CLOCKS AND RESETS
  // Both resets are asserted from time zero with both clocks running. Every
  // flop and memory row starts unknown.

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  always #0.588 clk = ~clk;

  initial begin
    #0.301;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #60.37 rst_n = 1;
  end

  initial begin
    #63.71 presetn = 1;
  end

  // IDLE INPUTS

  logic         disp_valid = 0;
  logic [1:0]   disp_kind = 0;
  logic [47:0]  disp_addr = 0;
  logic [31:0]  disp_pred = 0;
  logic [2:0]   disp_esize = 0;
  logic [1:0]   disp_nreg = 0;
  logic         disp_ff = 0;
  logic [27:0]  disp_pdst = 0;
  logic [7:0]   disp_rob_id = 0;
  logic         l1d_req0_ready = 1;
  logic         l1d_req1_ready = 1;
  logic         l1d_ret0_valid = 0;
  logic [7:0]   l1d_ret0_tag = 0;
  logic         l1d_ret0_fault = 0;
  logic [511:0] l1d_ret0_data = 0;
  logic         l1d_ret1_valid = 0;
  logic [7:0]   l1d_ret1_tag = 0;
  logic         l1d_ret1_fault = 0;
  logic [511:0] l1d_ret1_data = 0;
  logic         vrf_wr0_ready = 1;
  logic         vrf_wr1_ready = 1;
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [11:0]  paddr = 0;
  logic [31:0]  pwdata = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [8:0]   scan_in = 0;

  // OUTPUTS

  logic         disp_ready;
  logic         rob_valid;
  logic [7:0]   rob_id;
  logic [1:0]   rob_status;
  logic [31:0]  rob_ffr;
  logic         l1d_req0_valid;
  logic [41:0]  l1d_req0_line;
  logic [63:0]  l1d_req0_mask;
  logic         l1d_req0_store;
  logic [7:0]   l1d_req0_tag;
  logic         l1d_req1_valid;
  logic [41:0]  l1d_req1_line;
  logic [63:0]  l1d_req1_mask;
  logic         l1d_req1_store;
  logic [7:0]   l1d_req1_tag;
  logic         vrf_wr0_valid;
  logic [6:0]   vrf_wr0_pdst;
  logic [255:0] vrf_wr0_data;
  logic         vrf_wr1_valid;
  logic [6:0]   vrf_wr1_pdst;
  logic [255:0] vrf_wr1_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [8:0]   scan_out;

  vlsu dut (.*);

  // CHECKS
  // Control outputs are judged in every cycle, at the falling edge of their
  // own clock. Payloads are judged only while their valid is high. Signals
  // are judged one by one, because this Icarus version has given a wrong
  // $isunknown for a concatenation of DUT outputs.

  int core_edges = 0;
  int apb_edges = 0;
  int unknowns = 0;
  string unknown_names [$];  // each reported once

  task automatic judge(input string name, input bit known);
    if (!known) begin
      unknowns++;
      foreach (unknown_names[index]) begin
        if (unknown_names[index] == name) begin
          return;
        end
      end
      unknown_names.push_back(name);
      $display("unknown: %s, first at %t", name, $realtime);
    end
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  always @(posedge clk) core_edges++;
  always @(posedge pclk) apb_edges++;

  always @(negedge clk) begin
    if (core_edges >= SETTLE) begin
      judge("disp_ready", !$isunknown(disp_ready));
      judge("rob_valid", !$isunknown(rob_valid));
      judge("rob_status", !$isunknown(rob_status));
      judge("l1d_req0_valid", !$isunknown(l1d_req0_valid));
      judge("l1d_req0_store", !$isunknown(l1d_req0_store));
      judge("l1d_req1_valid", !$isunknown(l1d_req1_valid));
      judge("l1d_req1_store", !$isunknown(l1d_req1_store));
      judge("vrf_wr0_valid", !$isunknown(vrf_wr0_valid));
      judge("vrf_wr1_valid", !$isunknown(vrf_wr1_valid));
      if (rob_valid === 1'b1) begin
        judge("rob_id", !$isunknown(rob_id));
        judge("rob_ffr", !$isunknown(rob_ffr));
      end
      if (l1d_req0_valid === 1'b1) begin
        judge("l1d_req0_line", !$isunknown(l1d_req0_line));
        judge("l1d_req0_mask", !$isunknown(l1d_req0_mask));
        judge("l1d_req0_tag", !$isunknown(l1d_req0_tag));
      end
      if (l1d_req1_valid === 1'b1) begin
        judge("l1d_req1_line", !$isunknown(l1d_req1_line));
        judge("l1d_req1_mask", !$isunknown(l1d_req1_mask));
        judge("l1d_req1_tag", !$isunknown(l1d_req1_tag));
      end
      if (vrf_wr0_valid === 1'b1) begin
        judge("vrf_wr0_pdst", !$isunknown(vrf_wr0_pdst));
        judge("vrf_wr0_data", !$isunknown(vrf_wr0_data));
      end
      if (vrf_wr1_valid === 1'b1) begin
        judge("vrf_wr1_pdst", !$isunknown(vrf_wr1_pdst));
        judge("vrf_wr1_data", !$isunknown(vrf_wr1_data));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= SETTLE) begin
      judge("pready", !$isunknown(pready));
      judge("pslverr", !$isunknown(pslverr));
      if (psel && penable && !pwrite && pready === 1'b1) begin
        judge("prdata", !$isunknown(prdata));
      end
    end
  end

  // L1D
  // Every request is answered in the cycle after its transfer, without
  // fault and with zero data.

  logic [1:0] taken = 0;
  logic [7:0] taken_tag [2];
  int requests = 0;
  int writes = 0;
  int completions = 0;

  always @(negedge clk) begin
    l1d_ret0_valid <= taken[0];
    l1d_ret0_tag <= taken_tag[0];
    l1d_ret1_valid <= taken[1];
    l1d_ret1_tag <= taken_tag[1];
    taken <= {l1d_req1_valid === 1'b1, l1d_req0_valid === 1'b1};
    taken_tag[0] <= l1d_req0_tag;
    taken_tag[1] <= l1d_req1_tag;
    requests += (l1d_req0_valid === 1'b1) + (l1d_req1_valid === 1'b1);
    writes += (vrf_wr0_valid === 1'b1) + (vrf_wr1_valid === 1'b1);
    completions += (rob_valid === 1'b1);
  end

  // DISPATCH
  // The first op is offered from the moment rst_n rises, so the first clk
  // edge after the reset already sees it. A store and a four-register load
  // follow.

  int accepted = 0;

  task automatic offer(input logic [1:0] kind, input logic [47:0] address, input logic [1:0] registers, input logic [7:0] rob);
    disp_valid = 1;
    disp_kind = kind;
    disp_addr = address;
    disp_pred = 32'hffff_ffff;
    disp_esize = 3'd2;
    disp_nreg = registers;
    disp_pdst = {7'd13, 7'd12, 7'd11, 7'd10};
    disp_rob_id = rob;
    while (disp_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    disp_valid = 0;
    accepted++;
  endtask

  initial begin
    @(posedge rst_n);
    offer(2'd0, 48'h0000_1234_5678, 2'd0, 8'd1);
    offer(2'd1, 48'h0000_0000_1fe0, 2'd0, 8'd2);
    offer(2'd0, 48'h0000_0040_0010, 2'd3, 8'd3);
  end

  // APB
  // A read of VERSION starts as presetn rises, and a counter read crosses
  // into the clk domain later.

  int apb_done = 0;

  task automatic apb_read(input logic [11:0] address);
    psel = 1;
    penable = 0;
    pwrite = 0;
    paddr = address;
    @(negedge pclk);
    penable = 1;
    @(negedge pclk);
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    $display("apb: read %h gives %h, pslverr %b", address, prdata, pslverr);
    @(posedge pclk);
    #1 psel = 0;
    penable = 0;
    apb_done++;
  endtask

  initial begin
    @(posedge presetn);
    apb_read(12'h004);
    repeat (10) @(negedge pclk);
    apb_read(12'h010);
  end

  // VERDICT
  // The stimulus must have run, so that the check is not vacuous.

  initial begin
    @(posedge rst_n);
    repeat (CYCLES) @(posedge clk);
    $display("stimulus: %0d ops accepted, %0d completed, %0d line requests, %0d register writes, %0d APB reads", accepted, completions, requests, writes, apb_done);
    if (unknowns == 0 && accepted == 3 && completions == 3 && apb_done == 2) begin
      $display("XPROP PASS: no unknown control output in %0d clk and %0d pclk cycles after reset acted", core_edges - SETTLE, apb_edges - SETTLE);
    end
    else if (unknowns != 0) begin
      $display("XPROP FAIL: %0d unknown output samples on %0d outputs", unknowns, unknown_names.size());
    end
    else begin
      $display("XPROP FAIL: the stimulus did not complete");
    end
    $finish;
  end

endmodule
