diff --git a/rtl/mfc.sv b/rtl/mfc.sv
index 47b31bb..c15f7a2 100644
--- a/rtl/mfc.sv
+++ b/rtl/mfc.sv
@@ -443,6 +443,11 @@ module mfc
   logic [1:0]  snoop_hit;
   logic [1:0]  snoop_retry;
   logic [1:0]  through_hit;
+  logic [1:0]  tracker_snoop_write;
+
+  // Show a retried WRITE snoop to the trackers as a READ
+  // It then marks no lock-line put, and its HIT for a write-through gives way to RETRY.
+  assign tracker_snoop_write = snoop_write & ~snoop_retry;
 
   mfc_snoop_unit u_snoop_unit (
     .clk           (core_clk),
@@ -509,7 +514,7 @@ module mfc
     .blockers_clear   (blockers_clear),
     .blockers_gone    (blockers_gone),
     .snoop_valid      (snoop_valid),
-    .snoop_write      (snoop_write),
+    .snoop_write      (tracker_snoop_write),
     .snoop_line       (snoop_line),
     .beat_last        (beat_last),
     .beat_index       (beat_index),
diff --git a/rtl/mfc_atomic_unit.sv b/rtl/mfc_atomic_unit.sv
index ddc60b8..81f19f1 100644
--- a/rtl/mfc_atomic_unit.sv
+++ b/rtl/mfc_atomic_unit.sv
@@ -85,10 +85,8 @@ module mfc_atomic_unit
 
   output logic                      reservation_valid,
 
-  // Stored window count, used by the protection window of the late change
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Protection window length from ATOMIC_CONTROL [7:4]
   input  logic [3:0]                window_count
-  /* verilator lint_on UNUSEDSIGNAL */
 );
 
   localparam int LINES = ATOMIC_LINES;
@@ -136,17 +134,22 @@ module mfc_atomic_unit
   logic [LINES-1:0] held;
   logic [LINES-1:0] get_match;
   logic [LINES-1:0] put_match;
-  logic [LINES-1:0] snoop_match [2];
+  // Signals marked keep stay nets in synthesis, so that the ECO on the routed base
+  // database can find the base nets they stand for and read or drive them.
+  (* keep *) logic [LINES-1:0] line_match [2];
+  (* keep *) logic [LINES-1:0] snoop_match [2];
   logic [LINES-1:0] snoop_any;
+  (* keep *) logic [1:0] snoop_taken;
   logic [LINES-1:0] filling;
   logic [LINES-1:0] line_busy;
-  logic [1:0]       get_snooped;
-  logic [1:0]       put_snooped;
+  (* keep *) logic [1:0] get_snooped;
+  (* keep *) logic [1:0] put_snooped;
   logic [1:0]       put_snoop_write;
+  (* keep *) logic [1:0] reservation_write;
   logic [1:0]       reservation_snooped;
   logic             get_held;
   logic             put_held;
-  logic [2:0]       held_line;
+  (* keep *) logic [2:0] held_line;
   logic             held_capturing;
   logic             held_busy;
 
