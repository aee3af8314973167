# -----------------------------------------------------------------------------
# basis_writeback_rounding.patch : rounded basis write-back with saturation
# -----------------------------------------------------------------------------
--- a/rtl/node/basis_writeback.sv
+++ b/rtl/node/basis_writeback.sv
@@ -35,25 +35,54 @@
     end
   end
 
-  // Truncated entries, unit vectors in deficient columns
+  // Rounding masks, shared by every part
+  logic [29:0] sticky_mask;
+  logic [23:0] range_mask;
+
+  for (genvar position = 0; position < 30; position++) begin : g_sticky_mask
+    assign sticky_mask[position] = 5'(position + 1) < shift;
+  end
+
+  for (genvar position = 0; position < 24; position++) begin : g_range_mask
+    assign range_mask[position] = shift <= 5'(position);
+  end
+
+  // Rounded entries, unit vectors in deficient columns
   logic [LANES*32-1:0] entries;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-    logic [1:0]         column;
-    logic signed [39:0] total_real;
-    logic signed [39:0] total_imag;
-    logic [15:0]        shifted_real;
-    logic [15:0]        shifted_imag;
-
-    assign column       = 2'(chain_q * LANES + lane);
-    assign total_real   = accumulators[80*lane +: 40];
-    assign total_imag   = accumulators[80*lane + 40 +: 40];
-    assign shifted_real = 16'(total_real >>> shift);
-    assign shifted_imag = 16'(total_imag >>> shift);
+    logic [1:0]  column;
+    logic [31:0] rounded;
+
+    assign column = 2'(chain_q * LANES + lane);
+
+    // Half to even at bit sh, then saturation to Q1.15
+    for (genvar part = 0; part < 2; part++) begin : g_part
+      logic signed [39:0] total;
+      logic [16:0]        shifted;
+      logic               sticky;
+      logic               round_up;
+      logic [15:0]        nearest;
+      logic               out_of_range;
+      logic               saturate;
+
+      assign total    = accumulators[80*lane + 40*part +: 40];
+      assign shifted  = 17'($signed({total, 1'b0}) >>> shift);
+      assign sticky   = |(total[29:0] & sticky_mask);
+      assign round_up = shifted[0] & (sticky | shifted[1]);
+      assign nearest  = shifted[16:1] + 16'(round_up);
+
+      // Bits from sh + 15 up that differ from the sign. A positive part in
+      // range that reaches bit 15 has rounded up to 32768.
+      assign out_of_range = |((total[38:15] ^ {24{total[39]}}) & range_mask);
+      assign saturate     = out_of_range | (~total[39] & nearest[15]);
+
+      assign rounded[16*part +: 16] = saturate ? {total[39], {15{~total[39]}}} : nearest;
+    end
 
     always_comb begin
       if (!deficient[column]) begin
-        entries[32*lane +: 32] = {shifted_imag, shifted_real};
+        entries[32*lane +: 32] = rounded;
       end else if (chain_row == 3'(column)) begin
         entries[32*lane +: 32] = 32'h0000_7FFF;
       end else begin
