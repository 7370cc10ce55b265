--- a/tb/mackay_model.sv
+++ b/tb/mackay_model.sv
@@ -121,6 +121,14 @@
     bit          line_slot;
     beat_t       beat;
 
+    // Presence and blanking behind each bin, and cut lines, for the testbench
+    logic [BEAMS-1:0] line_present [2][BINS];
+    logic [BEAMS-1:0] line_blanked [2][BINS];
+    bit               line_cut [2];
+    logic [BEAMS-1:0] beat_present;
+    logic [BEAMS-1:0] beat_blanked;
+    bit               beat_cut;
+
     // Observations for the testbench
     longint      samples_accepted;
     int          presence_bins [16];
@@ -166,11 +174,15 @@
       ignored       = 0;
       cut           = 0;
       beat          = '0;
+      beat_present  = '0;
+      beat_blanked  = '0;
+      beat_cut      = 0;
       line_slot     = 0;
       foreach (line_live[s]) begin
         line_live[s]   = 0;
         line_length[s] = 0;
         line_first[s]  = 0;
+        line_cut[s]    = 0;
       end
       clear_pri();
     endfunction
@@ -214,7 +226,10 @@
       edge_count++;
 
       if (in_reset) begin
-        beat = '0;
+        beat         = '0;
+        beat_present = '0;
+        beat_blanked = '0;
+        beat_cut     = 0;
         return 0;
       end
       if (release_edges < 3)
@@ -346,6 +361,7 @@
           if (keep < line_length[s]) begin
             line_length[s] = int'(keep);
             line_bins[s][keep-1].last = 1;
+            line_cut[s] = 1;
             if (cut < COUNT_MAX)
               cut++;
           end
@@ -406,32 +422,44 @@
           end
         end
 
-        // Gap
+        // Gap: the blank marker under a present beam, else zero
         if (!chosen) begin
-          out.data = '0;
+          out.data = (mask != 0) ? BLANK_WORD : '0;
           out.gap  = 1;
         end
 
         out.last = (j == length - 1);
         line_bins[slot][j] = out;
+        for (int b = 0; b < BEAMS; b++) begin
+          line_present[slot][j][b] = pres[b];
+          line_blanked[slot][j][b] = blanked[b];
+        end
       end
 
       line_first[slot]  = edge_count + 11;
       line_length[slot] = length;
       line_live[slot]   = 1;
+      line_cut[slot]    = 0;
     endfunction
 
     // Output register loaded at this edge
     function void update_beat();
-      beat = '0;
+      beat         = '0;
+      beat_present = '0;
+      beat_blanked = '0;
+      beat_cut     = 0;
       foreach (line_live[s]) begin
         if (line_live[s]) begin
           longint j;
           j = edge_count - line_first[s];
           if (j >= line_length[s])
             line_live[s] = 0;
-          else if (j >= 0)
-            beat = line_bins[s][j];
+          else if (j >= 0) begin
+            beat         = line_bins[s][j];
+            beat_present = line_present[s][j];
+            beat_blanked = line_blanked[s][j];
+            beat_cut     = line_cut[s];
+          end
         end
       end
     endfunction
--- a/tb/mackay_emu_tb.sv
+++ b/tb/mackay_emu_tb.sv
@@ -168,7 +168,8 @@
     bit          blank;
   } rx_input_t;
 
-  typedef enum int { TRAFFIC_NONE, TRAFFIC_FULL, TRAFFIC_SPARSE, TRAFFIC_RANDOM, TRAFFIC_SINGLE } traffic_t;
+  typedef enum int { TRAFFIC_NONE, TRAFFIC_FULL, TRAFFIC_SPARSE, TRAFFIC_RANDOM, TRAFFIC_SINGLE,
+                     TRAFFIC_PLANNED } traffic_t;
   typedef enum int { DATA_RANDOM, DATA_EXTREME } data_t;
 
   longint    edge_index = 0;
@@ -195,6 +196,44 @@
   int        strobes_held   = 0;
   event      strobe_sent;
 
