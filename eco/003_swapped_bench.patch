STATUS bit 4, SWAPPED, in the top's testbench, from release 1.5.

Every STATUS check keeps its mask and expects SWAPPED where a swap has set
it. New cases sit in the existing runs: two swaps of the same event with
software's clear, trigger and poll (datapath), writes of 1 to SWAPPED and
TRIG_IGNORED alone and through each byte lane (ahb), a write of 1 to
SWAPPED one cycle before, in and one cycle after the swap_now cycle
(triggers), the first STATUS read after rst_n alone and after rst_evt_n
alone with the flag set (resets, handshake), and a swap in the cycle in
which a memory test takes the banks (mbist_mission).

diff --git a/tb/mbf_tb.sv b/tb/mbf_tb.sv
index 356848f..6df3957 100644
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -498,6 +498,39 @@ module mbf_tb;
              $realtime, model.last_swap_n0, next_index);
   endtask
 
+  // Software's check of a swap: clear SWAPPED, trigger, then poll STATUS until
+  // SWAPPED or TRIG_IGNORED reads 1. Where the swap changes ACTIVE_EVENT,
+  // every poll must show both old or both new, since they change on one edge.
+  task automatic swap_polled(int next_index, int active);
+    logic [31:0] status;
+    logic [4:0] previous;
+    realtime start;
+    ahb_write(14'h2000, 32'h10);
+    ahb_drain();
+    ahb_read(14'h2000, status);
+    previous = status[12:8];
+    if (status[4] !== 1'b0) begin
+      errors++;
+      $error("STATUS %h after a write of 1 to SWAPPED, expected SWAPPED 0", status);
+    end
+    trigger(next_index);
+    start = $realtime;
+    do begin
+      ahb_read(14'h2000, status);
+      if (previous != 5'(active) && status[4] !== (status[12:8] == 5'(active))) begin
+        errors++;
+        $error("STATUS %h while polling for the swap from event %0d to %0d: SWAPPED and ACTIVE_EVENT disagree",
+               status, previous, active);
+      end
+    end while (status[4] !== 1'b1 && status[3] !== 1'b1 && $realtime - start < 20.0 * evt_period_ns);
+    if (status[4] !== 1'b1 || status[3] !== 1'b0 || status[12:8] !== 5'(active)) begin
+      errors++;
+      $error("STATUS %h %0.1f ns after a trigger that swaps in event %0d, expected SWAPPED 1 and TRIG_IGNORED 0",
+             status, $realtime - start, active);
+    end
+    wait_ready();
+  endtask
+
   task automatic wait_periods(int periods);
     repeat (8 * periods) @(negedge clk);
   endtask
@@ -721,6 +754,11 @@ module mbf_tb;
     wait_periods(40);
     swap_to(2);
     wait_periods(36);
+
+    // the same event twice, which only SWAPPED shows
+    swap_polled(2, 2);
+    swap_polled(2, 2);
+    wait_periods(24);
   endtask
 
   // A new gain code goes out with sample n of the swap, in cycle X_n - 11 + s,
@@ -974,10 +1012,13 @@ module mbf_tb;
     trigger_series('{17, 4});
     wait_ready();
     wait_periods(14);
-    expect_status(32'h0011_090d, 32'hffffffff, "an ignored trigger");
+    expect_status(32'h0011_091d, 32'hffffffff, "an ignored trigger");
     ahb_write(14'h2000, 32'h0000_0008);
     ahb_drain();
-    expect_status(32'h0011_0905, 32'hffffffff, "clearing TRIG_IGNORED");
+    expect_status(32'h0011_0915, 32'hffffffff, "clearing TRIG_IGNORED");
+    ahb_write(14'h2000, 32'h0000_0010);
+    ahb_drain();
+    expect_status(32'h0011_0905, 32'hffffffff, "clearing SWAPPED");
 
     // writes to the event being preloaded land or not, word by word
     fork
@@ -999,6 +1040,21 @@ module mbf_tb;
     wait_periods(20);
 
     unmapped_probe();
+
+    // STATUS lanes: only lane 0 reaches TRIG_IGNORED and SWAPPED, whatever
+    // the other lanes of ahb_hwdata carry, and each bit clears itself alone
+    ahb_write(14'h2001, 32'h1818_1818, 3'd0);
+    ahb_write(14'h2002, 32'h1818_1818, 3'd0);
+    ahb_write(14'h2003, 32'h1818_1818, 3'd0);
+    ahb_write(14'h2002, 32'h1818_1818, 3'd1);
+    ahb_drain();
+    expect_status(32'h0011_041d, 32'hffffffff, "byte and halfword writes to STATUS without lane 0");
+    ahb_write(14'h2000, 32'h1818_1810, 3'd1);
+    ahb_drain();
+    expect_status(32'h0011_040d, 32'hffffffff, "a halfword write of 1 to SWAPPED");
+    ahb_write(14'h2000, 32'h1818_1808, 3'd0);
+    ahb_drain();
+    expect_status(32'h0011_0405, 32'hffffffff, "a byte write of 1 to TRIG_IGNORED");
   endtask
 
   // Trigger timing against the handshake, at several clock phases
@@ -1062,10 +1118,56 @@ module mbf_tb;
       swap_to(1);
       wait_periods(14);
     end
+
+    // a write of 1 to SWAPPED just before, in and just after the swap cycle
+    clear_against_swap(2, -1);
+    clear_against_swap(3, 0);
+    clear_against_swap(1, 1);
+  endtask
+
+  // A write of 1 to SWAPPED with its data phase offset cycles from the
+  // swap_now cycle, 8 n0 - 2. The fabric must decide on the trigger at least
+  // two cycles before the write's address phase, which some phases of the
+  // trigger do not leave, so the swap is repeated until one does.
+  task automatic clear_against_swap(int next_index, int offset);
+    int swaps;
+    int active;
+    int clear_cycle;
+    int clear_id;
+    bit placed;
+    placed = 0;
+    /* verilator unroll_disable */ for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
+      swaps = model.swap_count;
+      active = model.shadow_event;
+      fork
+        trigger(next_index);
+        begin
+          while (model.swap_count == swaps)
+            @(negedge clk);
+          clear_cycle = 8 * model.last_swap_n0 - 2 + offset;
+          if (clear_cycle - 2 >= model.cycle && ahb_queue.size() == 0 && !address_valid) begin
+            while (model.cycle < clear_cycle - 2)
+              @(negedge clk);
+            #1;
+            clear_id = ahb_push(1, 14'h2000, 32'h10);
+            placed = 1;
+          end
+        end
+      join
+      wait_ready();
+      wait_periods(14);
+    end
+    if (!placed || ahb_cycle[clear_id] != clear_cycle) begin
+      errors++;
+      $error("no write of 1 to SWAPPED had its data phase %0d cycles from the swap_now cycle", offset);
+    end
+    expect_status({11'd0, 5'(next_index), 3'd0, 5'(active), 3'd0, offset <= 0, 4'b0101}, 32'hffffffff,
+                  $sformatf("a write of 1 to SWAPPED %0d cycles from the swap_now cycle", offset));
   endtask
 
   // Resets in mid-traffic and at each phase of the handshake
   task automatic restart_after_fabric_reset(int index);
+    int status_id;
     // start-up trigger and an access in the first cycle after the release
     fork
       begin
@@ -1078,11 +1180,15 @@ module mbf_tb;
       begin
         void'(ahb_push(1, 14'(index * 256 + 4), records[index][0][63:32]));
         void'(ahb_push(0, 14'(index * 256 + 4), 0));
-        void'(ahb_push(0, 14'h2000, 0));
+        status_id = ahb_push(0, 14'h2000, 0);
       end
     join
     model.ignored_uncertain = 1;
     wait_ready();
+    if (ahb_result[status_id][4] !== 1'b0) begin
+      errors++;
+      $error("STATUS %h in the first read after a fabric reset, expected SWAPPED 0", ahb_result[status_id]);
+    end
     wait_periods(14);
     expect_status({11'd0, 5'(index), 16'h0001}, 32'h001f_0007, "the start-up trigger");
     ahb_write(14'h2000, 32'h8);
@@ -1169,7 +1275,7 @@ module mbf_tb;
              model.last_swap_n0);
     end
     wait_output(132);
-    expect_status(32'h0003_0605, 32'hffffffff, "the swap after the restart");
+    expect_status(32'h0003_0615, 32'hffffffff, "the swap after the restart");
 
     // fabric reset alone in mid-traffic; the bank keeps the old samples
     fabric_reset();
@@ -1495,7 +1601,7 @@ module mbf_tb;
       active = (i == 0) ? 1 : swap_index[i - 1];
       wait_ready();
       wait_periods(14);
-      expect_status({11'd0, 5'(swap_index[i]), 3'd0, 5'(active), 8'h0d}, 32'hffffffff,
+      expect_status({11'd0, 5'(swap_index[i]), 3'd0, 5'(active), 8'h1d}, 32'hffffffff,
                     "a late trigger behind a swap across an event-domain reset");
       ahb_write(14'h2000, 32'h8);
       ahb_drain();
@@ -1809,7 +1915,7 @@ module mbf_tb;
     void'(ahb_push(0, 14'(2 * 256 + 8 * 3), 0));
     bist_wait(start, 0);
     expect_result(-1, 0, "a test under traffic");
-    expect_status(32'h0000_0104, 32'hffe0_ffff, "a test under traffic");
+    expect_status(32'h0000_0114, 32'hffe0_ffff, "a test under traffic");
     if (evt_ready !== 1'b0) begin
       errors++;
       $error("evt_ready high after a test emptied the shadow set");
@@ -1841,7 +1947,7 @@ module mbf_tb;
     expect_register(MBIST_RESULT, 32'h0, '1, "START");
     expect_register(MBIST_FAILURE, 32'h0, '1, "START");
     expect_register(MBIST_COUNT, 32'h0, '1, "START");
-    expect_status(32'h0000_0604, 32'hffe0_ffff, "START with a full shadow set");
+    expect_status(32'h0000_0614, 32'hffe0_ffff, "START with a full shadow set");
 
     // MAP_LOST stays set, and a second START is ignored whatever it carries
     ahb_write(MBIST_STATUS, 32'h8);
@@ -1919,7 +2025,7 @@ module mbf_tb;
       end
     join
     settle();
-    expect_status(32'h0000_0604, 32'hffe0_ffff, "START with a preload running");
+    expect_status(32'h0000_0614, 32'hffe0_ffff, "START with a preload running");
     repeat (1000) @(negedge clk);
     trigger(3);
     repeat (60) @(negedge clk);
@@ -1937,7 +2043,7 @@ module mbf_tb;
     expect_result(-1, 0, "a test with a trigger");
     wait_ready();
     wait_periods(12);
-    expect_status(32'h0003_060d, 32'hffffffff, "a preload behind a test");
+    expect_status(32'h0003_061d, 32'hffffffff, "a preload behind a test");
     ahb_write(14'h2000, 32'h8);
     write_event(3);
     swap_to(3);
@@ -1949,6 +2055,8 @@ module mbf_tb;
     // leaves room at some phases of the trigger only.
     placed = 0;
     /* verilator unroll_disable */ for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
+      ahb_write(14'h2000, 32'h10);
+      ahb_drain();
       swaps = model.swap_count;
       active = model.shadow_event;
       fork
@@ -1980,6 +2088,15 @@ module mbf_tb;
       $error("STATUS %h after a swap in the owned cycles, expected event %0d active and the shadow set empty",
              status, active);
     end
+    if (model.bist_first != 8 * model.last_swap_n0 - 2) begin
+      errors++;
+      $error("the test took the banks in cycle %0d, not in the swap_now cycle %0d",
+             model.bist_first, 8 * model.last_swap_n0 - 2);
+    end
+    if (status[4] !== 1'b1) begin
+      errors++;
+      $error("STATUS %h after a swap in the cycle in which a test took the banks, expected SWAPPED 1", status);
+    end
     bist_wait(start, 1);
     expect_result(-1, 0, "a test with a swap");
     write_event(4);
@@ -2147,10 +2264,10 @@ module mbf_tb;
     trigger_series('{17, 9});
     wait_ready();
     wait_periods(14);
-    expect_status(32'h0011_040d, 32'hffffffff, "a trigger ignored before the unmapped probe");
+    expect_status(32'h0011_041d, 32'hffffffff, "a trigger ignored before the unmapped probe");
     ahb_write(14'h2004, PROBE_CONTROL);
     ahb_drain();
-    expected = '{32'h0011_040d, PROBE_CONTROL, 32'h8, 32'h0, 32'h0, 32'h0};
+    expected = '{32'h0011_041d, PROBE_CONTROL, 32'h8, 32'h0, 32'h0, 32'h0};
     expect_mapped_registers(expected, "setting up the unmapped probe");
 
     // the events written by this run, as they read before the probe
@@ -2247,6 +2364,14 @@ module mbf_tb;
   // transfer from reset_offer_addr in each of its clk cycles. After it,
   // restart_after_fabric_reset makes an AHB-Lite write and reads in cycle 0
   // and triggers start_index, and no offered transfer may have been taken.
+  // A reset alone must meet SWAPPED set, or its effect on the flag goes unseen.
+  task automatic expect_swapped_set(string what);
+    if (!model.swapped) begin
+      errors++;
+      $error("%s: SWAPPED was not set when the reset came", what);
+    end
+  endtask
+
   task automatic fabric_reset_alone(int index, int edges_after, int start_index);
     int cycles;
     logic [63:0] word;
@@ -2257,6 +2382,7 @@ module mbf_tb;
       trigger(index);
       begin
         after_taking_edge(edges_after, 2.0);
+        expect_swapped_set("rst_n alone");
         traffic_on = 0;
         ahb_queue.delete();
         reset_offers = 1;
@@ -2297,12 +2423,14 @@ module mbf_tb;
   task automatic event_reset_alone(int index, int edges_after, bit short_pulse, int last_trigger_edge,
                                    int active, string what);
     bit expected;
+    int status_id;
     traffic_on = 1;
     fork
       ahb_traffic(5);
       trigger(index);
       begin
         after_taking_edge(edges_after, short_pulse ? evt_period_ns - 2.5 : 2.0);
+        expect_swapped_set(what);
         rst_evt_n = 0;
         evt_trigger = 1;
         evt_index = 5'($urandom);
@@ -2311,7 +2439,7 @@ module mbf_tb;
           @(negedge clk_evt);
         rst_evt_n = 1;
         void'(ahb_push(0, 14'(7 * 256 + 8 * 3), 0));
-        void'(ahb_push(0, 14'h2000, 0));
+        status_id = ahb_push(0, 14'h2000, 0);
 
         // evt_ready after each of the first six edges after the release
         /* verilator unroll_disable */ for (int edge_count = 1; edge_count <= 6; edge_count++) begin
@@ -2332,9 +2460,14 @@ module mbf_tb;
       end
     join
     ahb_drain();
+    if (ahb_result[status_id][4] !== 1'b1) begin
+      errors++;
+      $error("%s: STATUS %h in the first read after the release of rst_evt_n, expected SWAPPED 1",
+             what, ahb_result[status_id]);
+    end
     wait_ready();
     wait_periods(14);
-    expect_status({11'd0, 5'(index), 3'd0, 5'(active), 4'd0, last_trigger_edge >= 3, 3'b101}, 32'hffffffff, what);
+    expect_status({11'd0, 5'(index), 3'd0, 5'(active), 3'd0, 1'b1, last_trigger_edge >= 3, 3'b101}, 32'hffffffff, what);
     if (last_trigger_edge >= 3) begin
       ahb_write(14'h2000, 32'h8);
       ahb_drain();
