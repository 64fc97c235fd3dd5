diff --git a/rtl/mfc.sv b/rtl/mfc.sv
index 4c22ce6..d0bb2d9 100644
--- a/rtl/mfc.sv
+++ b/rtl/mfc.sv
@@ -456,6 +456,11 @@ module mfc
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
@@ -522,7 +527,7 @@ module mfc
     .blockers_clear   (blockers_clear),
     .blockers_gone    (blockers_gone),
     .snoop_valid      (snoop_valid),
-    .snoop_write      (snoop_write),
+    .snoop_write      (tracker_snoop_write),
     .snoop_line       (snoop_line),
     .beat_last        (beat_last),
     .beat_index       (beat_index),
diff --git a/rtl/mfc_atomic_unit.sv b/rtl/mfc_atomic_unit.sv
index 96a81a3..64d5814 100644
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
@@ -136,22 +134,24 @@ module mfc_atomic_unit
   logic [LINES-1:0] held;
   logic [LINES-1:0] get_match;
   logic [LINES-1:0] put_match;
+  // Signals marked keep stay nets in synthesis, so that the ECO on the routed base
+  // database can find the base nets they stand for and read or drive them.
+  (* keep *) logic [LINES-1:0] line_match [2];
+  (* keep *) logic [LINES-1:0] snoop_match [2];
+  logic [LINES-1:0] window_live_line;
   logic [LINES-1:0] snoop_any;
   logic [LINES-1:0] filling;
   logic [LINES-1:0] line_busy;
+  (* keep *) logic [1:0] get_line_snooped;
+  (* keep *) logic [1:0] put_line_snooped;
+  (* keep *) logic [1:0] get_snooped;
+  (* keep *) logic [1:0] put_snooped;
   logic [1:0]       put_snoop_write;
+  (* keep *) logic [1:0] reservation_write;
   logic [1:0]       reservation_snooped;
-
-  // Keep the snoop terms as nets
-  // An ECO on the routed database changes a snoop's effect by cutting at these nets, so
-  // synthesis must not merge them into the logic that reads them.
-  (* keep *) logic [LINES-1:0] snoop_match [2];
-  (* keep *) logic [1:0]       get_snooped;
-  (* keep *) logic [1:0]       put_snooped;
-  (* keep *) logic [1:0]       reservation_write;
   logic             get_held;
   logic             put_held;
-  logic [2:0]       held_line;
+  (* keep *) logic [2:0] held_line;
   logic             held_capturing;
   logic             held_busy;
 
