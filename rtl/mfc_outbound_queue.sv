// Outbound line request queue

module mfc_outbound_queue
  import mfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Requests from the splitter, lane 0 gets and lane 1 puts
  input  logic                 push_valid,
  input  outbound_entry_t      push_entry,
  output logic [1:0]           push_ready,

  // High address part of the command slot at the head of each lane
  output logic [2*SLOT_BITS-1:0] high_slot,
  input  logic [31:0]            high_value,

  // Hazard compare in the tracker file
  output logic [40:0]          hazard_line,
  output logic                 hazard_is_read,
  input  logic                 hazard_conflict,
  output logic                 blockers_load,
  output logic                 blockers_fill,
  output logic                 blockers_clear,
  input  logic                 blockers_gone,

  // Request decided in this cycle, and the lines in both issue slots
  output logic                 candidate_valid,
  output line_request_t        candidate,
  output logic [81:0]          lane_line,
  output logic [81:0]          lane_line_next,

  // Resources and lock-line decisions
  input  logic                 free_valid,
  input  logic                 read_ready,
  input  logic                 put_ready,
  input  logic                 atomic_hit,
  input  logic                 atomic_pass,
  input  logic                 atomic_ready,
  input  logic                 fill_pending,

  // Decisions
  output logic                 take,
  output logic                 allocate,
  output logic                 issue_read,
  output logic                 issue_put
);

  localparam int LANE_ROWS = OUTBOUND_DEPTH / 2;
  localparam int PREFETCH = 2;
  localparam int WAIT_DEPTH = 8;

  // Rows: each lane is a ring of half the macro
  logic [4:0] write_pointer_q [2];
  logic [4:0] read_pointer_q  [2];
  logic [5:0] stored_q        [2];
  logic       push_lane;
  logic       push;
  logic       read_issue;
  logic       read_lane;
  logic       read_pending_q;
  logic       read_lane_q;
  logic       read_turn_q;
  logic [1:0] read_want;
  logic [63:0] read_row;

  assign push_lane = push_entry.kind[2];
  assign push_ready[0] = stored_q[0] != 6'(LANE_ROWS);
  assign push_ready[1] = stored_q[1] != 6'(LANE_ROWS);
  assign push = push_valid && push_ready[push_lane];

  // Prefetch registers beside the macro, two a lane
  outbound_entry_t prefetch_q [2][PREFETCH];
  logic [1:0]      prefetch_count_q [2];
  logic            prefetch_head_q  [2];
  logic            prefetch_tail_q  [2];
  logic [1:0]      prefetch_pop;

  for (genvar l = 0; l < 2; l++) begin : g_read_want
    assign read_want[l] = stored_q[l] != '0
                        && (2'(prefetch_count_q[l]) + 2'(read_pending_q && read_lane_q == 1'(l))) < 2'(PREFETCH);
  end

  assign read_lane = (read_want[1] && (read_turn_q || !read_want[0])) ? 1'b1 : 1'b0;
  assign read_issue = |read_want;

  mfc_sram #(
    .DEPTH (OUTBOUND_DEPTH),
    .WIDTH (64)
  ) u_sram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({read_lane, read_pointer_q[read_lane]}),
    .read_data     (read_row),
    .write_enable  (push),
    .write_address ({push_lane, write_pointer_q[push_lane]}),
    .write_data    (push_entry),
    .write_mask    ('1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_lane_q <= 1'b0;
      read_turn_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      read_lane_q <= read_lane;
      if (read_issue) begin
        read_turn_q <= !read_lane;
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic lane_push;
    logic lane_read;
    logic lane_fill;

    assign lane_push = push && push_lane == 1'(l);
    assign lane_read = read_issue && read_lane == 1'(l);
    assign lane_fill = read_pending_q && read_lane_q == 1'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q[l] <= '0;
        read_pointer_q[l] <= '0;
        stored_q[l] <= '0;
        prefetch_count_q[l] <= '0;
        prefetch_head_q[l] <= 1'b0;
        prefetch_tail_q[l] <= 1'b0;
      end else begin
        if (lane_push) begin
          write_pointer_q[l] <= write_pointer_q[l] + 5'd1;
        end
        if (lane_read) begin
          read_pointer_q[l] <= read_pointer_q[l] + 5'd1;
        end
        stored_q[l] <= stored_q[l] + 6'(lane_push) - 6'(lane_read);
        if (lane_fill) begin
          prefetch_tail_q[l] <= !prefetch_tail_q[l];
        end
        if (prefetch_pop[l]) begin
          prefetch_head_q[l] <= !prefetch_head_q[l];
        end
        prefetch_count_q[l] <= prefetch_count_q[l] + 2'(lane_fill) - 2'(prefetch_pop[l]);
      end
    end

    for (genvar e = 0; e < PREFETCH; e++) begin : g_prefetch
      logic            entry_clk;
      outbound_entry_t entry_q;

      mfc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_fill && prefetch_tail_q[l] == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= read_row;
      end

      assign prefetch_q[l][e] = entry_q;
    end
  end

  // Waiting requests, oldest first
  line_request_t         wait_q [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_valid_q;
  logic [2:0]            wait_head_q;
  logic [2:0]            wait_tail_q;
  logic [3:0]            wait_count_q;
  logic                  recheck_q;
  logic                  wait_push;
  logic                  wait_pop;
  line_request_t         wait_head;

  assign wait_head = wait_q[wait_head_q];

  // Compare stage and one issue slot a lane
  logic                  compare_valid_q;
  line_request_t         compare_q;
  logic                  compare_from_wait_q;
  logic [1:0]            slot_valid_q;
  line_request_t         slot_q [2];
  logic [1:0]            slot_from_wait_q;
  logic [1:0]            slot_conflict_q;
  logic                  source_turn_q;
  logic                  lane_turn_q;

  // Pick the slot that may act in this cycle
  logic [1:0] slot_blocked;
  logic [1:0] slot_can_act;
  logic       pick;

  for (genvar l = 0; l < 2; l++) begin : g_slot_state
    assign slot_blocked[l] = slot_conflict_q[l]
                           || ((slot_q[l].kind == KIND_PUTLLC || slot_q[l].kind == KIND_PUTLLUC) && fill_pending);
  end

  // The pick leaves out the free tracker, so the lock-line compares can start early
  assign slot_can_act[0] = slot_valid_q[0] && (slot_blocked[0] || read_ready);
  assign slot_can_act[1] = slot_valid_q[1] && (slot_blocked[1] || put_ready);

  // A put goes first: it may issue only when the local-store read port frees, every 4 cycles
  always_comb begin
    if (slot_can_act[0] && slot_can_act[1]) begin
      pick = 1'b1;
    end else if (slot_can_act[0] || slot_can_act[1]) begin
      pick = slot_can_act[1];
    end else begin
      pick = slot_valid_q[1] && !slot_valid_q[0];
    end
  end

  assign candidate_valid = slot_valid_q[pick];
  assign candidate = slot_q[pick];
  assign lane_line = {slot_q[1].line, slot_q[0].line};

  // Give the slot lines of the next cycle for compares made a cycle ahead
  for (genvar l = 0; l < 2; l++) begin : g_line_next
    assign lane_line_next[41*l +: 41] = (compare_valid_q && compare_q.kind[2] == 1'(l)) ? compare_q.line : slot_q[l].line;
  end

  // Decide the picked slot
  logic issue_blocked;
  logic issue_go;
  logic issue_done;
  logic issue_from_wait;

  assign issue_blocked = slot_blocked[pick];
  assign issue_go = candidate_valid && !issue_blocked;
  assign issue_from_wait = slot_from_wait_q[pick];

  always_comb begin
    take = 1'b0;
    allocate = 1'b0;
    issue_read = 1'b0;
    issue_put = 1'b0;
    case (candidate.kind)
      KIND_GET: begin
        allocate = issue_go && free_valid && read_ready;
        issue_read = allocate;
      end
      KIND_GETLLAR: begin
        take = issue_go && atomic_ready && atomic_hit;
        allocate = issue_go && atomic_ready && !atomic_hit && free_valid && read_ready;
        issue_read = allocate;
      end
      KIND_PUTLLC: begin
        take = issue_go && atomic_ready && !atomic_pass;
        allocate = issue_go && atomic_ready && atomic_pass && free_valid && put_ready;
        issue_put = allocate;
      end
      default: begin
        allocate = issue_go && atomic_ready && free_valid && put_ready;
        issue_put = allocate;
      end
    endcase
  end

  assign issue_done = (candidate_valid && issue_blocked) || take || allocate;
  assign wait_push = candidate_valid && issue_blocked && !issue_from_wait;
  assign wait_pop = issue_from_wait && (take || allocate);

  // Compare stage: trackers, older waiting requests and both issue slots
  logic                  compare_lane;
  logic                  compare_advance;
  logic [WAIT_DEPTH-1:0] waiter_match;
  logic [1:0]            slot_match;
  logic                  compare_conflict;

  assign compare_lane = compare_q.kind[2];
  assign hazard_line = compare_q.line;
  assign hazard_is_read = compare_q.kind == KIND_GET;

  for (genvar w = 0; w < WAIT_DEPTH; w++) begin : g_waiter
    assign waiter_match[w] = wait_valid_q[w] && wait_q[w].line == compare_q.line;
  end

  // A request in an issue slot counts as live unless it leaves for the wait buffer
  for (genvar l = 0; l < 2; l++) begin : g_slot_match
    logic leaves_to_wait;
    assign leaves_to_wait = pick == 1'(l) && wait_push;
    assign slot_match[l] = slot_valid_q[l] && !(pick == 1'(l) && issue_done && !allocate && !leaves_to_wait)
                         && slot_q[l].line == compare_q.line
                         && (leaves_to_wait || slot_blocked[l] || !(hazard_is_read && slot_q[l].kind == KIND_GET));
  end

  assign compare_conflict = hazard_conflict || |slot_match || (!compare_from_wait_q && |waiter_match);

  assign blockers_load = compare_valid_q && compare_from_wait_q;
  assign blockers_fill = compare_q.kind == KIND_PUTLLC || compare_q.kind == KIND_PUTLLUC;
  assign blockers_clear = wait_pop;

  // The compare stage only takes a request whose lane slot is free by the next cycle
  logic [1:0] slot_free_next;
  logic       wait_lane;
  logic       wait_in_pipe;
  logic [3:0] held_count_q;
  logic       wait_eligible;
  logic [1:0] lane_eligible;
  logic       load_wait;
  logic [1:0] load_lane;
  logic       compare_load;

  // Load only into an empty slot, so that the load does not wait for this cycle's issue
  for (genvar l = 0; l < 2; l++) begin : g_slot_free
    assign slot_free_next[l] = !slot_valid_q[l] && !(compare_valid_q && compare_lane == 1'(l));
  end

  assign compare_advance = compare_valid_q;
  assign compare_load = 1'b1;
  assign wait_lane = wait_head.kind[2];
  assign wait_in_pipe = (compare_valid_q && compare_from_wait_q) || |(slot_valid_q & slot_from_wait_q);
  assign wait_eligible = wait_count_q != '0 && recheck_q && !wait_in_pipe && slot_free_next[wait_lane];

  for (genvar l = 0; l < 2; l++) begin : g_lane_eligible
    assign lane_eligible[l] = prefetch_count_q[l] != '0 && slot_free_next[l]
                            && held_count_q < 4'(WAIT_DEPTH);
  end

  // Count the waiting requests and those from the lanes in the compare stage or a slot.
  // A blocked request only moves from a slot to the wait buffer, so the count grows with
  // each lane load and drops with each request that is taken or allocated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count_q <= '0;
    end else begin
      held_count_q <= held_count_q + 4'(|load_lane) - 4'(take || allocate);
    end
  end

  always_comb begin
    load_wait = 1'b0;
    load_lane = '0;
    if (wait_eligible && (source_turn_q || lane_eligible == '0)) begin
      load_wait = 1'b1;
    end else if (lane_eligible[0] && (lane_turn_q || !lane_eligible[1])) begin
      load_lane[0] = 1'b1;
    end else if (lane_eligible[1]) begin
      load_lane[1] = 1'b1;
    end
  end

  assign prefetch_pop = load_lane;

  // Rebuild the full line address of both lane heads from their slots' high parts
  line_request_t lane_head_request [2];
  line_request_t lane_request;

  for (genvar l = 0; l < 2; l++) begin : g_lane_head
    /* verilator lint_off UNUSEDSIGNAL */
    outbound_entry_t head;
    /* verilator lint_on UNUSEDSIGNAL */

    assign head = prefetch_q[l][prefetch_head_q[l]];
    assign high_slot[SLOT_BITS*l +: SLOT_BITS] = head.slot;
    assign lane_head_request[l].kind = head.kind;
    assign lane_head_request[l].slot = head.slot;
    assign lane_head_request[l].line = {high_value[16*l +: 16] + 16'(head.carry), head.line_low};
    assign lane_head_request[l].ls_line = head.ls_line;
    assign lane_head_request[l].first = head.first;
    assign lane_head_request[l].last = head.last;
  end

  assign lane_request = load_lane[1] ? lane_head_request[1] : lane_head_request[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_from_wait_q <= 1'b0;
      slot_valid_q <= '0;
      slot_from_wait_q <= '0;
      slot_conflict_q <= '0;
      source_turn_q <= 1'b0;
      lane_turn_q <= 1'b0;
    end else begin
      if (compare_load) begin
        compare_valid_q <= load_wait || |load_lane;
        compare_from_wait_q <= load_wait;
      end
      for (int l = 0; l < 2; l++) begin
        if (compare_advance && compare_lane == 1'(l)) begin
          slot_valid_q[l] <= 1'b1;
          slot_from_wait_q[l] <= compare_from_wait_q;
          slot_conflict_q[l] <= compare_conflict;
        end else if (pick == 1'(l) && issue_done) begin
          slot_valid_q[l] <= 1'b0;
        end
      end
      if (load_wait || |load_lane) begin
        source_turn_q <= !load_wait;
      end
      if (|load_lane) begin
        lane_turn_q <= load_lane[1];
      end
    end
  end

  logic compare_clk;

  mfc_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (load_wait || |load_lane),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_q <= load_wait ? wait_head : lane_request;
  end

  for (genvar l = 0; l < 2; l++) begin : g_issue_slot
    logic          slot_clk;
    line_request_t request_q;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (compare_advance && compare_lane == 1'(l)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      request_q <= compare_q;
    end

    assign slot_q[l] = request_q;
  end

  // Waiting request bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid_q <= '0;
      wait_head_q <= '0;
      wait_tail_q <= '0;
      wait_count_q <= '0;
      recheck_q <= 1'b0;
    end else begin
      if (wait_push) begin
        wait_valid_q[wait_tail_q] <= 1'b1;
        wait_tail_q <= wait_tail_q + 3'd1;
      end
      if (wait_pop) begin
        wait_valid_q[wait_head_q] <= 1'b0;
        wait_head_q <= wait_head_q + 3'd1;
      end
      wait_count_q <= wait_count_q + 4'(wait_push) - 4'(wait_pop);

      // Look at the oldest waiting request again once what it met has retired
      if (wait_pop || (wait_push && wait_count_q == '0)) begin
        recheck_q <= 1'b1;
      end else if (load_wait) begin
        recheck_q <= 1'b0;
      end else if (blockers_gone && !wait_in_pipe) begin
        recheck_q <= 1'b1;
      end
    end
  end

  for (genvar w = 0; w < WAIT_DEPTH; w++) begin : g_wait
    logic          entry_clk;
    line_request_t entry_q;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wait_push && wait_tail_q == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= candidate;
    end

    assign wait_q[w] = entry_q;
  end

endmodule
