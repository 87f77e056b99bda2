diff -ruN a/rtl/vlsu.sv b/rtl/vlsu.sv
--- a/rtl/vlsu.sv	2026-12-21 04:21:16.850127432 +0000
+++ b/rtl/vlsu.sv	2026-12-21 04:21:45.424698210 +0000
@@ -102,7 +102,8 @@
   );
 
   vlsu_apb #(
-    .REGS_PER_PASS(REGS_PER_PASS)
+    .REGS_PER_PASS(REGS_PER_PASS),
+    .VERSION      (32'h0000_00b0)
   ) u_apb (
     .pclk          (pclk),
     .apb_rst       (apb_rst),
@@ -470,7 +471,7 @@
   // it is out when the op leaves the window.
 
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [91:0] payload_read;  // bits 91:64 spare
+  logic [91:0] payload_read;  // bits 91:66 spare
   /* verilator lint_on UNUSEDSIGNAL */
 
   vlsu_rf_32x46 u_payload_lo (
@@ -499,7 +500,8 @@
   logic [1:0]    pass;
   logic [1023:0] rotated;
   logic [31:0]   keep;
-  logic [1:0]    size;
+  logic [2:0]    size;
+  logic          replicate;
   logic [1:0]    register_count;
   logic [27:0]   destinations;
   logic          pass_accept;
@@ -515,7 +517,7 @@
     .scan_en       (scan_en),
     .window        (window),
     .window_offset (window_offset),
-    .payload       (payload_read[63:0]),
+    .payload       (payload_read[65:0]),
     .clear_point   (clear_point),
     .load          (rotate_load),
     .accept        (rotate_accept),
@@ -525,6 +527,7 @@
     .rotated       (rotated),
     .keep          (keep),
     .size          (size),
+    .replicate     (replicate),
     .register_count(register_count),
     .destinations  (destinations)
   );
@@ -540,6 +543,7 @@
     .rotated         (rotated),
     .keep            (keep),
     .size            (size),
+    .replicate       (replicate),
     .register_count  (register_count),
     .destinations    (destinations),
     .pass_accept     (pass_accept),
diff -ruN a/rtl/vlsu_crack.sv b/rtl/vlsu_crack.sv
--- a/rtl/vlsu_crack.sv	2026-12-21 04:21:16.850400599 +0000
+++ b/rtl/vlsu_crack.sv	2026-12-21 04:21:27.666892528 +0000
@@ -10,6 +10,7 @@
   output logic        illegal,
   output logic        store,
   output logic        load,
+  output logic        replicate,        // load-and-replicate-quadword
   output logic        effective_ff,
   output logic        near_port,        // port of lines 0 and 2
   output logic [41:0] line_address,     // line 0; the others follow it
@@ -20,7 +21,6 @@
   output logic [63:0] line0_kill        // line 0 bytes that such a fault clears
 );
 
-  logic [1:0]   size;
   logic [31:0]  active;
   logic [127:0] image;
   logic [127:0] window;
@@ -29,8 +29,11 @@
   logic [4:0]   first_byte;
   logic [5:0]  line1_low;
   logic [6:0]  kill_start;
+  logic        bad_kind;
+  logic        bad_size;
+  logic        bad_replicate;
+  logic        bad_first_fault;
 
-  assign size = element_size[1:0];
   assign offset = address[6:0];
   assign line_offset = address[5:0];
   assign near_port = address[6];
@@ -39,34 +42,46 @@
 
   assign effective_ff = first_fault && !no_first_fault;
   assign store = kind == 2'd1;
