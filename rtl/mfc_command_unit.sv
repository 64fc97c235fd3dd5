// Command intake and completion

module mfc_command_unit
  import mfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  // Heads of the command and proxy queues
  input  logic                   core_valid,
  input  logic [127:0]           core_data,
  output logic                   core_pop,
  input  logic                   proxy_valid,
  input  logic [127:0]           proxy_data,
  output logic                   proxy_pop,

  // Lock-line commands accepted at either source, and PUTLLCs decided at the issue stage
  input  logic                   core_accept_locked,
  input  logic                   proxy_accept_locked,
  input  logic                   putllc_decided,

  // Commands to the splitter
  output logic                   dispatch_valid,
  output logic [127:0]           dispatch_word,
  output logic [SLOT_BITS-1:0]   dispatch_slot,
  input  logic                   get_ready,
  input  logic                   put_ready,

  // High address part of a slot, one read a lane
  input  logic [2*SLOT_BITS-1:0] high_slot,
  output logic [31:0]            high_value,

  // Lines added and lines ended
  input  logic                   count_valid,
  input  logic [SLOT_BITS-1:0]   count_slot,
  input  logic [3:0]             done_valid,
  input  logic [4*SLOT_BITS-1:0] done_slot,
  input  logic [7:0]             done_status,
  input  logic [1:0]             split_done,
  input  logic [2*SLOT_BITS-1:0] split_slot,
  input  logic [1:0]             split_error,

  // Completions
  output logic                   core_complete_valid,
  output logic [4:0]             core_complete_tag,
  output logic [1:0]             core_complete_status,
  output logic                   proxy_complete_valid,
  output logic [4:0]             proxy_complete_tag,
  output logic [1:0]             proxy_complete_status,
  output logic                   slot_done_valid,
  output logic [SLOT_BITS-1:0]   slot_done_slot,
  output logic                   illegal_core,
  output logic                   illegal_proxy,

  // GETLLAR leaving the intake, legal or not
  output logic                   intake_getllar,
  output logic                   intake_proxy,
  output logic                   intake_legal
);

  // Slot table
  logic [COMMAND_SLOTS-1:0] slot_valid_q;
  logic [COMMAND_SLOTS-1:0] slot_proxy_q;
  logic [4:0]               slot_tag_q   [COMMAND_SLOTS];
  logic [COMMAND_SLOTS-1:0] slot_split_q;
  logic [COMMAND_SLOTS-1:0] slot_error_q;
  logic [COMMAND_SLOTS-1:0] slot_fail_q;
  logic [LINE_COUNT_BITS-1:0] slot_count_q [COMMAND_SLOTS];
  logic [15:0]              slot_high_q  [COMMAND_SLOTS];

  // Intake register
  logic         intake_valid_q;
  logic [127:0] intake_word_q;
  logic         intake_proxy_q;
  logic         turn_q;

  logic         intake_done;
  logic         intake_load;
  logic         pick_proxy;

  // Keep the acceptance order of lock-line commands across the two queues
  // A GETLLAR must not pass the intake ahead of a PUTLLC accepted before it at the other
  // source, so each GETLLAR or PUTLLC leaves its queue only when it is the oldest one.
  localparam int ORDER_DEPTH = 64;

  logic                           order_q [ORDER_DEPTH];
  logic [$clog2(ORDER_DEPTH)-1:0] order_write_q;
  logic [$clog2(ORDER_DEPTH)-1:0] order_read_q;
  logic [$clog2(ORDER_DEPTH):0]   order_count_q;
  logic                           order_head_q;
  logic                           core_locked;
  logic                           proxy_locked;
  logic                           order_pop;
  logic [$clog2(ORDER_DEPTH)-1:0] order_read_next;
  logic [$clog2(ORDER_DEPTH):0]   order_left;
  logic                           core_can;
  logic                           proxy_can;

  assign core_locked = core_data[CMD_OP_LSB +: 4] == OP_GETLLAR || core_data[CMD_OP_LSB +: 4] == OP_PUTLLC;
  assign proxy_locked = proxy_data[CMD_OP_LSB +: 4] == OP_GETLLAR || proxy_data[CMD_OP_LSB +: 4] == OP_PUTLLC;
  assign core_can = core_valid && !(core_locked && order_head_q);
  assign proxy_can = proxy_valid && !(proxy_locked && !order_head_q);

  assign intake_load = !intake_valid_q || intake_done;
  assign pick_proxy = proxy_can && (turn_q || !core_can);
  assign core_pop = intake_load && core_can && !pick_proxy;
  assign proxy_pop = intake_load && pick_proxy;

  assign order_pop = (core_pop && core_locked) || (proxy_pop && proxy_locked);
  assign order_read_next = order_read_q + $clog2(ORDER_DEPTH)'(order_pop);
  assign order_left = order_count_q - ($clog2(ORDER_DEPTH) + 1)'(order_pop);

  // A proxy command accepted in the same cycle as a core command counts as the later one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
      order_head_q <= 1'b0;
    end else begin
      order_write_q <= order_write_q + $clog2(ORDER_DEPTH)'(core_accept_locked) + $clog2(ORDER_DEPTH)'(proxy_accept_locked);
      order_read_q <= order_read_next;
      order_count_q <= order_left + ($clog2(ORDER_DEPTH) + 1)'(core_accept_locked)
                     + ($clog2(ORDER_DEPTH) + 1)'(proxy_accept_locked);
      if (order_left == '0) begin
        order_head_q <= !core_accept_locked;
      end else begin
        order_head_q <= order_q[order_read_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_accept_locked) begin
      order_q[order_write_q] <= 1'b0;
    end
    if (proxy_accept_locked) begin
      order_q[order_write_q + $clog2(ORDER_DEPTH)'(core_accept_locked)] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid_q <= 1'b0;
      intake_proxy_q <= 1'b0;
      turn_q <= 1'b0;
    end else begin
      if (intake_load) begin
        intake_valid_q <= core_pop || proxy_pop;
        intake_proxy_q <= proxy_pop;
      end
      if (core_pop || proxy_pop) begin
        turn_q <= !proxy_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_pop || proxy_pop) begin
      intake_word_q <= proxy_pop ? proxy_data : core_data;
    end
  end

  // Check the command, its fence and a free slot
  logic                     legal;
  logic [3:0]               opcode;
  logic [4:0]               tag;
  logic                     fenced;
  logic [COMMAND_SLOTS-1:0] same_tag;
  logic                     slot_found;
  logic [SLOT_BITS-1:0]     slot_index;
  logic                     target_ready;
  logic                     allocate;

  mfc_command_check u_command_check (
    .command       (intake_word_q),
    .element       ('0),
    .command_legal (legal),
    /* verilator lint_off PINCONNECTEMPTY */
    .element_legal ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign opcode = intake_word_q[CMD_OP_LSB +: 4];
  assign tag = intake_word_q[CMD_TAG_LSB +: 5];

  for (genvar s = 0; s < COMMAND_SLOTS; s++) begin : g_fence
    assign same_tag[s] = slot_valid_q[s] && slot_proxy_q[s] == intake_proxy_q && slot_tag_q[s] == tag;
  end

  assign fenced = intake_word_q[CMD_FENCE_BIT] && |same_tag;

  mfc_first_one #(
    .WIDTH (COMMAND_SLOTS)
  ) u_slot_pick (
    .request (~slot_valid_q),
    .found   (slot_found),
    .index   (slot_index),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Hold a GETLLAR until every PUTLLC that left the intake before it is decided
  // A later GETLLAR then can neither give such a PUTLLC a reservation nor take it away.
  logic [SLOT_BITS:0] putllc_open_q;
  logic               putllc_none_q;
  logic               putllc_opened;
  logic [SLOT_BITS:0] putllc_open_next;

  assign putllc_opened = allocate && legal && opcode == OP_PUTLLC;
  assign putllc_open_next = putllc_open_q + (SLOT_BITS + 1)'(putllc_opened) - (SLOT_BITS + 1)'(putllc_decided);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      putllc_open_q <= '0;
      putllc_none_q <= 1'b1;
    end else begin
      putllc_open_q <= putllc_open_next;
      putllc_none_q <= putllc_open_next == '0;
    end
  end

  always_comb begin
    case (opcode)
      OP_GET, OP_GETL: target_ready = get_ready;
      OP_GETLLAR: target_ready = get_ready && putllc_none_q;
      default: target_ready = put_ready;
    endcase
  end

  // An illegal command takes a slot only to complete with ERROR
  assign allocate = intake_valid_q && !fenced && slot_found && (!legal || target_ready);
  assign intake_done = allocate;

  assign dispatch_valid = allocate && legal;
  assign dispatch_word = intake_word_q;
  assign dispatch_slot = slot_index;
  assign intake_getllar = allocate && opcode == OP_GETLLAR;
  assign intake_proxy = intake_proxy_q;
  assign intake_legal = legal;

  // Pick one finished command a cycle
  logic [COMMAND_SLOTS-1:0] finished;
  logic                     finish_found;
  logic [SLOT_BITS-1:0]     finish_index;
  logic [1:0]               finish_status;

  for (genvar s = 0; s < COMMAND_SLOTS; s++) begin : g_finished
    assign finished[s] = slot_valid_q[s] && slot_split_q[s] && slot_count_q[s] == '0;
  end

  mfc_first_one #(
    .WIDTH (COMMAND_SLOTS)
  ) u_finish_pick (
    .request (finished),
    .found   (finish_found),
    .index   (finish_index),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Read the finished slot in the next cycle, before the slot can be written again
  logic                 finish_valid_q;
  logic [SLOT_BITS-1:0] finish_index_q;
  logic                 finish_proxy;
  logic [4:0]           finish_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid_q <= 1'b0;
    end else begin
      finish_valid_q <= finish_found;
    end
  end

  always_ff @(posedge clk) begin
    finish_index_q <= finish_index;
  end

  assign finish_proxy = slot_proxy_q[finish_index_q];
  assign finish_tag = slot_tag_q[finish_index_q];
  assign finish_status = slot_error_q[finish_index_q] ? STATUS_ERROR
                       : slot_fail_q[finish_index_q] ? STATUS_FAIL
                       : STATUS_OK;

  // Completion pins
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_complete_valid <= 1'b0;
      core_complete_tag <= '0;
      core_complete_status <= '0;
    end else begin
      core_complete_valid <= finish_valid_q && !finish_proxy;
      core_complete_tag <= (finish_valid_q && !finish_proxy) ? finish_tag : '0;
      core_complete_status <= (finish_valid_q && !finish_proxy) ? finish_status : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proxy_complete_valid <= 1'b0;
      proxy_complete_tag <= '0;
      proxy_complete_status <= '0;
    end else begin
      proxy_complete_valid <= finish_valid_q && finish_proxy;
      proxy_complete_tag <= (finish_valid_q && finish_proxy) ? finish_tag : '0;
      proxy_complete_status <= (finish_valid_q && finish_proxy) ? finish_status : '0;
    end
  end

  assign slot_done_valid = finish_found;
  assign slot_done_slot = finish_index;

  // Register the line events before the slot update
  // Every event is delayed by the same cycle, so their order per slot is kept.
  logic                   count_valid_q;
  logic [SLOT_BITS-1:0]   count_slot_q;
  logic [3:0]             done_valid_q;
  logic [4*SLOT_BITS-1:0] done_slot_q;
  logic [7:0]             done_status_q;
  logic [1:0]             split_done_q;
  logic [2*SLOT_BITS-1:0] split_slot_q;
  logic [1:0]             split_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      done_valid_q <= '0;
      split_done_q <= '0;
    end else begin
      count_valid_q <= count_valid;
      done_valid_q <= done_valid;
      split_done_q <= split_done;
    end
  end

  always_ff @(posedge clk) begin
    count_slot_q <= count_slot;
    done_slot_q <= done_slot;
    done_status_q <= done_status;
    split_slot_q <= split_slot;
    split_error_q <= split_error;
  end

  // Report an illegal command, or a list element that ends its command, to ERROR_STATUS
  logic [1:0] element_error;
  logic [1:0] element_proxy;

  for (genvar p = 0; p < 2; p++) begin : g_element_error
    assign element_error[p] = split_done_q[p] && split_error_q[p];
    assign element_proxy[p] = slot_proxy_q[split_slot_q[SLOT_BITS*p +: SLOT_BITS]];
  end

  assign illegal_core = (allocate && !legal && !intake_proxy_q) || |(element_error & ~element_proxy);
  assign illegal_proxy = (allocate && !legal && intake_proxy_q) || |(element_error & element_proxy);

  // Delay the status events once more, to stay in step with the counts
  // Each slot's count change is decoded and registered before it is added.
  logic [3:0]             status_valid_q;
  logic [4*SLOT_BITS-1:0] status_slot_q;
  logic [7:0]             status_code_q;
  logic [1:0]             split_done_later_q;
  logic [2*SLOT_BITS-1:0] split_slot_later_q;
  logic [1:0]             split_error_later_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid_q <= '0;
      split_done_later_q <= '0;
    end else begin
      status_valid_q <= done_valid_q;
      split_done_later_q <= split_done_q;
    end
  end

  always_ff @(posedge clk) begin
    status_slot_q <= done_slot_q;
    status_code_q <= done_status_q;
    split_slot_later_q <= split_slot_q;
    split_error_later_q <= split_error_q;
  end

  // Update every slot
  for (genvar s = 0; s < COMMAND_SLOTS; s++) begin : g_slot
    logic       add;
    logic [2:0] removed;
    logic       error_set;
    logic       fail_set;
    logic       split_set;
    logic       split_error_set;

    assign add = count_valid_q && count_slot_q == SLOT_BITS'(s);

    always_comb begin
      removed = '0;
      for (int p = 0; p < 4; p++) begin
        if (done_valid_q[p] && done_slot_q[SLOT_BITS*p +: SLOT_BITS] == SLOT_BITS'(s)) begin
          removed = removed + 3'd1;
        end
      end
      error_set = 1'b0;
      fail_set = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (status_valid_q[p] && status_slot_q[SLOT_BITS*p +: SLOT_BITS] == SLOT_BITS'(s)) begin
          error_set = error_set || status_code_q[2*p +: 2] == STATUS_ERROR;
          fail_set = fail_set || status_code_q[2*p +: 2] == STATUS_FAIL;
        end
      end
      split_set = 1'b0;
      split_error_set = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (split_done_later_q[p] && split_slot_later_q[SLOT_BITS*p +: SLOT_BITS] == SLOT_BITS'(s)) begin
          split_set = 1'b1;
          split_error_set = split_error_set || split_error_later_q[p];
        end
      end
    end

    logic       add_q;
    logic [2:0] removed_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_q <= 1'b0;
        removed_q <= '0;
      end else begin
        add_q <= add;
        removed_q <= removed;
      end
    end

    // Count lines without looking at allocation or finish. A slot is free only at a count
    // of zero, and no line event names a slot in the cycle it is allocated or finishes.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_count_q[s] <= '0;
      end else begin
        slot_count_q[s] <= slot_count_q[s] + LINE_COUNT_BITS'(add_q) - LINE_COUNT_BITS'(removed_q);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[s] <= 1'b0;
        slot_split_q[s] <= 1'b0;
        slot_error_q[s] <= 1'b0;
        slot_fail_q[s] <= 1'b0;
      end else if (allocate && slot_index == SLOT_BITS'(s)) begin
        slot_valid_q[s] <= 1'b1;
        slot_split_q[s] <= !legal;
        slot_error_q[s] <= !legal;
        slot_fail_q[s] <= 1'b0;
      end else if (finish_found && finish_index == SLOT_BITS'(s)) begin
        slot_valid_q[s] <= 1'b0;
      end else begin
        if (split_set) begin
          slot_split_q[s] <= 1'b1;
        end
        if (error_set || split_error_set) begin
          slot_error_q[s] <= 1'b1;
        end
        if (fail_set) begin
          slot_fail_q[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && slot_index == SLOT_BITS'(s)) begin
        slot_proxy_q[s] <= intake_proxy_q;
        slot_tag_q[s] <= tag;
        slot_high_q[s] <= intake_word_q[CMD_FAB_ADDR_LSB + 32 +: 16];
      end
    end
  end

  assign high_value[15:0] = slot_high_q[high_slot[0 +: SLOT_BITS]];
  assign high_value[31:16] = slot_high_q[high_slot[SLOT_BITS +: SLOT_BITS]];

endmodule
