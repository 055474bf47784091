diff -u a/rtl/fte_shard.sv b/rtl/fte_shard.sv
--- a/rtl/fte_shard.sv
+++ b/rtl/fte_shard.sv
@@ -88,12 +88,13 @@
   logic [3:0]  s1_expect;
 
   logic [7:0]  mem_addr;
-  logic [4:0]  mem_ce;
+  logic [2:0]  mem_ce;
   logic        mem_we;
   logic        mem_clear;
   logic [3:0][127:0] read_slot;
   logic [31:0] read_meta;
   logic [3:0][127:0] write_data;
+  logic [127:0] partner_word;
   logic [31:0] write_meta;
 
   logic [STASH_DEPTH-1:0] stash_match;
@@ -122,12 +123,14 @@
   logic        s3_lane;
   logic        s3_use_buffer;
   logic [3:0]  s3_slot_hit;
+  logic [3:0]  s3_target;
+  logic [127:0] s3_partner;
   logic [STASH_DEPTH-1:0] s3_stash_hit;
   logic [47:0] s3_old_value;
   logic [15:0] s3_meta;
   logic        s3_fault;
 
-  logic [4:0]   write_ce;
+  logic [2:0]   write_ce;
   logic [127:0] writeback_word;
   logic [15:0]  writeback_meta;
   logic         pass_write;
@@ -276,17 +279,17 @@
     .mem_clear        (mem_clear)
   );
 
-  // bucket macros
-  for (genvar i = 0; i < 4; i++) begin : g_slot
-    fte_sram_slot u_slot (
+  // bucket macros, slots 2k and 2k+1 in the low and high halves of pair k
+  for (genvar k = 0; k < 2; k++) begin : g_pair
+    fte_sram_pair u_pair (
       .clk     (core_clk),
       .reset   (reset),
       .scan_en (scan_en),
-      .ce      (mem_ce[i]),
+      .ce      (mem_ce[k]),
       .we      (mem_we),
       .addr    (mem_addr),
-      .wdata   (write_data[i]),
-      .rdata   (read_slot[i])
+      .wdata   ({write_data[2*k+1], write_data[2*k]}),
+      .rdata   ({read_slot[2*k+1], read_slot[2*k]})
     );
   end
 
@@ -297,7 +300,7 @@
     .clk     (core_clk),
     .reset   (reset),
     .scan_en (scan_en),
-    .ce      (mem_ce[4]),
+    .ce      (mem_ce[2]),
     .we      (mem_we),
     .addr    (mem_addr),
     .wdata   (write_meta),
@@ -344,6 +347,7 @@
     .pass_meta_high (pass_meta_high),
     .pass_write     (pass_write),
     .writeback_word (writeback_word),
+    .partner_word   (partner_word),
     .write_data     (write_data)
   );
 
@@ -382,6 +386,8 @@
     .s3_lane         (s3_lane),
     .s3_use_buffer   (s3_use_buffer),
     .s3_slot_hit     (s3_slot_hit),
+    .s3_target       (s3_target),
+    .s3_partner      (s3_partner),
     .s3_stash_hit    (s3_stash_hit),
     .s3_old_value    (s3_old_value),
     .s3_meta         (s3_meta),
@@ -403,6 +409,8 @@
     .s3_lane        (s3_lane),
     .s3_use_buffer  (s3_use_buffer),
     .s3_slot_hit    (s3_slot_hit),
+    .s3_target      (s3_target),
+    .s3_partner     (s3_partner),
     .s3_stash_hit   (s3_stash_hit),
     .s3_old_value   (s3_old_value),
     .s3_meta        (s3_meta),
@@ -415,6 +423,7 @@
     .pass_meta_high (pass_meta_high),
     .write_ce       (write_ce),
     .writeback_word (writeback_word),
+    .partner_word   (partner_word),
     .writeback_meta (writeback_meta),
     .pass_write     (pass_write),
     .buffer_update  (buffer_update),
diff -u a/rtl/fte_shard_compare.sv b/rtl/fte_shard_compare.sv
--- a/rtl/fte_shard_compare.sv
+++ b/rtl/fte_shard_compare.sv
@@ -38,6 +38,8 @@
   output logic                   s3_lane,
   output logic                   s3_use_buffer,
   output logic [3:0]             s3_slot_hit,
+  output logic [3:0]             s3_target,
+  output logic [127:0]           s3_partner,
   output logic [STASH_DEPTH-1:0] s3_stash_hit,
   output logic [47:0]            s3_old_value,
   output logic [15:0]            s3_meta,
@@ -47,6 +49,8 @@
   localparam logic [1:0] KIND_OP   = 2'd0;
   localparam logic [1:0] KIND_READ = 2'd1;
 
