diff -ruN a/tb/vlsu_tb.sv b/tb/vlsu_tb.sv
--- a/tb/vlsu_tb.sv	2026-12-21 05:23:55.261958384 +0000
+++ b/tb/vlsu_tb.sv	2026-12-21 06:19:26.285831365 +0000
@@ -17,6 +17,10 @@
   localparam int GEN_RANDOM = 6;
   localparam int GEN_LATE = 7;
   localparam int GEN_EMPTY = 8;
+  localparam int GEN_QUAD = 9;
+  localparam int GEN_QUAD_LOAD1 = 10;
+  localparam int GEN_QUAD_LOAD4 = 11;
+  localparam int GEN_REPLICATE = 12;
 
   // APB addresses
   localparam logic [11:0] CHICKEN = 12'h000;
@@ -216,7 +220,7 @@
 
   // Legality differs with NO_FF on and off
   function automatic bit no_ff_sensitive(op_t op);
-    return op.ff && op.kind < 2 && op.esize < 4 && (op.kind == KIND_STORE || op.nreg != 0);
+    return no_ff_decides(op);
   endfunction
 
   // OP RECORDS
@@ -290,6 +294,7 @@
   int progress_cyc = 0;
   int last_request_cyc = 0;
   int vrf_low_cyc = -1;
+  int vrf_writes = 0;
   int serial_overlaps = 0;
 
   function automatic int ring(int id);
@@ -375,6 +380,7 @@
 
     function op_t make(int mode, bit avoid_sensitive);
       op_t value;
+      int pick;
       value = '0;
       value.kind = 2'(KIND_LOAD);
       value.esize = 3'(range(0, 3));
@@ -398,6 +404,8 @@
         end
         GEN_MIX: begin
           value.nreg = 2'(range(0, 3));
+          if (chance(15))
+            value.esize = 3'd4;
           value.pred = pred(value.esize);
           value.addr = addr(value.esize, 0);
           value.ff = value.nreg == 0 && chance(15);
@@ -405,6 +413,8 @@
         GEN_STORE: begin
           value.kind = chance(55) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
           value.nreg = 2'(range(0, 3));
+          if (chance(15))
+            value.esize = 3'd4;
           value.pred = pred(value.esize);
           value.addr = addr(value.esize, chance(50));
         end
@@ -412,6 +422,8 @@
           value.nreg = chance(75) ? 2'd0 : 2'(range(0, 3));
           value.ff = chance(80);
           value.kind = chance(90) ? 2'(KIND_LOAD) : 2'(KIND_STORE);
+          if (chance(20))
+            value.esize = 3'd4;
           value.pred = pred(value.esize);
           value.addr = addr(value.esize, 0);
         end
@@ -429,6 +441,8 @@
         GEN_EMPTY: begin
           value.nreg = 2'(range(0, 3));
           value.kind = chance(25) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
+          if (chance(15))
+            value.esize = 3'd4;
           value.addr = addr(value.esize, 0);
           value.pred = pred(value.esize);
           value.ff = value.kind == KIND_LOAD && value.nreg == 0 && chance(30);