+  // Planned PRIs: samples per beam and blanked bins, one entry per strobe
+  typedef struct {
+    int               limit [BEAMS];
+    logic [BEAMS-1:0] blank [256];
+  } planned_pri_t;
+
+  planned_pri_t planned [$];
+  planned_pri_t planned_now;
+  int           planned_offset [BEAMS];
+  int           planned_sent [BEAMS];
+
+  function automatic void plan_pri(int length, int limit0, int limit1, int limit2, int limit3);
+    planned_pri_t p;
+    p.limit = '{limit0, limit1, limit2, limit3};
+    foreach (p.blank[k])
+      p.blank[k] = '0;
+    planned.push_back(p);
+    pri_plan.push_back(length);
+  endfunction
+
+  // Blanks the samples of the given beams that land in bins first to last
+  function automatic void plan_blank(logic [BEAMS-1:0] beams, int first, int last);
+    planned_pri_t p;
+    p = planned.pop_back();
+    for (int k = first; k <= last; k++)
+      p.blank[k] |= beams;
+    planned.push_back(p);
+  endfunction
+
+  function automatic void next_planned_pri();
+    if (planned.size() > 0)
+      planned_now = planned.pop_front();
+    else
+      planned_now.limit = '{0, 0, 0, 0};
+    foreach (planned_sent[b])
+      planned_sent[b] = 0;
+  endfunction
+
   function automatic int pick_extreme();
     case ($urandom_range(0, 9))
       0: return -32768;
@@ -249,6 +288,8 @@
     if (want) begin
       pri_position = 0;
       pri_target   = pri_plan.size() > 0 ? pri_plan.pop_front() : pri_default;
+      if (traffic == TRAFFIC_PLANNED)
+        next_planned_pri();
     end
 
     // Sample
@@ -276,6 +317,19 @@
         in.valid = 1;
         in.user  = 2'(traffic_beam);
       end
+      TRAFFIC_PLANNED: begin
+        int b;
+        b = round_robin;
+        round_robin = (round_robin + 1) % BEAMS;
+        if (planned_sent[b] < planned_now.limit[b]) begin
+          in.valid = 1;
+          in.user  = 2'(b);
+          in.blank = planned_now.blank[planned_offset[b] + planned_sent[b]][b];
+          planned_sent[b]++;
+        end else begin
+          in.blank = 1'($urandom);
+        end
+      end
       default: ;
     endcase
     if (in.valid)
@@ -360,6 +414,144 @@
   longint beats_checked     = 0;
   real    reset_fall_time   = -1.0;
 
