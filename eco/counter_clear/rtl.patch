diff --git a/rtl/wfc.sv b/rtl/wfc.sv
index 5e56b0b..c3e66b0 100644
--- a/rtl/wfc.sv
+++ b/rtl/wfc.sv
@@ -64,6 +64,8 @@ module wfc (
   logic        status_acquiring;
   logic        status_interval_error;
   logic        interval_error_clear;
+  logic        ignored_starts_clear;
+  logic        hit_drops_clear;
   logic [6:0]  status_event_number;
   logic [15:0] status_ignored_starts;
   logic [15:0] status_hit_drops;
@@ -128,6 +130,8 @@ module wfc (
     .status_acquiring      (status_acquiring),
     .status_interval_error (status_interval_error),
     .interval_error_clear  (interval_error_clear),
+    .ignored_starts_clear  (ignored_starts_clear),
+    .hit_drops_clear       (hit_drops_clear),
     .status_event_number   (status_event_number),
     .status_ignored_starts (status_ignored_starts),
     .status_hit_drops      (status_hit_drops),
@@ -168,6 +172,8 @@ module wfc (
     .status_acquiring      (status_acquiring),
     .status_interval_error (status_interval_error),
     .interval_error_clear  (interval_error_clear),
+    .ignored_starts_clear  (ignored_starts_clear),
+    .hit_drops_clear       (hit_drops_clear),
     .status_event_number   (status_event_number),
     .status_ignored_starts (status_ignored_starts),
     .status_hit_drops      (status_hit_drops),
diff --git a/rtl/wfc_axil.sv b/rtl/wfc_axil.sv
index 6988d85..2bc3f7e 100644
--- a/rtl/wfc_axil.sv
+++ b/rtl/wfc_axil.sv
@@ -40,6 +40,8 @@ module wfc_axil
   input  logic        status_acquiring,
   input  logic        status_interval_error,
   output logic        interval_error_clear,
+  output logic        ignored_starts_clear,
+  output logic        hit_drops_clear,
   input  logic [6:0]  status_event_number,
   input  logic [15:0] status_ignored_starts,
   input  logic [15:0] status_hit_drops,
@@ -205,7 +207,9 @@ module wfc_axil
       GRID_PERIOD_WORD,
       GRID_OFFSET_WORD,
       CFD_THRESHOLD_WORD,
-      STATUS_WORD:        write_allowed = 1'b1;
+      STATUS_WORD,
+      EVENT_INFO_WORD,
+      HIT_DROPS_WORD:     write_allowed = 1'b1;
       CFD_WORD:           write_allowed = delay_in_range;
       default:            write_allowed = 1'b0;
     endcase
@@ -230,6 +234,15 @@ module wfc_axil
     end
   end
 
+  // The statistics counters live in the core. A write that selects a byte of a
+  // counter clears it; the data is ignored. The clear is decoded from execute and
+  // the request registers, so it is high for exactly one aclk period, which the
+  // core sees on two clk edges.
+  assign ignored_starts_clear = register_write & (request_word[3:0] == EVENT_INFO_WORD)
+                              & (request_strobe[2] | request_strobe[3]);
+  assign hit_drops_clear      = register_write & (request_word[3:0] == HIT_DROPS_WORD)
+                              & (request_strobe[0] | request_strobe[1]);
+
   // RESPONSE
   // An acknowledge that arrives with the core's reset still reports the access,
   // because the core decided it before the reset.
diff --git a/rtl/wfc_core.sv b/rtl/wfc_core.sv
index a35f4a2..44c4af6 100644
--- a/rtl/wfc_core.sv
+++ b/rtl/wfc_core.sv
@@ -37,6 +37,8 @@ module wfc_core
   output logic         status_acquiring,
   output logic         status_interval_error,
   input  logic         interval_error_clear,
+  input  logic         ignored_starts_clear,
+  input  logic         hit_drops_clear,
   output logic [6:0]   status_event_number,
   output logic [15:0]  status_ignored_starts,
   output logic [15:0]  status_hit_drops,
@@ -139,6 +141,7 @@ module wfc_core
     .drain_done            (drain_done),
     .interval_error        (interval_error),
     .interval_error_clear  (interval_error_clear),
+    .ignored_starts_clear  (ignored_starts_clear),
     .status_busy           (status_busy),
     .status_acquiring      (status_acquiring),
     .status_interval_error (status_interval_error),
@@ -277,6 +280,7 @@ module wfc_core
     .m_axis_hit_tdata   (m_axis_hit_tdata),
     .m_axis_hit_tvalid  (m_axis_hit_tvalid),
     .m_axis_hit_tready  (m_axis_hit_tready),
+    .hit_drops_clear    (hit_drops_clear),
     .hit_drops          (status_hit_drops)
   );
 
diff --git a/rtl/wfc_hit_path.sv b/rtl/wfc_hit_path.sv
index d103b12..f287230 100644
--- a/rtl/wfc_hit_path.sv
+++ b/rtl/wfc_hit_path.sv
@@ -13,6 +13,7 @@ module wfc_hit_path (
   output logic [47:0]  m_axis_hit_tdata,
   output logic         m_axis_hit_tvalid,
   input  logic         m_axis_hit_tready,
+  input  logic         hit_drops_clear,     // held for one aclk period: two clk edges
   output logic [15:0]  hit_drops
 );
 
@@ -37,9 +38,11 @@ module wfc_hit_path (
   assign active = (|crossing_valid) | (|pending_valid) | (write_pointer != read_pointer)
                 | m_axis_hit_tvalid | (|drop_flags);
 
+  // The drop counter's clear opens the gate on the two clk edges that see it. With
+  // the unit idle, every other register here keeps its value on those edges.
   wfc_clock_gate u_hit_gate (
     .clk         (clk),
-    .enable      (active),
+    .enable      (active | hit_drops_clear),
     .test_enable (scan_en),
     .gated_clk   (hit_clk)
   );
@@ -241,7 +244,11 @@ module wfc_hit_path (
       hit_drops  <= '0;
     end else begin
       drop_flags <= drop_flags_next;
-      hit_drops  <= drop_sum[15:0] | {16{drop_sum[16]}};
+      // The clear wins on both of its edges: drops counted on either are lost.
+      if (hit_drops_clear)
+        hit_drops <= '0;
+      else
+        hit_drops <= drop_sum[15:0] | {16{drop_sum[16]}};
     end
   end
 
diff --git a/rtl/wfc_sequencer.sv b/rtl/wfc_sequencer.sv
index 5645323..436a829 100644
--- a/rtl/wfc_sequencer.sv
+++ b/rtl/wfc_sequencer.sv
@@ -47,6 +47,7 @@ module wfc_sequencer (
   input  logic            drain_done,
   input  logic            interval_error,
   input  logic            interval_error_clear,
+  input  logic            ignored_starts_clear,
   output logic            status_busy,
   output logic            status_acquiring,
   output logic            status_interval_error,
@@ -65,6 +66,7 @@ module wfc_sequencer (
   logic [6:0]  event_number;
   logic [15:0] ignored_starts;
   logic        error_sticky;
+  logic        interval_clear_seen;  // the interval-error clear was high at the last clk edge
   logic [4:0]  macro_used;
 
   logic        s0_first;
@@ -109,9 +111,12 @@ module wfc_sequencer (
 
   // EVENT STATE
   // The set counter returns to 0 after set 1023, so it needs no load at evt_start.
+  // The counter clear opens the gate on the two clk edges that see it; it joins
+  // busy, behind evt_start. While idle the other registers here keep their values
+  // on those edges: no set is valid, no start is accepted and last_pipe holds zeros.
   wfc_clock_gate u_gate_event (
     .clk         (clk),
-    .enable      (evt_start | busy),
+    .enable      (evt_start | (busy | ignored_starts_clear)),
     .test_enable (scan_en),
     .gated_clk   (clk_event)
   );
@@ -133,7 +138,11 @@ module wfc_sequencer (
         event_number <= event_seen ? event_number + 7'd1 : 7'd0;
       end
 
-      if (evt_start & busy & (ignored_starts != 16'hFFFF)) begin
+      // The clear wins on both of its edges, whatever the old value, so a start
+      // ignored on either of them is not counted.
+      if (ignored_starts_clear) begin
+        ignored_starts <= 16'd0;
+      end else if (evt_start & busy & (ignored_starts != 16'hFFFF)) begin
         ignored_starts <= ignored_starts + 16'd1;
       end
 
@@ -240,12 +249,22 @@ module wfc_sequencer (
   end
 
   // STATUS
+  // The clear is held for one aclk period and so is seen on two clk edges. It acts
+  // on the first only, so that an interval error set on either edge stays set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      interval_clear_seen <= 1'b0;
+    end else begin
+      interval_clear_seen <= interval_error_clear;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_sticky <= 1'b0;
     end else if (interval_error) begin
       error_sticky <= 1'b1;
-    end else if (interval_error_clear) begin
+    end else if (interval_error_clear & ~interval_clear_seen) begin
       error_sticky <= 1'b0;
     end
   end