@@ -448,18 +462,59 @@
                                       : value.pred & ~(32'(64'(1) << (64 - int'(value.addr[5:0]))) - 32'd1);
           end
         end
-        default: begin
-          value.kind = chance(4) ? 2'(range(2, 3)) : chance(25) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
-          value.esize = chance(4) ? 3'(range(4, 7)) : 3'(range(0, 3));
+        GEN_QUAD: begin
+          // Quadword structures, stores and replicates, with a few ops of other sizes
+          pick = range(0, 99);
+          value.esize = 3'd4;
           value.nreg = 2'(range(0, 3));
+          if (pick < 45) begin
+            value.nreg = chance(40) ? 2'd0 : 2'(range(1, 3));
+            value.ff = value.nreg == 0 ? chance(50) : chance(4);
+          end else if (pick < 65)
+            value.kind = 2'(KIND_STORE);
+          else if (pick < 90) begin
+            value.kind = 2'(KIND_REPLICATE);
+            value.esize = 3'(range(0, 4));
+            value.nreg = chance(92) ? 2'd0 : 2'(range(1, 3));
+            value.ff = chance(6);
+          end else
+            value.esize = 3'(range(0, 3));
+          value.pred = pred(value.esize);
+          value.addr = addr(value.esize, chance(20));
+        end
+        GEN_QUAD_LOAD1: begin
+          value.esize = 3'd4;
+          value.pred = chance(85) ? '1 : pred(value.esize);
+          value.pred[0] = 1'b1;
+          value.addr = 48'h0000_7F12_0000 + 48'(range(0, 2047) * 32 + range(0, 31));
+        end
+        GEN_QUAD_LOAD4: begin
+          value.esize = 3'd4;
+          value.nreg = 3;
+          value.pred = chance(85) ? '1 : pred(value.esize);
+          value.pred[0] = 1'b1;
+          value.addr = 48'h0000_7F12_0000 + 48'(range(0, 2047) * 32 + range(0, 31));
+        end
+        GEN_REPLICATE: begin
+          value.kind = 2'(KIND_REPLICATE);
+          value.esize = 3'(range(0, 4));
+          value.pred = chance(85) ? '1 : pred(value.esize);
+          value.pred[0] = 1'b1;
+          value.addr = 48'h0000_7F12_0000 + 48'(range(0, 2047) * 32 + range(0, 31));
+        end
+        default: begin
+          // Reserved kind and sizes above 16 bytes are rare; replicates and quadwords are not
+          value.kind = chance(12) ? (chance(75) ? 2'(KIND_REPLICATE) : 2'(KIND_RESERVED)) : chance(25) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
+          value.esize = chance(15) ? (chance(80) ? 3'd4 : 3'(range(5, 7))) : 3'(range(0, 3));
+          value.nreg = value.kind == KIND_REPLICATE && chance(80) ? 2'd0 : 2'(range(0, 3));
           value.ff = chance(15);
-          value.pred = pred(value.esize > 3 ? 0 : int'(value.esize));
-          value.addr = addr(value.esize > 3 ? 0 : int'(value.esize), chance(20));
+          value.pred = pred(value.esize > 4 ? 0 : int'(value.esize));
+          value.addr = addr(value.esize > 4 ? 0 : int'(value.esize), chance(20));
         end
       endcase
       value.pdst = {word()[27:0]};
       value.rob_id = 0;
-      if (avoid_sensitive && value.ff && value.kind < 2 && value.esize < 4 && (value.kind == KIND_STORE || value.nreg != 0))
+      if (avoid_sensitive && no_ff_decides(value))
         value.ff = 0;
       return value;
     endfunction
@@ -504,7 +559,7 @@
     int r;
     int start;
     int index;
-    if (op.kind != KIND_LOAD)
+    if (!is_load(op))
       return 1;
     if (pdst_free < registers(op))
       return 0;
@@ -524,7 +579,7 @@
   endfunction
 
   function automatic void release_pdst(op_t op);
-    if (op.kind != KIND_LOAD)
+    if (!is_load(op))
       return;
     for (int r = 0; r < registers(op); r++) begin
       if (pdst_busy[op.pdst[7 * r +: 7]]) begin
@@ -818,8 +873,11 @@
     if (!pdst_busy[vrf_pdst[port]])
       fail($sformatf("VRF port %0d wrote pdst %0d, which no load in flight holds (freed when its load completed)", port, vrf_pdst[port]));
     forever begin
-      if (vrf_q[port].size() == 0)
+      // fail() returns, and the loop would spin on the empty queue
+      if (vrf_q[port].size() == 0) begin
         fail($sformatf("unexpected VRF write on port %0d: pdst %0d", port, vrf_pdst[port]));
+        return;
+      end
       id = vrf_q[port][0];
       i = ring(id);
       if (!o_settled[i]) begin
@@ -1009,6 +1067,7 @@
     end
     if (vrf_valid[port] && vrf_ready[port]) begin
       on_write(port);
+      vrf_writes++;
       progress_cyc = cyc;
     end
     vrf_wait[port] = vrf_valid[port] && !vrf_ready[port];
@@ -1568,7 +1627,8 @@
         directed_q.push_back(make_op(KIND_LOAD, 48'hFFFF_FFFF_FFC0 + 48'(offset), random_pred(offset % 4), offset % 4, nreg, 0));
     drain();
 
-    // Illegal encodings, mixed with legal ops
+    // Encodings that revision a0 refuses, mixed with legal ops; the model
+    // tells which of them revision b0 takes
     for (int n = 0; n < 200; n++) begin
       int pick;
       pick = random_range(0, 7);
@@ -1581,7 +1641,7 @@
         5: d = make_op(KIND_LOAD, random_addr(0, 0), random_pred(0), random_range(0, 3), 0, 1);
         default: d = make_op(random_range(0, 1), random_addr(0, 0), random_pred(0), random_range(0, 3), random_range(0, 3), 0);
       endcase
-      d.op.pred = random_pred(d.op.esize > 3 ? 0 : int'(d.op.esize));
+      d.op.pred = random_pred(d.op.esize > 4 ? 0 : int'(d.op.esize));
       directed_q.push_back(d);
       if (directed_q.size() > 64)
         while (directed_q.size() >= 32)
@@ -1858,7 +1918,7 @@
     if (!apb_error || apb_waits != 0)
       fail($sformatf("counter read during core reset: pslverr %0d after %0d wait states", apb_error, apb_waits));
     apb_expect(0, CHICKEN, 0, 0, 32'h2, 0);
-    apb_expect(0, VERSION, 0, 0, 32'hA0, 0);
+    apb_expect(0, VERSION, 0, 0, version_word(), 0);
     apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
     apb_expect(1, CHICKEN, 32'h2, 0, 0, 0);
     garbage_returns = 0;
@@ -1978,7 +2038,7 @@
 
     // Registers, read-only writes and unmapped addresses
     apb_expect(0, CHICKEN, 0, 0, 32'h0, 0);
-    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);
+    apb_expect(0, VERSION, 0, 0, version_word(), 0);
     apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
     write_chicken(32'hFFFF_FFFF);
     write_chicken(32'hFFFF_FFFE);
@@ -1986,7 +2046,7 @@
     write_chicken(32'h0);
     apb_expect(1, VERSION, 32'hFFFF_FFFF, 1, 0, 0);
     apb_expect(1, CONFIG, 32'hFFFF_FFFF, 1, 0, 0);
-    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);
+    apb_expect(0, VERSION, 0, 0, version_word(), 0);
     apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
     foreach (unmapped[n]) begin
       apb_expect(0, unmapped[n], 0, 1, 32'h0, 8);
@@ -2277,6 +2337,52 @@
       fail($sformatf("bench: only %0d of 2 slot reuse cases reached their slot and timing", reached));
   endtask
 
+  // Plain loads that fault on one line only, in every slot: line 1 of a
+  // two-line image or line 2 of a three-line image, with line 0 on either
+  // port, so that each slot sees a fault on both ports with tag bit j 0
+  // and 1. Any fault decides a plain load, and no other load is in flight,
+  // so no VRF write may happen.
+  task automatic test_fault_lines();
+    directed_t d;
+    int first;
+    int writes;
+    int reached;
+    bit three_lines;
+    logic [2:0] faulted;
+    logic [47:0] base;
+    fixed_latency = 4;
+    out_of_order = 0;
+    fault_pct = 0;
+    reached = 0;
+    for (int shape = 0; shape < 4; shape++) begin
+      three_lines = shape >= 2;
+      faulted = three_lines ? 3'b100 : 3'b010;
+      fill_to_slot(0);
+      first = next_id;
+      writes = vrf_writes;
+      for (int s = 0; s < 32; s++) begin
+        base = 48'h0000_5500_0000 + 48'((shape * 32 + s) * 1024) + 48'((shape % 2) * 64);
+        d = make_op(KIND_LOAD, base + 48'h030, 32'hFFFF_FFFF, 0, three_lines ? 3 : 0, 0);
+        d.fault = three_lines ? {2'd3, 2'd2, 2'd2} : {2'd2, 2'd3, 2'd2};
+        directed_q.push_back(d);
+      end
+      drain();
+
+      if (vrf_writes != writes)
+        fail($sformatf("%0d VRF writes from plain loads that each saw a fault, which write no register", vrf_writes - writes));
+      for (int y = first; y < first + 32; y++) begin
+        if (o_status[ring(y)] != STATUS_FAULT)
+          fail($sformatf("bench: fault line case op %0d did not fault", y));
+        if (o_slot[ring(y)] == y - first && o_faulted[ring(y)] == faulted && o_nreq[ring(y)] == (three_lines ? 3 : 2)
+            && o_req[ring(y)][0].port == 1'(shape % 2))
+          reached++;
+      end
+    end
+    $display("fault lines: %0d of 128 plain loads faulted on the intended line in the intended slot", reached);
+    if (reached < 128)
+      fail($sformatf("bench: only %0d of 128 fault line cases reached their slot and line", reached));
+  endtask
+
   task automatic test_slots();
     result_buffer_cases();
     drop_cases();
@@ -2725,6 +2831,430 @@
     fault_pct = 0;
   endtask
 
+  // QUADWORD TESTS
+
+  // Keeps the directed queue short while a long list is fed
+  task automatic hold_queue();
+    if (directed_q.size() > 64)
+      while (directed_q.size() >= 32)
+        @(posedge clk);
+  endtask
+
+  // Element starts from the given pattern, random bits elsewhere
+  function automatic logic [31:0] fill_pred(logic [31:0] starts, int esize);
+    logic [31:0] value;
+    value = random_word();
+    for (int i = 0; i < 32; i += 1 << esize)
+      value[i] = starts[i];
+    return value;
+  endfunction
+
+  // Replicate patterns: 0 all, 1 none, 2 one element, 3 every other
+  // element, 4 all but the first. Bits 16 to 31 stay random, since the
+  // block must not use them.
+  function automatic logic [31:0] replicate_pred(int pattern, int esize, int element);
+    logic [31:0] value;
+    int count;
+    count = 16 >> esize;
+    value = random_word();
+    for (int i = 0; i < count; i++)
+      case (pattern)
+        0: value[i << esize] = 1'b1;
+        2: value[i << esize] = i == element;
+        3: value[i << esize] = i % 2 == element % 2;
+        4: value[i << esize] = i != 0;
+        default: value[i << esize] = 1'b0;
+      endcase
+    return value;
+  endfunction
+
+  function automatic bit quad_load(int id);
+    return o_op[ring(id)].kind == KIND_LOAD && o_op[ring(id)].esize == 4;
+  endfunction
+
+  // Response cycle of image line k of an op, or -1
+  function automatic int line_response(int id, int k);
+    for (int x = 0; x < o_nreq[ring(id)]; x++)
+      if (int'(o_req[ring(id)][x].index) == k)
+        return o_resp_cyc[ring(id)][x];
+    return -1;
+  endfunction
+
+  // Legal quadword loads and replicates that wrote their registers since op first
+  task automatic count_quad_results(int first, output int loads, output int replicates);
+    loads = 0;
+    replicates = 0;
+    for (int y = first; y < next_id; y++)
+      if (o_status[ring(y)] == STATUS_OK && o_written[ring(y)] != 0) begin
+        if (quad_load(y))
+          loads++;
+        if (is_replicate(o_op[ring(y)]))
+          replicates++;
+      end
+  endtask
+
+  task automatic test_quad_align();
+    directed_t d;
+    int pick;
+    int first;
+    int loads;
+    int replicates;
+    logic [41:0] bases [4];
+    logic [31:0] starts [4] = '{32'h0001_0001, 32'h0000_0001, 32'h0001_0000, 32'h0000_0000};
+    fixed_latency = 5;
+    out_of_order = 0;
+    fault_pct = 0;
+    bases[0] = 42'h00_0123_4560;
+    bases[1] = 42'h00_0ABC_DEF1;
+    bases[2] = 42'h3FF_FFFF_FFFF;
+    bases[3] = 42'h15_5555_5554;
+
+    // Every start offset in the window and every structure count: both
+    // elements active, one of four element patterns, and a store
+    for (int offset = 0; offset < 128; offset++)
+      for (int nreg = 0; nreg < 4; nreg++) begin
+        directed_q.push_back(make_op(KIND_LOAD, {bases[random_range(0, 3)], 6'h0} + 48'(offset), fill_pred('1, 4), 4, nreg, 0));
+        directed_q.push_back(make_op(KIND_LOAD, {bases[random_range(0, 3)], 6'h0} + 48'(offset), fill_pred(starts[(offset + nreg) % 4], 4), 4, nreg, 0));
+        directed_q.push_back(make_op(KIND_STORE, {bases[random_range(0, 3)], 6'h0} + 48'(offset), random_pred(4), 4, nreg, 0));
+        hold_queue();
+      end
+    drain();
+
+    // Images that wrap at the top of the address space
+    for (int offset = 0; offset < 64; offset += 3)
+      for (int nreg = 0; nreg < 4; nreg++)
+        directed_q.push_back(make_op(KIND_LOAD, 48'hFFFF_FFFF_FFC0 + 48'(offset), random_pred(4), 4, nreg, 0));
+    drain();
+
+    // Each row of the legality table, mixed with legal ops; the model's
+    // verdict is held to the table too
+    for (int n = 0; n < 240; n++) begin
+      pick = random_range(0, 7);
+      case (pick)
+        0: d = make_op(KIND_RESERVED, random_addr(0, 0), random_word(), random_range(0, 7), random_range(0, 3), chance(50));
+        1: d = make_op(random_range(0, 2), random_addr(0, 0), random_word(), random_range(5, 7), random_range(0, 3), chance(30));
+        2: d = make_op(KIND_REPLICATE, random_addr(0, 0), random_word(), random_range(0, 4), random_range(1, 3), chance(50));
+        3: d = make_op(KIND_REPLICATE, random_addr(0, 0), random_word(), random_range(0, 4), 0, 1);
+        4: d = make_op(KIND_LOAD, random_addr(4, 0), random_pred(4), 4, random_range(1, 3), 1);
+        5: d = make_op(KIND_STORE, random_addr(4, 0), random_pred(4), 4, random_range(0, 3), 1);
+        6: d = make_op(KIND_LOAD, random_addr(4, 0), random_pred(4), 4, 0, 1);
+        default: d = make_op(KIND_REPLICATE, random_addr(0, 0), random_word(), random_range(0, 4), 0, 0);
+      endcase
+      if (illegal(d.op, 0) != (pick < 6))
+        fail($sformatf("bench: the model's legality of kind %0d esize %0d N %0d ff %0d disagrees with the table", d.op.kind, d.op.esize, registers(d.op), d.op.ff));
+      directed_q.push_back(d);
+      hold_queue();
+    end
+    drain();
+
+    // Random quadword traffic on slow ports, with faults and out-of-order responses
+    first = next_id;
+    fixed_latency = 0;
+    latency_min = 1;
+    latency_max = 20;
+    out_of_order = 1;
+    fault_pct = 6;
+    req_ready_pct[0] = random_range(50, 90);
+    req_ready_pct[1] = random_range(50, 90);
+    vrf_ready_pct[0] = random_range(40, 90);
+    vrf_ready_pct[1] = random_range(40, 90);
+    run_ops(GEN_QUAD, 700, 5);
+    drain();
+    req_ready_pct = '{100, 100};
+    vrf_ready_pct = '{100, 100};
+    fault_pct = 0;
+    count_quad_results(first, loads, replicates);
+    $display("quad align: %0d quadword loads and %0d replicates written in the random part", loads, replicates);
+    if (loads < 150 || replicates < 80)
+      fail("bench: too few random quadword loads or replicates wrote their registers");
+  endtask
+
+  task automatic test_quad_replicate();
+    directed_t d;
+    int first;
+    int loads;
+    int replicates;
+    int flagged;
+    logic [41:0] line;
+    fixed_latency = 5;
+    out_of_order = 0;
+    fault_pct = 0;
+
+    // Every line offset, element size and pattern, on both ports, and at
+    // the top of the address space, where a two-line image wraps to line 0
+    for (int offset = 0; offset < 64; offset++)
+      for (int esize = 0; esize < 5; esize++)
+        for (int pattern = 0; pattern < 5; pattern++) begin
+          line = (offset + esize + pattern) % 16 == 0 ? 42'h3FF_FFFF_FFFF : 42'h00_0777_0000 + 42'(random_range(0, 255));
+          d = make_op(KIND_REPLICATE, {line, 6'(offset)}, replicate_pred(pattern, esize, (offset + esize) % (16 >> esize)), esize, 0, 0);
+          directed_q.push_back(d);
+          hold_queue();
+        end
+    drain();
+
+    // A fault on the lower, the upper or both lines. Below offset 49 the
+    // image has one line, and so has an image whose one active element
+    // lies on the lower line: a fault set on the other line changes nothing.
+    fixed_latency = 6;
+    out_of_order = 1;
+    for (int offset = 40; offset < 64; offset += 2)
+      for (int which = 0; which < 3; which++) begin
+        d = make_op(KIND_REPLICATE, {42'h00_0778_0000 + 42'(offset * 4 + which), 6'(offset)},
+                    replicate_pred(which == 1 && offset % 4 == 0 ? 2 : 0, offset % 5, 0), offset % 5, 0, 0);
+        d.fault = which == 0 ? {2'd2, 2'd2, 2'd3} : which == 1 ? {2'd2, 2'd3, 2'd2} : {2'd2, 2'd3, 2'd3};
+        d.latency = {16'd0, 16'(2 + 3 * which), 16'(9 - 3 * which)};
+        directed_q.push_back(d);
+      end
+    drain();
+
+    // Illegal replicates: more than one register, the first-fault flag,
+    // element sizes above 16 bytes
+    for (int n = 0; n < 30; n++) begin
+      directed_q.push_back(make_op(KIND_REPLICATE, random_addr(0, 0), 32'hFFFF_FFFF, random_range(0, 4), random_range(1, 3), 0));
+      directed_q.push_back(make_op(KIND_REPLICATE, random_addr(0, 0), 32'hFFFF_FFFF, random_range(0, 4), 0, 1));
+      directed_q.push_back(make_op(KIND_REPLICATE, random_addr(0, 0), 32'hFFFF_FFFF, random_range(5, 7), 0, 0));
+      directed_q.push_back(make_op(KIND_REPLICATE, random_addr(0, 0), random_word(), random_range(0, 4), 0, 0));
+    end
+    drain();
+
+    // Under NO_FF a flagged replicate is a plain one, faults included
+    write_chicken(32'h1);
+    wait_chicken();
+    first = next_id;
+    fault_pct = 10;
+    for (int n = 0; n < 60; n++) begin
+      d = make_op(KIND_REPLICATE, random_addr(0, 0), random_word(), random_range(0, 4), 0, 1);
+      directed_q.push_back(d);
+    end
+    drain();
+    flagged = 0;
+    for (int y = first; y < next_id; y++)
+      if (o_status[ring(y)] == STATUS_OK && o_written[ring(y)] == 4'b0001)
+        flagged++;
+    $display("replicate: %0d flagged replicates wrote their register under NO_FF", flagged);
+    if (flagged < 30)
+      fail("bench: too few flagged replicates completed under NO_FF");
+    write_chicken(32'h0);
+    wait_chicken();
+
+    // Replicates against slow VRF ports and out-of-order responses, then
+    // mixed with other quadword ops
+    first = next_id;
+    fixed_latency = 0;
+    latency_min = 1;
+    latency_max = 16;
+    out_of_order = 1;
+    fault_pct = 4;
+    req_ready_pct[0] = random_range(60, 95);
+    req_ready_pct[1] = random_range(60, 95);
+    vrf_ready_pct[0] = random_range(30, 70);
+    vrf_ready_pct[1] = random_range(30, 70);
+    run_ops(GEN_REPLICATE, 400, 5);
+    drain();
+    run_ops(GEN_QUAD, 400, 0);
+    drain();
+    req_ready_pct = '{100, 100};
+    vrf_ready_pct = '{100, 100};
+    fault_pct = 0;
+    count_quad_results(first, loads, replicates);
+    $display("replicate: %0d replicates and %0d quadword loads written in the random part", replicates, loads);
+    if (replicates < 300)
+      fail("bench: too few random replicates wrote their register");
+  endtask
+
+  // Outcome of a first-fault quadword load with N = 1, worked from the rules
+  // of First-fault loads. Element 0 is image bytes 0 to 15 and element 1
+  // bytes 16 to 31, at least one of them active. The lower line holds the
+  // image below split = 64 - offset, and the upper line the rest when
+  // split < 32. A line is requested when it holds an active byte.
+  function automatic void quad_ff_expect(int offset, bit first_on, bit second_on, bit lower_fault, bit upper_fault, bit no_ff,
+                                         output int status, output int clear);
+    int split;
+    bit lower_hit;
+    bit upper_hit;
+    split = 64 - offset;
+    lower_hit = lower_fault && (first_on || (second_on && split > 16));
+    upper_hit = upper_fault && split < 32 && ((first_on && split < 16) || second_on);
+    status = STATUS_OK;
+    clear = NO_CLEAR;
+    if (no_ff) begin
+      if (lower_hit || upper_hit)
+        status = STATUS_FAULT;
+    end else if (lower_hit)
+      status = STATUS_FAULT;
+    else if (upper_hit) begin
+      if (first_on && split >= 16)
+        clear = 16;
+      else
+        status = STATUS_FAULT;
+    end
+  endfunction
+
+  task automatic quad_first_fault_cases(bit no_ff);
+    directed_t d;
+    int id;
+    int n;
+    int port;
+    int first;
+    int status;
+    int clear;
+    int offset;
+    int beyond;
+    int partial;
+    int upper_first;
+    fixed_latency = 6;
+    out_of_order = 1;
+    fault_pct = 0;
+
+    // Every line offset, both elements or one of them active, a fault on
+    // the lower line, the upper line, or both in either order
+    first = next_id;
+    n = 0;
+    for (int offset = 0; offset < 64; offset++)
+      for (int active = 0; active < 3; active++)
+        for (int faults = 1; faults < 4; faults++)
+          for (int order = 0; order < (faults == 3 ? 2 : 1); order++) begin
+            d = make_op(KIND_LOAD, 48'h0000_3400_0000 + 48'(n * 256 + (n % 2) * 64 + offset),
+                        fill_pred(active == 0 ? 32'h0001_0001 : active == 1 ? 32'h0001_0000 : 32'h0000_0001, 4), 4, 0, 1);
+            d.fault = {2'd2, faults[1] ? 2'd3 : 2'd2, faults[0] ? 2'd3 : 2'd2};
+            d.latency = order == 0 ? {16'd0, 16'd2, 16'd10} : {16'd0, 16'd10, 16'd2};
+            directed_q.push_back(d);
+            n++;
+            hold_queue();
+          end
+    drain();
+
+    // The model against the rules worked by hand, and the cases reached
+    beyond = 0;
+    partial = 0;
+    upper_first = 0;
+    for (int y = first; y < next_id; y++) begin
+      offset = int'(o_op[ring(y)].addr[5:0]);
+      quad_ff_expect(offset, o_op[ring(y)].pred[0], o_op[ring(y)].pred[16], o_force_fault[ring(y)][0] == 2'd3, o_force_fault[ring(y)][1] == 2'd3,
+                     no_ff, status, clear);
+      if (o_status[ring(y)] != status || o_clear[ring(y)] != clear)
+        fail($sformatf("bench: first-fault quadword load at offset %0d pred %h faults %b: model gives status %0d clear %0d, the rules %0d and %0d",
+                       offset, o_op[ring(y)].pred, o_faulted[ring(y)], o_status[ring(y)], o_clear[ring(y)], status, clear));
+      if (o_status[ring(y)] == STATUS_OK && o_clear[ring(y)] == 16)
+        beyond++;
+      if (o_status[ring(y)] == STATUS_FAULT && o_faulted[ring(y)] == 3'b010 && o_op[ring(y)].pred[0] && offset > 48)
+        partial++;
+      if (o_status[ring(y)] == STATUS_FAULT && o_faulted[ring(y)] == 3'b011 && line_response(y, 1) < line_response(y, 0))
+        upper_first++;
+    end
+    $display("quad first fault (NO_FF %0d): %0d clears beyond element 0, %0d faults on the upper part of element 0, %0d with the upper fault first",
+             no_ff, beyond, partial, upper_first);
+    if (!no_ff && (beyond != 16 || partial != 30 || upper_first < 20))
+      fail("bench: the first-fault quadword cases missed their geometry");
+
+    // The lower line's port stalls, the upper line faults beyond element 0,
+    // and the lower line then leaves without the cleared bytes
+    for (int k = 0; k < 4; k++) begin
+      d = make_op(KIND_LOAD, 48'h0000_3500_0000 + 48'(k * 320 + 36 + 4 * k - (k == 3 ? 1 : 0)), 32'hFFFF_FFFF, 4, 0, 1);
+      d.fault = {2'd2, 2'd3, 2'd2};
+      d.latency = {16'd0, 16'd1, 16'd1};
+      port = int'(d.op.addr[6]);
+      req_stall[port] = 1;
+      id = next_id;
+      directed_q.push_back(d);
+      while (!(next_id > id && o_nresp[ring(id)] > 0))
+        @(posedge clk);
+      clocks(6);
+      req_stall[port] = 0;
+      drain();
+      if (o_xfer_cyc[ring(id)][0] < o_resp_cyc[ring(id)][1] + 2)
+        fail($sformatf("stalled lower line not reached: op %0d lower line sent in cycle %0d, upper line fault returned in cycle %0d",
+                       id, o_xfer_cyc[ring(id)][0], o_resp_cyc[ring(id)][1]));
+      if (!no_ff && (o_clear[ring(id)] != 16 || o_req[ring(id)][0].index != 0 || byte_offset(o_op[ring(id)], 0, 63) < 16))
+        fail("bench: the stalled lower line holds no byte of element 1, or no clear reached it");
+    end
+  endtask
+
+  task automatic test_quad_first_fault();
+    bit waited;
+    bit cut;
+    int waits;
+    int cuts;
+    int cases;
+    quad_first_fault_cases(0);
+    write_chicken(32'h1);
+    wait_chicken();
+    quad_first_fault_cases(1);
+    write_chicken(32'h0);
+    wait_chicken();
+
+    // Clears that meet waiting requests, as for the smaller sizes
+    waits = 0;
+    cuts = 0;
+    cases = 0;
+    for (int other = 0; other < 4; other++)
+      for (int delay = 0; delay < 5; delay++)
+        for (int older = 0; older < 2; older++) begin
+          ff_clear_case(4, delay % 2 == 0 ? 36 : 44, other, delay, 4 - delay, older != 0, waited, cut);
+          cases++;
+          if (waited)
+            waits++;
+          if (cut)
+            cuts++;
+        end
+    $display("quad first-fault clears: %0d cases, %0d with another request waiting at the fault, %0d with the lower line cut", cases, waits, cuts);
+    if (waits < cases / 4 || cuts < cases / 4)
+      fail("bench: too few quadword first-fault clear cases reached the waiting requests");
+
+    // Random first-fault traffic with quadwords, faults and slow request ports
+    fixed_latency = 0;
+    latency_min = 1;
+    latency_max = 12;
+    out_of_order = 1;
+    fault_pct = 20;
+    req_ready_pct = '{35, 35};
+    run_ops(GEN_QUAD, 400, 0);
+    drain();
+    run_ops(GEN_FIRST_FAULT, 300, 0);
+    drain();
+    req_ready_pct = '{100, 100};
+    fault_pct = 0;
+  endtask
+
+  // Quadword streams with every port ready, held to the workload's figures
+  task automatic test_quad_workload();
+    int start;
+    int counted;
+    int saved_worst;
+    int worst;
+    int counts [3];
+    real rates [3];
+    int modes [3] = '{GEN_QUAD_LOAD1, GEN_REPLICATE, GEN_QUAD_LOAD4};
+    string names [3] = '{"quad_ld1", "replicate", "quad_ld4"};
+    fixed_latency = 4;
+    out_of_order = 0;
+    fault_pct = 0;
+    req_ready_pct = '{100, 100};
+    vrf_ready_pct = '{100, 100};
+    saved_worst = worst_latency;
+    worst_latency = -1;
+    for (int s = 0; s < 3; s++) begin
+      counted = uncontended_count;
+      start = next_id;
+      run_ops(modes[s], s == 2 ? 700 : 1100, 0);
+      drain();
+      rates[s] = s == 2 ? cycles_per_op(start + 100, start + 600) : cycles_per_op(start + 100, start + 1000);
+      counts[s] = uncontended_count - counted;
+      $display("FIGURE %s_cycles_per_op %0.3f", names[s], rates[s]);
+      if (counts[s] == 0)
+        fail($sformatf("no uncontended op in the %s stream, so its return to write is not measured", names[s]));
+    end
+    worst = worst_latency;
+    if (saved_worst > worst_latency)
+      worst_latency = saved_worst;
+    $display("FIGURE quad_return_to_write_cycles %0d", worst);
+    $display("quad workload: %0d, %0d and %0d uncontended ops", counts[0], counts[1], counts[2]);
+    if (rates[0] > 1.0 || rates[1] > 1.0)
+      fail($sformatf("single-register quadword loads take %0.3f cycles each and replicates %0.3f, the specification's figure is 1", rates[0], rates[1]));
+    if (rates[2] * real'(regs_per_pass) > 8.0 + 1.0e-6)
+      fail($sformatf("four-register quadword loads take %0.3f cycles each, the specification's figure is 8 / %0d", rates[2], regs_per_pass));
+  endtask
+
   logic [11:0] unmapped [8] = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
 
   // MAIN
@@ -2742,16 +3272,22 @@
       "reset": test_reset();
       "apb": test_apb();
       "slots": test_slots();
+      "fault_lines": test_fault_lines();
       "late_returns": test_late_returns();
       "vrf_hold": test_vrf_hold();
       "chicken_reset": test_chicken_reset();
       "ff_clear": test_ff_clear();
       "empty": test_empty();
+      "quad_align": test_quad_align();
+      "quad_replicate": test_quad_replicate();
+      "quad_first_fault": test_quad_first_fault();
+      "quad_workload": test_quad_workload();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
   initial begin
+    vlsu_model_pkg::revision = REVISION_B0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     test_part = test_name;
@@ -2776,7 +3312,7 @@
     regs_per_pass = int'(apb_read_data[2:0]);
     if (apb_error || apb_waits != 0 || apb_read_data[31:3] != 0 || regs_per_pass < 2 || regs_per_pass > 4)
       fail($sformatf("CONFIG read %h pslverr %0d waits %0d: REGS_PER_PASS must be 2 to 4", apb_read_data, apb_error, apb_waits));
-    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);
+    apb_expect(0, VERSION, 0, 0, version_word(), 0);
 
     // Several tests run one after the other when their names are separated by commas
     part_start = 0;