+  // ===========================================================================
+  // Cases of gap bins, counted on the beats that the model expects
+  // ===========================================================================
+
+  localparam int CASE_MARKER_1              = 0;
+  localparam int CASE_MARKER_2              = 1;
+  localparam int CASE_MARKER_3              = 2;
+  localparam int CASE_MARKER_4              = 3;
+  localparam int CASE_PAIR_PASSED           = 4;
+  localparam int CASE_PAIR_MERGED           = 5;
+  localparam int CASE_UNCOVERED             = 6;
+  localparam int CASE_MARKER_FIRST          = 7;
+  localparam int CASE_MARKER_LAST           = 8;
+  localparam int CASE_UNCOVERED_FIRST       = 9;
+  localparam int CASE_UNCOVERED_LAST        = 10;
+  localparam int CASE_MARKER_CUT            = 11;
+  localparam int CASE_MARKER_CUT_LAST       = 12;
+  localparam int CASE_UNCOVERED_CUT         = 13;
+  localparam int CASE_MARKER_AFTER_MERGED   = 14;
+  localparam int CASE_MARKER_AFTER_ZERO     = 15;
+  localparam int CASE_MERGED_AFTER_MARKER   = 16;
+  localparam int CASE_ZERO_AFTER_MARKER     = 17;
+  localparam int CASE_MARKER_THEN_IDLE_ZERO = 18;
+  localparam int CASE_MARKER_THEN_NEXT_ZERO = 19;
+  localparam int CASES                      = 20;
+
+  string case_names [CASES] = '{
+    "marker, 1 beam present",
+    "marker, 2 beams present",
+    "marker, 3 beams present",
+    "marker, 4 beams present",
+    "blanked pair, single usable beam passed",
+    "blanked pair, usable pair merged",
+    "zero, no beam present",
+    "marker on the first bin of a line",
+    "marker on the last bin of a whole line",
+    "zero on the first bin of a line",
+    "zero on the last bin of a whole line",
+    "marker in a cut line",
+    "marker on the last bin of a cut line",
+    "zero in a cut line",
+    "marker after a merged bin",
+    "marker after a zero bin",
+    "merged bin after a marker",
+    "zero bin after a marker",
+    "marker ending a line, idle, zero opening the next",
+    "marker ending a line, zero opening the next at once"
+  };
+
+  bit count_blank_cases = 0;
+  int case_bins [CASES];
+  int previous_kind     = 0;
+  bit previous_last     = 0;
+  bit marker_ended_line = 0;
+  int line_markers      = 0;
+  int line_zeros        = 0;
+
+  // Kinds of beat: 0 none, 1 merged, 2 zero gap, 3 marker
+  function automatic void count_blank_case(mackay_compute comp);
+    beat_t            b;
+    logic [BEAMS-1:0] usable;
+    int               kind;
+    int               present;
+    bit               first;
+    bit               blank_pair;
+    bit               usable_pair;
+
+    b = comp.beat;
+    if (!b.valid) begin
+      previous_kind = 0;
+      previous_last = 0;
+      return;
+    end
+    kind    = !b.gap ? 1 : (b.data == BLANK_WORD) ? 3 : 2;
+    present = $countones(comp.beat_present);
+    first   = previous_kind == 0 || previous_last;
+    if (first) begin
+      line_markers = 0;
+      line_zeros   = 0;
+    end
+
+    // Bins by presence and blanking
+    if (kind == 3) begin
+      case_bins[CASE_MARKER_1 + present - 1]++;
+      line_markers++;
+    end else if (kind == 2) begin
+      case_bins[CASE_UNCOVERED]++;
+      line_zeros++;
+    end
+    usable      = comp.beat_present & ~comp.beat_blanked;
+    blank_pair  = 0;
+    usable_pair = 0;
+    for (int k = 0; k < BEAMS - 1; k++) begin
+      if (comp.beat_blanked[k] && comp.beat_blanked[k+1])
+        blank_pair = 1;
+      if (usable[k] && usable[k+1])
+        usable_pair = 1;
+    end
+    if (blank_pair && usable != '0)
+      case_bins[usable_pair ? CASE_PAIR_MERGED : CASE_PAIR_PASSED]++;
+
+    // Neighbours on the port, across a line boundary too
+    if (previous_kind == 1 && kind == 3)
+      case_bins[CASE_MARKER_AFTER_MERGED]++;
+    if (previous_kind == 2 && kind == 3)
+      case_bins[CASE_MARKER_AFTER_ZERO]++;
+    if (previous_kind == 3 && kind == 1)
+      case_bins[CASE_MERGED_AFTER_MARKER]++;
+    if (previous_kind == 3 && kind == 2)
+      case_bins[CASE_ZERO_AFTER_MARKER]++;
+
+    // First and last bins of a line
+    if (first) begin
+      if (kind == 3)
+        case_bins[CASE_MARKER_FIRST]++;
+      if (kind == 2)
+        case_bins[CASE_UNCOVERED_FIRST]++;
+      if (marker_ended_line && kind == 2)
+        case_bins[previous_last ? CASE_MARKER_THEN_NEXT_ZERO : CASE_MARKER_THEN_IDLE_ZERO]++;
+      marker_ended_line = 0;
+    end
+    if (b.last) begin
+      if (kind == 3 && !comp.beat_cut)
+        case_bins[CASE_MARKER_LAST]++;
+      if (kind == 2 && !comp.beat_cut)
+        case_bins[CASE_UNCOVERED_LAST]++;
+      if (comp.beat_cut) begin
+        case_bins[CASE_MARKER_CUT] += line_markers;
+        case_bins[CASE_UNCOVERED_CUT] += line_zeros;
+        if (kind == 3)
+          case_bins[CASE_MARKER_CUT_LAST]++;
+      end
+      marker_ended_line = (kind == 3);
+    end
+    previous_kind = kind;
+    previous_last = b.last;
+  endfunction
+
   always @(posedge clk) begin
     mackay_model twins [$];
     twins.delete();
@@ -399,6 +591,8 @@
     void'(prune(keep, $sformatf("range-compression port at edge %0d: got %s, expected %s",
                                 edge_index + 1, beat_text(got), beat_text(model().comp.beat))));
     beats_checked++;
+    if (count_blank_cases)
+      count_blank_case(model().comp);
 
     // Strobe to first bin, measured on the port
     if (got.valid && !previous_open) begin
@@ -1070,6 +1264,14 @@
     wait_strobes(1);
     blank_to      = 0;
     blank_percent = 0;
+    stop_strobes();
+    wait_lines_done();
+    traffic = TRAFFIC_NONE;
+    wait_cycles(80);
+    read_status_counters();
+
+    // Gap bins that carry the blank marker, in the same run
+    blank_marker_steps();
     end_run();
   endtask
 
@@ -1854,6 +2056,115 @@
     end_run();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Blank marker in bins whose present beams are all blanked
