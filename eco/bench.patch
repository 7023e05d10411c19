CIR saturation flag, release 1.1: model and bench

--- a/model/sts_fpv_model_pkg.sv
+++ b/model/sts_fpv_model_pkg.sv
@@ -26,6 +26,7 @@
   localparam int FIELD_DROPPED = 52;
   localparam int FIELD_RESYNC = 53;
   localparam int FIELD_RESET = 54;
+  localparam int FIELD_SATURATED = 55;
 
   function automatic int magnitude(int i, int q);
     int a;
@@ -141,8 +142,17 @@
     int cir_q[SUBSETS][TAPS];
     logic [7:0] received;
 
+    // A later group's add clipped an I or Q total (release 1.1): the count of clipped totals
+    // and the first group that clipped one.
+    bit saturated;
+    int clips;
+    int first_clip;
+
     function new();
       received = '0;
+      saturated = 1'b0;
+      clips = 0;
+      first_clip = -1;
     endfunction
 
     // Copy received subsets
@@ -163,6 +173,7 @@
 
   class fpv_outcome;
     int status;
+    bit saturated;
     int peak_tap;
     int peak_mag;
     int fp_tap;
@@ -185,6 +196,7 @@
       value[45:39] = 7'(peak_tap);
       value[49:46] = 4'(rejected);
       value[51:50] = 2'(status);
+      value[FIELD_SATURATED] = saturated;
       return value;
     endfunction
   endclass
@@ -222,18 +234,29 @@
         end
       end
 
-      // load first, then add saturated
+      // load first, then add saturated; a clipped add sets the packet's flag
       for (int k = 0; k < TAPS; k++) begin
         if (!cir.received[subset]) begin
           cir.cir_i[subset][k] = sum_i[k];
           cir.cir_q[subset][k] = sum_q[k];
         end else begin
-          cir.cir_i[subset][k] = saturate_cir(cir.cir_i[subset][k] + sum_i[k]);
-          cir.cir_q[subset][k] = saturate_cir(cir.cir_q[subset][k] + sum_q[k]);
+          int total_i;
+          int total_q;
+          total_i = cir.cir_i[subset][k] + sum_i[k];
+          total_q = cir.cir_q[subset][k] + sum_q[k];
+          if (saturate_cir(total_i) != total_i)
+            cir.clips++;
+          if (saturate_cir(total_q) != total_q)
+            cir.clips++;
+          if (cir.clips > 0 && cir.first_clip < 0)
+            cir.first_clip = g;
+          cir.cir_i[subset][k] = saturate_cir(total_i);
+          cir.cir_q[subset][k] = saturate_cir(total_q);
         end
       end
       cir.received[subset] = 1'b1;
     end
+    cir.saturated = cir.clips > 0;
     return cir;
   endfunction
 
@@ -241,6 +264,7 @@
   function automatic fpv_outcome search(fpv_cir cir, fpv_config settings);
     fpv_outcome result;
     result = new();
+    result.saturated = cir.saturated;
     result.floor_comb = 0;
     foreach (result.floor_sub[s])
       result.floor_sub[s] = 0;
@@ -316,7 +340,7 @@
     return result;
   endfunction
 
-  // Build an error result
+  // Build an error result: every measured field, SATURATED included, is zero
   function automatic logic [63:0] error_word(int status);
     logic [63:0] value;
     value = '0;
--- a/tb/sts_fpv_tb.sv
+++ b/tb/sts_fpv_tb.sv
@@ -25,6 +25,8 @@
   localparam logic [13:0] ADDR_CIR = 14'h2000;
   localparam logic [31:0] THRESH_RESET = 32'h0000_1830;
   localparam logic [31:0] ENV_RESET = 32'h4040_4040;
+  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam int LANE_TAPS = TAPS / 4;
 
   logic clk;
   logic pclk;
@@ -619,7 +621,7 @@
 
   task automatic case_register_map();
     say("case register map: reset values, unmapped addresses, read-only writes, pstrb");