@@ -169,25 +169,67 @@ module mfc_atomic_unit
     assign put_match[l] = held[l] && put_equal_q[l];
     assign line_busy[l] = (reading_q && read_line_q == 3'(l)) || capturing_q[l];
     for (genvar p = 0; p < 2; p++) begin : g_port
-      assign snoop_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
+      assign line_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
+      assign snoop_match[p][l] = line_match[p][l] && !(snoop_write[p] && window_live_line[l]);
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
+  logic             window_line_held;
+  logic [1:0]       window_snooped;
+
+  for (genvar l = 0; l < LINES; l++) begin : g_window
+    assign window_held[l] = state_q[l] == LINE_WRITING || (reserved_q && state_q[l] == LINE_VALID);
+  end
+
+  // The window line is one-hot, so the window is live at a line when it is open and the
+  // line is the window line and held; the terms below take it line by line, without
+  // first reducing it over the lines.
+  assign window_open = window_q != '0;
+  assign window_live_line = {LINES{window_open}} & window_line_q & window_held;
+  assign window_live = |window_live_line;
+
+  // With the reservation held, the window line is held under it in either held state
+  assign window_line_held = |(window_line_q & held);
+
+  // Take the window snoop from the window line's own tag match
+  // While the window is live that tag equals reserved_line_q, so no second compare of
+  // the snooped line is needed. A live window line is held, so the snoop also hits.
+  // The snoop's other uses drop it by terms that registers alone decide, so that each
+  // late compare of the snooped line gains one gate:
+  // - a line's own match, as a retried snoop matches the window line alone (no other
+  //   line that is not invalid holds the window line's tag);
+  // - the issue slots' matches, by the registered compares of each slot's line with each
+  //   line's tag (get_equal_q, put_equal_q), taken at the window line;
+  // - the reserved-line WRITE, as the window line's tag is the reserved line while the
+  //   window is live, so that every WRITE of the reserved line is then retried; with
+  //   the reservation held, the window is live when it is open and its line is held.
   for (genvar p = 0; p < 2; p++) begin : g_snoop
     logic [40:0] line;
     assign line = snoop_line[41*p +: 41];
+    assign window_snooped[p] = snoop_write[p] && |(line_match[p] & window_live_line);
+    assign snoop_retry[p] = window_snooped[p];
     assign snoop_hit[p] = |(snoop_match[p] & held);
-    assign get_snooped[p] = snoop_valid[p] && line == get_line;
-    assign put_snooped[p] = snoop_valid[p] && line == put_line;
+    assign get_line_snooped[p] = snoop_valid[p] && line == get_line;
+    assign put_line_snooped[p] = snoop_valid[p] && line == put_line;
+    assign get_snooped[p] = get_line_snooped[p] && !(snoop_write[p] && |(get_equal_q & window_live_line));
+    assign put_snooped[p] = put_line_snooped[p] && !(snoop_write[p] && |(put_equal_q & window_live_line));
     assign put_snoop_write[p] = put_snooped[p] && snoop_write[p];
-    assign reservation_write[p] = reserved_q && snoop_valid[p] && snoop_write[p];
+    assign reservation_write[p] = reserved_q && snoop_valid[p] && snoop_write[p]
+                               && !(window_open && window_line_held);
     assign reservation_snooped[p] = reservation_write[p] && line == reserved_line_q;
   end
 
-  // Snooped writes are never retried in this revision
-  assign snoop_retry = 2'b00;
-
   always_comb begin
     held_line = 3'd0;
     for (int l = LINES - 1; l >= 0; l--) begin
@@ -204,11 +246,11 @@ module mfc_atomic_unit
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
@@ -242,9 +284,56 @@ module mfc_atomic_unit
     end
   end
 
+  // Keep the window line while another line can be replaced
+  // The replacement above is the base revision's. Where it takes the window line, which it
+  // can only as the least recently used line or the lowest one without a free line, the
+  // lowest other old line takes its place, and with none the fill waits.
+  // Whether the base takes the window line is found by comparing its choice with the
+  // window line's number, which registers alone decide, so that the choice passes two
+  // gates and a multiplexer.
+  logic [LINES-1:0] other_lines;
+  logic             other_found;
+  logic [2:0]       other_line;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LINES-1:0] other_one_hot;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [2:0]       window_index;
+  logic             victim_avoid;
+  (* keep *) logic [2:0] fill_victim;
+
+  always_comb begin
+    window_index = 3'd0;
+    for (int l = 0; l < LINES; l++) begin
+      if (window_line_q[l]) begin
+        window_index = window_index | 3'(l);
+      end
+    end
+  end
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
+  assign victim_avoid = window_open && !(|free_lines) && victim_line == window_index;
+  assign fill_victim = victim_avoid ? other_line : victim_line;
+
   // Decide the request at the issue stage
   logic getllar_hit;
   logic putllc_pass;
+  (* keep *) logic fill_ready;
+
+  // The fill waits where the window line would be replaced and no other line is old.
+  // Without a free line and with no old line but the window line, the base takes the
+  // window line, so this is found from the line sets beside the base choice rather than
+  // from the chosen line after it.
+  assign fill_ready = victim_found && !(window_open && !(|free_lines) && !other_found) && !(|capturing_q);
 
   assign getllar_hit = get_held && !held_capturing && !(|get_snooped);
   assign putllc_pass = reserved_q && reserved_equal_q && put_held && !(|put_snooped)
@@ -259,7 +348,7 @@ module mfc_atomic_unit
         end else if (getllar_hit) begin
           candidate_ready = !reading_q;
         end else begin
-          candidate_ready = victim_found && !(|capturing_q);
+          candidate_ready = fill_ready;
         end
       end
       KIND_PUTLLC, KIND_PUTLLUC: begin
@@ -279,18 +368,18 @@ module mfc_atomic_unit
 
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
@@ -330,14 +419,14 @@ module mfc_atomic_unit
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
@@ -629,6 +718,49 @@ module mfc_atomic_unit
 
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
+  logic       window_load;
+  logic [3:0] window_next;
+  (* keep *) logic window_kept;
+
+  assign put_allocated = putllc_allocated || putlluc_allocated;
+  assign kind_putlluc = candidate.kind == KIND_PUTLLUC;
+  assign window_left = {1'b0, window_q} - 5'(snoop_retry[0]) - 5'(snoop_retry[1]);
+  assign window_load = install_reserves && !context_switch;
+
+  // The window closes once it is not live, on a context switch, when the count runs out,
+  // on a failing PUTLLC, on a PUTLLUC of the reserved line, and on a hit that reserves
+  // another line. The last three are decided late in the cycle, so they clear the count
+  // in the last gate before the register.
+  assign window_next = window_load ? window_count
+                     : ((!window_live || context_switch || window_left[4]) ? 4'd0 : window_left[3:0]);
+  assign window_kept = window_load
+                    || !(fail_taken
+                         || (put_allocated && kind_putlluc && reserved_equal_q)
+                         || (reserve_from_hit && !window_line_q[held_line]));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_q <= '0;
+    end else begin
+      window_q <= window_next & {4{window_kept}};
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
