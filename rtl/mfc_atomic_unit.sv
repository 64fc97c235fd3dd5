// Atomic unit

module mfc_atomic_unit
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96,
  localparam int INDEX_BITS = $clog2(LINE_TRACKERS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // GETLLARs accepted at the pins and leaving the intake, by source
  input  logic [1:0]                accept,
  input  logic [40:0]               accept_line,
  input  logic                      leave_valid,
  input  logic                      leave_proxy,
  input  logic                      leave_legal,
  input  logic [SLOT_BITS-1:0]      leave_slot,
  input  logic                      context_switch,

  // Registered snoops
  input  logic [1:0]                snoop_valid,
  input  logic [1:0]                snoop_write,
  input  logic [81:0]               snoop_line,
  output logic [1:0]                snoop_hit,
  output logic [1:0]                snoop_retry,

  // Request at the issue stage, and the lines in the get (0) and put (1) issue slots
  input  logic                      candidate_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  line_request_t             candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [81:0]               lane_line,
  input  logic [81:0]               lane_line_next,
  output logic                      candidate_hit,
  output logic                      candidate_pass,
  output logic                      candidate_through,
  output logic                      candidate_ready,
  output logic                      fill_pending,
  input  logic                      take,
  input  logic                      allocate,
  input  logic [INDEX_BITS-1:0]     allocate_index,

  // Fill beats
  input  logic                      beat_valid,
  input  logic [INDEX_BITS-1:0]     beat_index,
  input  logic [1:0]                beat_number,
  input  logic [255:0]              beat_data,
  input  logic                      beat_mark,

  // Fabric responses and cancelled WRITEs
  input  logic                      response_valid,
  input  logic [INDEX_BITS-1:0]     response_index,
  input  logic [1:0]                response_code,
  input  logic                      response_fail,
  input  logic                      cancel,
  input  logic [INDEX_BITS-1:0]     cancel_index,

  // Put data read from local store
  input  logic                      capture_valid,
  input  logic [INDEX_BITS-1:0]     capture_index,
  input  logic [1:0]                capture_number,
  input  logic [255:0]              capture_data,

  // Own WRITE decided, and whether it is a lock-line WRITE
  input  logic                      write_issued,
  input  logic                      write_locked,
  input  logic [40:0]               write_line,

  // Held data to local store
  output logic                      store_valid,
  output logic [12:0]               store_address,
  output logic [255:0]              store_data,
  input  logic                      store_grant,

  // Completion of lock-line commands without fabric lines
  output logic                      done_valid,
  output logic [SLOT_BITS-1:0]      done_slot,
  output logic [1:0]                done_status,

  // Command slots as they complete
  input  logic                      slot_done_valid,
  input  logic [SLOT_BITS-1:0]      slot_done_slot,

  output logic                      reservation_valid,

  // Stored window count, used by the protection window of the late change
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                window_count
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LINES = ATOMIC_LINES;
  localparam logic [1:0] LINE_INVALID = 2'd0;
  localparam logic [1:0] LINE_FILL = 2'd1;
  localparam logic [1:0] LINE_VALID = 2'd2;
  localparam logic [1:0] LINE_WRITING = 2'd3;

  localparam int SLICES = 6;
  localparam int SLICE_BITS = 46;
  localparam int ROW_BITS = SLICES * SLICE_BITS;

  logic [1:0]            state_q     [LINES];
  logic [40:0]           tag_q       [LINES];
  logic [INDEX_BITS-1:0] tracker_q   [LINES];
  logic [SLOT_BITS-1:0]  fill_slot_q [LINES];
  logic [LINES-1:0]      killed_q;
  logic [LINES-1:0]      capturing_q;
  logic [LINES-1:0]      older_q     [LINES];

  logic                  reserved_q;
  logic [40:0]           reserved_line_q;
  logic [40:0]           pending_line_q;
  logic                  pending_alive_q;
  logic                  owner_valid_q;
  logic [SLOT_BITS-1:0]  owner_slot_q;

  logic                  reading_q;
  logic [1:0]            read_phase_q;
  logic [2:0]            read_line_q;
  logic [1:0]            read_beat_q;
  logic [10:0]           read_ls_line_q;
  logic [SLOT_BITS-1:0]  read_slot_q;
  logic                  offer_valid_q;
  logic [12:0]           offer_address_q;
  logic [255:0]          offer_data_q;
  logic                  hit_done_q;
  logic [SLOT_BITS-1:0]  hit_done_slot_q;

  // Line and snoop matches
  // Both issue slots are compared before the pick, so the compares start from flops.
  // GETLLARs use the get slot, PUTLLCs, PUTLLUCs and PUTs the put slot.
  logic [40:0]      get_line;
  logic [40:0]      put_line;
  logic [LINES-1:0] held;
  logic [LINES-1:0] get_match;
  logic [LINES-1:0] put_match;
  logic [LINES-1:0] snoop_any;
  logic [LINES-1:0] filling;
  logic [LINES-1:0] line_busy;
  logic [1:0]       put_snoop_write;
  logic [1:0]       reservation_snooped;

  // Keep the snoop terms as nets
  // An ECO on the routed database changes a snoop's effect by cutting at these nets, so
  // synthesis must not merge them into the logic that reads them.
  (* keep *) logic [LINES-1:0] snoop_match [2];
  (* keep *) logic [1:0]       get_snooped;
  (* keep *) logic [1:0]       put_snooped;
  (* keep *) logic [1:0]       reservation_write;
  logic             get_held;
  logic             put_held;
  logic [2:0]       held_line;
  logic             held_capturing;
  logic             held_busy;

  logic [LINES-1:0] get_equal_q;
  logic [LINES-1:0] put_equal_q;
  logic             reserved_equal_q;

  assign get_line = lane_line[40:0];
  assign put_line = lane_line[81:41];

  for (genvar l = 0; l < LINES; l++) begin : g_match
    assign held[l] = state_q[l] == LINE_VALID || state_q[l] == LINE_WRITING;
    assign filling[l] = state_q[l] == LINE_FILL;
    assign get_match[l] = held[l] && get_equal_q[l];
    assign put_match[l] = held[l] && put_equal_q[l];
    assign line_busy[l] = (reading_q && read_line_q == 3'(l)) || capturing_q[l];
    for (genvar p = 0; p < 2; p++) begin : g_port
      assign snoop_match[p][l] = snoop_valid[p] && state_q[l] != LINE_INVALID && tag_q[l] == snoop_line[41*p +: 41];
    end
    assign snoop_any[l] = snoop_match[0][l] || snoop_match[1][l];
  end

  for (genvar p = 0; p < 2; p++) begin : g_snoop
    logic [40:0] line;
    assign line = snoop_line[41*p +: 41];
    assign snoop_hit[p] = |(snoop_match[p] & held);
    assign get_snooped[p] = snoop_valid[p] && line == get_line;
    assign put_snooped[p] = snoop_valid[p] && line == put_line;
    assign put_snoop_write[p] = put_snooped[p] && snoop_write[p];
    assign reservation_write[p] = reserved_q && snoop_valid[p] && snoop_write[p];
    assign reservation_snooped[p] = reservation_write[p] && line == reserved_line_q;
  end

  // Snooped writes are never retried in this revision
  assign snoop_retry = 2'b00;

  always_comb begin
    held_line = 3'd0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (get_match[l]) begin
        held_line = 3'(l);
      end
    end
  end

  assign get_held = |get_match;
  assign put_held = |put_match;
  assign held_capturing = |(get_match & capturing_q);
  assign held_busy = |(put_match & line_busy);
  assign fill_pending = |filling;

  // Choose the line that a fill replaces
  logic [LINES-1:0] free_lines;
  logic [LINES-1:0] old_lines;
  logic [LINES-1:0] least_recent;
  logic             victim_found;
  logic [2:0]       victim_line;

  for (genvar l = 0; l < LINES; l++) begin : g_victim
    assign free_lines[l] = state_q[l] == LINE_INVALID && !line_busy[l];
    assign old_lines[l] = state_q[l] == LINE_VALID && !line_busy[l];
    assign least_recent[l] = old_lines[l] && &(older_q[l] | (LINES'(1) << l));
  end

  always_comb begin
    victim_found = 1'b1;
    victim_line = 3'd0;
    if (|free_lines) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (free_lines[l]) begin
          victim_line = 3'(l);
        end
      end
    end else if (|least_recent) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (least_recent[l]) begin
          victim_line = 3'(l);
        end
      end
    end else if (|old_lines) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (old_lines[l]) begin
          victim_line = 3'(l);
        end
      end
    end else begin
      victim_found = 1'b0;
    end
  end

  // Decide the request at the issue stage
  logic getllar_hit;
  logic putllc_pass;

  assign getllar_hit = get_held && !held_capturing && !(|get_snooped);
  assign putllc_pass = reserved_q && reserved_equal_q && put_held && !(|put_snooped)
                     && !(|reservation_snooped);

  always_comb begin
    candidate_ready = 1'b1;
    case (candidate.kind)
      KIND_GETLLAR: begin
        if (get_held && held_capturing) begin
          candidate_ready = 1'b0;
        end else if (getllar_hit) begin
          candidate_ready = !reading_q;
        end else begin
          candidate_ready = victim_found && !(|capturing_q);
        end
      end
      KIND_PUTLLC, KIND_PUTLLUC: begin
        candidate_ready = !held_busy;
      end
      default: begin
        candidate_ready = 1'b1;
      end
    endcase
  end

  assign candidate_hit = getllar_hit;
  assign candidate_pass = putllc_pass && !(|put_snoop_write);

  // A PUTLLUC writes through if its line is held and no snoop takes it in this cycle
  assign candidate_through = put_held && !(|put_snooped);

  // Events of this cycle
  logic hit_taken;
  logic fail_taken;
  logic fill_allocated;
  logic putllc_allocated;
  logic putlluc_allocated;
  logic reservation_from_candidate;
  logic [LINES-1:0] fill_beat;
  logic [LINES-1:0] install;
  logic [LINES-1:0] install_ok;
  logic [LINES-1:0] response_match;
  logic [LINES-1:0] cancel_match;
  logic [LINES-1:0] capture_match;
  logic             install_reserves;
  logic [40:0]      install_line;

  assign hit_taken = candidate_valid && take && candidate.kind == KIND_GETLLAR;
  assign fail_taken = candidate_valid && take && candidate.kind == KIND_PUTLLC;
  assign fill_allocated = candidate_valid && allocate && candidate.kind == KIND_GETLLAR;
  assign putllc_allocated = candidate_valid && allocate && candidate.kind == KIND_PUTLLC;
  assign putlluc_allocated = candidate_valid && allocate && candidate.kind == KIND_PUTLLUC;
  assign reservation_from_candidate = owner_valid_q && owner_slot_q == candidate.slot;

  for (genvar l = 0; l < LINES; l++) begin : g_event
    assign fill_beat[l] = beat_valid && filling[l] && tracker_q[l] == beat_index;
    assign install[l] = fill_beat[l] && beat_number == 2'd3;
    assign install_ok[l] = install[l] && !killed_q[l] && !beat_mark && !snoop_any[l];
    assign response_match[l] = response_valid && state_q[l] != LINE_INVALID && state_q[l] != LINE_VALID
                             && tracker_q[l] == response_index;
    assign cancel_match[l] = cancel && state_q[l] == LINE_WRITING && tracker_q[l] == cancel_index;
    assign capture_match[l] = capture_valid && capturing_q[l] && tracker_q[l] == capture_index;
  end

  always_comb begin
    install_reserves = 1'b0;
    install_line = '0;
    for (int l = 0; l < LINES; l++) begin
      if (install_ok[l] && owner_valid_q && owner_slot_q == fill_slot_q[l]) begin
        install_reserves = 1'b1;
        install_line = tag_q[l];
      end
    end
  end

  // Compare the issue slots with the tags and the reserved line of the next cycle
  // The issue decision then starts from flops. A tag or reserved line loaded in this
  // cycle takes the get slot's line or the installed line's tag.
  logic [LINES-1:0] load_tag;
  logic [40:0]      get_line_next;
  logic [40:0]      put_line_next;
  logic [LINES-1:0] get_tag_equal_next;
  logic [LINES-1:0] put_tag_equal_next;
  logic [LINES-1:0] install_select;
  logic             reserve_from_hit;

  assign get_line_next = lane_line_next[40:0];
  assign put_line_next = lane_line_next[81:41];
  assign reserve_from_hit = hit_taken && reservation_from_candidate;

  for (genvar l = 0; l < LINES; l++) begin : g_next_equal
    assign load_tag[l] = fill_allocated && victim_line == 3'(l);
    assign get_tag_equal_next[l] = get_line_next == tag_q[l];
    assign put_tag_equal_next[l] = put_line_next == tag_q[l];
    assign install_select[l] = install_ok[l] && owner_valid_q && owner_slot_q == fill_slot_q[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      get_equal_q <= '0;
      put_equal_q <= '0;
      reserved_equal_q <= 1'b0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        get_equal_q[l] <= load_tag[l] ? get_line_next == get_line : get_tag_equal_next[l];
        put_equal_q[l] <= load_tag[l] ? put_line_next == get_line : put_tag_equal_next[l];
      end
      if (reserve_from_hit) begin
        reserved_equal_q <= put_line_next == get_line;
      end else if (install_reserves) begin
        reserved_equal_q <= |(install_select & put_tag_equal_next);
      end else begin
        reserved_equal_q <= put_line_next == reserved_line_q;
      end
    end
  end

  // Follow own WRITEs to the pins
  // A plain put's WRITE invalidates a held copy of its line and ends a reservation on
  // it in the cycle it is at the pins, not at its decision, so that the line answers
  // snoops as held until then. Lock-line requests of the line wait for the put's
  // tracker, so none is decided in between.
  logic [1:0]       recent_write_q;
  logic [40:0]      recent_line_q [2];
  logic             plain_write_q;
  logic [LINES-1:0] plain_write_match;
  logic             plain_write_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_write_q <= '0;
      plain_write_q <= 1'b0;
    end else begin
      recent_write_q <= {recent_write_q[0], write_issued};
      plain_write_q <= write_issued && !write_locked;
    end
  end

  always_ff @(posedge clk) begin
    recent_line_q[0] <= write_line;
    recent_line_q[1] <= recent_line_q[0];
  end

  for (genvar l = 0; l < LINES; l++) begin : g_plain_write
    assign plain_write_match[l] = plain_write_q && state_q[l] == LINE_VALID && tag_q[l] == recent_line_q[0];
  end

  assign plain_write_reserved = plain_write_q && reserved_line_q == recent_line_q[0];

  // Line states
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic line_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[l] <= LINE_INVALID;
        killed_q[l] <= 1'b0;
        capturing_q[l] <= 1'b0;
      end else begin
        if (load_tag[l]) begin
          state_q[l] <= LINE_FILL;
          killed_q[l] <= 1'b0;
        end else if (install[l]) begin
          state_q[l] <= install_ok[l] ? LINE_VALID : LINE_INVALID;
        end else if (snoop_any[l] && held[l]) begin
          state_q[l] <= LINE_INVALID;
        end else if (snoop_any[l] && filling[l]) begin
          killed_q[l] <= 1'b1;
          if (response_match[l] && response_code == RSP_ERROR) begin
            state_q[l] <= LINE_INVALID;
          end
        end else if (response_match[l]) begin
          if (response_code == RSP_ERROR || response_fail) begin
            state_q[l] <= LINE_INVALID;
          end else if (response_code == RSP_DONE && state_q[l] == LINE_WRITING) begin
            state_q[l] <= LINE_VALID;
          end
        end else if (cancel_match[l]) begin
          state_q[l] <= LINE_INVALID;
        end else if (put_match[l] && (putllc_allocated || putlluc_allocated)) begin
          state_q[l] <= LINE_WRITING;
        end else if (plain_write_match[l]) begin
          state_q[l] <= LINE_INVALID;
        end

        // Capture the put's data into the held line once
        if (put_match[l] && (putllc_allocated || putlluc_allocated)) begin
          capturing_q[l] <= 1'b1;
        end else if (capture_match[l] && capture_number == 2'd3) begin
          capturing_q[l] <= 1'b0;
        end
      end
    end

    // Tag, tracker and slot are loaded at allocation
    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load_tag[l] || (put_match[l] && (putllc_allocated || putlluc_allocated))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [40:0]           line_tag_q;
    logic [SLOT_BITS-1:0]  line_fill_slot_q;
    logic [INDEX_BITS-1:0] line_tracker_q;

    always_ff @(posedge line_clk) begin
      if (load_tag[l]) begin
        line_tag_q <= get_line;
        line_fill_slot_q <= candidate.slot;
      end
      line_tracker_q <= allocate_index;
    end

    assign tag_q[l] = line_tag_q;
    assign fill_slot_q[l] = line_fill_slot_q;
    assign tracker_q[l] = line_tracker_q;
  end

  // Track recency; a touched line becomes the newest
  logic [LINES-1:0] touch;

  for (genvar l = 0; l < LINES; l++) begin : g_touch
    assign touch[l] = install_ok[l] || (hit_taken && held_line == 3'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LINES; i++) begin
        for (int j = 0; j < LINES; j++) begin
          older_q[i][j] <= i < j;
        end
      end
    end else begin
      for (int i = 0; i < LINES; i++) begin
        for (int j = 0; j < LINES; j++) begin
          if (i != j) begin
            if (touch[i]) begin
              older_q[i][j] <= 1'b0;
            end else if (touch[j]) begin
              older_q[i][j] <= 1'b1;
            end
          end else begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Follow the last accepted GETLLAR through its queue. Each source keeps its
  // order, so the rank counts the earlier GETLLARs of that source still ahead.
  logic [5:0] waiting_q [2];
  logic       pending_valid_q;
  logic       pending_proxy_q;
  logic [5:0] pending_rank_q;
  logic       pending_kill;
  logic       pending_leaves;
  logic       owner_take;
  logic [1:0] leaving;

  // Kill a GETLLAR at its acceptance if an own WRITE of its line has reached the pins
  // since the cycle in which it was accepted at the pins. The decisions of the two
  // cycles before are kept for a core command, of the cycle before for a proxy command.
  logic accept_written;

  assign accept_written = (write_issued && write_line == accept_line)
                       || (recent_write_q[0] && recent_line_q[0] == accept_line)
                       || (!accept[1] && recent_write_q[1] && recent_line_q[1] == accept_line);

  // Register the intake's GETLLARs first. They reach the issue stage several cycles
  // later, and a context switch in the cycle between still kills the reservation.
  logic                 leave_valid_q;
  logic                 leave_proxy_q;
  logic                 leave_legal_q;
  logic [SLOT_BITS-1:0] leave_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid_q <= 1'b0;
    end else begin
      leave_valid_q <= leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    leave_proxy_q <= leave_proxy;
    leave_legal_q <= leave_legal;
    leave_slot_q <= leave_slot;
  end

  assign leaving[0] = leave_valid_q && !leave_proxy_q;
  assign leaving[1] = leave_valid_q && leave_proxy_q;
  assign pending_kill = context_switch || (write_issued && write_line == pending_line_q);
  assign pending_leaves = pending_valid_q && leave_valid_q && leave_proxy_q == pending_proxy_q && pending_rank_q == '0;
  assign owner_take = pending_leaves && leave_legal_q && pending_alive_q && !pending_kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q[0] <= '0;
      waiting_q[1] <= '0;
      pending_valid_q <= 1'b0;
      pending_proxy_q <= 1'b0;
      pending_rank_q <= '0;
      pending_alive_q <= 1'b0;
      owner_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        waiting_q[s] <= waiting_q[s] + 6'(accept[s]) - 6'(leaving[s]);
      end

      // A proxy GETLLAR accepted in the same cycle counts as the later one
      if (accept[1]) begin
        pending_valid_q <= 1'b1;
        pending_proxy_q <= 1'b1;
        pending_rank_q <= waiting_q[1] - 6'(leaving[1]);
      end else if (accept[0]) begin
        pending_valid_q <= 1'b1;
        pending_proxy_q <= 1'b0;
        pending_rank_q <= waiting_q[0] - 6'(leaving[0]);
      end else if (pending_leaves) begin
        pending_valid_q <= 1'b0;
      end else if (pending_valid_q && leaving[pending_proxy_q]) begin
        pending_rank_q <= pending_rank_q - 6'd1;
      end

      if (|accept) begin
        pending_alive_q <= !context_switch && !accept_written;
      end else if (pending_kill) begin
        pending_alive_q <= 1'b0;
      end

      if (|accept || pending_kill) begin
        owner_valid_q <= 1'b0;
      end else if (owner_take) begin
        owner_valid_q <= 1'b1;
      end else if ((hit_taken && reservation_from_candidate) || install_reserves
                   || (slot_done_valid && slot_done_slot == owner_slot_q)) begin
        owner_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|accept) begin
      pending_line_q <= accept_line;
    end
    if (owner_take) begin
      owner_slot_q <= leave_slot_q;
    end
  end

  // Reservation
  logic reservation_kill;

  assign reservation_kill = context_switch
                         || (|reservation_snooped)
                         || (candidate_valid && (take || allocate) && candidate.kind == KIND_PUTLLC)
                         || (putlluc_allocated && reserved_equal_q)
                         || plain_write_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 1'b0;
    end else if (hit_taken && reservation_from_candidate && !context_switch) begin
      reserved_q <= 1'b1;
    end else if (install_reserves && !context_switch) begin
      reserved_q <= 1'b1;
    end else if (reservation_kill) begin
      reserved_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_taken && reservation_from_candidate) begin
      reserved_line_q <= get_line;
    end else if (install_reserves) begin
      reserved_line_q <= install_line;
    end
  end

  assign reservation_valid = reserved_q;

  // Line data, row = line x 4 + beat
  logic             write_enable;
  logic [4:0]       write_row;
  logic [255:0]     write_data;
  logic             read_enable;
  logic [ROW_BITS-1:0] write_row_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0] read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_enable = 1'b0;
    write_row = '0;
    write_data = beat_data;
    for (int l = 0; l < LINES; l++) begin
      if (fill_beat[l]) begin
        write_enable = 1'b1;
        write_row = {3'(l), beat_number};
        write_data = beat_data;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      if (capture_match[l] && !write_enable) begin
        write_enable = 1'b1;
        write_row = {3'(l), capture_number};
        write_data = capture_data;
      end
    end
  end

  assign read_enable = reading_q && read_phase_q == 2'd0;

  assign write_row_data = ROW_BITS'(write_data);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mfc_sram #(
      .DEPTH (32),
      .WIDTH (SLICE_BITS)
    ) u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  ({read_line_q, read_beat_q}),
      .read_data     (read_row[s*SLICE_BITS +: SLICE_BITS]),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_row_data[s*SLICE_BITS +: SLICE_BITS]),
      .write_mask    ({SLICE_BITS{1'b1}})
    );
  end

  // Read a held line out to local store, one beat at a time
  logic offer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_phase_q <= 2'd0;
      read_beat_q <= 2'd0;
      offer_valid_q <= 1'b0;
      hit_done_q <= 1'b0;
    end else begin
      if (hit_taken) begin
        reading_q <= 1'b1;
        read_phase_q <= 2'd0;
        read_beat_q <= 2'd0;
      end else if (reading_q) begin
        case (read_phase_q)
          2'd0: read_phase_q <= 2'd1;
          2'd1: read_phase_q <= 2'd2;
          default: begin
            if (store_grant) begin
              read_phase_q <= 2'd0;
              read_beat_q <= read_beat_q + 2'd1;
              if (read_beat_q == 2'd3) begin
                reading_q <= 1'b0;
              end
            end
          end
        endcase
      end

      if (reading_q && read_phase_q == 2'd1) begin
        offer_valid_q <= 1'b1;
      end else if (store_grant) begin
        offer_valid_q <= 1'b0;
      end

      if (reading_q && read_phase_q == 2'd2 && store_grant && read_beat_q == 2'd3) begin
        hit_done_q <= 1'b1;
      end else if (!fail_taken) begin
        hit_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_taken) begin
      read_line_q <= held_line;
      read_ls_line_q <= candidate.ls_line;
      read_slot_q <= candidate.slot;
    end
    if (reading_q && read_phase_q == 2'd2 && store_grant && read_beat_q == 2'd3) begin
      hit_done_slot_q <= read_slot_q;
    end
  end

  // Register the macro output beside the macros
  mfc_clock_gate u_offer_clock_gate (
    .clk         (clk),
    .enable      (reading_q && read_phase_q == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_data_q <= read_row[255:0];
    offer_address_q <= {read_ls_line_q, read_beat_q};
  end

  assign store_valid = offer_valid_q;
  assign store_address = offer_address_q;
  assign store_data = offer_data_q;

  // Report lock-line commands that end here; a failed PUTLLC goes first
  always_comb begin
    done_valid = 1'b0;
    done_slot = '0;
    done_status = STATUS_OK;
    if (fail_taken) begin
      done_valid = 1'b1;
      done_slot = candidate.slot;
      done_status = STATUS_FAIL;
    end else if (hit_done_q) begin
      done_valid = 1'b1;
      done_slot = hit_done_slot_q;
      done_status = STATUS_OK;
    end
  end

endmodule
