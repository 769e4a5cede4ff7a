--- a/tb/mfec_tb.sv
+++ b/tb/mfec_tb.sv
@@ -170,6 +170,7 @@
     logic [15:0]      acks;
     logic [15:0]      naks;
     logic [15:0]      dropped;
+    logic [15:0]      duplicates;      // NAKs dropped as already queued
   } replay_state_t;
 
   // The spec lets a message take effect at either of two edges, so the bench keeps every
@@ -240,6 +241,9 @@
         state.naks = saturate(state.naks);
       end else begin
         state.dropped = saturate(state.dropped);
+        if (in_window(state, seq)) begin
+          state.duplicates = saturate(state.duplicates);
+        end
       end
     end
   endfunction
@@ -302,6 +306,9 @@
         state.naks = saturate(state.naks);
       end else begin
         state.dropped = saturate(state.dropped);
+        if (in_window(previous, message[7:0])) begin
+          state.duplicates = saturate(state.duplicates);
+        end
       end
     end else begin
       accepted = in_window(previous, message[7:0]);
@@ -505,6 +512,7 @@
       REG_ACKS: return {16'h0, state.acks};
       REG_NAKS: return {16'h0, state.naks};
       REG_MSG_DROPPED: return {16'h0, state.dropped};
+      REG_NAK_DUPLICATE: return {16'h0, state.duplicates};
       default: return 32'h0;
     endcase
   endfunction
@@ -998,7 +1006,8 @@
         escape_words_base = data[15:0];
         escape_words_mark = parsed_escape_words;
       end
-      REG_FRAMES_LIVE, REG_FRAMES_REPLAY, REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED: begin
+      REG_FRAMES_LIVE, REG_FRAMES_REPLAY, REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED,
+      REG_NAK_DUPLICATE: begin
         foreach (hypotheses[h]) begin
           case (address[5:0])
             REG_FRAMES_LIVE: hypotheses[h].frames_live = data[15:0];
@@ -1006,7 +1015,8 @@
             REG_FRAMES_RESEND: hypotheses[h].frames_resend = data[15:0];
             REG_ACKS: hypotheses[h].acks = data[15:0];
             REG_NAKS: hypotheses[h].naks = data[15:0];
-            default: hypotheses[h].dropped = data[15:0];
+            REG_MSG_DROPPED: hypotheses[h].dropped = data[15:0];
+            default: hypotheses[h].duplicates = data[15:0];
           endcase
         end
       end
@@ -1072,7 +1082,7 @@
     settle();
     addresses = {REG_ID, REG_FILL, REG_SCRATCH, REG_STATUS, REG_FRAMES_LIVE, REG_FRAMES_REPLAY,
                  REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED, REG_PKT_ERRORS,
-                 REG_FILL_WORDS, REG_ESC_WORDS};
+                 REG_FILL_WORDS, REG_ESC_WORDS, REG_NAK_DUPLICATE};
     read_registers(addresses, values);
     if (values[0] != ID_VALUE) begin
       fail($sformatf("%s: ID reads %08h", where, values[0]));
@@ -1083,8 +1093,8 @@
     if (values[2] != expected_scratch) begin
       fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, values[2], expected_scratch));
     end
-    for (int i = 3; i <= 9; i++) begin
-      if (i == 3 && phy_state != PHY_RUN) begin
+    for (int i = 3; i <= 13; i++) begin
+      if ((i == 3 && phy_state != PHY_RUN) || (i >= 10 && i <= 12)) begin
         continue;
       end
       prune_states(addresses[i], values[i]);
@@ -1108,8 +1118,8 @@
     if (failed) begin
       return;
     end
-    $display("%0t: %s: registers agree (live %0d, replay %0d, resend %0d, acks %0d, naks %0d, dropped %0d, bad packets %0d)",
-             $realtime, where, values[4], values[5], values[6], values[7], values[8], values[9], values[10]);
+    $display("%0t: %s: registers agree (live %0d, replay %0d, resend %0d, acks %0d, naks %0d, dropped %0d, duplicates %0d, bad packets %0d)",
+             $realtime, where, values[4], values[5], values[6], values[7], values[8], values[9], values[13], values[10]);
   endtask
 
   // RESETS
@@ -1871,7 +1881,7 @@
     check_registers("after power-on");
 
     // unused addresses read 0
-    for (int a = 13; a < 64; a++) begin
+    for (int a = 14; a < 64; a++) begin
       addresses.push_back(6'(a));
     end
     read_registers(addresses, values);
@@ -1902,13 +1912,13 @@
     check_registers("writes to ID and STATUS");
 
     // every counter
-    for (int a = 4; a <= 12; a++) begin
+    for (int a = 4; a <= 13; a++) begin
       write_register(8'(a), 32'hABCD_0000 + 32'(a * 32'h111));
     end
     check_registers("counters written");
 
     // writes that must not land
-    for (int a = 13; a < 64; a++) begin
+    for (int a = 14; a < 64; a++) begin
       write_register(8'(a), 32'hFFFF_FFFF);
     end
     high_addresses = {8'h40, 8'h41, 8'h42, 8'h44, 8'h47, 8'h4A, 8'h81, 8'hC2, 8'hFF};
@@ -2386,6 +2396,366 @@
     finish_run();
   endtask
 
+  // DUPLICATE NAKS
+
+  // Window moves, model views and count checks for these tests each run in one process of
+  // their own, like the register checks, so that the simulator compiles their bodies once.
+  int          view_size = 0;                 // 0 leaves the window as it is
+  bit          view_requested = 1'b0;
+  logic [7:0]  view_oldest = 8'h00;
+  logic [7:0]  view_next_live = 8'h00;
+
+  int          steps [3];                     // NAKS, MSG_DROPPED, NAK_DUPLICATE
+  bit          steps_mark = 1'b0;             // only read the counts as the new mark
+  string       steps_where = "";
+  bit          steps_requested = 1'b0;
+  logic [15:0] marked [3];
+
+  task automatic window_view(input int size);
+    view_size = size;
+    view_requested = 1'b1;
+    wait (!view_requested);
+  endtask
+
+  task automatic mark_nak_counts();
+    steps_mark = 1'b1;
+    steps_requested = 1'b1;
+    wait (!steps_requested);
+  endtask
+
+  // NAKS, MSG_DROPPED and NAK_DUPLICATE must have counted exactly these events since the
+  // mark, as the test itself works them out, and must agree with the bench model.
+  task automatic expect_nak_steps(input int naks, input int dropped, input int duplicates, input string where);
+    steps = '{naks, dropped, duplicates};
+    steps_where = where;
+    steps_mark = 1'b0;
+    steps_requested = 1'b1;
+    wait (!steps_requested);
+  endtask
+
+  initial begin
+    forever begin
+      wait (view_requested);
+      if (view_size > 0) begin
+        window_to(view_size);
+      end
+      view_oldest = model_oldest();
+      view_next_live = model_next_live();
+      view_requested = 1'b0;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (steps_requested);
+      do_nak_steps();
+      steps_requested = 1'b0;
+    end
+  end
+
+  task automatic do_nak_steps();
+    logic [5:0] addresses [$];
+    logic [31:0] values [$];
+    logic [15:0] counts [3];
+    settle();
+    addresses = {REG_NAKS, REG_MSG_DROPPED, REG_NAK_DUPLICATE};
+    read_registers(addresses, values);
+    for (int i = 0; i < 3; i++) begin
+      if (values[i][31:16] != 16'h0) begin
+        fail($sformatf("register 0x%02h reads %08h, bits 31:16 are not 0", addresses[i], values[i]));
+      end
+      counts[i] = values[i][15:0];
+    end
+    if (!steps_mark) begin
+      if (counts[0] != counted(marked[0], steps[0]) || counts[1] != counted(marked[1], steps[1])
+          || counts[2] != counted(marked[2], steps[2])) begin
+        fail($sformatf("%s: NAKS, MSG_DROPPED and NAK_DUPLICATE went from %04h, %04h, %04h to %04h, %04h, %04h, expected %0d, %0d and %0d more",
+                       steps_where, marked[0], marked[1], marked[2], counts[0], counts[1], counts[2],
+                       steps[0], steps[1], steps[2]));
+      end
+      check_registers(steps_where);
+    end
+    marked = counts;
+  endtask
+
+  task automatic expect_replays(input logic [7:0] seq, input int count, input string where);
+    if (slot_count[seq] != count) begin
+      fail($sformatf("%s: frame %0d was replayed %0d times, expected %0d", where, seq, slot_count[seq], count));
+    end
+  endtask
+
+  // Two NAKs for one frame ahead of the decision that replays it. Then the head entry and
+  // the one behind it are NAKed twice each, the last NAK landing after the head is taken.
+  task automatic duplicate_queued();
+    logic [7:0] first;
+    logic [7:0] second;
+    int replays;
+    window_view(8);
+    mark_nak_counts();
+    first = view_oldest + 8'd2;
+    replays = slot_count[first];
+    wait_phase(0);
+    send_nak(first);
+    send_nak(first);
+    wait_frames(2);
+    expect_replays(first, replays + 1, "two NAKs for one frame");
+    expect_nak_steps(1, 1, 1, "two NAKs for one frame before its decision");
+
+    window_view(8);
+    first = view_oldest + 8'd1;
+    second = first + 8'd3;
+    wait_phase(0);
+    send_nak(first);
+    send_nak(second);
+    send_nak(first);
+    send_nak(second);
+    wait_frames(3);
+    expect_nak_steps(2, 2, 2, "NAKs repeated for the head entry and the entry behind it");
+  endtask
+
+  // Sweep of the second NAK for a queued frame, pushed in half-cycle steps so that it takes
+  // effect from about 2 cycles before the decision that replays the frame to 2 cycles after.
+  // Its first byte is placed by stretching one bc_clk low phase, a quarter cycle off the clk
+  // edges. Up to the decision edge the NAK is a duplicate, and after it the NAK is accepted
+  // and the frame replayed once more. A step moves the effect by at most one edge, so a sweep
+  // that shows both outcomes has a step whose NAK met the decision.
+  task automatic duplicate_meet();
+    int dropped_points;
+    int accepted_points;
+    dropped_points = 0;
+    accepted_points = 0;
+    for (int step = -4; step <= 4; step++) begin
+      logic [7:0] seq;
+      realtime target;
+      int replays;
+      window_view(6);
+      mark_nak_counts();
+      seq = view_oldest + 8'd1;
+      replays = slot_count[seq];
+      wait_phase(2);
+      send_nak(seq);
+      target = last_sof_edge + (real'(FRAME_WORDS - DECISION_CYCLES) + step / 2.0 + 0.25) * period
+               - 3.0 * BC_PERIOD - 4.0 * period;
+      if (target < $realtime + 2.0 * BC_PERIOD) begin
+        fail($sformatf("bench cannot place the NAK of step %0d", step));
+      end
+      bc_rise_at = target;
+      send_nak(seq);
+      if (bc.first_edge < target - 0.002 || bc.first_edge > target + 0.002) begin
+        fail($sformatf("bench could not place the NAK's first byte at %0.3f ns (taken at %0.3f ns)", target, bc.first_edge));
+      end
+      wait_frames(3);
+      if (slot_count[seq] == replays + 1) begin
+        if (accepted_points > 0) begin
+          fail($sformatf("NAK of step %0d dropped, after a step whose NAK was accepted", step));
+        end
+        dropped_points++;
+        expect_nak_steps(1, 1, 1, $sformatf("NAK at the decision that takes its entry, step %0d", step));
+      end else begin
+        expect_replays(seq, replays + 2, $sformatf("NAK near the decision, step %0d", step));
+        accepted_points++;
+        expect_nak_steps(2, 0, 0, $sformatf("NAK after the decision that takes its entry, step %0d", step));
+      end
+    end
+    if (dropped_points == 0 || accepted_points == 0) begin
+      fail($sformatf("the sweep around the decision gave %0d dropped and %0d accepted NAKs", dropped_points, accepted_points));
+    end
+    $display("%0t: NAK around its decision: %0d steps dropped, %0d accepted", $realtime, dropped_points, accepted_points);
+  endtask
+
+  // NAK for the frame being replayed, sent in the cycle after the decision edge
+  task automatic duplicate_after_edge();
+    logic [7:0] seq;
+    int replays;
+    window_view(8);
+    mark_nak_counts();
+    seq = view_oldest + 8'd2;
+    replays = slot_count[seq];
+    wait_phase(2);
+    send_nak(seq);
+    wait_phase(FRAME_WORDS - DECISION_CYCLES + 1);
+    send_nak(seq);
+    wait_frames(3);
+    expect_replays(seq, replays + 2, "NAK after the decision edge");
+    expect_nak_steps(2, 0, 0, "NAK for the frame being replayed, after its decision edge");
+  endtask
+
+  // NAKs outside the window and for an acknowledged entry still in the queue
+  task automatic duplicate_stale();
+    logic [7:0] oldest;
+    window_view(8);
+    mark_nak_counts();
+    oldest = view_oldest;
+    wait_phase(2);
+    send_nak(oldest + 8'd1);
+    send_nak(oldest);
+    send_ack(oldest);
+    expect_queue_depth(1);
+    send_nak(oldest);
+    window_view(0);
+    send_nak(view_next_live + 8'd3);
+    send_nak(oldest - 8'd40);
+    expect_nak_steps(2, 3, 0, "NAKs outside the window and for an acknowledged entry");
+  endtask
+
+  // A WRITE and a NAK are both messages, which the clk side takes one at a time, so a write
+  // of NAK_DUPLICATE never meets its increment at the ports (csr_tb covers that edge). The
+  // write lands here between two duplicate NAKs, with the register read at every edge.
+  task automatic duplicate_write();
+    logic [7:0] first;
+    logic [7:0] second;
+    logic [31:0] seen [$];
+    window_view(8);
+    first = view_oldest + 8'd1;
+    second = first + 8'd2;
+    wait_phase(0);
+    send_nak(first);
+    send_nak(second);
+    fork
+      watch_register(REG_NAK_DUPLICATE, 120);
+      begin
+        send_nak(second);
+        write_register({2'b00, REG_NAK_DUPLICATE}, 32'h5A5A_8000);
+        send_nak(second);
+      end
+    join
+    seen.push_back(watched[0]);
+    foreach (watched[i]) begin
+      if (watched[i] != seen[seen.size()-1]) begin
+        seen.push_back(watched[i]);
+      end
+    end
+    if (seen.size() != 4 || seen[1] != seen[0] + 32'd1 || seen[2] != 32'h0000_8000 || seen[3] != 32'h0000_8001) begin
+      foreach (seen[i]) begin
+        $display("NAK_DUPLICATE value %0d: %08h", i, seen[i]);
+      end
+      fail($sformatf("NAK_DUPLICATE took %0d values around a write of 8000 between two duplicates, expected %08h, %08h, 8000, 8001",
+                     seen.size(), seen[0], seen[0] + 32'd1));
+    end
+    check_registers("write of NAK_DUPLICATE between two duplicates");
+  endtask
+
+  // Written near the top, then five duplicates
+  task automatic duplicate_saturate();
+    logic [7:0] first;
+    logic [7:0] second;
+    window_view(10);
+    write_register({2'b00, REG_NAK_DUPLICATE}, 32'hDEAD_FFFC);
+    expect_register(REG_NAK_DUPLICATE, 32'h0000_FFFC, "NAK_DUPLICATE written");
+    mark_nak_counts();
+    first = view_oldest + 8'd1;
+    second = first + 8'd4;
+    wait_phase(0);
+    send_nak(first);
+    send_nak(second);
+    repeat (5) begin
+      send_nak(second);
+    end
+    expect_nak_steps(2, 5, 5, "NAK_DUPLICATE saturated");
+    expect_register(REG_NAK_DUPLICATE, 32'h0000_FFFF, "NAK_DUPLICATE after five duplicates from FFFC");
+  endtask
+
+  // rst_n alone with duplicates counted, a duplicate NAK waiting in the message FIFO and
+  // NAK_DUPLICATE addressed through the release
+  task automatic duplicate_reset();
+    logic [7:0] bytes [$];
+    logic [7:0] first;
+    logic [7:0] second;
+    window_view(8);
+    write_register({2'b00, REG_NAK_DUPLICATE}, 32'h0000_5A5A);
+    first = view_oldest + 8'd1;
+    second = first + 8'd2;
+    wait_phase(0);
+    send_nak(first);
+    send_nak(first);
+    send_nak(second);
+    check_registers("duplicates before the reset");
+    expect_register(REG_NAK_DUPLICATE, 32'h0000_5A5B, "NAK_DUPLICATE before the reset");
+
+    bytes = {PACKET_NAK, second};
+    bytes.push_back(crc8(bytes));
+    reg_addr = REG_NAK_DUPLICATE;
+    reset_behind(bytes, 2, 1);
+    wait_ticks(30);
+    release_clk_reset();
+    while (cycle < clk_reset_to + 2) begin
+      @(tick);
+    end
+    if (reg_rdata != 32'h0) begin
+      fail($sformatf("NAK_DUPLICATE reads %08h at edge R+2, expected 0", reg_rdata));
+    end
+    wait_ticks(200);
+    check_registers("quiet time after a reset with duplicates counted");
+    wait_live(3);
+  endtask
+
+  // NAKs in the quiet time, for the frame queued before the reset and for the first frame to
+  // come, then the first duplicate after it
+  task automatic duplicate_quiet();
+    logic [7:0] first;
+    window_view(8);
+    first = view_oldest + 8'd1;
+    wait_phase(0);
+    send_nak(first);
+    assert_clk_reset();
+    wait_ticks(10);
+    release_clk_reset();
+    wait_ticks(100);
+    mark_nak_counts();
+    send_nak(first);
+    send_nak(first);
+    send_nak(8'h00);
+    send_nak(8'h00);
+    expect_nak_steps(0, 4, 0, "NAKs in the quiet time");
+    wait_live(3);
+    wait_phase(0);
+    send_nak(8'h01);
+    send_nak(8'h01);
+    expect_nak_steps(1, 1, 1, "first duplicate after the quiet time");
+  endtask
+
+  // The run nak_duplicate takes every case in turn, and a case's own name runs it alone. The
+  // tests run in a process of their own, which keeps them out of the main process's code,
+  // already the largest that the simulator compiles.
+  string duplicate_cases [8] = '{"duplicate_queued", "duplicate_meet", "duplicate_after_edge", "duplicate_stale",
+                                 "duplicate_write", "duplicate_saturate", "duplicate_reset", "duplicate_quiet"};
+  bit    duplicate_started = 1'b0;
+
+  function automatic bit is_duplicate_test(input string name);
+    foreach (duplicate_cases[i]) begin
+      if (name == duplicate_cases[i]) begin
+        return 1'b1;
+      end
+    end
+    return name == "nak_duplicate";
+  endfunction
+
+  initial begin
+    wait (duplicate_started);
+    power_on(SOURCE_ALWAYS);
+    fill_count_exact = 1'b1;
+    wait_live(8);
+    foreach (duplicate_cases[i]) begin
+      if (test_name != "nak_duplicate" && test_name != duplicate_cases[i]) begin
+        continue;
+      end
+      case (i)
+        0: duplicate_queued();
+        1: duplicate_meet();
+        2: duplicate_after_edge();
+        3: duplicate_stale();
+        4: duplicate_write();
+        5: duplicate_saturate();
+        6: duplicate_reset();
+        default: duplicate_quiet();
+      endcase
+    end
+    window_view(8);
+    ack_lag = 0;
+    wait_frames(4);
+    finish_run();
+  end
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2419,7 +2789,13 @@
       "reset_bc": test_reset_bc();
       "reset_both": test_reset_both();
       "mixed": test_mixed();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: begin
+        if (is_duplicate_test(test_name)) begin
+          duplicate_started = 1'b1;
+        end else begin
+          fail($sformatf("unknown test %s", test_name));
+        end
+      end
     endcase
   end
 
@@ -2452,6 +2828,7 @@
       "reset_clk": return 1.9;
       "reset_bc": return 15.5;
       "reset_both": return 22.6;
+      "nak_duplicate": return 17.4;
       default: return 7.2;
     endcase
   endfunction
--- a/tb/mfec_tb_pkg.sv
+++ b/tb/mfec_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [5:0] REG_PKT_ERRORS = 6'h0A;
   localparam logic [5:0] REG_FILL_WORDS = 6'h0B;
   localparam logic [5:0] REG_ESC_WORDS = 6'h0C;
+  localparam logic [5:0] REG_NAK_DUPLICATE = 6'h0D;
   localparam logic [31:0] ID_VALUE = 32'h4D46_4543;
 
   // Back-channel packet types
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -85,7 +85,7 @@
      - Fill and escape words, S2
    * - packets
      - Idle link (frame 0 matches the zero-payload vector). Every register read and written,
-       read-only registers and unused addresses (0x0D to 0x3F, 0x40 and above) ignore writes.
+       read-only registers and unused addresses (0x0E to 0x3F, 0x40 and above) ignore writes.
        Bad CRC, early and late ``bc_last``, unknown types and over-length packets each count once
        in PKT_ERRORS. Byte gaps with a stray ``bc_last``. A write that meets a counter increment
        wins, a read during a write returns the old value, and counters saturate at 0xFFFF.
@@ -113,9 +113,75 @@
      - Random ACKs (in and out of the window), NAKs, bad packets, byte gaps, ingress gaps and
        M or E words, all at any phase of the frame.
      - All of the above together
+   * - nak_duplicate
+     - The eight cases of NAK_DUPLICATE below, one after another.
+     - NAK_DUPLICATE, window rules, requests that meet, ``rst_n`` alone
 
 Every run ends with a read of all registers against the model.
 
+Duplicate NAKs
+==============
+
+NAK_DUPLICATE counts the NAKs dropped because their frame waits in the replay queue as an
+unacknowledged entry. The bench model counts them with the other drops, so every register check
+of every run compares NAK_DUPLICATE with the model. The run ``nak_duplicate`` adds the cases
+below. The sign-off command allows twelve runs, so the cases share one run. Each can also be run
+alone with ``+test=`` and its name.
+
+Each case reads NAKS, MSG_DROPPED and NAK_DUPLICATE before and after its messages. The three
+counts must have moved by exactly the numbers that the case works out from the specification,
+and the full register check against the model follows. Where a case depends on whether a
+frame is replayed again, the bench also counts the replays at the pins.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Case
+     - What it does and checks
+   * - duplicate_queued
+     - Two NAKs for one frame before its decision. NAKS, MSG_DROPPED and NAK_DUPLICATE each
+       count one, and the frame is replayed once. Then NAK(a), NAK(b), NAK(a), NAK(b), the last
+       taking effect after the decision that takes a, while b still waits. NAKS, MSG_DROPPED and
+       NAK_DUPLICATE each count two.
+   * - duplicate_meet
+     - The second NAK for a queued frame is placed in half-cycle steps so that it takes effect
+       from about 2 cycles before the decision that replays the frame to 2 cycles after it.
+       Up to the decision edge it counts in MSG_DROPPED and NAK_DUPLICATE and the frame goes out
+       once. After it the NAK counts in NAKS and the frame goes out twice. The outcome must change
+       once, from dropped to accepted. A step moves the NAK by at most one edge, so the last
+       dropped step met the decision.
+   * - duplicate_after_edge
+     - A NAK for the frame being replayed, sent in the cycle after its decision edge. It is
+       accepted (NAKS one more, MSG_DROPPED and NAK_DUPLICATE unchanged) and the frame is
+       replayed again.
+   * - duplicate_stale
+     - NAK(o + 1), NAK(o), ACK(o), so that the acknowledged entry o stays in the queue behind the
+       replay of o + 1 (STATUS shows a depth of 1). NAK(o) then, and NAKs above the window and far
+       below it, count in MSG_DROPPED only.
+   * - duplicate_write
+     - A write of NAK_DUPLICATE between two duplicate NAKs, with the register read at every edge.
+       It must show the old value, one more, the written [15:0] and one more, in that order.
+   * - duplicate_saturate
+     - A write of 0xDEADFFFC reads 0x0000FFFC. Five duplicates then leave NAK_DUPLICATE at
+       0xFFFF, while MSG_DROPPED counts all five.
+   * - duplicate_reset
+     - NAK_DUPLICATE at 0x5A5B from a write and a duplicate, a duplicate NAK waiting in the
+       message FIFO, then ``rst_n`` alone with ``reg_addr`` at 0x0D through the release.
+       ``reg_rdata`` must read 0 at edge R+2, which shows the register that edge R+1 addressed,
+       and the waiting NAK is never counted.
+   * - duplicate_quiet
+     - A reset, then in the quiet time two NAKs for the frame queued before it and two for frame
+       0. MSG_DROPPED counts four and NAK_DUPLICATE none. After the quiet time two NAKs for frame
+       1 count one in each of NAKS, MSG_DROPPED and NAK_DUPLICATE.
+
+A write and a counter increment in one cycle cannot be produced at the ports for NAK_DUPLICATE.
+Its increments come from NAKs and its writes from WRITE packets, and both reach the ``clk`` side
+through the message FIFO, whose head holds one message at a time. ``duplicate_write`` puts the
+write as close to the increments as the back channel allows. The unit bench ``csr_tb`` drives
+the event and a write of 0x0D in the same cycle and checks that the write wins. It also checks
+that a write of another address leaves the increment alone.
+
 Surviving mutants
 =================
 
--- a/tb/unit/csr_tb.sv
+++ b/tb/unit/csr_tb.sv
@@ -7,7 +7,7 @@
   logic        wr_valid = 1'b0;
   logic [7:0]  wr_addr = 8'h00;
   logic [31:0] wr_data = 32'h0;
-  logic [8:0]  events = 9'h000;
+  logic [9:0]  events = 10'h000;
   logic [4:0]  st_unacked = 5'd0;
   logic [4:0]  st_queue = 5'd0;
   logic        st_quiet = 1'b0;
@@ -34,6 +34,7 @@
     .ev_msg_drop(events[5]),
     .ev_fill_word(events[7]),
     .ev_esc_word(events[8]),
+    .ev_nak_duplicate(events[9]),
     .st_unacked(st_unacked),
     .st_queue(st_queue),
     .st_quiet(st_quiet),
@@ -100,7 +101,7 @@
 
     // RESET VALUES
     check_read(6'h01, 32'h0);
-    for (int address = 4; address <= 12; address++) begin
+    for (int address = 4; address <= 13; address++) begin
       check_read(6'(address), 32'h0);
     end
 
@@ -117,7 +118,9 @@
     // IGNORED WRITES
     write(8'h00, 32'hFFFF_FFFF);
     write(8'h03, 32'hFFFF_FFFF);
+    write(8'h0E, 32'hFFFF_FFFF);
     write(8'h20, 32'hFFFF_FFFF);
+    write(8'h4D, 32'h0000_1234);
     write(8'h41, 32'h0000_00AA);
     write(8'h42, 32'hAAAA_AAAA);
     write(8'h44, 32'h0000_7777);
@@ -128,6 +131,8 @@
     check_read(6'h04, 32'h0);
     check_read(6'h20, 32'h0);
     check_read(6'h0D, 32'h0);
+    check_read(6'h0E, 32'h0);
+    check_read(6'h0F, 32'h0);
     check_read(6'h3F, 32'h0);
 
     // STATUS
@@ -143,12 +148,13 @@
     check_read(6'h03, 32'h0100_1001);
 
     // EACH EVENT COUNTS IN ITS OWN REGISTER
-    for (int index = 0; index < 9; index++) begin
+    for (int index = 0; index < 10; index++) begin
       pulse(index, index + 1);
     end
-    for (int index = 0; index < 9; index++) begin
+    for (int index = 0; index < 10; index++) begin
       check_read(6'(index + 4), 32'(index + 1));
     end
+    check_read(6'h0E, 32'h0);
 
     // SATURATION AND WRITES
     write(8'h07, 32'hFFFF_FFFD);
@@ -170,6 +176,36 @@
     events[5] = 1'b0;
     check_read(6'h09, 32'h0000_1001);
 
+    // NAK_DUPLICATE WRITES AND SATURATION
+    @(negedge clk);
+    events[9] = 1'b1;
+    wr_valid = 1'b1;
+    wr_addr = 8'h0D;
+    wr_data = 32'hFFFF_2000;
+    @(negedge clk);
+    wr_valid = 1'b0;
+    events[9] = 1'b0;
+    check_read(6'h0D, 32'h0000_2000);
+    @(negedge clk);
+    events[9] = 1'b1;
+    events[8] = 1'b1;
+    wr_valid = 1'b1;
+    wr_addr = 8'h0C;
+    wr_data = 32'h0000_0300;
+    @(negedge clk);
+    wr_valid = 1'b1;
+    wr_addr = 8'h0E;
+    @(negedge clk);
+    wr_valid = 1'b0;
+    events[9] = 1'b0;
+    events[8] = 1'b0;
+    check_read(6'h0D, 32'h0000_2002);
+    check_read(6'h0C, 32'h0000_0301);
+    write(8'h0D, 32'h0000_FFFE);
+    pulse(9, 3);
+    check_read(6'h0D, 32'h0000_FFFF);
+    check_read(6'h09, 32'h0000_1001);
+
     // READ LATENCY: ADDRESS AT ONE EDGE, DATA AT THE NEXT
     check_read(6'h00, 32'h4D46_4543);
     @(negedge clk);
@@ -206,7 +242,7 @@
 
     // RESET IN TRAFFIC
     @(negedge clk);
-    events = 9'h1FF;
+    events = 10'h3FF;
     #1;
     rst_n = 1'b0;
     #1;
@@ -216,9 +252,10 @@
     end
     @(negedge clk);
     rst_n = 1'b1;
-    events = 9'h000;
+    events = 10'h000;
     check_read(6'h02, 32'h0);
     check_read(6'h0C, 32'h0);
+    check_read(6'h0D, 32'h0);
 
     if (failures == 0) begin
       $display("csr_tb PASS");
--- a/tb/unit/replay_ctrl_tb.sv
+++ b/tb/unit/replay_ctrl_tb.sv
@@ -22,6 +22,7 @@
   logic       ev_ack;
   logic       ev_nak;
   logic       ev_msg_drop;
+  logic       ev_nak_duplicate;
   logic [4:0] st_unacked;
   logic [4:0] st_queue;
   logic       st_quiet;
@@ -44,16 +45,21 @@
     end
   endtask
 
-  // Message in the current cycle, outcome checked before the edge that takes it
-  task automatic message(input logic [1:0] kind, input logic [7:0] seq, input bit accepted);
+  // Message in the current cycle, outcome checked before the edge that takes it. A
+  // duplicate is a NAK dropped because its frame is queued.
+  task automatic message(input logic [1:0] kind, input logic [7:0] seq, input bit accepted, input bit duplicate = 1'b0);
     msg_valid = 1'b1;
     msg_type = kind;
     msg_field = seq;
     #1;
     expect_that((kind == ACK ? ev_ack : ev_nak) == accepted && ev_msg_drop == !accepted,
                 $sformatf("%s(%0d) accepted %b, expected %b", kind == ACK ? "ACK" : "NAK", seq, !ev_msg_drop, accepted));
+    expect_that(ev_nak_duplicate == duplicate,
+                $sformatf("%s(%0d) duplicate %b, expected %b", kind == ACK ? "ACK" : "NAK", seq, ev_nak_duplicate, duplicate));
     @(negedge clk);
     msg_valid = 1'b0;
+    #1;
+    expect_that(!ev_nak_duplicate, "duplicate event without a message");
   endtask
 
   task automatic to_word(input int word);
@@ -101,13 +107,14 @@
     to_word(20);
     message(NAK, 8'd3, 1'b0);
     message(NAK, 8'd0, 1'b1);
-    message(NAK, 8'd0, 1'b0);
+    message(NAK, 8'd0, 1'b0, 1'b1);
     decision(1, 0);
 
     // NAK BEHIND AN ACKNOWLEDGED ENTRY IS SERVED BY THE NEXT DECISION
     to_word(10);
     message(NAK, 8'd0, 1'b1);
     message(ACK, 8'd0, 1'b1);
+    message(NAK, 8'd0, 1'b0);
     expect_that(st_queue == 5'd1 && st_unacked == 5'd2, "acknowledged entry still counted");
     to_word(63);
     message(NAK, 8'd1, 1'b1);
@@ -127,7 +134,7 @@
     to_word(30);
     message(NAK, 8'd3, 1'b1);
     to_word(63);
-    message(NAK, 8'd3, 1'b0);
+    message(NAK, 8'd3, 1'b0, 1'b1);
     expect_that(!frame_live && frame_slot == 4'd3, "replay of 3 not decided");
     to_word(40);
     message(NAK, 8'd3, 1'b1);
