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
index ddc60b8..f51b9ac 100644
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
@@ -138,6 +136,7 @@ module mfc_atomic_unit
   logic [LINES-1:0] put_match;
   logic [LINES-1:0] snoop_match [2];
   logic [LINES-1:0] snoop_any;
+  logic [LINES-1:0] snoop_taken;
   logic [LINES-1:0] filling;
   logic [LINES-1:0] line_busy;
   logic [1:0]       get_snooped;
@@ -167,21 +166,39 @@ module mfc_atomic_unit
       assign snoop_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
     end
     assign snoop_any[l] = snoop_match[0][l] || snoop_match[1][l];
+    assign snoop_taken[l] = (snoop_match[0][l] && !snoop_retry[0]) || (snoop_match[1][l] && !snoop_retry[1]);
   end
 
+  // Protection window
+  // A snooped WRITE of the window line is retried while the count is not zero and the
+  // line is held under the reservation, and after a passing PUTLLC until its
+  // write-through leaves the writing state, so that the WRITE still gets out first.
+  logic [3:0] window_q;
+  logic [2:0] window_line_q;
+  logic [1:0] window_state;
+  logic       window_open;
+  logic       window_live;
+  logic [1:0] window_snooped;
+
+  assign window_open = window_q != '0;
+  assign window_state = state_q[window_line_q];
+  assign window_live = window_open && (window_state == LINE_WRITING || (reserved_q && window_state == LINE_VALID));
+
+  // Take the window snoop from the window line's own tag match
+  // While the window is live that tag equals reserved_line_q, so no second compare of
+  // the snooped line is needed. A live window line is held, so the snoop also hits.
   for (genvar p = 0; p < 2; p++) begin : g_snoop
     logic [40:0] line;
     assign line = snoop_line[41*p +: 41];
     assign snoop_hit[p] = |(snoop_match[p] & held);
-    assign get_snooped[p] = snoop_valid[p] && line == get_line;
-    assign put_snooped[p] = snoop_valid[p] && line == put_line;
+    assign window_snooped[p] = window_live && snoop_write[p] && snoop_match[p][window_line_q];
+    assign snoop_retry[p] = window_snooped[p];
+    assign get_snooped[p] = snoop_valid[p] && line == get_line && !window_snooped[p];
+    assign put_snooped[p] = snoop_valid[p] && line == put_line && !window_snooped[p];
     assign put_snoop_write[p] = put_snooped[p] && snoop_write[p];
     assign reservation_snooped[p] = reserved_q && snoop_valid[p] && snoop_write[p] && line == reserved_line_q;
   end
 
-  // Snooped writes are never retried in this revision
-  assign snoop_retry = 2'b00;
-
   always_comb begin
     held_line = 3'd0;
     for (int l = LINES - 1; l >= 0; l--) begin
@@ -206,7 +223,7 @@ module mfc_atomic_unit
 
   for (genvar l = 0; l < LINES; l++) begin : g_victim
     assign free_lines[l] = state_q[l] == LINE_INVALID && !line_busy[l];
-    assign old_lines[l] = state_q[l] == LINE_VALID && !line_busy[l];
+    assign old_lines[l] = state_q[l] == LINE_VALID && !line_busy[l] && !(window_open && window_line_q == 3'(l));
     assign least_recent[l] = old_lines[l] && &(older_q[l] | (LINES'(1) << l));
   end
 
@@ -242,7 +259,7 @@ module mfc_atomic_unit
 
   assign getllar_hit = get_held && !held_capturing && !(|get_snooped);
   assign putllc_pass = reserved_q && reserved_equal_q && put_held && !(|put_snooped)
-                     && !(|reservation_snooped);
+                     && !(|(reservation_snooped & ~window_snooped));
 
   always_comb begin
     candidate_ready = 1'b1;
@@ -286,6 +303,7 @@ module mfc_atomic_unit
   logic [LINES-1:0] capture_match;
   logic             install_reserves;
   logic [40:0]      install_line;
+  logic [2:0]       install_index;
 
   assign hit_taken = candidate_valid && take && candidate.kind == KIND_GETLLAR;
   assign fail_taken = candidate_valid && take && candidate.kind == KIND_PUTLLC;
@@ -307,10 +325,12 @@ module mfc_atomic_unit
   always_comb begin
     install_reserves = 1'b0;
     install_line = '0;
+    install_index = '0;
     for (int l = 0; l < LINES; l++) begin
       if (install_ok[l] && owner_valid_q && owner_slot_q == fill_slot_q[l]) begin
         install_reserves = 1'b1;
         install_line = tag_q[l];
+        install_index = 3'(l);
       end
     end
   end
@@ -404,7 +424,7 @@ module mfc_atomic_unit
           killed_q[l] <= 1'b0;
         end else if (install[l]) begin
           state_q[l] <= install_ok[l] ? LINE_VALID : LINE_INVALID;
-        end else if (snoop_any[l] && held[l]) begin
+        end else if (snoop_taken[l] && held[l]) begin
           state_q[l] <= LINE_INVALID;
         end else if (snoop_any[l] && filling[l]) begin
           killed_q[l] <= 1'b1;
@@ -596,7 +616,7 @@ module mfc_atomic_unit
   logic reservation_kill;
 
   assign reservation_kill = context_switch
-                         || (|reservation_snooped)
+                         || (|(reservation_snooped & ~snoop_retry))
                          || (candidate_valid && (take || allocate) && candidate.kind == KIND_PUTLLC)
                          || (putlluc_allocated && reserved_equal_q)
                          || plain_write_reserved;
@@ -623,6 +643,39 @@ module mfc_atomic_unit
 
   assign reservation_valid = reserved_q;
 
+  // Count the window down by the snoops retried in the cycle
+  // Only a fill that reserves loads the count. It is cleared as soon as the window is
+  // not live, so no count is left for a later hit of the line or of its slot.
+  logic [4:0] window_left;
+  logic       window_close;
+
+  assign window_left = {1'b0, window_q} - 5'(snoop_retry[0]) - 5'(snoop_retry[1]);
+  assign window_close = !window_live
+                     || context_switch
+                     || (|(reservation_snooped & ~snoop_retry))
+                     || fail_taken
+                     || (putlluc_allocated && reserved_equal_q)
+                     || plain_write_reserved
+                     || (reserve_from_hit && held_line != window_line_q);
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
+      window_line_q <= install_index;
+    end
+  end
+
   // Line data, row = line x 4 + beat
   logic             write_enable;
   logic [4:0]       write_row;