+  localparam logic [1:0] OP_INSERT = 2'd1;
+
   logic                   s2_valid;
   logic [1:0]             s2_kind;
   logic [1:0]             s2_op;
@@ -63,6 +67,11 @@
   logic [47:0] sram_value;
   logic [15:0] meta;
   logic        fault;
+  logic [3:0]  slot_free;
+  logic [3:0]  lowest_free;
+  logic [3:0]  target;
+  logic [3:0]  partner;
+  logic [127:0] partner_word;
 
   // read stage
   // the stash and the mover buffer are searched a cycle early and their values selected in this
@@ -108,6 +117,22 @@
   assign meta  = s2_use_buffer ? s2_buffer_meta : read_meta;
   assign fault = s2_valid && ((s2_kind == KIND_OP) || (s2_kind == KIND_READ)) && (meta[15:12] != s2_expect);
 
+  // write target and the other half of its pair word
+  // An INSERT writes the lowest free slot of this meta word, which need not be
+  // a key hit, and an UPDATE its hit. DECIDE takes the same target, so the
+  // partner half can never belong to another slot.
+  assign slot_free   = ~meta[3:0];
+  assign lowest_free = slot_free & (~slot_free + 4'd1);
+  assign target      = (s2_op == OP_INSERT) ? lowest_free : (sram_hit | s2_buffer_match);
+  assign partner     = {target[2], target[3], target[0], target[1]};
+
+  always_comb begin
+    partner_word = '0;
+    for (int i = 0; i < 4; i++) begin
+      partner_word = partner_word | (read_slot[i] & {128{partner[i]}});
+    end
+  end
+
   // compare register
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -129,6 +154,8 @@
     s3_lane       <= s2_lane;
     s3_use_buffer <= s2_use_buffer;
     s3_slot_hit   <= sram_hit | s2_buffer_match;
+    s3_target     <= target;
+    s3_partner    <= partner_word;
     s3_stash_hit  <= s2_stash_match;
     s3_old_value  <= sram_value | stash_value | buffer_value;
     s3_meta       <= meta;
diff -u a/rtl/fte_shard_decide.sv b/rtl/fte_shard_decide.sv
--- a/rtl/fte_shard_decide.sv
+++ b/rtl/fte_shard_decide.sv
@@ -15,6 +15,8 @@
   input  logic                   s3_lane,
   input  logic                   s3_use_buffer,
   input  logic [3:0]             s3_slot_hit,
+  input  logic [3:0]             s3_target,
+  input  logic [127:0]           s3_partner,
   input  logic [STASH_DEPTH-1:0] s3_stash_hit,
   input  logic [47:0]            s3_old_value,
   input  logic [15:0]            s3_meta,
@@ -28,8 +30,9 @@
   input  logic [15:0]            pass_meta_low,
   input  logic [15:0]            pass_meta_high,
 
-  output logic [4:0]             write_ce,
+  output logic [2:0]             write_ce,
   output logic [127:0]           writeback_word,
+  output logic [127:0]           partner_word,
   output logic [15:0]            writeback_meta,
   output logic                   pass_write,
   output logic                   buffer_update,
@@ -156,7 +159,7 @@
   end
 
   // metadata after the operation
-  assign target_slot = insert_slot ? slot_lowest_free : s3_slot_hit;
+  assign target_slot = s3_target;
   assign word_write  = (insert_slot || update_slot) ? target_slot : 4'd0;
   assign meta_write  = insert_slot || update_slot || delete_slot;
 
@@ -187,8 +190,9 @@
 
   // macro enables for the reserved write edge
   // an operation on the mover buffer writes no macro and updates the buffer from the decide register instead
-  assign write_ce[3:0] = is_pass ? 4'hf : (s3_use_buffer ? 4'd0 : word_write);
-  assign write_ce[4]   = is_pass || (!s3_use_buffer && meta_write);
+  assign write_ce[0] = is_pass || (!s3_use_buffer && |word_write[1:0]);
+  assign write_ce[1] = is_pass || (!s3_use_buffer && |word_write[3:2]);
+  assign write_ce[2] = is_pass || (!s3_use_buffer && meta_write);
 
   // decide register
   always_ff @(posedge clk) begin
@@ -203,6 +207,7 @@
 
   always_ff @(posedge clk) begin
     writeback_word <= {s3_hash, s3_value, s3_key};
+    partner_word   <= s3_partner;
     buffer_slot    <= word_write;
     if (is_pass) begin
       writeback_meta <= (s3_kind == KIND_WRITE_HIGH) ? pass_meta_high : pass_meta_low;
