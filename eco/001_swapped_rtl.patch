STATUS bit 4, SWAPPED (read, write 1 to clear), from release 1.5.

A console that triggers the same event index twice cannot see from STATUS
that the second swap took place: ACTIVE_EVENT keeps its value and
ACTIVE_VALID is already 1. SWAPPED is set on the edge on which ACTIVE_EVENT
changes (from swap_now), cleared by a STATUS write with bit 4 set in byte
lane 0, and a swap wins over a clear in the same cycle. A fabric reset
clears it; rst_evt_n and the memory test do not. The layout takes the
change on the top's spare cells, metal and via masks only (eco/mbf_top.tcl).

diff --git a/rtl/mbf_ahb_slave.sv b/rtl/mbf_ahb_slave.sv
index 34367cd..21e5024 100644
--- a/rtl/mbf_ahb_slave.sv
+++ b/rtl/mbf_ahb_slave.sv
@@ -35,6 +35,7 @@ module mbf_ahb_slave (
   // STATUS
   input  logic [31:0] status,
   output logic        status_clear,
+  output logic        swapped_clear,
 
   // self-test registers, in the data phase
   output logic        register_write,
@@ -107,6 +108,7 @@ module mbf_ahb_slave (
   end
 
   assign status_clear = status_write_q & ahb_hwdata[3];
+  assign swapped_clear = status_write_q & ahb_hwdata[4];
 
   // Self-test registers
   // Their address phase is registered from the ports as it stands and decoded
diff --git a/rtl/mbf_sequencer.sv b/rtl/mbf_sequencer.sv
index 51ef02d..d28a03e 100644
--- a/rtl/mbf_sequencer.sv
+++ b/rtl/mbf_sequencer.sv
@@ -49,6 +49,7 @@ module mbf_sequencer
 
   // STATUS
   input  logic                  status_clear,
+  input  logic                  swapped_clear,
   output logic [31:0]           status
 );
 
@@ -78,6 +79,7 @@ module mbf_sequencer
   logic               preload_busy_q;
   logic               active_valid_q;
   logic               ignored_q;
+  logic               swapped_q;
   logic [EVENT_W-1:0] shadow_event_q;
   logic [EVENT_W-1:0] active_event_q;
   logic [EVENT_W-1:0] next_event_q;
@@ -177,6 +179,7 @@ module mbf_sequencer
       preload_busy_q <= 1'b0;
       active_valid_q <= 1'b0;
       ignored_q <= 1'b0;
+      swapped_q <= 1'b0;
       shadow_event_q <= '0;
       active_event_q <= '0;
       next_event_q <= '0;
@@ -196,6 +199,13 @@ module mbf_sequencer
       end else if (status_clear) begin
         ignored_q <= 1'b0;
       end
+      // SWAPPED: set on the edge on which ACTIVE_EVENT changes; a swap wins
+      // over a clear in the same cycle
+      if (swap_now) begin
+        swapped_q <= 1'b1;
+      end else if (swapped_clear) begin
+        swapped_q <= 1'b0;
+      end
       if (take_swap) begin
         next_event_q <= trigger_index;
       end
@@ -322,6 +332,7 @@ module mbf_sequencer
     status[1] = preload_busy_q;
     status[2] = active_valid_q;
     status[3] = ignored_q;
+    status[4] = swapped_q;
     status[12:8] = active_event_q;
     status[20:16] = shadow_event_q;
   end
diff --git a/rtl/mbf_top.sv b/rtl/mbf_top.sv
index 93b0bfb..09bd63f 100644
--- a/rtl/mbf_top.sv
+++ b/rtl/mbf_top.sv
@@ -111,6 +111,7 @@ module mbf_top
   logic [31:0] map_read_data;
   logic [31:0] status;
   logic        status_clear;
+  logic        swapped_clear;
 
   // self-test registers
   logic        register_write;
@@ -327,6 +328,7 @@ module mbf_top
     .map_read_data  (map_read_data),
     .status         (status),
     .status_clear   (status_clear),
+    .swapped_clear  (swapped_clear),
     .register_write (register_write),
     .register_index (register_index),
     .register_lanes (register_lanes),
@@ -457,6 +459,7 @@ module mbf_top
     .select_data          (select_data),
     .select_load          (select_load),
     .status_clear         (status_clear),
+    .swapped_clear        (swapped_clear),
     .status               (status)
   );
 
