--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -83,7 +83,7 @@
 
   // KP_T SHIFT
   // The proportional timing term is shifted ahead of the error register, so that the stage from
-  // that register to the PT registers holds no logic. A later stepping adds its rounding there.
+  // that register to the PT registers holds only the rounding increment.
   logic [3:0]               kp_fine;           // one-hot KP_T mod 4
   logic [3:0]               kp_coarse;         // one-hot KP_T div 4, zero when the path is off
   logic signed [TERM_W-1:0] scaled_now;
@@ -111,6 +111,21 @@
     end
   end
 
+  // ROUND AND STICKY BITS
+  logic round_now;                             // highest bit shifted out
+  logic sticky_now;                            // OR of the bits below it
+
+  always_comb begin
+    round_now = 1'b0;
+    sticky_now = 1'b0;
+    for (int shift = 1; shift < 15; shift++) begin
+      if (kp_timing_now == 4'(shift)) begin
+        round_now = scaled_now[shift - 1];
+        sticky_now = |(scaled_now & ((TERM_W'(1) << (shift - 1)) - TERM_W'(1)));
+      end
+    end
+  end
+
   // ERROR REGISTER
   // The word is registered again with its channel's gains and window already selected.
   logic                     word_valid;
@@ -119,6 +134,8 @@
   logic signed [13:0]       word_timing;
   logic signed [13:0]       word_carrier;
   logic signed [TERM_W-1:0] word_pt;           // timing error after the KP_T shift
+  logic                     word_round;
+  logic                     word_sticky;
   logic [3:0]               word_ki_timing;
   logic [3:0]          word_kp_carrier;
   logic [3:0]          word_ki_carrier;
@@ -142,6 +159,8 @@
     word_timing <= err_timing;
     word_carrier <= err_carrier;
     word_pt <= srst ? '0 : pt_shifted;
+    word_round <= srst ? 1'b0 : round_now;
+    word_sticky <= srst ? 1'b0 : sticky_now;
     word_ki_timing <= ki_timing_now;
     word_kp_carrier <= srst ? 4'd15 : kp_carrier_now;
     word_ki_carrier <= ki_carrier_now;
@@ -173,13 +192,24 @@
     );
   end
 
+  // Round half to even. Bits are shifted out only for KP_T of 11 to 14, where the term lies in
+  // -4096 to 4095, so a carry out of bit 12 comes only from -1 and clears the bits above it.
+  // This equals word_pt plus the increment and keeps the adder to the 13 bits of spare gates.
+  logic                     pt_increment;
+  logic                     pt_carry;
+  logic signed [TERM_W-1:0] pt_rounded;
+
+  assign pt_increment = word_round & (word_sticky | word_pt[0]);
+  assign {pt_carry, pt_rounded[12:0]} = {1'b0, word_pt[12:0]} + 14'(pt_increment);
+  assign pt_rounded[TERM_W-1:13] = word_pt[TERM_W-1:13] & {(TERM_W - 13){!pt_carry}};
+
   // The PT block is named pt, so that its flip-flops keep the name by which the layout
   // places the spare cells for the rounding change beside them.
   for (genvar chan = 0; chan < CHANNELS; chan++) begin : pt
     logic signed [TERM_W-1:0] term;
 
     always_ff @(posedge gclk_proportional[chan]) begin
-      term <= word_pt;
+      term <= pt_rounded;
     end
 
     assign pt_all[chan] = term;