diff -u a/rtl/fte_shard_index.sv b/rtl/fte_shard_index.sv
--- a/rtl/fte_shard_index.sv
+++ b/rtl/fte_shard_index.sv
@@ -30,7 +30,7 @@
   input  logic [7:0]  buddy_bucket,
 
   input  logic [1:0]  rsp_credit,
-  input  logic [4:0]  write_ce,
+  input  logic [2:0]  write_ce,
   input  logic        clear_write,
   input  logic [7:0]  clear_bucket,
 
@@ -46,7 +46,7 @@
   output logic [3:0]  s1_expect,
 
   output logic [7:0]  mem_addr,
-  output logic [4:0]  mem_ce,
+  output logic [2:0]  mem_ce,
   output logic        mem_we,
   output logic        mem_clear
 );
@@ -206,11 +206,11 @@
   // address register beside the macros
   always_ff @(posedge clk) begin
     if (reset) begin
-      mem_ce    <= 5'd0;
+      mem_ce    <= 3'd0;
       mem_we    <= 1'b0;
       mem_clear <= 1'b0;
     end else if (clear_write) begin
-      mem_ce    <= 5'b10000;
+      mem_ce    <= 3'b100;
       mem_we    <= 1'b1;
       mem_clear <= 1'b1;
     end else if (reserve[0]) begin
@@ -218,7 +218,7 @@
       mem_we    <= 1'b1;
       mem_clear <= 1'b0;
     end else begin
-      mem_ce    <= {5{read_issue}};
+      mem_ce    <= {3{read_issue}};
       mem_we    <= 1'b0;
       mem_clear <= 1'b0;
     end
diff -u a/rtl/fte_shard_mover_buffer.sv b/rtl/fte_shard_mover_buffer.sv
--- a/rtl/fte_shard_mover_buffer.sv
+++ b/rtl/fte_shard_mover_buffer.sv
@@ -25,6 +25,7 @@
 
   input  logic              pass_write,
   input  logic [127:0]      writeback_word,
+  input  logic [127:0]      partner_word,
   output logic [3:0][127:0] write_data
 );
 
@@ -56,7 +57,7 @@
 
     assign match[i] = meta[i] && (slot[i][63:0] == search_key);
     assign high_half[i] = |(slot[i][119:112] & split_bit);
-    assign write_data[i] = pass_write ? slot[i] : writeback_word;
+    assign write_data[i] = pass_write ? slot[i] : (update_slot[i] ? writeback_word : partner_word);
   end
 
   // metadata word
diff -u /dev/null b/rtl/fte_sram_pair.sv
--- /dev/null
+++ b/rtl/fte_sram_pair.sv
@@ -0,0 +1,46 @@
+module fte_sram_pair (
+  input  logic clk,
+  input  logic reset,
+  input  logic scan_en,
+  input  logic ce,
+  input  logic we,
+  input  logic [7:0] addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  logic macro_clk;
+
+  // macro clock gate
+  // The enable is the ce register alone, without the reset term of the other
+  // gates, because the macro holds no reset state.
+  fte_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .rd_out  (rdata),
+    .addr_in (addr),
+    .we_in   (we),
+    .wd_in   (wdata),
+    .clk     (macro_clk),
+    .ce_in   (ce)
+  );
+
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
+endmodule
diff -u a/rtl/fte_sram_slot.sv /dev/null
--- a/rtl/fte_sram_slot.sv
+++ /dev/null
@@ -1,47 +0,0 @@
-module fte_sram_slot (
-  input  logic clk,
-  input  logic reset,
-  input  logic scan_en,
-  input  logic ce,
-  input  logic we,
-  input  logic [7:0] addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  logic macro_clk;
-
-  // macro clock gate
-  // The enable is the ce register alone, without the reset term of the other
-  // gates: the macro holds no reset state, and the clear after reset raises
-  // ce itself.
-  fte_clock_gate u_clock_gate (
-    .clk         (clk),
-    .enable      (ce),
-    .test_enable (scan_en),
-    .gated_clk   (macro_clk)
-  );
-
-  fakeram_256x128 u_macro (
-    .rd_out  (rdata),
-    .addr_in (addr),
-    .we_in   (we),
-    .wd_in   (wdata),
-    .clk     (macro_clk),
-    .ce_in   (ce)
-  );
-
-  // A gate stuck open costs only power and shows at no port, so each macro
-  // clock edge is checked against the ce that the macro samples on it.
-  // Checks start once the registers have seen a reset.
-  bit checking = 1'b0;
-
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      checking <= 1'b1;
-    end
-  end
-
-  assert property (@(posedge macro_clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || !checking) ce);
-
-endmodule
