diff -u a/rtl/fte_shard.sv b/rtl/fte_shard.sv
--- a/rtl/fte_shard.sv
+++ b/rtl/fte_shard.sv
@@ -279,12 +279,14 @@
   // bucket macros
   for (genvar i = 0; i < 4; i++) begin : g_slot
     fte_sram_slot u_slot (
-      .clk   (core_clk),
-      .ce    (mem_ce[i]),
-      .we    (mem_we),
-      .addr  (mem_addr),
-      .wdata (write_data[i]),
-      .rdata (read_slot[i])
+      .clk     (core_clk),
+      .reset   (reset),
+      .scan_en (scan_en),
+      .ce      (mem_ce[i]),
+      .we      (mem_we),
+      .addr    (mem_addr),
+      .wdata   (write_data[i]),
+      .rdata   (read_slot[i])
     );
   end
 
@@ -292,12 +294,14 @@
   assign write_meta = {16'd0, mem_clear ? {level, 12'd0} : writeback_meta};
 
   fte_sram_meta u_meta (
-    .clk   (core_clk),
-    .ce    (mem_ce[4]),
-    .we    (mem_we),
-    .addr  (mem_addr),
-    .wdata (write_meta),
-    .rdata (read_meta)
+    .clk     (core_clk),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .ce      (mem_ce[4]),
+    .we      (mem_we),
+    .addr    (mem_addr),
+    .wdata   (write_meta),
+    .rdata   (read_meta)
   );
 
   fte_shard_stash #(
diff -u a/rtl/fte_sram_meta.sv b/rtl/fte_sram_meta.sv
--- a/rtl/fte_sram_meta.sv
+++ b/rtl/fte_sram_meta.sv
@@ -1,5 +1,7 @@
 module fte_sram_meta (
   input  logic clk,
+  input  logic reset,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,13 +9,39 @@
   output logic [31:0] rdata
 );
 
+  logic macro_clk;
+
+  // macro clock gate
+  // The enable is the ce register alone, without the reset term of the other
+  // gates: the macro holds no reset state, and the clear after reset raises
+  // ce itself.
+  fte_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
+  // A gate stuck open costs only power and shows at no port, so each macro
+  // clock edge is checked against the ce that the macro samples on it.
+  // Checks start once the registers have seen a reset.
+  bit checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge macro_clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || !checking) ce);
+
 endmodule
diff -u a/rtl/fte_sram_slot.sv b/rtl/fte_sram_slot.sv
--- a/rtl/fte_sram_slot.sv
+++ b/rtl/fte_sram_slot.sv
@@ -1,5 +1,7 @@
 module fte_sram_slot (
   input  logic clk,
+  input  logic reset,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,13 +9,39 @@
   output logic [127:0] rdata
 );
 
+  logic macro_clk;
+
+  // macro clock gate
+  // The enable is the ce register alone, without the reset term of the other
+  // gates: the macro holds no reset state, and the clear after reset raises
+  // ce itself.
+  fte_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
+  // A gate stuck open costs only power and shows at no port, so each macro
+  // clock edge is checked against the ce that the macro samples on it.
+  // Checks start once the registers have seen a reset.
+  bit checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge macro_clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || !checking) ce);
+
 endmodule
