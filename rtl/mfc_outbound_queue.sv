// Outbound line request queue

module mfc_outbound_queue
  import mfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Requests from the splitter
  input  logic                 push_valid,
  input  outbound_entry_t      push_entry,
  output logic                 push_ready,

  // High address part of the command slot
  output logic [SLOT_BITS-1:0] high_slot,
  input  logic [15:0]          high_value,

  // Hazard compare in the tracker file
  output logic [40:0]          hazard_line,
  output logic                 hazard_is_read,
  input  logic                 hazard_conflict,
  input  logic                 trackers_freed,

  // Request at the issue stage
  output logic                 candidate_valid,
  output line_request_t        candidate,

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

  localparam int ROWS = OUTBOUND_DEPTH;
  localparam int PREFETCH = 3;
  localparam int WAIT_DEPTH = 4;

  // Row storage
  logic [5:0]            write_pointer_q;
  logic [5:0]            read_pointer_q;
  logic [6:0]            stored_q;
  logic                  read_pending_q;
  logic                  push;
  logic                  read_issue;
  logic [63:0]           read_row;

  assign push_ready = stored_q != 7'(ROWS);
  assign push = push_valid && push_ready;

  mfc_sram #(
    .DEPTH (ROWS),
    .WIDTH (64)
  ) u_sram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (read_row),
    .write_enable  (push),
    .write_address (write_pointer_q),
    .write_data    (push_entry),
    .write_mask    ('1)
  );

  // Prefetch rows into registers beside the macro
  outbound_entry_t       prefetch_q [PREFETCH];
  logic [1:0]            prefetch_count_q;
  logic [1:0]            prefetch_head_q;
  logic [1:0]            prefetch_tail_q;
  logic                  prefetch_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  outbound_entry_t       prefetch_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_issue = stored_q != '0 && (3'(prefetch_count_q) + 3'(read_pending_q)) < 3'(PREFETCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      read_pending_q <= 1'b0;
      prefetch_count_q <= '0;
      prefetch_head_q <= '0;
      prefetch_tail_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_q <= stored_q + 7'(push) - 7'(read_issue);
      read_pending_q <= read_issue;

      if (read_pending_q) begin
        prefetch_tail_q <= (prefetch_tail_q == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_tail_q + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_head_q <= (prefetch_head_q == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_head_q + 2'd1;
      end
      prefetch_count_q <= prefetch_count_q + 2'(read_pending_q) - 2'(prefetch_pop);
    end
  end

  for (genvar e = 0; e < PREFETCH; e++) begin : g_prefetch
    logic entry_clk;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_pending_q && prefetch_tail_q == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    outbound_entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= read_row;
    end

    assign prefetch_q[e] = entry_q;
  end

  // Rebuild the full line address from the slot's high part
  line_request_t prefetch_request;

  assign prefetch_head = prefetch_q[prefetch_head_q];
  assign high_slot = prefetch_head.slot;
  assign prefetch_request.kind = prefetch_head.kind;
  assign prefetch_request.slot = prefetch_head.slot;
  assign prefetch_request.line = {high_value + 16'(prefetch_head.carry), prefetch_head.line_low};
  assign prefetch_request.ls_line = prefetch_head.ls_line;
  assign prefetch_request.first = prefetch_head.first;
  assign prefetch_request.last = prefetch_head.last;

  // Waiting requests, oldest first
  line_request_t         wait_q [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_valid_q;
  logic [1:0]            wait_head_q;
  logic [1:0]            wait_tail_q;
  logic [2:0]            wait_count_q;
  logic                  recheck_q;
  logic                  wait_push;
  logic                  wait_pop;

  // Compare and issue stages
  logic                  compare_valid_q;
  line_request_t         compare_q;
  logic                  compare_from_wait_q;
  logic                  issue_valid_q;
  line_request_t         issue_q;
  logic                  issue_from_wait_q;
  logic                  issue_conflict_q;
  logic                  prefer_wait_q;

  // Decide the issue stage
  logic issue_blocked;
  logic issue_go;
  logic issue_done;

  assign issue_blocked = issue_conflict_q
                       || ((issue_q.kind == KIND_PUTLLC || issue_q.kind == KIND_PUTLLUC) && fill_pending);
  assign issue_go = issue_valid_q && !issue_blocked;

  always_comb begin
    take = 1'b0;
    allocate = 1'b0;
    issue_read = 1'b0;
    issue_put = 1'b0;
    case (issue_q.kind)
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

  assign issue_done = (issue_valid_q && issue_blocked) || take || allocate;
  assign wait_push = issue_valid_q && issue_blocked && !issue_from_wait_q;
  assign wait_pop = issue_from_wait_q && (take || allocate);

  assign candidate_valid = issue_valid_q;
  assign candidate = issue_q;

  // Compare stage: trackers, older waiting requests and the issue stage
  logic                  compare_advance;
  logic                  compare_load;
  logic [WAIT_DEPTH-1:0] waiter_match;
  logic                  bypass_conflict;
  logic                  compare_conflict;

  assign hazard_line = compare_q.line;
  assign hazard_is_read = compare_q.kind == KIND_GET;

  for (genvar w = 0; w < WAIT_DEPTH; w++) begin : g_waiter
    assign waiter_match[w] = wait_valid_q[w] && wait_q[w].line == compare_q.line;
  end

  assign bypass_conflict = issue_valid_q && issue_q.line == compare_q.line
                         && ((allocate && !(hazard_is_read && issue_q.kind == KIND_GET))
                             || wait_push);
  assign compare_conflict = hazard_conflict || bypass_conflict || (!compare_from_wait_q && |waiter_match);

  assign compare_advance = compare_valid_q && (!issue_valid_q || issue_done);
  assign compare_load = !compare_valid_q || compare_advance;

  // Feed the compare stage from the waiting requests or the prefetched rows
  logic wait_in_pipe;
  logic wait_eligible;
  logic outbound_eligible;
  logic load_wait;
  logic load_outbound;
  logic [2:0] outbound_in_pipe;

  assign wait_in_pipe = (compare_valid_q && compare_from_wait_q) || (issue_valid_q && issue_from_wait_q);
  assign outbound_in_pipe = 3'(compare_valid_q && !compare_from_wait_q) + 3'(issue_valid_q && !issue_from_wait_q);
  assign wait_eligible = wait_count_q != '0 && recheck_q && !wait_in_pipe;
  assign outbound_eligible = prefetch_count_q != '0 && (wait_count_q + outbound_in_pipe) < 3'(WAIT_DEPTH);
  assign load_wait = compare_load && wait_eligible && (prefer_wait_q || !outbound_eligible);
  assign load_outbound = compare_load && outbound_eligible && !load_wait;
  assign prefetch_pop = load_outbound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_from_wait_q <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_from_wait_q <= 1'b0;
      issue_conflict_q <= 1'b0;
      prefer_wait_q <= 1'b0;
    end else begin
      if (compare_load) begin
        compare_valid_q <= load_wait || load_outbound;
        compare_from_wait_q <= load_wait;
      end
      if (compare_advance) begin
        issue_valid_q <= 1'b1;
        issue_from_wait_q <= compare_from_wait_q;
        issue_conflict_q <= compare_conflict;
      end else if (issue_done) begin
        issue_valid_q <= 1'b0;
      end
      if (load_wait || load_outbound) begin
        prefer_wait_q <= load_outbound;
      end
    end
  end

  logic compare_clk;
  logic issue_clk;

  mfc_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (load_wait || load_outbound),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_q <= load_wait ? wait_q[wait_head_q] : prefetch_request;
  end

  mfc_clock_gate u_issue_clock_gate (
    .clk         (clk),
    .enable      (compare_advance),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_q <= compare_q;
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
        wait_tail_q <= wait_tail_q + 2'd1;
      end
      if (wait_pop) begin
        wait_valid_q[wait_head_q] <= 1'b0;
        wait_head_q <= wait_head_q + 2'd1;
      end
      wait_count_q <= wait_count_q + 3'(wait_push) - 3'(wait_pop);

      // Look at the oldest waiting request again once a tracker retires
      if (trackers_freed || wait_pop || (wait_push && wait_count_q == '0)) begin
        recheck_q <= 1'b1;
      end else if (load_wait) begin
        recheck_q <= 1'b0;
      end
    end
  end

  for (genvar w = 0; w < WAIT_DEPTH; w++) begin : g_wait
    logic entry_clk;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wait_push && wait_tail_q == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    line_request_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= issue_q;
    end

    assign wait_q[w] = entry_q;
  end

endmodule
