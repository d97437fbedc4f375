--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -142,18 +142,39 @@
     end
   end
 
+  // LOCK LOSS
+  logic       status_write;
+  logic [1:0] loss_set;
+  logic [1:0] loss_kept;
+  logic [1:0] loss_q;
+
+  assign status_write = register_write_q && (index_q[1:0] == 2'd2) && strobe[2];
+  assign loss_set[0] = |(enable_q[5:0] & lock_held_q[5:0] & ~lock_sync[5:0]);
+  assign loss_set[1] = |(enable_q[11:6] & lock_held_q[11:6] & ~lock_sync[11:6]);
+  assign loss_kept = loss_q & ~({2{status_write}} & hwdata[17:16]);
+
+  // A loss in the cycle of a clearing write sets the flag again, so that no loss goes unseen.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      loss_q <= '0;
+    end else begin
+      loss_q <= loss_kept | loss_set;
+    end
+  end
+
   // READ DATA
 
   logic [31:0] read_data;
 
-  // Reads take the next CONTROL value to return a write made in the cycle before.
+  // Reads take the next CONTROL value to return a write made in the cycle before. A loss flag
+  // is read after that write's clear but before a new loss, which shows with its lock bit.
   always_comb begin
     read_data = '0;
     if (register_page) begin
       case (haddr[3:2])
         2'd0: read_data = ID_VALUE;
         2'd1: read_data = {18'b0, enable_next[11:6], 2'b0, enable_next[5:0]};
-        2'd2: read_data = {7'b0, &dsp_ready_h, 10'b0, lock_held_q[11:6], 2'b0, lock_held_q[5:0]};
+        2'd2: read_data = {7'b0, &dsp_ready_h, 6'b0, loss_kept, 2'b0, lock_held_q[11:6], 2'b0, lock_held_q[5:0]};
         default: read_data = '0;
       endcase
     end
