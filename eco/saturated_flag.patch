diff --git a/rtl/dsg_bank.v b/rtl/dsg_bank.v
index 5708c97..84942b3 100644
--- a/rtl/dsg_bank.v
+++ b/rtl/dsg_bank.v
@@ -3,7 +3,8 @@
 // the sum is formed after E5 and the whole row is written back at E6. A read
 // that meets a write of its own row still in flight takes the row from the
 // youngest such write instead. A drain reads each row once, sends the bins in
-// local index order and writes the row to zero.
+// local index order and writes the row to zero. An add that clamps a bin at
+// 2^32 - 1 raises add_clamped for one cycle.
 module dsg_bank (
     input         clk,
     input         rst_n,
@@ -15,7 +16,8 @@ module dsg_bank (
     input         drain_start,
     output        drain_valid,
     output [31:0] drain_data,
-    output        busy
+    output        busy,
+    output        add_clamped
 );
 
     // Input register (E3)
@@ -113,6 +115,11 @@ module dsg_bank (
     wire [32:0] total_high = {1'b0, sum_row[63:32]} + {9'd0, sum_power_high};
     wire [63:0] new_row = {total_high[31:0] | {32{total_high[32]}}, total_low[31:0] | {32{total_low[32]}}};
 
+    // A clamp in either half, for the tile's saturation flag. Only the
+    // addressed half has a power to add, and the add's valid keeps drains and
+    // clears out.
+    assign add_clamped = sum_valid & (total_low[32] | total_high[32]);
+
     wire [63:0] macro0_data;
     wire [63:0] macro1_data;
     wire [63:0] macro_row = read_select ? macro1_data : macro0_data;
diff --git a/rtl/dsg_tile.v b/rtl/dsg_tile.v
index 25ac5aa..6befac7 100644
--- a/rtl/dsg_tile.v
+++ b/rtl/dsg_tile.v
@@ -85,6 +85,7 @@ module dsg_tile #(
     // Status
     wire busy;
     wire bank_busy;
+    wire add_clamped;
 
     // Sequencer and pipelines
     wire [1:0]   issue;
@@ -152,6 +153,7 @@ module dsg_tile #(
         .busy           (busy),
         .tile_done      (tile_done),
         .bank_busy      (bank_busy),
+        .add_clamped    (add_clamped),
         .last_column    (last_column),
         .last_row       (last_row),
         .delay_origin   (delay_origin),
@@ -341,7 +343,8 @@ module dsg_tile #(
         .drain_start (drain_start),
         .drain_valid (drain_valid),
         .drain_data  (drain_data),
-        .busy        (bank_busy)
+        .busy        (bank_busy),
+        .add_clamped (add_clamped)
     );
 
 endmodule
diff --git a/rtl/dsg_tile_regs.v b/rtl/dsg_tile_regs.v
index f7b988a..2dbd8cf 100644
--- a/rtl/dsg_tile_regs.v
+++ b/rtl/dsg_tile_regs.v
@@ -23,6 +23,7 @@ module dsg_tile_regs #(
     input             busy,
     input             tile_done,
     input             bank_busy,
+    input             add_clamped,
 
     // configuration
     output     [5:0]  last_column,
@@ -215,6 +216,14 @@ module dsg_tile_regs #(
     assign slope_address = request_address[7:0];
     assign slope_wdata = request_data;
 
+    // Saturation flag: set by a clamp in the bank, held until a core reset or
+    // a write of 1 to STATUS bit 3. A clamp in the cycle of the clear wins.
+    reg saturated;
+
+    always @(posedge clk) begin
+        saturated <= rst_n & (add_clamped | (saturated & !(write_now && is_status && request_data[3])));
+    end
+
     // Read data
     reg [31:0] value;
 
@@ -235,7 +244,7 @@ module dsg_tile_regs #(
         if (is_seed1)
             value = seed1;
         if (is_status)
-            value = {29'd0, bank_busy, tile_done, busy};
+            value = {28'd0, saturated, bank_busy, tile_done, busy};
         if (is_weight)
             value = {24'd0, weight_rdata};
     end