+  // ---------------------------------------------------------------------------
+
+  // Every sample is planned: beam b's sample n lands in bin offset + n, and
+  // the beams take turns in every cycle, so a PRI of 300 cycles gives each
+  // beam up to 75 samples. Lines are 100 bins long.
+  task automatic blank_marker_steps();
+    cfg_t c;
+    int   strobes;
+    int   holes;
+    set_watchdog(40000);
+
+    c = empty_cfg();
+    c.beam_enable  = 4'hF;
+    c.line_last    = 11'd99;
+    planned_offset = '{0, 20, 30, 35};
+    for (int b = 0; b < BEAMS; b++) begin
+      set_beam(c, b, 0, 100, planned_offset[b], 1500 + 700 * b);
+      set_fd_taps(c, b);
+    end
+    apply_cfg(c);
+
+    // An empty PRI of 700 cycles first, so that a line left from an earlier
+    // step ends before the counted lines start
+    plan_pri(700, 0, 0, 0, 0);
+
+    // Extents 0-39, 20-59, 30-69 and 35-99: one to four beams present
+    plan_pri(300, 40, 40, 40, 65);
+    plan_blank(4'b0001, 0, 2);
+    plan_blank(4'b0001, 10, 14);
+    plan_blank(4'b0011, 22, 25);
+    plan_blank(4'b0011, 30, 30);
+    plan_blank(4'b0111, 31, 33);
+    plan_blank(4'b1111, 36, 38);
+    plan_blank(4'b0011, 39, 39);
+    plan_blank(4'b0110, 45, 47);
+    plan_blank(4'b1100, 50, 52);
+    plan_blank(4'b1000, 97, 99);
+
+    // Beam 0 absent, so the line opens with 20 uncovered bins after a line
+    // that ended on a marker
+    plan_pri(300, 0, 40, 40, 50);
+    plan_blank(4'b0010, 20, 23);
+    plan_blank(4'b1110, 40, 42);
+    plan_blank(4'b1100, 62, 64);
+    plan_blank(4'b1000, 80, 84);
+
+    // A PRI of 64 cycles cuts this line on a marker at bin 63, and the
+    // next line follows at once with bin 0 uncovered
+    plan_pri(300, 40, 40, 40, 65);
+    plan_blank(4'b0001, 5, 6);
+    plan_blank(4'b0011, 35, 36);
+    plan_blank(4'b1111, 37, 38);
+    plan_blank(4'b1100, 56, 63);
+    plan_pri(64, 0, 16, 16, 16);
+    plan_blank(4'b0010, 20, 20);
+    plan_blank(4'b1000, 48, 50);
+
+    // A PRI of 50 cycles cuts this line on a merged bin, and the next line
+    // opens at once with a marker
+    plan_pri(300, 40, 40, 40, 65);
+    plan_blank(4'b0001, 19, 19);
+    plan_pri(50, 12, 12, 12, 12);
+    plan_blank(4'b0001, 0, 1);
+    plan_blank(4'b0001, 11, 11);
+    plan_pri(300, 40, 40, 40, 65);
+
+    // Random extents, blanks and short PRIs
+    for (int k = 0; k < 24; k++) begin
+      int limit [BEAMS];
+      for (int b = 0; b < BEAMS; b++)
+        limit[b] = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(1, 75);
+      plan_pri(($urandom_range(0, 2) == 0) ? $urandom_range(40, 99) : 300,
+               limit[0], limit[1], limit[2], limit[3]);
+      repeat ($urandom_range(3, 8)) begin
+        int first;
+        first = $urandom_range(0, 99);
+        plan_blank(4'($urandom_range(1, 15)), first, first + $urandom_range(0, 15));
+      end
+    end
+
+    strobes   = planned.size() + 1;
+    quiet_bus = 0;
+    traffic   = TRAFFIC_PLANNED;
+    start_strobes(300);
+    wait_strobes(3);
+    count_blank_cases = 1;
+    wait_strobes(strobes - 3);
+    traffic = TRAFFIC_NONE;
+    wait_lines_done();
+    count_blank_cases = 0;
+
+    // Every case must have been seen
+    holes = 0;
+    for (int n = 0; n < CASES; n++) begin
+      $display("%-52s %0d bins", case_names[n], case_bins[n]);
+      if (case_bins[n] == 0)
+        holes++;
+    end
+    if (holes > 0)
+      fail($sformatf("blank marker steps left %0d cases uncovered", holes));
+  endtask
+
+  task automatic test_blank_marker();
+    blank_marker_steps();
+    end_run();
+  endtask
+
   // ===========================================================================
   // Test selection
   // ===========================================================================
@@ -1880,6 +2191,7 @@
       "compute_reset": test_compute_reset();
       "fabric_reset":  test_fabric_reset();
       "windows":       test_windows();
+      "blank_marker":  test_blank_marker();
       default: begin
         fail({"unknown test ", test_name});
         finish_run();
