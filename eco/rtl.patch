--- a/rtl/mackay_readout.sv
+++ b/rtl/mackay_readout.sv
@@ -123,7 +123,10 @@
   // ---------------------------------------------------------------------------
 
   // Per-bin control, clocked while any stage holds a bin. A gap has no
-  // present beam up to stage 8 and no usable beam from stage 9 on.
+  // present beam up to stage 8 and no usable beam from stage 9 on. A blanked
+  // bin has present beams that are all blanked and leaves as the blank
+  // marker. Its flag takes the valid bit, because the gap flags of empty
+  // slots are low from reset until the first bin passes.
   logic             busy_gclk;
   logic             busy;
   logic             sequencer_valid;
@@ -131,6 +134,7 @@
   logic [11:4]      stage_valid;
   logic [11:4]      stage_gap;
   logic [11:4]      stage_last;
+  logic [11:9]      stage_blank;
   logic [BEAMS-1:0] read_request;
 
   logic             issue;
@@ -158,6 +162,7 @@
       stage_valid     <= '0;
       stage_gap       <= '0;
       stage_last      <= '0;
+      stage_blank     <= '0;
       rc_tvalid       <= 1'b0;
       rc_tuser        <= 1'b0;
       rc_tlast        <= 1'b0;
@@ -179,11 +184,13 @@
       stage_valid[9] <= stage_valid[8];
       stage_gap[9]   <= stage_gap[8] || !(|usable);
       stage_last[9]  <= stage_last[8];
+      stage_blank[9] <= stage_valid[8] && !stage_gap[8] && !(|usable);
 
       for (int s = 10; s <= 11; s++) begin
         stage_valid[s] <= stage_valid[s-1];
         stage_gap[s]   <= stage_gap[s-1];
         stage_last[s]  <= stage_last[s-1];
+        stage_blank[s] <= stage_blank[s-1];
       end
 
       rc_tvalid <= stage_valid[11];
@@ -630,16 +637,23 @@
   // Output registers (edge 12)
   // ---------------------------------------------------------------------------
 
-  // A gap or an empty slot after a merged bin loads zero once. The data then
-  // stay zero until the next merged bin.
+  // A merged bin loads its result and a blanked bin the blank marker. Any
+  // other slot, an uncovered bin or an empty one, loads zero after a merged
+  // bin or the marker, so the data then stay zero until the next merged or
+  // blanked bin. Of the data that a gap leaves on the port, only the marker
+  // has both sign bits set.
   logic output_gclk;
   logic output_merged;
+  logic output_blank;
+  logic output_marker;
 
   assign output_merged = stage_valid[11] && !stage_gap[11];
+  assign output_blank  = stage_blank[11];
+  assign output_marker = rc_tdata[31] && rc_tdata[15];
 
   mackay_clock_gate u_gate_output (
     .clk     (clk),
-    .enable  (output_merged || (rc_tvalid && !rc_tuser)),
+    .enable  (output_merged || output_blank || (rc_tvalid && !rc_tuser) || output_marker),
     .scan_en (scan_en),
     .gclk    (output_gclk)
   );
@@ -648,7 +662,7 @@
     if (!rst_n) begin
       rc_tdata <= '0;
     end else begin
-      rc_tdata <= output_merged ? result : 32'd0;
+      rc_tdata <= output_merged ? result : output_blank ? BLANK_WORD : 32'd0;
     end
   end
 