@@ -164,24 +167,48 @@ module mfc_atomic_unit
     assign put_match[l] = held[l] && put_equal_q[l];
     assign line_busy[l] = (reading_q && read_line_q == 3'(l)) || capturing_q[l];
     for (genvar p = 0; p < 2; p++) begin : g_port
-      assign snoop_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
+      assign line_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
+      assign snoop_match[p][l] = line_match[p][l] && !window_snooped[p];
     end
     assign snoop_any[l] = snoop_match[0][l] || snoop_match[1][l];
   end
 
+  // Protection window
+  // A snooped WRITE of the window line is retried while the count is not zero and the
+  // line is held under the reservation, and after a passing PUTLLC until its
+  // write-through leaves the writing state, so that the WRITE still gets out first.
+  // A retried snoop is taken out of every other use of the snoop in this unit.
+  logic [3:0]       window_q;
+  logic [LINES-1:0] window_line_q;
+  logic [LINES-1:0] window_held;
+  logic             window_open;
+  logic             window_live;
+  logic [1:0]       window_snooped;
+
+  for (genvar l = 0; l < LINES; l++) begin : g_window
+    assign window_held[l] = state_q[l] == LINE_WRITING || (reserved_q && state_q[l] == LINE_VALID);
+  end
+
+  assign window_open = window_q != '0;
+  assign window_live = window_open && |(window_line_q & window_held);
+
+  // Take the window snoop from the window line's own tag match
+  // While the window is live that tag equals reserved_line_q, so no second compare of
+  // the snooped line is needed. A live window line is held, so the snoop also hits.
   for (genvar p = 0; p < 2; p++) begin : g_snoop
     logic [40:0] line;
     assign line = snoop_line[41*p +: 41];
+    assign window_snooped[p] = window_live && snoop_write[p] && |(line_match[p] & window_line_q);
+    assign snoop_retry[p] = window_snooped[p];
+    assign snoop_taken[p] = snoop_valid[p] && !window_snooped[p];
     assign snoop_hit[p] = |(snoop_match[p] & held);
-    assign get_snooped[p] = snoop_valid[p] && line == get_line;
-    assign put_snooped[p] = snoop_valid[p] && line == put_line;
+    assign get_snooped[p] = snoop_taken[p] && line == get_line;
+    assign put_snooped[p] = snoop_taken[p] && line == put_line;
     assign put_snoop_write[p] = put_snooped[p] && snoop_write[p];
-    assign reservation_snooped[p] = reserved_q && snoop_valid[p] && snoop_write[p] && line == reserved_line_q;
+    assign reservation_write[p] = reserved_q && snoop_taken[p] && snoop_write[p];
+    assign reservation_snooped[p] = reservation_write[p] && line == reserved_line_q;
   end
 
-  // Snooped writes are never retried in this revision
-  assign snoop_retry = 2'b00;
-
   always_comb begin
     held_line = 3'd0;
     for (int l = LINES - 1; l >= 0; l--) begin
@@ -198,11 +225,11 @@ module mfc_atomic_unit
   assign fill_pending = |filling;
 
   // Choose the line that a fill replaces
-  logic [LINES-1:0] free_lines;
-  logic [LINES-1:0] old_lines;
+  (* keep *) logic [LINES-1:0] free_lines;
+  (* keep *) logic [LINES-1:0] old_lines;
   logic [LINES-1:0] least_recent;
   logic             victim_found;
-  logic [2:0]       victim_line;
+  (* keep *) logic [2:0] victim_line;
 
   for (genvar l = 0; l < LINES; l++) begin : g_victim
     assign free_lines[l] = state_q[l] == LINE_INVALID && !line_busy[l];
@@ -236,9 +263,39 @@ module mfc_atomic_unit
     end
   end
 
+  // Keep the window line while another line can be replaced
+  // The replacement above is the base revision's. Where it takes the window line, which it
+  // can only as the least recently used line or the lowest one without a free line, the
+  // lowest other old line takes its place, and with none the fill waits.
+  logic [LINES-1:0] other_lines;
+  logic             other_found;
+  logic [2:0]       other_line;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LINES-1:0] other_one_hot;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic             victim_avoid;
+  (* keep *) logic [2:0] fill_victim;
+
+  assign other_lines = old_lines & ~window_line_q;
+
+  mfc_first_one #(
+    .WIDTH (LINES)
+  ) u_other_line (
+    .request (other_lines),
+    .found   (other_found),
+    .index   (other_line),
+    .one_hot (other_one_hot)
+  );
+
+  assign victim_avoid = window_open && window_line_q[victim_line] && !(|free_lines);
+  assign fill_victim = victim_avoid ? other_line : victim_line;
+
   // Decide the request at the issue stage
   logic getllar_hit;
   logic putllc_pass;