-  assign illegal = kind[1] || element_size[2] || (effective_ff && (store || register_count != 2'd0));
+  assign replicate = kind == 2'd2;
+  assign bad_kind = kind == 2'd3;
+  assign bad_size = element_size > 3'd4;
+  assign bad_replicate = replicate && (register_count != 2'd0 || effective_ff);
+  assign bad_first_fault = effective_ff && (store || register_count != 2'd0);
+  assign illegal = bad_kind || bad_size || bad_replicate || bad_first_fault;
   assign load = !store && !illegal;
 
   // ACTIVE BYTES OF THE VECTOR
 
   for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_active
-    logic [3:0] by_size;
+    logic [7:0] by_size;
 
-    for (genvar size_index = 0; size_index < 4; size_index++) begin : g_size
-      assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
+    for (genvar size_index = 0; size_index < 8; size_index++) begin : g_size
+      if (size_index <= 4) begin : g_legal
+        assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
+      end
+      else begin : g_illegal
+        assign by_size[size_index] = 1'b0;
+      end
     end
 
-    assign active[byte_index] = by_size[size];
+    assign active[byte_index] = by_size[element_size];
   end
 
   // ACTIVE BYTES OF THE MEMORY IMAGE
   // Image byte o belongs to element (o / E) / N; the division is fixed per
-  // element size and structure count, so each byte is a 16-way choice.
+  // element size and structure count, so each byte is a 20-way choice.
+  // A replicate has N = 1 and keeps only the first 16 bytes.
 
   for (genvar image_byte = 0; image_byte < 128; image_byte++) begin : g_image
-    logic [15:0] by_shape;
+    logic [31:0] by_shape;
+    logic        in_image;
 
-    for (genvar shape = 0; shape < 16; shape++) begin : g_shape
+    for (genvar shape = 0; shape < 32; shape++) begin : g_shape
       localparam int SHAPE_SIZE = shape / 4;
       localparam int SHAPE_COUNT = shape % 4 + 1;
       localparam int ELEMENT = (image_byte >> SHAPE_SIZE) / SHAPE_COUNT;
 
-      if (image_byte < 32 * SHAPE_COUNT) begin : g_inside
+      if (SHAPE_SIZE <= 4 && image_byte < 32 * SHAPE_COUNT) begin : g_inside
         assign by_shape[shape] = predicate[ELEMENT << SHAPE_SIZE];
       end
       else begin : g_outside
@@ -74,7 +89,14 @@
       end
     end
 
-    assign image[image_byte] = by_shape[{size, register_count}];
+    if (image_byte < 16) begin : g_quadword
+      assign in_image = 1'b1;
+    end
+    else begin : g_beyond
+      assign in_image = !replicate;
+    end
+
+    assign image[image_byte] = by_shape[{element_size, register_count}] && in_image;
   end
 
   // IMAGE TO WINDOW
@@ -142,7 +164,7 @@
   end
 
   assign line1_low = 6'd0 - line_offset;
-  assign line1_clear = line1_low & ~6'((1 << size) - 1);
+  assign line1_clear = line1_low & ~6'((1 << element_size) - 1);
   assign line1_holds_first = {1'b0, first_byte} >= line1_clear;
   assign kill_start = {1'b0, line_offset} + {1'b0, line1_clear};
 
diff -ruN a/rtl/vlsu_issue.sv b/rtl/vlsu_issue.sv
--- a/rtl/vlsu_issue.sv	2026-12-21 04:21:16.850603025 +0000
+++ b/rtl/vlsu_issue.sv	2026-12-21 04:21:30.360870662 +0000
@@ -69,6 +69,7 @@
   logic        crack_illegal;
   logic        crack_store;
   logic        crack_load;
+  logic        crack_replicate;
   logic        crack_ff;
   logic        crack_near_port;
   logic [41:0] crack_line_address;
@@ -89,6 +90,7 @@
     .illegal          (crack_illegal),
     .store            (crack_store),
     .load             (crack_load),
+    .replicate        (crack_replicate),
     .effective_ff     (crack_ff),
     .near_port        (crack_near_port),
     .line_address     (crack_line_address),
@@ -163,7 +165,7 @@
   assign alloc_offset = crack_offset;
   assign alloc_count = op_count;
   assign alloc_rob_id = op_rob_id;
-  assign payload = {28'd0, op_count, op_size[1:0], op_destinations, op_predicate};
+  assign payload = {26'd0, crack_replicate, op_count, op_size, op_destinations, op_predicate};
 
   // LINES TO SEND
 
diff -ruN a/rtl/vlsu_rotate.sv b/rtl/vlsu_rotate.sv
--- a/rtl/vlsu_rotate.sv	2026-12-21 04:21:16.850991054 +0000
+++ b/rtl/vlsu_rotate.sv	2026-12-21 04:21:34.482719823 +0000
@@ -7,7 +7,7 @@
   input  logic          scan_en,
   input  logic [1023:0] window,
   input  logic [6:0]    window_offset,
-  input  logic [63:0]   payload,
+  input  logic [65:0]   payload,
   input  logic [5:0]    clear_point,
   input  logic          load,
   output logic          accept,
@@ -16,22 +16,25 @@
   output logic [1:0]    pass,
   output logic [1023:0] rotated,
   output logic [31:0]   keep,
-  output logic [1:0]    size,
+  output logic [2:0]    size,
+  output logic          replicate,
   output logic [1:0]    register_count,
   output logic [27:0]   destinations
 );
 
   logic [31:0]   predicate;
-  logic [1:0]    op_size;
+  logic [2:0]    op_size;
   logic [1:0]    op_count;
+  logic          op_replicate;
   logic [31:0]   active;
   logic [31:0]   op_keep;
   logic          last_pass;
   logic          data_clk;
 
   assign predicate = payload[31:0];
-  assign op_size = payload[61:60];
-  assign op_count = payload[63:62];
+  assign op_size = payload[62:60];
+  assign op_count = payload[64:63];
+  assign op_replicate = payload[65];
 
   // ROTATION
   // Byte o of the result is window byte (offset + o) modulo 128.
@@ -54,17 +57,31 @@
 
   // KEPT BYTES
   // A byte is kept when its element is active and it lies below the
-  // first-fault clear point.
+  // first-fault clear point. A replicate repeats the keep of its first 16
+  // bytes in the upper half.
 
   for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_keep
-    logic [3:0] by_size;
+    logic [7:0] by_size;
 
-    for (genvar size_index = 0; size_index < 4; size_index++) begin : g_size
-      assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
+    for (genvar size_index = 0; size_index < 8; size_index++) begin : g_size
+      if (size_index <= 4) begin : g_legal
+        assign by_size[size_index] = predicate[(byte_index >> size_index) << size_index];
+      end
+      else begin : g_illegal
+        assign by_size[size_index] = 1'b0;
+      end
     end
 
     assign active[byte_index] = by_size[op_size];
-    assign op_keep[byte_index] = active[byte_index] && 6'(byte_index) < clear_point;
+  end
+
+  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_kept
+    if (byte_index < 16) begin : g_lower
+      assign op_keep[byte_index] = active[byte_index] && 6'(byte_index) < clear_point;
+    end
+    else begin : g_upper
+      assign op_keep[byte_index] = (op_replicate ? active[byte_index - 16] : active[byte_index]) && 6'(byte_index) < clear_point;
+    end
   end
 
   // STAGE REGISTER
@@ -80,6 +97,7 @@
     rotated <= g_step[6].turned;
     keep <= op_keep;
     size <= op_size;
+    replicate <= op_replicate;
     register_count <= op_count;
     destinations <= payload[59:32];
   end
diff -ruN a/rtl/vlsu_xbar.sv b/rtl/vlsu_xbar.sv
--- a/rtl/vlsu_xbar.sv	2026-12-21 04:21:16.851308856 +0000
+++ b/rtl/vlsu_xbar.sv	2026-12-21 04:34:58.324812074 +0000
@@ -9,7 +9,8 @@
   input  logic [1:0]    pass,
   input  logic [1023:0] rotated,
   input  logic [31:0]   keep,
-  input  logic [1:0]    size,
+  input  logic [2:0]    size,
+  input  logic          replicate,
   input  logic [1:0]    register_count,
   input  logic [27:0]   destinations,
   output logic          pass_accept,
@@ -20,7 +21,8 @@
 
   localparam int PASSES = (4 + REGS_PER_PASS - 1) / REGS_PER_PASS;
 
-  logic [5:0]   shape;
+  logic [2:0]   layout;
+  logic [6:0]   shape;
   logic         load;
   logic         data_clk;
   logic [255:0] result [REGS_PER_PASS];
@@ -34,27 +36,34 @@
   logic [REGS_PER_PASS-1:0] taken;
   logic [1:0]   crowded;
 
-  assign shape = {pass, size, register_count};
+  // A replicate takes layout 5, which no legal element size uses.
+
+  assign layout = replicate ? 3'd5 : size;
+  assign shape = {pass, layout, register_count};
 
   // CROSSBAR
-  // Byte j of register r is image byte ((j / E) * N + r) * E + j % E. The
-  // source is fixed for each pass, element size and structure count.
+  // Byte j of register r is image byte ((j / E) * N + r) * E + j % E, and
+  // byte j of a replicate is image byte j % 16. The source is fixed for each
+  // pass, layout and structure count.
 
   for (genvar slot = 0; slot < REGS_PER_PASS; slot++) begin : g_slot
     for (genvar lane = 0; lane < 32; lane++) begin : g_lane
-      logic [7:0] choice [64];
+      logic [7:0] choice [128];
 
-      for (genvar index = 0; index < 64; index++) begin : g_shape
-        localparam int SHAPE_PASS = index / 16;
-        localparam int SHAPE_SIZE = (index / 4) % 4;
+      for (genvar index = 0; index < 128; index++) begin : g_shape
+        localparam int SHAPE_PASS = index / 32;
+        localparam int SHAPE_LAYOUT = (index / 4) % 8;
         localparam int SHAPE_COUNT = index % 4 + 1;
         localparam int REGISTER = SHAPE_PASS * REGS_PER_PASS + slot;
-        localparam int ELEMENT_BYTES = 1 << SHAPE_SIZE;
-        localparam int SOURCE = ((lane >> SHAPE_SIZE) * SHAPE_COUNT + REGISTER) * ELEMENT_BYTES + lane % ELEMENT_BYTES;
+        localparam int ELEMENT_BYTES = 1 << SHAPE_LAYOUT;
+        localparam int SOURCE = ((lane >> SHAPE_LAYOUT) * SHAPE_COUNT + REGISTER) * ELEMENT_BYTES + lane % ELEMENT_BYTES;
 
-        if (SHAPE_PASS < PASSES && REGISTER < SHAPE_COUNT) begin : g_used
+        if (SHAPE_PASS < PASSES && SHAPE_LAYOUT <= 4 && REGISTER < SHAPE_COUNT) begin : g_used
           assign choice[index] = rotated[SOURCE * 8 +: 8];
         end
+        else if (SHAPE_PASS == 0 && SHAPE_LAYOUT == 5 && SHAPE_COUNT == 1 && slot == 0) begin : g_replicate
+          assign choice[index] = rotated[(lane % 16) * 8 +: 8];
+        end
         else begin : g_unused
           assign choice[index] = 8'd0;
         end
