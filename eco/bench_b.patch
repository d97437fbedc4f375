--- a/tb/quillback_dfe_tb.sv
+++ b/tb/quillback_dfe_tb.sv
@@ -36,6 +36,8 @@
   localparam logic [31:0] CONTROL_FIELDS = 32'h0000_3F3F;
   localparam logic [31:0] STATUS_LOCKS = 32'h0000_3F3F;
   localparam int DSP_READY_BIT = 24;
+  localparam logic [31:0] STATUS_LOSS = 32'h0003_0000;
+  localparam int LOSS_BIT = 16;               // lane n at LOSS_BIT + n
 
   localparam logic [2:0] SIZE_BYTE = 3'd0;
   localparam logic [2:0] SIZE_HALF = 3'd1;
@@ -181,6 +183,7 @@
   logic [31:0] control_file [1];
   logic [31:0] counts_file [26];
   logic [31:0] lock_file [1];
+  logic [31:0] loss_file [1];
   logic [31:0] change_file [64];
   logic [31:0] in0_file [MAX_INPUT];
   logic [31:0] in1_file [MAX_INPUT];
@@ -767,9 +770,14 @@
     if ((value & mask) != (expected & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
   endtask
 
+  logic [31:0] control_now = '0;             // CONTROL as last written
+
+  always @(negedge hresetn) control_now = '0;
+
   // Enables take two clk_dsp edges to cross, so traffic starts a little after the write.
   task automatic write_control(input logic [31:0] value);
     reg_write(ADDR_CONTROL, value);
+    control_now = value & CONTROL_FIELDS;
     reg_expect(ADDR_CONTROL, value & CONTROL_FIELDS, 32'hFFFF_FFFF, "CONTROL after write");
     wait_cycles(8);
   endtask
@@ -1034,14 +1042,33 @@
     write_control(control_file[0]);
   endtask
 
-  task automatic check_final_locks(input string what);
+  task automatic check_final_locks(input string what, input logic [1:0] carried = 2'b00);
     logic [31:0] value;
+    logic [31:0] flags;
     if (!lock_loaded) fail({what, ": lock.hex missing, the final lock bits cannot be checked"});
+    need_file(case_path("b_loss_flags", {case_name, ".hex"}));
+    $readmemh(case_path("b_loss_flags", {case_name, ".hex"}), loss_file);
+    if ((loss_file[0] & ~STATUS_LOSS) != 0) fail($sformatf("b_loss_flags/%s.hex holds %08h", case_name, loss_file[0]));
+    flags = loss_file[0] | (32'(carried) << LOSS_BIT);
     reg_read(ADDR_STATUS, value);
     if ((value & STATUS_LOCKS) != (lock_file[0] & STATUS_LOCKS)) begin
       fail($sformatf("%s: STATUS lock bits %04h, expected %04h", what, value & STATUS_LOCKS, lock_file[0] & STATUS_LOCKS));
     end
-    if (value[17:16] != 2'b00) fail($sformatf("%s: STATUS %08h, bits 16 and 17 must read 0", what, value));
+    if ((value & STATUS_LOSS) != flags) fail($sformatf("%s: STATUS %08h, loss flags should read %08h", what, value, flags));
+  endtask
+
+  // Every loss that a dsp_rst_n causes has reached the flags once DSP_READY reads 1.
+  task automatic clear_loss_flags(input string what);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      polls++;
+      if (polls > 200) fail({what, ": DSP_READY never reads 1"});
+      reg_read(ADDR_STATUS, value);
+    end while (!value[DSP_READY_BIT]);
+    reg_write(ADDR_STATUS, STATUS_LOSS);
+    reg_expect(ADDR_STATUS, 32'h0, STATUS_LOSS, {what, ", loss flags after a clearing write"});
   endtask
 
   // WORKLOAD
@@ -1152,6 +1179,7 @@
     release_dsp_reset(0.05 * dsp_period);
     start_traffic();
     await_dsp_ready(0, "after the dsp_rst_n during a settings write");
+    clear_loss_flags("after the dsp_rst_n during a settings write");
 
     // From cleared state to the end, reading back every settings word meanwhile
     forked_done = 1'b0;
@@ -1201,6 +1229,7 @@
       free_outputs = 1'b0;
     end
     $display("INFO %0d one-cycle resets in test mode, %0d outputs between them compared bit-exact", ROUND_CYCLES, compared);
+    clear_loss_flags("after one-cycle dsp_rst_n in test mode");
     restart_from_cleared_loops(CHECK_EXACT);
     wait_traffic_done("short from cleared loops after one-cycle dsp_rst_n in test mode");
     check_final_locks("short after one-cycle dsp_rst_n in test mode");
@@ -1266,6 +1295,7 @@
     end
     wait (err_head[0] == err_tail[0] && err_head[1] == err_tail[1]);
     wait_cycles(40);
+    clear_loss_flags("every channel locked before a short dsp_rst_n pulse");
     reg_expect(ADDR_STATUS, 32'h0100_3F3F, 32'hFFFF_FFFF, "every channel locked before a short dsp_rst_n pulse");
     if (got[0][0] + got[1][0] == 0 || in_next[0] >= in_total[0]) fail("short reset: the pulse would not land in mid-traffic");
 
@@ -1279,12 +1309,13 @@
     push_first_burst_errors();
     wait (err_head[0] == err_tail[0] && err_head[1] == err_tail[1]);
     wait_cycles(10);
-    reg_expect(ADDR_STATUS, 32'h0100_0000, 32'hFFFF_FFFF, "lock bits after a short dsp_rst_n pulse");
+    // The pulse clears twelve locked detectors of enabled channels, a loss in both lanes.
+    reg_expect(ADDR_STATUS, 32'h0103_0000, 32'hFFFF_FFFF, "lock bits after a short dsp_rst_n pulse");
 
     stream_reset();
     start_traffic();
     wait_traffic_done("short from cleared loops after a short dsp_rst_n pulse");
-    check_final_locks("short after a short dsp_rst_n pulse");
+    check_final_locks("short after a short dsp_rst_n pulse", 2'b11);
     readback_settings("settings after a short dsp_rst_n pulse");
   endtask
 
@@ -1654,6 +1685,7 @@
       start_traffic();
       wait_sweep();
     end
+    clear_loss_flags("after six dsp_rst_n during bursts");
     forked_done = 1'b0;
     fork
       begin
@@ -1675,16 +1707,20 @@
     return 8 * lane + ch;
   endfunction
 
-  // Polls STATUS every hclk cycle while the error word that should flip one lock bit goes in.
-  task automatic lock_step(input int lane, input int ch, input logic [31:0] word, input bit flips, input string what);
+  // Polls STATUS every hclk cycle while the error word that decides one lock bit goes in. The
+  // lane's loss flag must take its new value in the same read as the lock bit.
+  task automatic status_step(input int lane, input int ch, input logic [31:0] word, input bit new_value,
+                             input bit flag_new, input string what);
     int bit_index;
-    bit new_value;
+    int flag_index;
+    bit flips;
     realtime accepted_at;
     realtime bound;
     int first_new;
     int count_before;
     bit_index = status_bit(lane, ch);
-    new_value = flips ? !status_expected[bit_index] : status_expected[bit_index];
+    flag_index = LOSS_BIT + lane;
+    flips = new_value != status_expected[bit_index];
     count_before = err_accepted[lane];
     xfer_clear();
     for (int i = 0; i < 16; i++) xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
@@ -1704,9 +1740,13 @@
     first_new = -1;
     for (int i = 0; i < xfer_count; i++) begin
       logic [31:0] others;
+      bit flag_now;
       if (xfer_resp[i] != RESP_OKAY) fail({what, ": STATUS read got ", resp_name(xfer_resp[i])});
-      others = (xfer_rdata[i] ^ status_expected) & ~(32'h1 << bit_index);
-      if (others != 0) fail($sformatf("%s: STATUS %08h, expected %08h apart from bit %0d", what, xfer_rdata[i], status_expected, bit_index));
+      others = (xfer_rdata[i] ^ status_expected) & ~(32'h1 << bit_index) & ~(32'h1 << flag_index);
+      if (others != 0) begin
+        fail($sformatf("%s: STATUS %08h, expected %08h apart from bits %0d and %0d", what, xfer_rdata[i],
+                       status_expected, bit_index, flag_index));
+      end
       if (xfer_end[i] < accepted_at && xfer_rdata[i][bit_index] != status_expected[bit_index]) begin
         fail($sformatf("%s: STATUS bit %0d changed before the error word went in", what, bit_index));
       end
@@ -1716,10 +1756,26 @@
         fail($sformatf("%s: STATUS bit %0d still %0d %0.1f ns after the error word", what, bit_index,
                        xfer_rdata[i][bit_index], xfer_end[i] - accepted_at));
       end
+      flag_now = first_new >= 0 ? flag_new : status_expected[flag_index];
+      if (xfer_rdata[i][flag_index] != flag_now) begin
+        fail($sformatf("%s: STATUS %08h, loss flag of lane %0d should read %0d while lock bit %0d reads %0d", what,
+                       xfer_rdata[i], lane, flag_now, bit_index, xfer_rdata[i][bit_index]));
+      end
     end
     if (first_new < 0) fail($sformatf("%s: STATUS bit %0d never read %0d", what, bit_index, new_value));
     if (flips && xfer_end[first_new] - accepted_at > lock_latency_max) lock_latency_max = xfer_end[first_new] - accepted_at;
     status_expected[bit_index] = new_value;
+    status_expected[flag_index] = flag_new;
+  endtask
+
+  // A fall of the lock bit of an enabled channel sets its lane's loss flag.
+  task automatic lock_step(input int lane, input int ch, input logic [31:0] word, input bit flips, input string what);
+    int bit_index;
+    bit new_value;
+    bit_index = status_bit(lane, ch);
+    new_value = flips ? !status_expected[bit_index] : status_expected[bit_index];
+    status_step(lane, ch, word, new_value,
+                status_expected[LOSS_BIT + lane] || (status_expected[bit_index] && !new_value && control_now[bit_index]), what);
   endtask
 
   task automatic send_errors(input int lane, input logic [31:0] word, input int count);
@@ -1813,6 +1869,7 @@
     #(DRIVE_DELAY);
     hresetn = 1'b1;
     repeat (6) @(posedge hclk);
+    status_expected &= ~STATUS_LOSS;
     reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
     reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "lock bits after hresetn");
     send_errors(1, error_word(3, 5000, 0), 3);
@@ -2501,6 +2558,421 @@
     if (faults != "") fail({"dsp_pulse_short:", faults});
   endtask
 
+  // ROUNDING OF THE PROPORTIONAL TIMING TERM
+  // Each case holds every channel's timing error at one value for a run of bursts, with KP_T of 11
+  // to 14, so the stream shows a term one LSB off.
+  task automatic test_rounding();
+    prepare_case("b_rounding", 1'b0);
+    start_traffic();
+    wait_traffic_done("b_rounding");
+    check_final_locks("b_rounding");
+
+    fresh_lanes("before b_rounding_swap");
+    clear_loss_flags("before b_rounding_swap");
+    prepare_case("b_rounding_swap", 1'b0);
+    start_traffic();
+    wait_traffic_done("b_rounding_swap");
+    check_final_locks("b_rounding_swap");
+  endtask
+
+  // LOCK LOSS FLAGS
+  // Lock windows stay 0 until a burst reads them, and the cases used here set them to 0, so a zero
+  // error word is inside the window and a timing error of 1 is outside.
+  function automatic logic [31:0] inside_word(input int ch);
+    return error_word(ch, 0, 0);
+  endfunction
+
+  function automatic logic [31:0] outside_word(input int ch);
+    return error_word(ch, 1, 0);
+  endfunction
+
+  function automatic logic [31:0] channel_bit(input int lane, input int ch);
+    return 32'h1 << status_bit(lane, ch);
+  endfunction
+
+  function automatic logic [31:0] flag_bit(input int lane);
+    return 32'h1 << (LOSS_BIT + lane);
+  endfunction
+
+  // From a count of 0, thirty words inside and the deciding one polled
+  task automatic loss_lock(input int lane, input int ch, input string what);
+    send_errors(lane, inside_word(ch), 30);
+    status_step(lane, ch, inside_word(ch), 1'b1, status_expected[LOSS_BIT + lane], what);
+  endtask
+
+  // From a count of 31, three words outside and the deciding one polled
+  task automatic loss_unlock(input int lane, input int ch, input bit flag_new, input string what);
+    send_errors(lane, outside_word(ch), 3);
+    status_step(lane, ch, outside_word(ch), 1'b0, flag_new, what);
+  endtask
+
+  task automatic expect_status(input string what);
+    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, what);
+  endtask
+
+  // A STATUS write, the read whose address phase is its data phase, and one more read
+  task automatic status_write(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
+                              input logic [31:0] flags_after, input string what);
+    xfer_clear();
+    xfer_add(addr, 1'b1, size, wdata);
+    xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
+    xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
+    ahb_run();
+    status_expected = (status_expected & ~STATUS_LOSS) | flags_after;
+    for (int i = 0; i < xfer_count; i++) begin
+      if (xfer_resp[i] != RESP_OKAY || xfer_waits[i] != 0) begin
+        fail($sformatf("%s: transfer %0d got %s after %0d wait states", what, i, resp_name(xfer_resp[i]), xfer_waits[i]));
+      end
+      if (i > 0 && xfer_rdata[i] != status_expected) begin
+        fail($sformatf("%s: STATUS reads %08h after a size %0d write of %08h at %03h, expected %08h", what,
+                       xfer_rdata[i], size, wdata, addr, status_expected));
+      end
+    end
+  endtask
+
+  task automatic test_lock_loss();
+    status_expected = 32'h0100_0000;
+    expect_status("STATUS before any error word");
+
+    // Every channel, enabled and then disabled
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        string what;
+        what = $sformatf("lane %0d ch %0d", lane, ch);
+        write_control(channel_bit(lane, ch));
+        loss_lock(lane, ch, {what, " locks, enabled"});
+        loss_unlock(lane, ch, 1'b1, {what, " loses lock, enabled"});
+        status_write(ADDR_STATUS, SIZE_WORD, flag_bit(lane), 32'h0, {what, ", flag cleared"});
+        write_control(CONTROL_FIELDS & ~channel_bit(lane, ch));
+        loss_lock(lane, ch, {what, " locks, disabled"});
+        loss_unlock(lane, ch, 1'b0, {what, " loses lock, disabled"});
+      end
+    end
+    $display("INFO every channel set its lane's loss flag when enabled and left it when disabled");
+
+    // Held over time and over every write without a 1 in its bit of byte lane 2
+    write_control(CONTROL_FIELDS);
+    loss_lock(0, 2, "lane 0 ch 2 locks");
+    loss_unlock(0, 2, 1'b1, "lane 0 ch 2 loses lock");
+    for (int i = 0; i < 4; i++) begin
+      #(1000.0);
+      expect_status("lane 0 flag held");
+    end
+    status_write(ADDR_STATUS, SIZE_WORD, ~STATUS_LOSS, flag_bit(0), "word write of 0 to both flags");
+    status_write(ADDR_STATUS, SIZE_BYTE, 32'hFFFF_FFFF, flag_bit(0), "byte write of ones at 008");
+    status_write(ADDR_STATUS + 12'd1, SIZE_BYTE, 32'hFFFF_FFFF, flag_bit(0), "byte write of ones at 009");
+    status_write(ADDR_STATUS + 12'd3, SIZE_BYTE, 32'hFFFF_FFFF, flag_bit(0), "byte write of ones at 00B");
+    status_write(ADDR_STATUS, SIZE_HALF, 32'hFFFF_FFFF, flag_bit(0), "halfword write of ones at 008");
+    status_write(ADDR_STATUS + 12'd2, SIZE_BYTE, 32'hFFFE_FFFF, flag_bit(0), "byte write at 00A with 1 for lane 1 alone");
+    write_control(32'h0);
+    write_control(CONTROL_FIELDS);
+    expect_status("lane 0 flag after CONTROL writes");
+
+    // Each flag cleared alone, by byte, halfword and word writes
+    loss_lock(1, 4, "lane 1 ch 4 locks");
+    loss_unlock(1, 4, 1'b1, "lane 1 ch 4 loses lock");
+    status_write(ADDR_STATUS + 12'd2, SIZE_BYTE, 32'h0001_0000, flag_bit(1), "byte write of 1 to LANE0_LOSS");
+    loss_lock(0, 2, "lane 0 ch 2 locks again");
+    loss_unlock(0, 2, 1'b1, "lane 0 ch 2 loses lock again");
+    status_write(ADDR_STATUS + 12'd2, SIZE_HALF, 32'h0002_0000, flag_bit(0), "halfword write of 1 to LANE1_LOSS");
+    loss_lock(1, 4, "lane 1 ch 4 locks again");
+    loss_unlock(1, 4, 1'b1, "lane 1 ch 4 loses lock again");
+    status_write(ADDR_STATUS, SIZE_WORD, 32'hFFFF_FFFF, 32'h0, "word write of ones");
+
+    // Enabling a channel, locked or not, and disabling a locked one are no loss
+    write_control(CONTROL_FIELDS & ~(channel_bit(0, 0) | channel_bit(0, 5) | channel_bit(1, 1)));
+    loss_lock(0, 5, "lane 0 ch 5 locks, disabled");
+    loss_lock(1, 3, "lane 1 ch 3 locks, enabled");
+    write_control(CONTROL_FIELDS & ~channel_bit(1, 3));
+    for (int i = 0; i < 3; i++) begin
+      repeat (LOCK_STATUS_HCLK) @(posedge hclk);
+      expect_status("after enabling unlocked and locked channels and disabling a locked one");
+    end
+
+    // The enable when the lock bit falls decides
+    loss_unlock(0, 5, 1'b1, "lane 0 ch 5, enabled after it locked, loses lock");
+    loss_unlock(1, 3, 1'b0, "lane 1 ch 3, disabled after it locked, loses lock");
+
+    // A loss with the lane's other channels unlocked, disabled, or locked and disabled
+    status_write(ADDR_STATUS, SIZE_WORD, STATUS_LOSS, 32'h0, "both flags cleared");
+    loss_lock(1, 3, "lane 1 ch 3 locks, disabled");
+    loss_lock(1, 0, "lane 1 ch 0 locks");
+    loss_lock(1, 5, "lane 1 ch 5 locks");
+    loss_unlock(1, 0, 1'b1, "lane 1 ch 0 loses lock, ch 1 2 4 unlocked, ch 3 locked but disabled, ch 5 locked");
+    loss_unlock(1, 5, 1'b1, "lane 1 ch 5 loses lock with the flag already set");
+    expect_status("after the last loss");
+  endtask
+
+  // LOSS AND WRITE IN THE SAME CYCLE
+  localparam int SWEEP_READS = 24;
+  localparam int SWEEP_ATTEMPTS = 40;
+  localparam int KIND_CLEAR = 0;              // STATUS write of 1 to the lane's flag
+  localparam int KIND_DISABLE = 1;            // CONTROL write disabling the channel
+  localparam int KIND_ENABLE = 2;             // CONTROL write enabling the channel
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      KIND_CLEAR: return "clearing write";
+      KIND_DISABLE: return "CONTROL write disabling";
+      default: return "CONTROL write enabling";
+    endcase
+  endfunction
+
+  // One attempt reads STATUS every hclk cycle with the write at position place and pushes the word
+  // that loses lock at a fixed time. loss_at is the last read that still shows the lock bit, so the
+  // held bit fell at the edge ending that read's address phase. The write acts at the edge ending
+  // read place + 1.
+  task automatic same_cycle_attempt(input int kind, input int lane, input int ch, input int place, output int loss_at);
+    int bit_index;
+    int flag_index;
+    logic [31:0] control_before;
+    logic [31:0] control_after;
+    bit flag_start;
+    bit set_by_loss;
+    bit unlocked_seen;
+    string what;
+    bit_index = status_bit(lane, ch);
+    flag_index = LOSS_BIT + lane;
+    control_before = kind == KIND_ENABLE ? CONTROL_FIELDS & ~channel_bit(lane, ch) : CONTROL_FIELDS;
+    control_after = kind == KIND_CLEAR ? control_before : control_before ^ channel_bit(lane, ch);
+    what = $sformatf("%s lane %0d ch %0d at read %0d", kind_name(kind), lane, ch, place);
+
+    // Locked at a count of 7, with the flag cleared ahead of a CONTROL write
+    write_control(control_before);
+    if (kind != KIND_CLEAR) status_write(ADDR_STATUS, SIZE_WORD, flag_bit(lane), status_expected & STATUS_LOSS & ~flag_bit(lane), {what, ", flag cleared"});
+    send_errors(lane, inside_word(ch), 31);
+    send_errors(lane, outside_word(ch), 3);
+    repeat (LOCK_STATUS_HCLK + 2) @(posedge hclk);
+    status_expected[bit_index] = 1'b1;
+    expect_status({what, ", before the reads"});
+    flag_start = status_expected[flag_index];
+
+    xfer_clear();
+    for (int i = 0; i < SWEEP_READS; i++) begin
+      if (i != place) xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
+      else if (kind == KIND_CLEAR) xfer_add(ADDR_STATUS, 1'b1, SIZE_WORD, flag_bit(lane));
+      else xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, control_after);
+    end
+    forked_done = 1'b0;
+    fork
+      begin
+        ahb_run();
+        forked_done = 1'b1;
+      end
+    join_none
+    repeat (3) @(posedge hclk);
+    error_push(lane, outside_word(ch));
+    wait (forked_done);
+    if (kind != KIND_CLEAR) control_now = control_after;
+
+    loss_at = -1;
+    unlocked_seen = 1'b0;
+    for (int i = 0; i < xfer_count; i++) begin
+      if (xfer_resp[i] != RESP_OKAY || xfer_waits[i] != 0) fail($sformatf("%s: transfer %0d got %s", what, i, resp_name(xfer_resp[i])));
+      if (i == place) continue;
+      if (xfer_rdata[i][bit_index]) begin
+        if (unlocked_seen) fail({what, ": lock bit set again after it fell"});
+        loss_at = i;
+      end else begin
+        unlocked_seen = 1'b1;
+      end
+    end
+    if (loss_at < 0 || !unlocked_seen) fail({what, ": the lock bit did not fall within the reads"});
+
+    // A loss up to the edge at which the write acts sees the enable from before it
+    set_by_loss = loss_at <= place + 1 ? control_before[bit_index] : control_after[bit_index];
+    for (int i = 0; i < xfer_count; i++) begin
+      bit flag_want;
+      logic [31:0] others;
+      if (i == place) continue;
+      if (kind == KIND_CLEAR && i == place + 1) flag_want = 1'b0;
+      else if (kind == KIND_CLEAR && i > place + 1) flag_want = loss_at >= place + 1 && i > loss_at;
+      else flag_want = flag_start || (set_by_loss && i > loss_at);
+      others = (xfer_rdata[i] ^ status_expected) & ~(32'h1 << bit_index) & ~(32'h1 << flag_index);
+      if (others != 0) fail($sformatf("%s: read %0d gives STATUS %08h, expected %08h apart from bits %0d and %0d", what, i,
+                                      xfer_rdata[i], status_expected, bit_index, flag_index));
+      if (xfer_rdata[i][flag_index] != flag_want) begin
+        fail($sformatf("%s: read %0d gives STATUS %08h, loss flag should read %0d (lock bit last read 1 in read %0d)", what, i,
+                       xfer_rdata[i], flag_want, loss_at));
+      end
+      status_expected[flag_index] = flag_want;
+    end
+    status_expected[bit_index] = 1'b0;
+  endtask
+
+  // Moves the write over the loss until the loss has landed just before, in and one cycle after the
+  // cycle in which the write acts. The clocks are asynchronous, so the loss edge moves by a cycle from
+  // one attempt to the next. A loss one cycle before that cycle falls in the write's own slot, where
+  // no read shows it, so it counts with a loss two cycles before.
+  task automatic same_cycle_sweep(input int kind, input int lane, input int ch);
+    int offsets [3] = '{0, 1, -1};
+    int seen [3] = '{0, 0, 0};
+    int estimate;
+    int attempts;
+    int place;
+    int loss_at;
+    estimate = 10;
+    attempts = 0;
+    while (seen[0] == 0 || seen[1] < 2 || seen[2] == 0) begin
+      if (attempts == SWEEP_ATTEMPTS) begin
+        fail($sformatf("%s lane %0d: in %0d attempts the loss landed %0d, %0d and %0d times just before, in and one cycle after the write's cycle",
+                       kind_name(kind), lane, attempts, seen[0], seen[1], seen[2]));
+      end
+      place = estimate - 1 - offsets[attempts % 3];
+      if (place < 1) place = 1;
+      if (place > SWEEP_READS - 3) place = SWEEP_READS - 3;
+      same_cycle_attempt(kind, lane, ch, place, loss_at);
+      if (loss_at >= place - 1 && loss_at <= place + 2) seen[loss_at == place - 1 ? 0 : loss_at - place]++;
+      estimate = loss_at;
+      attempts++;
+    end
+    $display("INFO %s lane %0d ch %0d: the loss landed %0d times in the cycle in which the write acts, %0d times just before and %0d one cycle after, %0d attempts",
+             kind_name(kind), lane, ch, seen[1], seen[0], seen[2], attempts);
+  endtask
+
+  task automatic test_loss_same_cycle();
+    status_expected = 32'h0100_0000;
+    for (int lane = 0; lane < LANES; lane++) begin
+      same_cycle_sweep(KIND_CLEAR, lane, 3 - lane);
+      same_cycle_sweep(KIND_DISABLE, lane, 3 - lane);
+      same_cycle_sweep(KIND_ENABLE, lane, 3 - lane);
+    end
+  endtask
+
+  // RESETS AND LOSS FLAGS
+  // While dsp_rst_n acts, the lock bits fall at a time the interface leaves open. A lane's flag must
+  // then read 1 exactly when the lock bit of its watched channel (locked and enabled) reads 0.
+  function automatic void check_reset_status(input logic [31:0] value, input logic [1:0] flags_before,
+                                             input int watch0, input int watch1, input string what);
+    int watch [LANES];
+    watch = '{watch0, watch1};
+    if (value[DSP_READY_BIT]) fail($sformatf("%s: STATUS %08h shows DSP_READY", what, value));
+    if ((value & ~(STATUS_LOCKS | STATUS_LOSS)) != 0 || (value & STATUS_LOCKS & ~status_expected) != 0) begin
+      fail($sformatf("%s: STATUS %08h, bits set that should not be", what, value));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      bit flag_want;
+      flag_want = flags_before[lane] || (watch[lane] >= 0 && !value[status_bit(lane, watch[lane])]);
+      if (value[LOSS_BIT + lane] != flag_want) fail($sformatf("%s: STATUS %08h, loss flag of lane %0d should read %0d", what, value, lane, flag_want));
+    end
+  endfunction
+
+  task automatic reads_in_dsp_reset(input logic [1:0] flags_before, input int watch0, input int watch1, input string what);
+    logic [31:0] value;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(ADDR_STATUS, value);
+      check_reset_status(value, flags_before, watch0, watch1, what);
+    end
+  endtask
+
+  // The transfer's address phase is the first hclk cycle after the release.
+  task automatic first_access_after_dsp_reset(input real offset_ns, input bit write, input logic [31:0] wdata,
+                                              output logic [31:0] rdata, input string what);
+    int resp;
+    release_dsp_reset(offset_ns);
+    ahb_single(ADDR_STATUS, write, SIZE_WORD, wdata, rdata, resp);
+    if (resp != RESP_OKAY) fail({what, ": got ", resp_name(resp)});
+  endtask
+
+  task automatic hclk_reset_release_with(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
+                                         output logic [31:0] rdata, input string what);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    ahb_drive_time = $realtime;
+    xfer_clear();
+    xfer_add(addr, write, SIZE_WORD, wdata);
+    ahb_run();
+    if (xfer_resp[0] != RESP_OKAY || xfer_waits[0] != 0) begin
+      fail($sformatf("%s: first access after hresetn got %s after %0d wait states", what, resp_name(xfer_resp[0]), xfer_waits[0]));
+    end
+    rdata = xfer_rdata[0];
+  endtask
+
+  function automatic void expect_mid_traffic(input string what);
+    if (got[0][0] + got[1][2] + got[1][3] == 0 || in_next[0] >= in_total[0] || in_next[1] >= in_total[1]) begin
+      fail({what, ": the reset would not land in mid-traffic"});
+    end
+  endfunction
+
+  // The repeat case runs open loop with windows of 0, so error words move only the lock detectors
+  // and its outputs are still compared.
+  task automatic test_loss_resets();
+    logic [31:0] control;
+    logic [31:0] value;
+    prepare_case("repeat", 1'b0);
+    control = control_file[0];
+    if (control != (channel_bit(0, 0) | channel_bit(1, 2) | channel_bit(1, 3))) fail("repeat case enables other channels");
+    status_expected = 32'h0100_0000;
+    start_traffic();
+    wait_cycles(300);
+
+    // dsp_rst_n with lane 0 ch 0 locked and enabled, lane 1 ch 5 locked and disabled
+    loss_lock(0, 0, "lane 0 ch 0 locks, enabled, in traffic");
+    loss_lock(1, 5, "lane 1 ch 5 locks, disabled, in traffic");
+    expect_mid_traffic("first dsp_rst_n");
+    assert_dsp_reset(0.41 * dsp_period);
+    stream_reset();
+    reads_in_dsp_reset(2'b00, 0, -1, "first dsp_rst_n held");
+    first_access_after_dsp_reset(0.62 * dsp_period, 1'b0, 32'h0, value, "STATUS read in the first cycle after dsp_rst_n");
+    check_reset_status(value, 2'b00, 0, -1, "STATUS read in the first cycle after dsp_rst_n");
+    start_traffic();
+    await_dsp_ready(0, "after the first dsp_rst_n");
+    status_expected = 32'h0100_0000 | flag_bit(0);
+    expect_status("a dsp_rst_n is a loss for lane 0 ch 0 and none for the disabled lane 1 ch 5");
+
+    // dsp_rst_n keeps lane 0's flag, sets lane 1's, and a clearing write in its first cycle acts
+    wait_cycles(300);
+    loss_lock(1, 3, "lane 1 ch 3 locks, enabled, in traffic");
+    expect_mid_traffic("second dsp_rst_n");
+    assert_dsp_reset(0.17 * dsp_period);
+    stream_reset();
+    reads_in_dsp_reset(2'b01, -1, 3, "second dsp_rst_n held");
+    first_access_after_dsp_reset(0.88 * dsp_period, 1'b1, flag_bit(0), value, "clearing write in the first cycle after dsp_rst_n");
+    start_traffic();
+    await_dsp_ready(1, "after the second dsp_rst_n");
+    status_expected = 32'h0100_0000 | flag_bit(1);
+    expect_status("lane 0 flag cleared after dsp_rst_n, lane 1 flag set by it");
+    status_write(ADDR_STATUS + 12'd2, SIZE_BYTE, 32'h0002_0000, 32'h0, "lane 1 flag cleared");
+
+    // hresetn in traffic clears both flags and the held bits, and the detectors stay locked
+    write_control(control | channel_bit(0, 4) | channel_bit(1, 1));
+    loss_lock(0, 4, "lane 0 ch 4 locks");
+    loss_unlock(0, 4, 1'b1, "lane 0 ch 4 loses lock");
+    loss_lock(1, 1, "lane 1 ch 1 locks");
+    loss_unlock(1, 1, 1'b1, "lane 1 ch 1 loses lock");
+    loss_lock(0, 4, "lane 0 ch 4 locks again");
+    loss_lock(1, 1, "lane 1 ch 1 locks again");
+    expect_mid_traffic("hresetn");
+    @(posedge hclk);
+    #(7.0);
+    hresetn = 1'b0;
+    set_check_mode(CHECK_PREFIX);
+    hclk_reset_release_with(ADDR_STATUS, 1'b0, 32'h0, value, "STATUS read in the first cycle after hresetn");
+    if ((value & ~(32'h1 << DSP_READY_BIT)) != 0) fail($sformatf("first STATUS read after hresetn gives %08h, flags and lock bits must be 0", value));
+    repeat (LOCK_STATUS_HCLK + 2) @(posedge hclk);
+    status_expected = 32'h0100_0000 | channel_bit(0, 4) | channel_bit(1, 1);
+    expect_status("lock bits back after hresetn without a loss flag");
+    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
+
+    // Enabling the locked channels in the first cycle after hresetn is no loss
+    @(posedge hclk);
+    #(7.0);
+    hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    hclk_reset_release_with(ADDR_CONTROL, 1'b1, channel_bit(0, 4) | channel_bit(1, 1), value, "CONTROL write in the first cycle after hresetn");
+    control_now = channel_bit(0, 4) | channel_bit(1, 1);
+    repeat (LOCK_STATUS_HCLK + 2) @(posedge hclk);
+    expect_status("channels enabled in the first cycle after hresetn");
+    reg_expect(ADDR_CONTROL, control_now, 32'hFFFF_FFFF, "CONTROL written in the first cycle after hresetn");
+    loss_unlock(1, 1, 1'b1, "lane 1 ch 1 loses lock after hresetn");
+    loss_unlock(0, 4, 1'b1, "lane 0 ch 4 loses lock after hresetn");
+    wait (in_next[0] >= in_total[0] && in_next[1] >= in_total[1]);
+    wait_cycles(300);
+    $display("INFO loss flags across resets: outputs %s", count_summary());
+  endtask
+
+
   // RUN SELECTION
   initial begin
     void'($value$plusargs("period_ns=%f", dsp_period));
@@ -2538,6 +3010,10 @@
         fresh_lanes("short_events after enable_queued");
         test_dsp_pulse_short();
       end
+      "rounding": test_rounding();
+      "lock_loss": test_lock_loss();
+      "loss_same_cycle": test_loss_same_cycle();
+      "loss_resets": test_loss_resets();
       default: fail({"unknown test ", test_name});
     endcase
     if (!failed) begin