-    expect_read(ADDR_ID, {16'h4650, 8'h01, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID");
+    expect_read(ADDR_ID, {16'h4650, ID_VERSION, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID");
     expect_read(ADDR_THRESH, THRESH_RESET, 32'hffff_ffff, 1'b0, "THRESH reset");
     expect_read(ADDR_COUNTS, 32'h0, 32'hffff_ffff, 1'b0, "COUNTS reset");
     expect_read(ADDR_SET0, 32'h0, 32'hffff_ffff, 1'b0, "SET0 reset");
@@ -642,7 +644,7 @@
     expect_write(ADDR_COUNTS, 32'h00ff_ffff, 4'b1111, 1'b1, "COUNTS write");
     expect_write(ADDR_SET0, 32'h0007_ffff, 4'b1111, 1'b1, "SET0 write");
     expect_write(ADDR_SET1, 32'h0007_ffff, 4'b1111, 1'b1, "SET1 write");
-    expect_read(ADDR_ID, {16'h4650, 8'h01, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID after write");
+    expect_read(ADDR_ID, {16'h4650, ID_VERSION, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID after write");
     expect_read(ADDR_COUNTS, 32'h0, 32'hffff_ffff, 1'b0, "COUNTS after write");
     expect_read(ADDR_SET0, 32'h0, 32'hffff_ffff, 1'b0, "SET0 after write");
 
@@ -869,7 +871,7 @@
     join
     wait_cycles(30);
     expect_read(ADDR_THRESH, THRESH_RESET, 32'hffff_ffff, 1'b0, "THRESH after reset under a write");
-    expect_read(ADDR_ID, {16'h4650, 8'h01, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID after reset under a write");
+    expect_read(ADDR_ID, {16'h4650, ID_VERSION, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID after reset under a write");
 
     say("case presetn alone in mid-traffic, then every port in the first cycle after it");
     expect_write(ADDR_ENV + 14'h4, 32'h1122_3344, 4'b1111, 1'b0, "ENV1 before presetn");
@@ -1837,6 +1839,369 @@
     check_readback(60);
   endtask
 
+  // Saturation flag (release 1.1)
+  // A path of amplitude 40 quantizes to -32 wherever its pulse's sign makes it negative. Groups
+  // whose polarity bytes are all zero on a +40 path therefore sum to exactly +1024 at the path's
+  // tap, and groups of all-one bytes on a -40 path to exactly -1024; the path's other taps (8
+  // chips apart) stay below that at the packet's ends. Drawn polarity bytes give 992 to 1024 in
+  // magnitude at the path's tap and small sums at the others. Bank lane q holds taps
+  // q*TAPS/4 to q*TAPS/4+TAPS/4-1.
+  function automatic int lane_tap(int lane, int offset);
+    return lane * LANE_TAPS + offset;
+  endfunction
+
+  function automatic tb_channel clip_channel(int tap, bit negative, bit on_i, bit on_q);
+    tb_channel channel;
+    real amplitude;
+    amplitude = negative ? -40.0 : 40.0;
+    channel = new();
+    channel.add_iq(tap, on_i ? amplitude : 0.0, on_q ? amplitude : 0.0);
+    channel.noise = 0.0;
+    return channel;
+  endfunction
+
+  // Eight paths on taps 0 to 7 put a full-scale chip on every chip, so every tap of every lane sums
+  // to +1024 in each group that has all its pulses
+  function automatic tb_channel wide_channel();
+    tb_channel channel;
+    channel = new();
+    for (int tap = 0; tap < 8; tap++)
+      channel.add_iq(tap, 40.0, 40.0);
+    channel.noise = 0.0;
+    return channel;
+  endfunction
+
+  // Every group to one subset, exactly +1024 or -1024 at the tap
+  function automatic tb_plan full_scale_plan(int groups, int subset, int tap, bit negative,
+                                             bit on_i, bit on_q, string label);
+    tb_plan plan;
+    plan = new_plan(groups, clip_channel(tap, negative, on_i, on_q), label);
+    for (int g = 0; g < groups; g++) begin
+      plan.subset[g] = subset;
+      plan.polarity[g] = negative ? 32'hffff_ffff : 32'h0;
+    end
+    return plan;
+  endfunction
+
+  // Drawn polarity: clipping groups to one subset and a few to the others, shuffled. Thirty-six
+  // groups of at least 992 clip for sure, even when the packet before spills into the first
+  // group, and no other subset gets enough groups to clip.
+  function automatic tb_plan drawn_clip_plan(int clipping, int others, int subset, int tap,
+                                             bit negative, bit on_i, bit on_q, string label);
+    tb_plan plan;
+    int order[$];
+    plan = new_plan(clipping + others, clip_channel(tap, negative, on_i, on_q), label);
+    for (int n = 0; n < clipping; n++)
+      order.push_back(subset);
+    for (int n = 0; n < others; n++) begin
+      int other;
+      other = (subset + 1 + rng.below(SUBSETS - 1)) % SUBSETS;
+      order.push_back(other);
+    end
+    for (int n = order.size() - 1; n > 0; n--) begin
+      int other;
+      int keep;
+      other = rng.below(n + 1);
+      keep = order[n];
+      order[n] = order[other];
+      order[other] = keep;
+    end
+    foreach (order[n])
+      plan.subset[n] = order[n];
+    return plan;
+  endfunction
+
+  task automatic send_lone(tb_plan plan, output int number);
+    number = model.next_serial;
+    send(plan, after_latest(10));
+    check_quiet(plan.label);
+  endtask
+
+  // Check a packet's result against the flag and status the case was built for. Status 0 stands
+  // for a normal end (FIRST_PATH or PEAK_ONLY). A set of 0 or 1 is checked in SETn's PACKET.
+  task automatic expect_flag(int number, bit flag, int status, int set, string what);
+    fpv_packet packet;
+    logic [63:0] word;
+    logic [31:0] state;
+    logic error;
+    packet = model.find(number % 256);
+    if (packet == null || packet.entry == null || packet.entry.shown == NEVER) begin
+      fail($sformatf("%s: packet %0d gave no result", what, number));
+      return;
+    end
+    word = packet.entry.word;
+    say($sformatf("%s: packet %0d result %h, SATURATED %b", what, number, word, word[FIELD_SATURATED]));
+    if (word[FIELD_SATURATED] !== flag)
+      fail($sformatf("%s: packet %0d result %h has SATURATED %b, expected %b", what, number, word,
+                     word[FIELD_SATURATED], flag));
+    if (status == 0 ? word[51:50] > STATUS_PEAK_ONLY : word[51:50] != 2'(status))
+      fail($sformatf("%s: packet %0d result %h has status %0d, expected %s", what, number, word,
+                     word[51:50], status == 0 ? "a normal end" : $sformatf("%0d", status)));
+    if (status == 0 && (packet.cir == null || packet.cir.saturated != flag))
+      fail($sformatf("%s: the stimulus did not give the model flag %b", what, flag));
+    if (set >= 0) begin
+      read_register(set ? ADDR_SET1 : ADDR_SET0, state, error);
+      if (error || state[7:0] !== 8'(number))
+        fail($sformatf("%s: SET%0d %h does not hold packet %0d", what, set, state, number));
+    end
+  endtask
+
+  // Check that the stimulus reached the figures of the case
+  task automatic expect_total(int number, int subset, int tap, int value_i, int value_q,
+                              int first_clip, string what);
+    fpv_packet packet;
+    packet = model.find(number % 256);
+    if (packet == null || packet.cir == null) begin
+      fail($sformatf("%s: packet %0d has no CIR in the model", what, number));
+      return;
+    end
+    if (packet.cir.cir_i[subset][tap] != value_i || packet.cir.cir_q[subset][tap] != value_q ||
+        packet.cir.first_clip != first_clip)
+      fail($sformatf("%s: stimulus gave %0d, %0d at tap %0d, first clip in group %0d; the case needs %0d, %0d, %0d",
+                     what, packet.cir.cir_i[subset][tap], packet.cir.cir_q[subset][tap], tap,
+                     packet.cir.first_clip, value_i, value_q, first_clip));
+  endtask
+
+  // Read a CIR word of a set that no packet fills
+  task automatic expect_bank_word(int set, int subset, int tap, int value_i, int value_q, string what);
+    logic [31:0] data;
+    logic error;
+    read_cir(set, subset, tap, data, error);
+    if (error !== 1'b0 || data !== {16'(value_i), 16'(value_q)})
+      fail($sformatf("%s: CIR set %0d subset %0d tap %0d read %h, expected %h", what, set, subset,
+                     tap, data, {16'(value_i), 16'(value_q)}));
+  endtask
+
+  task automatic apb_reset_pulse();
+    @(posedge pclk);
+    #1;
+    presetn = 1'b0;
+    #(3.3 * PCLK_PERIOD);
+    presetn = 1'b1;
+    do begin
+      @(posedge pclk);
+      #1;
+    end while (apb_stage2 !== 1'b1);
+  endtask
+
+  task automatic test_saturation();
+    tb_plan plan;
+    tb_plan clean;
+    tb_plan next;
+    tb_plan held[4];
+    sts_item_t items[$];
+    int number;
+    int tap;
+    int waited;
+    longint released;
+    logic [31:0] state;
+    logic error;
+    ready_percent = 100;
+
+    say("case SATURATED: ID version of release 1.1");
+    expect_read(ADDR_ID, {16'h4650, ID_VERSION, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID version");
+
+    // Lone packets, one at a time, all in set 0
+    say("case SATURATED: 31 groups of +1024 to one subset end at 31744 and do not clip");
+    tap = lane_tap(0, 0);
+    send_lone(full_scale_plan(31, 1, tap, 1'b0, 1'b1, 1'b1, "31 x +1024"), number);
+    expect_total(number, 1, tap, 31744, 31744, -1, "31 x +1024");
+    expect_flag(number, 1'b0, 0, 0, "31 x +1024");
+
+    say("case SATURATED: 32 groups of +1024 clip in the last group's dump only, nothing else in flight");
+    tap = lane_tap(1, LANE_TAPS - 1);
+    send_lone(full_scale_plan(32, 2, tap, 1'b0, 1'b1, 1'b0, "32 x +1024"), number);
+    expect_total(number, 2, tap, 32767, 0, 31, "32 x +1024");
+    expect_flag(number, 1'b1, 0, 0, "32 x +1024");
+
+    say("case SATURATED: a first-group write over a clipped word takes the group sum alone");
+    send_lone(full_scale_plan(2, 2, tap, 1'b0, 1'b1, 1'b0, "2 x +1024 over 32767"), number);
+    expect_total(number, 2, tap, 2048, 0, -1, "2 x +1024 over 32767");
+    expect_flag(number, 1'b0, 0, 0, "2 x +1024 over 32767");
+
+    say("case SATURATED: 32 groups of -1024 end exactly at -32768 and do not clip");
+    tap = lane_tap(2, 5);
+    send_lone(full_scale_plan(32, 3, tap, 1'b1, 1'b1, 1'b1, "32 x -1024"), number);
+    expect_total(number, 3, tap, -32768, -32768, -1, "32 x -1024");
+    expect_flag(number, 1'b0, 0, 0, "32 x -1024");
+
+    say("case SATURATED: 33 groups of -1024 clip in the last group's dump only, nothing else in flight");
+    tap = lane_tap(3, LANE_TAPS - 1);
+    send_lone(full_scale_plan(33, 4, tap, 1'b1, 1'b1, 1'b1, "33 x -1024"), number);
+    expect_total(number, 4, tap, -32768, -32768, 32, "33 x -1024");
+    expect_flag(number, 1'b1, 0, 0, "33 x -1024");
+
+    say("case SATURATED: 31 groups of +1024 and one of +1023 end exactly at 32767 and do not clip");
+    tap = lane_tap(3, 0);
+    plan = full_scale_plan(32, 0, tap, 1'b0, 1'b1, 1'b1, "31 x +1024, 1 x +1023");
+    plan.polarity[31][31] = 1'b1;
+    send_lone(plan, number);
+    expect_total(number, 0, tap, 32767, 32767, -1, "31 x +1024, 1 x +1023");
+    expect_flag(number, 1'b0, 0, 0, "31 x +1024, 1 x +1023");
+
+    // Whatever the bank ports read last in this set is now a clipped word.
+    say("case SATURATED: 33 groups of +1024 on every tap clip every word, then a packet's first groups");
+    plan = new_plan(33, wide_channel(), "33 x +1024 on every tap");
+    for (int g = 0; g < 33; g++) begin
+      plan.subset[g] = 6;
+      plan.polarity[g] = 32'h0;
+    end
+    send_lone(plan, number);
+    for (int lane = 0; lane < 4; lane++)
+      expect_total(number, 6, lane_tap(lane, LANE_TAPS - 1), 32767, 32767, 31, "33 x +1024 on every tap");
+    expect_flag(number, 1'b1, 0, 0, "33 x +1024 on every tap");
+    tap = lane_tap(2, 9);
+    send_lone(full_scale_plan(2, 6, tap, 1'b0, 1'b1, 1'b1, "2 x +1024 over a clipped set"), number);
+    expect_total(number, 6, tap, 2048, 2048, -1, "2 x +1024 over a clipped set");
+    expect_flag(number, 1'b0, 0, 0, "2 x +1024 over a clipped set");
+
+    // Both sets
+    say("case SATURATED: a clipped packet in set 0, then at once a clean packet in set 1");
+    plan = drawn_clip_plan(36, 4, 5, lane_tap(0, 7), 1'b0, 1'b1, 1'b0, "clipped in set 0");
+    clean = new_plan(16, multipath(rng), "clean in set 1");
+    number = model.next_serial;
+    send(plan, after_latest(10));
+    send(clean, after_latest(0));
+    check_quiet("clipped, then clean in the other set");
+    expect_flag(number, 1'b1, 0, 0, "clipped in set 0");
+    expect_flag(number + 1, 1'b0, 0, 1, "clean in set 1 after a clip in set 0");
+
+    say("case SATURATED: clean in set 0, clipped in set 1 at once, clean in set 0 at once");
+    clean = new_plan(16, multipath(rng), "clean in set 0");
+    plan = drawn_clip_plan(36, 3, 6, lane_tap(2, 0), 1'b1, 1'b0, 1'b1, "clipped in set 1");
+    next = new_plan(16, multipath(rng), "clean in set 0 again");
+    number = model.next_serial;
+    send(clean, after_latest(10));
+    send(plan, after_latest(0));
+    send(next, after_latest(0));
+    check_quiet("clean, clipped, clean in alternate sets");
+    expect_flag(number, 1'b0, 0, -1, "clean in set 0");
+    expect_flag(number + 1, 1'b1, 0, 1, "clipped in set 1");
+    expect_flag(number + 2, 1'b0, 0, 0, "clean in set 0 after a clip in set 1");
+
+    // Ends with errors
+    // Each packet clips in the dump of group 31, which ends long before group 35's bytes break
+    // the packet; the set's words read back as clipped afterwards.
+    say("case SATURATED: a clip, then FRAMING");
+    tap = lane_tap(1, 3);
+    plan = full_scale_plan(38, 7, tap, 1'b0, 1'b1, 1'b1, "clip then FRAMING");
+    number = model.next_serial;
+    plan.start = after_latest(10);
+    plans.push_back(plan);
+    items.delete();
+    plan_bytes(rng, plan, 38, 1'b1, 6, 12, items);
+    items[5 * 35].data[6] = 1'b1;
+    push_items(items);
+    check_quiet("clip then FRAMING");
+    expect_flag(number, 1'b0, STATUS_FRAMING, 0, "clip then FRAMING");
+    expect_bank_word(0, 7, tap, 32767, 32767, "clip before FRAMING");
+
+    say("case SATURATED: a clip, then UNDERRUN");
+    tap = lane_tap(2, LANE_TAPS - 1);
+    plan = full_scale_plan(37, 3, tap, 1'b0, 1'b0, 1'b1, "clip then UNDERRUN");
+    number = model.next_serial;
+    plan.start = after_latest(10);
+    plans.push_back(plan);
+    items.delete();
+    plan_bytes(rng, plan, 37, 1'b1, 6, 12, items);
+    for (int n = 5 * 35 + 2; n < items.size(); n++)
+      items[n].earliest = larger(items[n].earliest, items[5 * 35 + 1].earliest + 153);
+    push_items(items);
+    check_quiet("clip then UNDERRUN");
+    expect_flag(number, 1'b0, STATUS_UNDERRUN, 0, "clip then UNDERRUN");
+    expect_bank_word(0, 3, tap, 0, 32767, "clip before UNDERRUN");
+
+    say("case SATURATED: a clip, then a start that cuts the packet, clean in set 1");
+    tap = lane_tap(3, 2);
+    plan = full_scale_plan(36, 4, tap, 1'b0, 1'b1, 1'b1, "clip then cut");
+    number = model.next_serial;
+    plan.start = after_latest(10);
+    plans.push_back(plan);
+    items.delete();
+    plan_bytes(rng, plan, 35, 1'b0, 6, 12, items);
+    push_items(items);
+    clean = new_plan(4, multipath(rng), "cutting packet");
+    send(clean, plan.group_beat(34) + 20);
+    check_quiet("clip then cut");
+    expect_flag(number, 1'b0, STATUS_UNDERRUN, 0, "clip then cut");
+    expect_flag(number + 1, 1'b0, 0, 1, "cutting packet in set 1");
+    expect_bank_word(0, 4, tap, 32767, 32767, "clip before the cut");
+
+    // Resets
+    say("case SATURATED: a clipped result held on the port across presetn, then a core reset");
+    tap = lane_tap(0, LANE_TAPS - 1);
+    plan = full_scale_plan(32, 5, tap, 1'b0, 1'b1, 1'b0, "clipped before reset");
+    number = model.next_serial;
+    send(plan, after_latest(10));
+    wait_until(plan.last_beat() - 20);
+    ready_low = 1'b1;
+    wait_until(plan.last_beat() + WINDOW_BEATS + 40);
+    apb_reset_pulse();
+    waited = 0;
+    while (res_valid !== 1'b1 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_cycles(4);
+    expect_total(number, 5, tap, 32767, 0, 31, "clipped before reset, across presetn");
+    expect_flag(number, 1'b1, 0, 0, "clipped before reset, across presetn");
+    @(negedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    ready_low = 1'b0;
+    #(2.5 * clk_period);
+    rst_n = 1'b1;
+    released = cycle;
+    say("core reset released with a clipped result on the port; packets in the first cycle and after");
+    plan = full_scale_plan(3, 5, tap, 1'b0, 1'b1, 1'b0, "first cycle after reset");
+    send(plan, released + 2, 6, 40);
+    expect_take_at = released + 2;
+    ready_high_at = released + 2;
+    next = drawn_clip_plan(36, 2, 0, lane_tap(1, 0), 1'b1, 1'b1, 1'b1, "clipped in set 1 after reset");
+    send(next, after_latest(0));
+    clean = new_plan(16, multipath(rng), "clean in set 0 after reset");
+    send(clean, after_latest(0));
+    check_quiet("after a core reset");
+    expect_flag(0, 1'b0, 0, -1, "first cycle after reset");
+    expect_flag(1, 1'b1, 0, 1, "clipped in set 1 after reset");
+    expect_flag(2, 1'b0, 0, 0, "clean in set 0 after reset");
+
+    // Full queue
+    say("case SATURATED: results held in a full queue with res_ready low, presetn meanwhile");
+    ready_low = 1'b1;
+    held[0] = full_scale_plan(32, 0, lane_tap(3, LANE_TAPS - 1), 1'b0, 1'b1, 1'b1, "held in the head");
+    held[1] = drawn_clip_plan(36, 2, 1, lane_tap(2, 11), 1'b1, 1'b1, 1'b0, "held in the spare");
+    held[2] = new_plan(20, multipath(rng), "clean, searched behind a full queue");
+    held[3] = full_scale_plan(32, 6, lane_tap(1, 0), 1'b0, 1'b0, 1'b1, "clipped behind a full queue");
+    number = model.next_serial;
+    send(held[0], after_latest(10));
+    send(held[1], after_latest(0));
+    send(held[2], after_latest(0));
+
+    // The last one starts once the clean packet's echoes have died, so that it sums exactly.
+    send(held[3], after_latest(100));
+    wait_until(held[3].last_beat() + WINDOW_BEATS + 80);
+    for (int set = 0; set < 2; set++) begin
+      read_register(set ? ADDR_SET1 : ADDR_SET0, state, error);
+      say($sformatf("SET%0d %h with the result queue full", set, state));
+      if (state[7:0] !== 8'(number + 2 + set) || state[16] !== 1'b1 || state[18] !== 1'b1)
+        fail($sformatf("SET%0d %h does not hold packet %0d complete and searching behind the full queue",
+                       set, state, number + 2 + set));
+    end
+    apb_reset_pulse();
+    wait_cycles(20);
+    ready_low = 1'b0;
+    ready_percent = 60;
+    check_quiet("results held in a full queue");
+    expect_total(number, 0, lane_tap(3, LANE_TAPS - 1), 32767, 32767, 31, "held in the head");
+    expect_total(number + 3, 6, lane_tap(1, 0), 0, 32767, 31, "clipped behind a full queue");
+    expect_flag(number, 1'b1, 0, -1, "held in the head");
+    expect_flag(number + 1, 1'b1, 0, -1, "held in the spare");
+    expect_flag(number + 2, 1'b0, 0, 0, "clean, searched behind a full queue");
+    expect_flag(number + 3, 1'b1, 0, 1, "clipped behind a full queue");
+    expect_read(ADDR_ID, {16'h4650, ID_VERSION, 8'(TAPS)}, 32'hffff_ffff, 1'b0, "ID version at the end");
+  endtask
+
   task automatic finish_run();
     if (model != null)
       while (model.errors.size() > 0)
@@ -1924,6 +2289,7 @@
       "backpressure": test_backpressure();
       "stream": test_stream();
       "readback": test_readback();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