+  (* keep *) logic fill_ready;
+
+  assign fill_ready = victim_found && !(victim_avoid && !other_found) && !(|capturing_q);
 
   assign getllar_hit = get_held && !held_capturing && !(|get_snooped);
   assign putllc_pass = reserved_q && reserved_equal_q && put_held && !(|put_snooped)
@@ -253,7 +310,7 @@ module mfc_atomic_unit
         end else if (getllar_hit) begin
           candidate_ready = !reading_q;
         end else begin
-          candidate_ready = victim_found && !(|capturing_q);
+          candidate_ready = fill_ready;
         end
       end
       KIND_PUTLLC, KIND_PUTLLUC: begin
@@ -273,18 +330,18 @@ module mfc_atomic_unit
 
   // Events of this cycle
   logic hit_taken;
-  logic fail_taken;
+  (* keep *) logic fail_taken;
   logic fill_allocated;
   logic putllc_allocated;
   logic putlluc_allocated;
   logic reservation_from_candidate;
   logic [LINES-1:0] fill_beat;
-  logic [LINES-1:0] install;
+  (* keep *) logic [LINES-1:0] install;
   logic [LINES-1:0] install_ok;
   logic [LINES-1:0] response_match;
   logic [LINES-1:0] cancel_match;
   logic [LINES-1:0] capture_match;
-  logic             install_reserves;
+  (* keep *) logic install_reserves;
   logic [40:0]      install_line;
 
   assign hit_taken = candidate_valid && take && candidate.kind == KIND_GETLLAR;
@@ -324,14 +381,14 @@ module mfc_atomic_unit
   logic [LINES-1:0] get_tag_equal_next;
   logic [LINES-1:0] put_tag_equal_next;
   logic [LINES-1:0] install_select;
-  logic             reserve_from_hit;
+  (* keep *) logic reserve_from_hit;
 
   assign get_line_next = lane_line_next[40:0];
   assign put_line_next = lane_line_next[81:41];
   assign reserve_from_hit = hit_taken && reservation_from_candidate;
 
   for (genvar l = 0; l < LINES; l++) begin : g_next_equal
-    assign load_tag[l] = fill_allocated && victim_line == 3'(l);
+    assign load_tag[l] = fill_allocated && fill_victim == 3'(l);
     assign get_tag_equal_next[l] = get_line_next == tag_q[l];
     assign put_tag_equal_next[l] = put_line_next == tag_q[l];
     assign install_select[l] = install_ok[l] && owner_valid_q && owner_slot_q == fill_slot_q[l];
@@ -623,6 +680,44 @@ module mfc_atomic_unit
 
   assign reservation_valid = reserved_q;
 
+  // Count the window down by the snoops retried in the cycle
+  // Only a fill that reserves loads the count. It is cleared as soon as the window is
+  // not live, so no count is left for a later hit of the line or of its slot.
+  // A snooped WRITE of the reserved line that is not retried, and a plain WRITE of it,
+  // also end the reservation. Both invalidate the window line in the same cycle, which
+  // shuts the window from the next cycle on, so they need no term of their own.
+  (* keep *) logic put_allocated;
+  (* keep *) logic kind_putlluc;
+  logic [4:0] window_left;
+  logic       window_close;
+
+  assign put_allocated = putllc_allocated || putlluc_allocated;
+  assign kind_putlluc = candidate.kind == KIND_PUTLLUC;
+  assign window_left = {1'b0, window_q} - 5'(snoop_retry[0]) - 5'(snoop_retry[1]);
+  assign window_close = !window_live
+                     || context_switch
+                     || fail_taken
+                     || (put_allocated && kind_putlluc && reserved_equal_q)
+                     || (reserve_from_hit && !window_line_q[held_line]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_q <= '0;
+    end else if (install_reserves && !context_switch) begin
+      window_q <= window_count;
+    end else if (window_close || window_left[4]) begin
+      window_q <= '0;
+    end else begin
+      window_q <= window_left[3:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (install_reserves) begin
+      window_line_q <= install;
+    end
+  end
+
   // Line data, row = line x 4 + beat
   logic             write_enable;
   logic [4:0]       write_row;
