// Line tracker file

module mfc_tracker_file
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96,
  localparam int INDEX_BITS = $clog2(LINE_TRACKERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Free tracker for the issue stage
  output logic                  free_valid,
  output logic [INDEX_BITS-1:0] free_index,

  // Allocation
  input  logic                  allocate,
  input  line_request_t         allocate_request,
  input  logic                  allocate_through,

  // Hazard compare of the next request
  input  logic [40:0]           hazard_line,
  input  logic                  hazard_is_read,
  output logic                  hazard_conflict,

  // Trackers that hold back the oldest waiting request
  input  logic                  blockers_load,
  input  logic                  blockers_fill,
  input  logic                  blockers_clear,
  output logic                  blockers_gone,

  // Registered snoops
  input  logic [1:0]            snoop_valid,
  input  logic [1:0]            snoop_write,
  input  logic [81:0]           snoop_line,

  // Last data beat of a line
  input  logic                  beat_last,
  input  logic [INDEX_BITS-1:0] beat_index,
  output logic                  beat_live,
  output logic                  beat_mark,

  // Fabric response
  input  logic                  response_valid,
  input  logic [INDEX_BITS-1:0] response_index,
  input  logic [1:0]            response_code,
  output logic                  response_live,
  output logic [2:0]            response_kind,
  output logic                  response_mark,
  output logic [SLOT_BITS-1:0]  response_slot,

  // WRITE launch check and cancel
  input  logic [INDEX_BITS-1:0] launch_index,
  output logic                  launch_mark,
  input  logic                  launch_locked,
  input  logic                  cancel,
  input  logic [INDEX_BITS-1:0] cancel_index,

  // Retry
  output logic                  retry_valid,
  output logic [INDEX_BITS-1:0] retry_index,
  input  logic                  reissue,
  input  logic [INDEX_BITS-1:0] reissue_index,

  // Snoops that meet a write-through in flight
  output logic [1:0]            through_hit,

  // Read port for retire and retry
  input  logic [INDEX_BITS-1:0] read_index,
  output line_request_t         read_request
);

  logic [1:0]  state_q [LINE_TRACKERS];
  logic        mark_q  [LINE_TRACKERS];
  logic [2:0]  kind_q  [LINE_TRACKERS];
  logic [40:0] line_q  [LINE_TRACKERS];
  logic [LINE_TRACKERS-1:0] match_q [2];
  logic [1:0]               snoop_write_q;

  logic [LINE_TRACKERS-1:0] available;
  logic [LINE_TRACKERS-1:0] allocate_select;
  logic [LINE_TRACKERS-1:0] retry_pending;
  logic [LINE_TRACKERS-1:0] conflict;
  logic [LINE_TRACKERS-1:0] release_now;
  logic [LINE_TRACKERS-1:0] allocate_one_hot;
  logic [LINE_TRACKERS-1:0] exclusive_live;
  logic [LINE_TRACKERS-1:0] blockers_q;
  logic [LINE_TRACKERS-1:0] launched_q;
  logic [LINE_TRACKERS-1:0] sent_q;
  logic [LINE_TRACKERS-1:0] launch_through;
  logic                     sent_locked_q;
  logic                     sent_valid_q;
  logic [INDEX_BITS-1:0]    sent_index_q [1:2];

  // Pick the lowest tracker that is free or is released in this cycle
  mfc_first_one #(
    .WIDTH (LINE_TRACKERS)
  ) u_free_pick (
    .request (available),
    .found   (free_valid),
    .index   (free_index),
    .one_hot (allocate_one_hot)
  );

  assign allocate_select = allocate_one_hot & {LINE_TRACKERS{allocate}};

  // Pick a tracker waiting to be issued again
  mfc_first_one #(
    .WIDTH (LINE_TRACKERS)
  ) u_retry_pick (
    .request (retry_pending),
    .found   (retry_valid),
    .index   (retry_index),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  for (genvar i = 0; i < LINE_TRACKERS; i++) begin : g_entry
    logic entry_clk;
    logic live;
    logic beat_hit;
    logic response_hit;
    logic response_frees;
    logic response_retries;
    logic [1:0] snoop_hit;
    logic snooped_write;
    logic mark_set;

    assign live = state_q[i] == TRACKER_LIVE;
    assign beat_hit = beat_last && beat_index == INDEX_BITS'(i) && live && !kind_q[i][2];
    assign response_hit = response_valid && response_index == INDEX_BITS'(i) && live;

    // A marked lock-line put that is retried ends without a second WRITE
    assign response_frees = response_hit
                          && (response_code == RSP_ERROR
                              || (response_code == RSP_DONE && kind_q[i][2])
                              || (response_code == RSP_RETRY && kind_q[i] == KIND_PUTLLC && mark_q[i]));
    assign response_retries = response_hit && response_code == RSP_RETRY
                            && !(kind_q[i] == KIND_PUTLLC && mark_q[i]);

    assign release_now[i] = beat_hit || response_frees || (cancel && cancel_index == INDEX_BITS'(i));

    // A cancelled tracker is offered one cycle later, because the cancel comes late in the cycle
    assign available[i] = state_q[i] == TRACKER_FREE || beat_hit || response_frees;
    assign retry_pending[i] = state_q[i] == TRACKER_RETRY;

    // Compare a new request with every live tracker
    assign conflict[i] = state_q[i] != TRACKER_FREE && line_q[i] == hazard_line
                       && !(hazard_is_read && kind_q[i] == KIND_GET);

    assign exclusive_live[i] = state_q[i] != TRACKER_FREE && kind_q[i] == KIND_GETLLAR;

    // Compare both snoops with every live tracker
    for (genvar p = 0; p < 2; p++) begin : g_snoop
      assign snoop_hit[p] = snoop_valid[p] && state_q[i] != TRACKER_FREE
                          && line_q[i] == snoop_line[41*p +: 41];
    end

    // Mark a READ_EXCL on any snoop and a lock-line conditional put on a snooped WRITE.
    // A lock-line unconditional put is marked by a snooped WRITE only until it leaves,
    // and a marked one is a plain WRITE.
    assign snooped_write = (match_q[0][i] && snoop_write_q[0]) || (match_q[1][i] && snoop_write_q[1]);
    assign mark_set = ((match_q[0][i] || match_q[1][i]) && kind_q[i] == KIND_GETLLAR)
                   || (snooped_write && kind_q[i] == KIND_PUTLLC)
                   || (snooped_write && kind_q[i] == KIND_PUTLLUC && !launched_q[i] && !launch_through[i]);

    assign launch_through[i] = launch_locked && launch_index == INDEX_BITS'(i) && !mark_q[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[i] <= TRACKER_FREE;
        mark_q[i] <= 1'b0;
        launched_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        match_q[0][i] <= 1'b0;
        match_q[1][i] <= 1'b0;
      end else begin
        if (allocate_select[i]) begin
          state_q[i] <= TRACKER_LIVE;
        end else if (release_now[i]) begin
          state_q[i] <= TRACKER_FREE;
        end else if (response_retries) begin
          state_q[i] <= TRACKER_RETRY;
        end else if (reissue && reissue_index == INDEX_BITS'(i)) begin
          state_q[i] <= TRACKER_LIVE;
        end

        if (allocate_select[i]) begin
          mark_q[i] <= allocate_request.kind == KIND_PUTLLUC && !allocate_through;
        end else if (mark_set) begin
          mark_q[i] <= 1'b1;
        end

        // Hold a write-through from its launch until its response
        if (allocate_select[i] || response_hit) begin
          launched_q[i] <= 1'b0;
          sent_q[i] <= 1'b0;
        end else begin
          if (launch_through[i]) begin
            launched_q[i] <= 1'b1;
          end
          if (sent_valid_q && sent_index_q[2] == INDEX_BITS'(i)) begin
            sent_q[i] <= 1'b1;
          end
        end

        // Drop a match on an entry that is being reallocated
        match_q[0][i] <= snoop_hit[0] && !allocate_select[i];
        match_q[1][i] <= snoop_hit[1] && !allocate_select[i];
      end
    end

    // Address and kind are loaded only at allocation
    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (allocate_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0]  entry_kind_q;
    logic [40:0] entry_line_q;

    always_ff @(posedge entry_clk) begin
      entry_kind_q <= allocate_request.kind;
      entry_line_q <= allocate_request.line;
    end

    assign kind_q[i] = entry_kind_q;
    assign line_q[i] = entry_line_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_write_q <= '0;
    end else begin
      snoop_write_q <= snoop_write;
    end
  end

  // Follow a launched write-through to the cycle after its WRITE reached the pins
  // The launch comes late in its cycle, so whether it wrote through is read back from
  // the launched flag a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_locked_q <= 1'b0;
      sent_valid_q <= 1'b0;
    end else begin
      sent_locked_q <= launch_locked;
      sent_valid_q <= sent_locked_q && launched_q[sent_index_q[1]];
    end
  end

  always_ff @(posedge clk) begin
    sent_index_q[1] <= launch_index;
    sent_index_q[2] <= sent_index_q[1];
  end

  assign hazard_conflict = |conflict;

  // Answer HIT for a write-through in flight
  // A snooped WRITE already meets it from the launch cycle, which is when the WRITE
  // can no longer be held back, so a PUTLLC that still leaves within 3 cycles of the
  // snoop is ordered ahead of the snooping request. A snooped READ meets it once the
  // WRITE is at the pins.
  for (genvar p = 0; p < 2; p++) begin : g_through
    assign through_hit[p] = snoop_write_q[p] ? |(match_q[p] & (launched_q | launch_through))
                                             : |(match_q[p] & sent_q);
  end

  // Remember what the oldest waiting request met, so it is compared again only once all of it has retired
  always_ff @(posedge clk) begin
    if (!rst_n || blockers_clear) begin
      blockers_q <= '0;
    end else if (blockers_load) begin
      blockers_q <= (conflict | (exclusive_live & {LINE_TRACKERS{blockers_fill}})) & ~release_now;
    end else begin
      blockers_q <= blockers_q & ~release_now;
    end
  end

  assign blockers_gone = blockers_q == '0;

  // Payload part, placed beside the retire path
  mfc_tracker_payload #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_payload (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_select   (allocate_select),
    .write_slot     (allocate_request.slot),
    .write_ls_line  (allocate_request.ls_line),
    .write_first    (allocate_request.first),
    .write_last     (allocate_request.last),
    .read_index     (read_index),
    .read_slot      (read_request.slot),
    .read_ls_line   (read_request.ls_line),
    .read_first     (read_request.first),
    .read_last      (read_request.last),
    .response_index (response_index),
    .response_slot  (response_slot)
  );

  // Compare part read ports
  assign read_request.kind = kind_q[read_index];
  assign read_request.line = line_q[read_index];
  assign beat_live = state_q[beat_index] == TRACKER_LIVE && !kind_q[beat_index][2];
  assign beat_mark = mark_q[beat_index];
  assign response_live = state_q[response_index] == TRACKER_LIVE;
  assign response_kind = kind_q[response_index];
  assign response_mark = mark_q[response_index];
  assign launch_mark = mark_q[launch_index];

endmodule
