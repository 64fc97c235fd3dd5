// Sunward-MFC memory flow controller

module mfc
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  output logic         axi_phase,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Core command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_cpl_valid,
  output logic [4:0]   cmd_cpl_tag,
  output logic [1:0]   cmd_cpl_status,
  input  logic         cmd_ctx_switch,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Fabric command, data and responses
  output logic         fab_in_reset,
  output logic         fab_cmd_valid,
  output logic [1:0]   fab_cmd_op,
  output logic [40:0]  fab_cmd_addr,
  output logic [7:0]   fab_cmd_tag,
  input  logic         fab_cmd_credit,
  output logic         fab_wr_valid,
  output logic [255:0] fab_wr_data,
  output logic [31:0]  fab_wr_be,
  input  logic         fab_rd_valid,
  input  logic [7:0]   fab_rd_tag,
  input  logic [255:0] fab_rd_data,
  input  logic         fab_rsp_valid,
  input  logic [7:0]   fab_rsp_tag,
  input  logic [1:0]   fab_rsp_code,

  // Snoops
  input  logic [1:0]   snp_valid,
  input  logic [1:0]   snp_write,
  input  logic [81:0]  snp_addr,
  output logic [1:0]   snp_rsp_valid,
  output logic [3:0]   snp_rsp,

  // Local store
  output logic         ls_wr_valid,
  output logic [12:0]  ls_wr_addr,
  output logic [255:0] ls_wr_data,
  output logic [31:0]  ls_wr_be,
  output logic         ls_rd_valid,
  output logic [12:0]  ls_rd_addr,
  input  logic         ls_rd_data_valid,
  input  logic [255:0] ls_rd_data
);

  localparam int INDEX_BITS = $clog2(LINE_TRACKERS);
  localparam int RESET_COPIES = 10;

  // Clock roots: scan_clk replaces both trees in test mode
  logic core_clk;
  logic divided_clk;
  logic axi_clk;

  mfc_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  mfc_clock_divider u_clock_divider (
    .clk         (core_clk),
    .reset_pin_n (rst_n),
    .axi_clock   (divided_clk),
    .axi_phase   (axi_phase)
  );

  mfc_clock_mux u_axi_clock_mux (
    .clk0    (divided_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // Reset trees
  logic [RESET_COPIES-1:0] core_rst_n;
  logic                    port_rst_n;
  logic                    axi_rst_n;
  logic                    axi_early_rst_n;

  mfc_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset_sync (
    .clk           (core_clk),
    .reset_pin_n   (rst_n),
    .reset_n       (core_rst_n),
    .early_reset_n (port_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_reset      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mfc_reset_sync #(
    .COPIES (1)
  ) u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_pin_n   (s_axi_aresetn),
    .reset_n       (axi_rst_n),
    .early_reset_n (axi_early_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_reset      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Tell the fabric stop while the core domain is in reset
  logic fab_in_reset_q;

  always_ff @(posedge core_clk) begin
    fab_in_reset_q <= !port_rst_n;
  end

  assign fab_in_reset = fab_in_reset_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core command pins
  logic         cmd_ready_q;
  logic         cmd_valid_q;
  logic [127:0] cmd_data_q;
  logic         cmd_ctx_switch_q;
  logic         cmd_clk;
  logic [5:0]   command_free;
  logic         cmd_accept;

  assign cmd_accept = cmd_valid && cmd_ready_q;

  // Keep one entry for every command between the pins and the queue
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      cmd_ready_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_ctx_switch_q <= 1'b0;
    end else begin
      cmd_ready_q <= 7'(command_free) > 7'(cmd_valid_q) + 7'(cmd_accept);
      cmd_valid_q <= cmd_accept;
      cmd_ctx_switch_q <= cmd_ctx_switch;
    end
  end

  mfc_clock_gate u_cmd_clock_gate (
    .clk         (core_clk),
    .enable      (cmd_accept),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data_q <= cmd_data;
  end

  assign cmd_ready = cmd_ready_q;

  // GETLLARs accepted at either source
  logic         core_getllar;
  logic         proxy_getllar;
  logic         proxy_push;
  logic         proxy_command_valid;
  logic         proxy_command_ready;
  logic [127:0] proxy_command_data;

  assign core_getllar = cmd_valid_q && cmd_data_q[CMD_OP_LSB +: 4] == OP_GETLLAR;
  assign proxy_push = proxy_command_valid && proxy_command_ready;
  assign proxy_getllar = proxy_push && proxy_command_data[CMD_OP_LSB +: 4] == OP_GETLLAR;

  // GETLLARs and PUTLLCs accepted at either source
  logic         core_accept_locked;
  logic         proxy_accept_locked;

  assign core_accept_locked = core_getllar || (cmd_valid_q && cmd_data_q[CMD_OP_LSB +: 4] == OP_PUTLLC);
  assign proxy_accept_locked = proxy_getllar || (proxy_push && proxy_command_data[CMD_OP_LSB +: 4] == OP_PUTLLC);

  // Command and proxy queues
  logic         core_head_valid;
  logic [127:0] core_head;
  logic         core_pop;
  logic         proxy_head_valid;
  logic [127:0] proxy_head;
  logic         proxy_pop;
  logic [5:0]   proxy_free;

  mfc_command_queue #(
    .DEPTH (CMD_QUEUE_DEPTH)
  ) u_command_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n[0]),
    .scan_en    (scan_en),
    .in_valid   (cmd_valid_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_ready   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .in_data    (cmd_data_q),
    .out_valid  (core_head_valid),
    .out_ready  (core_pop),
    .out_data   (core_head),
    .free_count (command_free)
  );

  mfc_proxy_queue #(
    .DEPTH (PROXY_QUEUE_DEPTH)
  ) u_proxy_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n[0]),
    .scan_en    (scan_en),
    .in_valid   (proxy_command_valid),
    .in_ready   (proxy_command_ready),
    .in_data    (proxy_command_data),
    .out_valid  (proxy_head_valid),
    .out_ready  (proxy_pop),
    .out_data   (proxy_head),
    .free_count (proxy_free)
  );

  // Command intake, slots and completion
  logic                   dispatch_valid;
  logic [127:0]           dispatch_word;
  logic [SLOT_BITS-1:0]   dispatch_slot;
  logic                   splitter_get_ready;
  logic                   splitter_put_ready;
  logic [2*SLOT_BITS-1:0] high_slot;
  logic [31:0]            high_value;
  logic                   count_valid;
  logic [SLOT_BITS-1:0]   count_slot;
  logic [3:0]             done_valid;
  logic [4*SLOT_BITS-1:0] done_slot;
  logic [7:0]             done_status;
  logic [1:0]             split_done;
  logic [2*SLOT_BITS-1:0] split_slot;
  logic [1:0]             split_error;
  logic                   proxy_complete_valid;
  logic [4:0]             proxy_complete_tag;
  logic [1:0]             proxy_complete_status;
  logic                   slot_done_valid;
  logic [SLOT_BITS-1:0]   slot_done_slot;
  logic                   illegal_core;
  logic                   illegal_proxy;
  logic                   intake_getllar;
  logic                   intake_proxy;
  logic                   intake_legal;
  logic                   putllc_decided;

  mfc_command_unit u_command_unit (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n[1]),
    .port_rst_n            (port_rst_n),
    .core_valid            (core_head_valid),
    .core_data             (core_head),
    .core_pop              (core_pop),
    .proxy_valid           (proxy_head_valid),
    .proxy_data            (proxy_head),
    .proxy_pop             (proxy_pop),
    .core_accept_locked    (core_accept_locked),
    .proxy_accept_locked   (proxy_accept_locked),
    .putllc_decided        (putllc_decided),
    .dispatch_valid        (dispatch_valid),
    .dispatch_word         (dispatch_word),
    .dispatch_slot         (dispatch_slot),
    .get_ready             (splitter_get_ready),
    .put_ready             (splitter_put_ready),
    .high_slot             (high_slot),
    .high_value            (high_value),
    .count_valid           (count_valid),
    .count_slot            (count_slot),
    .done_valid            (done_valid),
    .done_slot             (done_slot),
    .done_status           (done_status),
    .split_done            (split_done),
    .split_slot            (split_slot),
    .split_error           (split_error),
    .core_complete_valid   (cmd_cpl_valid),
    .core_complete_tag     (cmd_cpl_tag),
    .core_complete_status  (cmd_cpl_status),
    .proxy_complete_valid  (proxy_complete_valid),
    .proxy_complete_tag    (proxy_complete_tag),
    .proxy_complete_status (proxy_complete_status),
    .slot_done_valid       (slot_done_valid),
    .slot_done_slot        (slot_done_slot),
    .illegal_core          (illegal_core),
    .illegal_proxy         (illegal_proxy),
    .intake_getllar        (intake_getllar),
    .intake_proxy          (intake_proxy),
    .intake_legal          (intake_legal)
  );

  // Splitter and list unit
  logic [1:0]      list_start;
  logic [29:0]     list_element;
  logic [23:0]     list_count;
  logic [1:0]      list_flush;
  logic [1:0]      element_valid;
  logic [127:0]    element;
  logic [1:0]      element_last;
  logic [1:0]      element_legal;
  logic [1:0]      element_pop;
  logic            push_valid;
  outbound_entry_t push_entry;
  logic [1:0]      push_ready;

  mfc_splitter u_splitter (
    .clk           (core_clk),
    .rst_n         (core_rst_n[2]),
    .start_valid   (dispatch_valid),
    .start_word    (dispatch_word),
    .start_slot    (dispatch_slot),
    .get_ready     (splitter_get_ready),
    .put_ready     (splitter_put_ready),
    .list_start    (list_start),
    .list_element  (list_element),
    .list_count    (list_count),
    .list_flush    (list_flush),
    .element_valid (element_valid),
    .element       (element),
    .element_last  (element_last),
    .element_legal (element_legal),
    .element_pop   (element_pop),
    .push_valid    (push_valid),
    .push_entry    (push_entry),
    .push_ready    (push_ready),
    .count_valid   (count_valid),
    .count_slot    (count_slot),
    .split_done    (split_done),
    .split_slot    (split_slot),
    .split_error   (split_error)
  );

  logic         list_fetch_valid;
  logic [12:0]  list_fetch_address;
  logic         list_fetch_channel;
  logic         list_fetch_grant;
  logic         list_data_valid;
  logic         list_data_channel;
  logic [255:0] list_data;

  mfc_list_unit u_list_unit (
    .clk           (core_clk),
    .rst_n         (core_rst_n[2]),
    .scan_en       (scan_en),
    .start         (list_start),
    .start_element (list_element),
    .start_count   (list_count),
    .flush         (list_flush),
    .fetch_valid   (list_fetch_valid),
    .fetch_address (list_fetch_address),
    .fetch_channel (list_fetch_channel),
    .fetch_grant   (list_fetch_grant),
    .data_valid    (list_data_valid),
    .data_channel  (list_data_channel),
    .data          (list_data),
    .element_valid (element_valid),
    .element       (element),
    .element_last  (element_last),
    .element_legal (element_legal),
    .element_pop   (element_pop)
  );

  // Outbound queue and issue stage
  logic [40:0]     hazard_line;
  logic            hazard_is_read;
  logic            hazard_conflict;
  logic            blockers_load;
  logic            blockers_fill;
  logic            blockers_clear;
  logic            blockers_gone;
  logic            candidate_valid;
  line_request_t   candidate;
  logic [81:0]     lane_line;
  logic [81:0]     lane_line_next;
  logic            free_valid;
  logic [INDEX_BITS-1:0] free_index;
  logic            read_ready;
  logic            put_ready;
  logic            atomic_hit;
  logic            atomic_pass;
  logic            atomic_ready;
  logic            fill_pending;
  logic            take;
  logic            allocate;
  logic            issue_read;
  logic            issue_put;

  mfc_outbound_queue u_outbound_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_n[3]),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .push_ready      (push_ready),
    .high_slot       (high_slot),
    .high_value      (high_value),
    .hazard_line     (hazard_line),
    .hazard_is_read  (hazard_is_read),
    .hazard_conflict (hazard_conflict),
    .blockers_load   (blockers_load),
    .blockers_fill   (blockers_fill),
    .blockers_clear  (blockers_clear),
    .blockers_gone   (blockers_gone),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .lane_line       (lane_line),
    .lane_line_next  (lane_line_next),
    .free_valid      (free_valid),
    .read_ready      (read_ready),
    .put_ready       (put_ready),
    .atomic_hit      (atomic_hit),
    .atomic_pass     (atomic_pass),
    .atomic_ready    (atomic_ready),
    .fill_pending    (fill_pending),
    .take            (take),
    .allocate        (allocate),
    .issue_read      (issue_read),
    .issue_put       (issue_put)
  );

  assign putllc_decided = candidate_valid && (take || allocate) && candidate.kind == KIND_PUTLLC;

  // Snoop pipelines
  logic [1:0]  snoop_valid;
  logic [1:0]  snoop_write;
  logic [81:0] snoop_line;
  logic [1:0]  snoop_hit;
  logic [1:0]  snoop_retry;
  logic [1:0]  through_hit;

  mfc_snoop_unit u_snoop_unit (
    .clk           (core_clk),
    .rst_n         (core_rst_n[4]),
    .port_rst_n    (port_rst_n),
    .snp_valid     (snp_valid),
    .snp_write     (snp_write),
    .snp_addr      (snp_addr),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp       (snp_rsp),
    .snoop_valid   (snoop_valid),
    .snoop_write   (snoop_write),
    .snoop_line    (snoop_line),
    .atomic_hit    (snoop_hit),
    .atomic_retry  (snoop_retry),
    .tracker_hit   (through_hit)
  );

  // Tracker file
  logic                  beat_valid;
  logic [INDEX_BITS-1:0] beat_index;
  logic [1:0]            beat_number;
  logic                  beat_last;
  logic [255:0]          beat_data;
  logic                  beat_live;
  logic                  beat_mark;
  logic                  response_valid;
  logic [INDEX_BITS-1:0] response_index;
  logic [1:0]            response_code;
  logic                  response_live;
  logic [2:0]            response_kind;
  logic                  response_mark;
  logic [SLOT_BITS-1:0]  response_slot;
  logic                  response_fail;
  logic [INDEX_BITS-1:0] launch_check_index;
  logic                  launch_mark;
  logic                  cancel;
  logic [INDEX_BITS-1:0] cancel_index;
  logic                  retry_valid;
  logic [INDEX_BITS-1:0] retry_index;
  logic                  reissue;
  logic [INDEX_BITS-1:0] reissue_index;
  logic [INDEX_BITS-1:0] read_index;
  line_request_t         read_request;
  logic                  launch_locked;
  logic                  atomic_through;

  mfc_tracker_file #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_tracker_file (
    .clk              (core_clk),
    .rst_n            (core_rst_n[5]),
    .scan_en          (scan_en),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .allocate         (allocate),
    .allocate_request (candidate),
    .allocate_through (atomic_through),
    .hazard_line      (hazard_line),
    .hazard_is_read   (hazard_is_read),
    .hazard_conflict  (hazard_conflict),
    .blockers_load    (blockers_load),
    .blockers_fill    (blockers_fill),
    .blockers_clear   (blockers_clear),
    .blockers_gone    (blockers_gone),
    .snoop_valid      (snoop_valid),
    .snoop_write      (snoop_write),
    .snoop_line       (snoop_line),
    .beat_last        (beat_last),
    .beat_index       (beat_index),
    .beat_live        (beat_live),
    .beat_mark        (beat_mark),
    .response_valid   (response_valid),
    .response_index   (response_index),
    .response_code    (response_code),
    .response_live    (response_live),
    .response_kind    (response_kind),
    .response_mark    (response_mark),
    .response_slot    (response_slot),
    .launch_index     (launch_check_index),
    .launch_mark      (launch_mark),
    .launch_locked    (launch_locked),
    .cancel           (cancel),
    .cancel_index     (cancel_index),
    .retry_valid      (retry_valid),
    .retry_index      (retry_index),
    .reissue          (reissue),
    .reissue_index    (reissue_index),
    .through_hit      (through_hit),
    .read_index       (read_index),
    .read_request     (read_request)
  );

  // Atomic unit
  logic         context_switch;
  logic         register_context_switch;
  logic [3:0]   window_count;
  logic         reservation_valid;
  logic         capture_valid;
  logic [INDEX_BITS-1:0] capture_index;
  logic [1:0]   capture_number;
  logic [255:0] capture_data;
  logic         write_issued;
  logic [40:0]  write_line;
  logic         store_valid;
  logic [12:0]  store_address;
  logic [255:0] store_data;
  logic         store_grant;
  logic [40:0]  accept_line;

  assign context_switch = cmd_ctx_switch_q || register_context_switch;
  assign accept_line = proxy_getllar ? proxy_command_data[CMD_FAB_ADDR_LSB + 7 +: 41]
                                     : cmd_data_q[CMD_FAB_ADDR_LSB + 7 +: 41];

  mfc_atomic_unit #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_atomic_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_n[6]),
    .scan_en           (scan_en),
    .accept            ({proxy_getllar, core_getllar}),
    .accept_line       (accept_line),
    .leave_valid       (intake_getllar),
    .leave_proxy       (intake_proxy),
    .leave_legal       (intake_legal),
    .leave_slot        (dispatch_slot),
    .context_switch    (context_switch),
    .snoop_valid       (snoop_valid),
    .snoop_write       (snoop_write),
    .snoop_line        (snoop_line),
    .snoop_hit         (snoop_hit),
    .snoop_retry       (snoop_retry),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate),
    .lane_line         (lane_line),
    .lane_line_next    (lane_line_next),
    .candidate_hit     (atomic_hit),
    .candidate_pass    (atomic_pass),
    .candidate_through (atomic_through),
    .candidate_ready   (atomic_ready),
    .fill_pending      (fill_pending),
    .take              (take),
    .allocate          (allocate),
    .allocate_index    (free_index),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_number       (beat_number),
    .beat_data         (beat_data),
    .beat_mark         (beat_mark),
    .response_valid    (response_valid),
    .response_index    (response_index),
    .response_code     (response_code),
    .response_fail     (response_fail),
    .cancel            (cancel),
    .cancel_index      (cancel_index),
    .capture_valid     (capture_valid),
    .capture_index     (capture_index),
    .capture_number    (capture_number),
    .capture_data      (capture_data),
    .write_issued      (write_issued),
    .write_locked      (launch_locked),
    .write_line        (write_line),
    .store_valid       (store_valid),
    .store_address     (store_address),
    .store_data        (store_data),
    .store_grant       (store_grant),
    .done_valid        (done_valid[3]),
    .done_slot         (done_slot[3*SLOT_BITS +: SLOT_BITS]),
    .done_status       (done_status[7:6]),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .reservation_valid (reservation_valid),
    .window_count      (window_count)
  );

  // Fabric interface
  logic                  retire_valid;
  line_request_t         retire_request;
  logic                  store_put_ready;
  logic                  put_start;
  logic [INDEX_BITS-1:0] put_index;
  line_request_t         put_request;
  logic                  launch_valid;
  logic [INDEX_BITS-1:0] launch_index;
  line_request_t         launch_request;
  logic [5:0]            launch_buffer_line;
  logic                  put_read_enable;
  logic [5:0]            put_read_line;
  logic [1:0]            put_read_beat;
  logic [255:0]          put_read_data;
  logic [31:0]           put_read_be;
  logic                  fabric_error;

  mfc_fabric_interface #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_fabric_interface (
    .clk                  (core_clk),
    .rst_n                (core_rst_n[7]),
    .port_rst_n           (port_rst_n),
    .scan_en              (scan_en),
    .fab_cmd_valid        (fab_cmd_valid),
    .fab_cmd_op           (fab_cmd_op),
    .fab_cmd_addr         (fab_cmd_addr),
    .fab_cmd_tag          (fab_cmd_tag),
    .fab_cmd_credit       (fab_cmd_credit),
    .fab_wr_valid         (fab_wr_valid),
    .fab_wr_data          (fab_wr_data),
    .fab_wr_be            (fab_wr_be),
    .fab_rd_valid         (fab_rd_valid),
    .fab_rd_tag           (fab_rd_tag),
    .fab_rd_data          (fab_rd_data),
    .fab_rsp_valid        (fab_rsp_valid),
    .fab_rsp_tag          (fab_rsp_tag),
    .fab_rsp_code         (fab_rsp_code),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .beat_number          (beat_number),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_live            (beat_live),
    .response_valid       (response_valid),
    .response_index       (response_index),
    .response_code        (response_code),
    .response_live        (response_live),
    .response_kind        (response_kind),
    .response_mark        (response_mark),
    .response_slot        (response_slot),
    .response_fail        (response_fail),
    .read_index           (read_index),
    .read_request         (read_request),
    .retire_valid         (retire_valid),
    .retire_request       (retire_request),
    .read_ready           (read_ready),
    .put_ready            (put_ready),
    .issue_read           (issue_read),
    .issue_put            (issue_put),
    .issue_index          (free_index),
    .issue_request        (candidate),
    .retry_valid          (retry_valid),
    .retry_index          (retry_index),
    .reissue              (reissue),
    .reissue_index        (reissue_index),
    .store_put_ready      (store_put_ready),
    .put_start            (put_start),
    .put_index            (put_index),
    .put_request          (put_request),
    .launch_valid         (launch_valid),
    .launch_index         (launch_index),
    .launch_request       (launch_request),
    .launch_buffer_line   (launch_buffer_line),
    .launch_check_index   (launch_check_index),
    .launch_mark          (launch_mark),
    .buffer_read_enable   (put_read_enable),
    .buffer_read_line     (put_read_line),
    .buffer_read_beat     (put_read_beat),
    .buffer_read_data     (put_read_data),
    .buffer_read_be       (put_read_be),
    .cancel               (cancel),
    .cancel_index         (cancel_index),
    .write_issued         (write_issued),
    .write_line           (write_line),
    .launch_locked        (launch_locked),
    .response_done_valid  (done_valid[1]),
    .response_done_slot   (done_slot[1*SLOT_BITS +: SLOT_BITS]),
    .response_done_status (done_status[3:2]),
    .cancel_done_valid    (done_valid[2]),
    .cancel_done_slot     (done_slot[2*SLOT_BITS +: SLOT_BITS]),
    .fabric_error         (fabric_error)
  );

  assign done_status[5:4] = STATUS_FAIL;

  // Read buffer, written by tag and read by the retire path
  logic         retire_read_enable;
  logic [7:0]   retire_read_line;
  logic [1:0]   retire_read_beat;
  logic [255:0] retire_read_data;

  mfc_read_buffer #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_read_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n[8]),
    .scan_en      (scan_en),
    .write_enable (beat_valid),
    .write_line   (8'(beat_index)),
    .write_beat   (beat_number),
    .write_data   (beat_data),
    .read_enable  (retire_read_enable),
    .read_line    (retire_read_line),
    .read_beat    (retire_read_beat),
    .read_data    (retire_read_data)
  );

  // Put buffer
  logic         put_write_enable;
  logic [5:0]   put_write_line;
  logic [1:0]   put_write_beat;
  logic [255:0] put_write_data;
  logic [31:0]  put_write_be;

  mfc_put_buffer u_put_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n[8]),
    .scan_en      (scan_en),
    .write_enable (put_write_enable),
    .write_line   (put_write_line),
    .write_beat   (put_write_beat),
    .write_data   (put_write_data),
    .write_be     (put_write_be),
    .read_enable  (put_read_enable),
    .read_line    (put_read_line),
    .read_beat    (put_read_beat),
    .read_data    (put_read_data),
    .read_be      (put_read_be)
  );

  // Local-store interface
  mfc_local_store_interface #(
    .LINE_TRACKERS (LINE_TRACKERS)
  ) u_local_store_interface (
    .clk                 (core_clk),
    .rst_n               (core_rst_n[9]),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .ls_wr_valid         (ls_wr_valid),
    .ls_wr_addr          (ls_wr_addr),
    .ls_wr_data          (ls_wr_data),
    .ls_wr_be            (ls_wr_be),
    .ls_rd_valid         (ls_rd_valid),
    .ls_rd_addr          (ls_rd_addr),
    .ls_rd_data_valid    (ls_rd_data_valid),
    .ls_rd_data          (ls_rd_data),
    .put_ready           (store_put_ready),
    .put_start           (put_start),
    .put_index           (put_index),
    .put_request         (put_request),
    .list_fetch_valid    (list_fetch_valid),
    .list_fetch_address  (list_fetch_address),
    .list_fetch_channel  (list_fetch_channel),
    .list_fetch_grant    (list_fetch_grant),
    .list_data_valid     (list_data_valid),
    .list_data_channel   (list_data_channel),
    .list_data           (list_data),
    .buffer_write_enable (put_write_enable),
    .buffer_write_line   (put_write_line),
    .buffer_write_beat   (put_write_beat),
    .buffer_write_data   (put_write_data),
    .buffer_write_be     (put_write_be),
    .launch_valid        (launch_valid),
    .launch_index        (launch_index),
    .launch_request      (launch_request),
    .launch_buffer_line  (launch_buffer_line),
    .capture_valid       (capture_valid),
    .capture_index       (capture_index),
    .capture_number      (capture_number),
    .capture_data        (capture_data),
    .retire_valid        (retire_valid),
    .retire_index        (beat_index),
    .retire_request      (retire_request),
    .retire_read_enable  (retire_read_enable),
    .retire_read_line    (retire_read_line),
    .retire_read_beat    (retire_read_beat),
    .retire_read_data    (retire_read_data),
    .retire_done_valid   (done_valid[0]),
    .retire_done_slot    (done_slot[0 +: SLOT_BITS]),
    .store_valid         (store_valid),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_grant         (store_grant)
  );

  assign done_status[1:0] = STATUS_OK;

  // AXI4-Lite slave and registers
  mfc_axi_slave u_axi_slave (
    .clk                     (core_clk),
    .axi_clk                 (axi_clk),
    .axi_phase               (axi_phase),
    .core_rst_n              (core_rst_n[0]),
    .core_early_rst_n        (port_rst_n),
    .axi_rst_n               (axi_rst_n),
    .axi_early_rst_n         (axi_early_rst_n),
    .scan_en                 (scan_en),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .proxy_command_valid     (proxy_command_valid),
    .proxy_command_ready     (proxy_command_ready),
    .proxy_command_data      (proxy_command_data),
    .proxy_free_count        (proxy_free),
    .proxy_completion_valid  (proxy_complete_valid),
    .proxy_completion_tag    (proxy_complete_tag),
    .proxy_completion_status (proxy_complete_status),
    .context_switch          (register_context_switch),
    .window_count            (window_count),
    .reservation_valid       (reservation_valid),
    .fabric_error            (fabric_error),
    .illegal_core_command    (illegal_core),
    .illegal_proxy_command   (illegal_proxy)
  );

endmodule
