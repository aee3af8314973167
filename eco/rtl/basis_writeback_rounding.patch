# -----------------------------------------------------------------------------
# basis_writeback_rounding.patch : rounded basis write-back with saturation
# -----------------------------------------------------------------------------
--- a/rtl/node/basis_writeback.sv
+++ b/rtl/node/basis_writeback.sv
@@ -38,26 +38,55 @@
     end
   end
 
-  // Truncated entries. A deficient column j restarts from the unit vector of
+  // The factor gives sh from 12 to 20, so the shift starts at bit 11, the
+  // round bit of sh = 12. Bits below 11 are then always sticky and bits from
+  // 35 up always lie above the kept field.
+  logic [3:0] extra_shift;
+  logic [7:0] below_round;
+
+  assign extra_shift = 4'(shift - 5'd12);
+
+  for (genvar position = 0; position < 8; position++) begin : g_below_round
+    assign below_round[position] = 5'(position + 12) < shift;
+  end
+
+  // Rounded entries. A deficient column j restarts from the unit vector of
   // row (j + restart) mod 8, which the factor moves on at every restart.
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
+      assign shifted  = 17'($signed(total[39:11]) >>> extra_shift);
+      assign sticky   = |{total[18:11] & below_round, total[10:0]};
+      assign round_up = shifted[0] & (sticky | shifted[1]);
+      assign nearest  = shifted[16:1] + 16'(round_up);
+
+      // Limits where bits from sh + 15 up differ from the sign, or where
+      // 0x7FFF rounds up
+      assign out_of_range = |((total[38:27] ^ {12{total[39]}}) & {4'hF, ~below_round});
+      assign saturate     = out_of_range | (~total[39] & round_up & (&shifted[15:1]));
+
+      assign rounded[16*part +: 16] = saturate ? {total[39], {15{~total[39]}}} : nearest;
+    end
 
     always_comb begin
       if (!deficient[column]) begin
-        entries[32*lane +: 32] = {shifted_imag, shifted_real};
+        entries[32*lane +: 32] = rounded;
       end else if (chain_row == 3'(column) + restart) begin
         entries[32*lane +: 32] = 32'h0000_7FFF;
       end else begin
