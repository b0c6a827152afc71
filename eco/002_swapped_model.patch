STATUS bit 4, SWAPPED, in the reference model, from release 1.5.

The model sets SWAPPED at the end of the swap_now cycle (8 n0 - 2, one cycle
before the west cfg_swap), clears it on a STATUS write with bit 4 set in
byte lane 0, lets a swap win over a clear in the same cycle, and clears it
on a fabric reset only. A read returns the flag of the first cycle of its
data phase. SWAPPED is judged in every STATUS read, since the specification
fixes it to the cycle, while the other bits stay judged once STATUS has
settled.

diff --git a/model/mbf_model.sv b/model/mbf_model.sv
index de247b9..84ef061 100644
--- a/model/mbf_model.sv
+++ b/model/mbf_model.sv
@@ -99,6 +99,9 @@ module mbf_model
   bit   active_valid;
   bit   trig_ignored;
   bit   ignored_uncertain;
+  bit   swapped;
+  bit   swapped_shown;
+  int   swap_now_cycles [$];
   int   last_status_change;
   int   last_ignore_cycle;
   int   preload_event;
@@ -234,6 +237,9 @@ module mbf_model
     active_valid = 0;
     trig_ignored = 0;
     ignored_uncertain = 0;
+    swapped = 0;
+    swapped_shown = 0;
+    swap_now_cycles.delete();
     last_status_change = 0;
     last_ignore_cycle = -100;
     swap_count = 0;
@@ -411,17 +417,18 @@ module mbf_model
   endfunction
 
   function automatic logic [31:0] status_value();
-    return {11'd0, 5'(shadow_event), 3'd0, 5'(active_event), 4'd0,
+    return {11'd0, 5'(shadow_event), 3'd0, 5'(active_event), 3'd0, swapped_shown,
             trig_ignored, active_valid, fabric_state == BUSY, fabric_state == FULL};
   endfunction
 
-  // STATUS is judged only where the specification fixes it
+  // STATUS is judged only where the specification fixes it. SWAPPED is
+  // fixed to the cycle, so it is judged in every read.
   function automatic logic [31:0] status_known();
     bit settled;
     settled = (cycle - last_status_change > 80) && handshake == HS_IDLE && !held_valid
               && fabric_state != BUSY && !orphan_valid;
     if (!settled)
-      return 32'h0;
+      return 32'h10;
     return (ignored_uncertain ? ~32'h8 : '1) & (shadow_event_unknown ? ~32'h001f_0000 : '1);
   endfunction
 
@@ -452,6 +459,8 @@ module mbf_model
         else
           trig_ignored = 0;
       end
+      if (lane_mask(data_addr, data_size) & 64'h1 && ahb_hwdata[4])
+        swapped = 0;
     end else if (data_addr[13:2] == 12'h801) begin
       mask = lane_mask({data_addr[13:3], 1'b0, data_addr[1:0]}, data_size);
       for (int lane = 1; lane < 4; lane++)
@@ -762,6 +771,15 @@ module mbf_model
     end
   endtask
 
+  // SWAPPED is set at the end of the swap_now cycle, one cycle before the west
+  // partitions' cfg_swap, after any clear of that cycle, so the swap wins.
+  task automatic swap_edge(int c);
+    if (swap_now_cycles.size() > 0 && swap_now_cycles[0] == c) begin
+      void'(swap_now_cycles.pop_front());
+      swapped = 1;
+    end
+  endtask
+
   // Sequencer decision on a request the fabric sees in cycle q
   task automatic fabric_request(bit flag, int index, int q);
     int c;
@@ -777,6 +795,7 @@ module mbf_model
         void'(swaps.pop_front());
       last_swap_n0 = (c + 1) / 8;
       swap_count++;
+      swap_now_cycles.push_back(c - 1);
       active_event = shadow_event;
       active_valid = 1;
       start_preload(index, c + 24);
@@ -839,8 +858,10 @@ module mbf_model
         exit_owned = reset_aborted && reset_edges == 1;
       end else begin
         cycle++;
+        swapped_shown = swapped;
         bist_cycle(cycle - 1);
         ahb_data_phase();
+        swap_edge(cycle - 1);
         ahb_address_phase();
         datapath_cycle(cycle - 1);
       end
