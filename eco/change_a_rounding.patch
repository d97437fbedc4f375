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
@@ -111,6 +111,22 @@
     end
   end
 
+  // ROUNDING DECISIONS
+  // Only KP_T of 11 to 14 drops nonzero bits, by shifting the error right by 1 to 4. The decision to
+  // round up at each of those shifts depends on the error alone, so all four are registered with the
+  // word, and the KP_T decode, which settles late in the cycle, only picks one after the register.
+  logic round_up_1;                            // highest dropped bit, and the LSB or a lower dropped bit
+  logic round_up_2;
+  logic round_up_3;
+  logic round_up_4;
+  logic rounds_now;                            // KP_T of 11 to 14, outside reset
+
+  assign round_up_1 = err_timing[0] & err_timing[1];
+  assign round_up_2 = err_timing[1] & (err_timing[2] | err_timing[0]);
+  assign round_up_3 = err_timing[2] & (err_timing[3] | (|err_timing[1:0]));
+  assign round_up_4 = err_timing[3] & (err_timing[4] | (|err_timing[2:0]));
+  assign rounds_now = !srst && kp_timing_now >= 4'd11 && kp_timing_now <= 4'd14;
+
   // ERROR REGISTER
   // The word is registered again with its channel's gains and window already selected.
   logic                     word_valid;
@@ -119,6 +135,13 @@
   logic signed [13:0]       word_timing;
   logic signed [13:0]       word_carrier;
   logic signed [TERM_W-1:0] word_pt;           // timing error after the KP_T shift
+  logic                     word_round_up_1;
+  logic                     word_round_up_2;
+  logic                     word_round_up_3;
+  logic                     word_round_up_4;
+  logic                     word_kp_bit0;      // KP_T[1:0], which picks the shift's decision
+  logic                     word_kp_bit1;
+  logic                     word_rounds;
   logic [3:0]               word_ki_timing;
   logic [3:0]          word_kp_carrier;
   logic [3:0]          word_ki_carrier;
@@ -142,6 +165,13 @@
     word_timing <= err_timing;
     word_carrier <= err_carrier;
     word_pt <= srst ? '0 : pt_shifted;
+    word_round_up_1 <= round_up_1;
+    word_round_up_2 <= round_up_2;
+    word_round_up_3 <= round_up_3;
+    word_round_up_4 <= round_up_4;
+    word_kp_bit0 <= kp_timing_now[0];
+    word_kp_bit1 <= kp_timing_now[1];
+    word_rounds <= rounds_now;
     word_ki_timing <= ki_timing_now;
     word_kp_carrier <= srst ? 4'd15 : kp_carrier_now;
     word_ki_carrier <= ki_carrier_now;
@@ -173,13 +203,34 @@
     );
   end
 
+  // Round half to even. Bits are dropped only for KP_T of 11 to 14, where the term lies in -4096
+  // to 4095, so a carry out of bit 12 comes only from -1, whose bits above 12 are all set. Inverting
+  // them on that carry clears them, which keeps the adder to the 13 bits of spare gates.
+  logic                     round_up;
+  logic                     pt_increment;
+  logic                     pt_carry;
+  logic signed [TERM_W-1:0] pt_rounded;
+
+  always_comb begin
+    case ({word_kp_bit1, word_kp_bit0})
+      2'd0:    round_up = word_round_up_2;     // KP_T 12
+      2'd1:    round_up = word_round_up_3;     // KP_T 13
+      2'd2:    round_up = word_round_up_4;     // KP_T 14
+      default: round_up = word_round_up_1;     // KP_T 11
+    endcase
+  end
+
+  assign pt_increment = word_rounds & round_up;
+  assign {pt_carry, pt_rounded[12:0]} = {1'b0, word_pt[12:0]} + 14'(pt_increment);
+  assign pt_rounded[TERM_W-1:13] = word_pt[TERM_W-1:13] ^ {(TERM_W - 13){pt_carry}};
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
