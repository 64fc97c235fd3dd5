// Fabric interface

module mfc_fabric_interface
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96,
  localparam int INDEX_BITS = $clog2(LINE_TRACKERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Fabric pins
  output logic                  fab_cmd_valid,
  output logic [1:0]            fab_cmd_op,
  output logic [40:0]           fab_cmd_addr,
  output logic [7:0]            fab_cmd_tag,
  input  logic                  fab_cmd_credit,
  output logic                  fab_wr_valid,
  output logic [255:0]          fab_wr_data,
  output logic [31:0]           fab_wr_be,
  input  logic                  fab_rd_valid,
  input  logic [7:0]            fab_rd_tag,
  input  logic [255:0]          fab_rd_data,
  input  logic                  fab_rsp_valid,
  input  logic [7:0]            fab_rsp_tag,
  input  logic [1:0]            fab_rsp_code,

  // Registered data beats
  output logic                  beat_valid,
  output logic [INDEX_BITS-1:0] beat_index,
  output logic [1:0]            beat_number,
  output logic                  beat_last,
  output logic [255:0]          beat_data,
  input  logic                  beat_live,

  // Registered responses and their tracker
  output logic                  response_valid,
  output logic [INDEX_BITS-1:0] response_index,
  output logic [1:0]            response_code,
  input  logic                  response_live,
  input  logic [2:0]            response_kind,
  input  logic                  response_mark,
  input  logic [SLOT_BITS-1:0]  response_slot,
  output logic                  response_fail,

  // Tracker read port, shared by retire and retry
  output logic [INDEX_BITS-1:0] read_index,
  input  line_request_t         read_request,

  // Get line handed to the retire path
  output logic                  retire_valid,
  output line_request_t         retire_request,

  // New requests from the issue stage
  output logic                  read_ready,
  output logic                  put_ready,
  input  logic                  issue_read,
  input  logic                  issue_put,
  input  logic [INDEX_BITS-1:0] issue_index,
  input  line_request_t         issue_request,

  // Retried trackers
  input  logic                  retry_valid,
  input  logic [INDEX_BITS-1:0] retry_index,
  output logic                  reissue,
  output logic [INDEX_BITS-1:0] reissue_index,

  // Put line reads in the local-store interface
  input  logic                  store_put_ready,
  output logic                  put_start,
  output logic [INDEX_BITS-1:0] put_index,
  output line_request_t         put_request,

  // WRITE launch once beat 0 has been read
  input  logic                  launch_valid,
  input  logic [INDEX_BITS-1:0] launch_index,
  input  line_request_t         launch_request,
  input  logic [5:0]            launch_buffer_line,
  output logic [INDEX_BITS-1:0] launch_check_index,
  input  logic                  launch_mark,
  output logic                  buffer_read_enable,
  output logic [5:0]            buffer_read_line,
  output logic [1:0]            buffer_read_beat,
  input  logic [255:0]          buffer_read_data,
  input  logic [31:0]           buffer_read_be,
  output logic                  cancel,
  output logic [INDEX_BITS-1:0] cancel_index,
  output logic                  write_issued,
  output logic [40:0]           write_line,
  output logic                  launch_locked,

  // Lines ended by a response or a cancelled WRITE
  output logic                  response_done_valid,
  output logic [SLOT_BITS-1:0]  response_done_slot,
  output logic [1:0]            response_done_status,
  output logic                  cancel_done_valid,
  output logic [SLOT_BITS-1:0]  cancel_done_slot,

  output logic                  fabric_error
);

  // Register the north input pins
  logic         beat_taken;
  logic         rd_valid_q;
  logic [7:0]   rd_tag_q;
  logic [255:0] rd_data_q;
  logic [1:0]   rd_count_q;
  logic         rd_last_q;
  logic         rd_in_range_q;
  logic         rsp_valid_q;
  logic [7:0]   rsp_tag_q;
  logic [1:0]   rsp_code_q;
  logic         credit_q;
  logic         rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_tag_q <= '0;
      rd_count_q <= '0;
      rd_last_q <= 1'b0;
      rd_in_range_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_tag_q <= '0;
      rsp_code_q <= '0;
      credit_q <= 1'b0;
    end else begin
      rd_valid_q <= fab_rd_valid;
      rd_tag_q <= fab_rd_tag;
      if (beat_taken) begin
        rd_count_q <= rd_count_q + 2'd1;
      end
      rd_last_q <= fab_rd_valid && rd_count_q + 2'(beat_taken) == 2'd3;
      rd_in_range_q <= 9'(fab_rd_tag) < 9'(LINE_TRACKERS);
      rsp_valid_q <= fab_rsp_valid;
      rsp_tag_q <= fab_rsp_tag;
      rsp_code_q <= fab_rsp_code;
      credit_q <= fab_cmd_credit;
    end
  end

  mfc_clock_gate u_rd_clock_gate (
    .clk         (clk),
    .enable      (fab_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= fab_rd_data;
  end

  // Tags at or above the tracker count, and beats for a tracker without a live read, are
  // protocol errors, flagged and dropped. Only taken beats count towards a line, so a stray
  // beat leaves the framing of later lines alone. The range check and the last beat are
  // decided at the pins, since the tracker read port follows.
  logic rd_in_range;
  logic rsp_in_range;

  assign rd_in_range = rd_in_range_q;
  assign rsp_in_range = 9'(rsp_tag_q) < 9'(LINE_TRACKERS);

  assign beat_taken = rd_valid_q && rd_in_range && beat_live;
  assign beat_valid = beat_taken;
  assign beat_index = INDEX_BITS'(rd_tag_q);
  assign beat_number = rd_count_q;
  assign beat_last = rd_last_q && rd_in_range;
  assign beat_data = rd_data_q;

  assign response_valid = rsp_valid_q && rsp_in_range;
  assign response_index = INDEX_BITS'(rsp_tag_q);
  assign response_code = rsp_code_q;

  // Classify responses
  logic response_ok;
  logic response_error;
  logic response_protocol_error;

  assign response_ok = response_valid && response_live && response_code == RSP_DONE && response_kind[2];
  assign response_error = response_valid && response_live && response_code == RSP_ERROR;
  assign response_fail = response_valid && response_live && response_code == RSP_RETRY
                       && response_kind == KIND_PUTLLC && response_mark;
  assign response_protocol_error = (rsp_valid_q && !rsp_in_range)
                                 || (response_valid && !response_live)
                                 || (response_valid && response_live && response_code == RSP_DONE && !response_kind[2])
                                 || (response_valid && response_code == 2'd3)
                                 || (rd_valid_q && !beat_taken);

  assign response_done_valid = response_ok || response_error || response_fail;
  assign response_done_slot = response_slot;
  assign response_done_status = response_error ? STATUS_ERROR : response_fail ? STATUS_FAIL : STATUS_OK;

  // Hand the last beat's tracker to the retire path
  logic retry_capture;

  assign retire_valid = beat_last && beat_live;
  assign retire_request = read_request;

  // Credits
  logic [4:0] credits_q;
  logic       credit_available;
  logic       credit_take;

  // A credit returned in this cycle can be spent at once
  assign credit_available = credits_q != '0 || credit_q;

  // WRITE launch stages, counted in cycles after beat 0 reached the south pins
  logic [8:2]                  stage_q;
  logic [8:2]                  stage_job_q;
  logic [10:8]                 stage_live_q;
  logic                        job_next_q;
  logic [INDEX_BITS-1:0]       job_index_q [2];
  line_request_t               job_request_q [2];
  logic [5:0]                  job_buffer_line_q [2];
  logic                        write_slot_next;

  // The WRITE of a launch owns the command pins 8 cycles after its beat 0
  assign write_slot_next = stage_q[7];

  // Retried tracker waiting to be issued again
  logic                  retry_busy_q;
  logic [INDEX_BITS-1:0] retry_index_q;
  line_request_t         retry_request_q;
  logic                  retry_fire;
  logic                  retry_is_put;

  // Take the retried index first and read its tracker in a later cycle, so that the
  // shared read port is driven from flops. The last beat of a line keeps the port.
  logic retry_loaded_q;
  logic retry_load;

  assign retry_capture = retry_valid && !retry_busy_q;
  assign retry_load = retry_busy_q && !retry_loaded_q && !beat_last;
  assign retry_is_put = retry_request_q.kind[2];
  assign retry_fire = retry_busy_q && retry_loaded_q && credit_available
                    && (retry_is_put ? store_put_ready : !write_slot_next);
  assign reissue = retry_fire;
  assign reissue_index = retry_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_busy_q <= 1'b0;
      retry_loaded_q <= 1'b0;
    end else if (retry_capture) begin
      retry_busy_q <= 1'b1;
      retry_loaded_q <= 1'b0;
    end else if (retry_fire) begin
      retry_busy_q <= 1'b0;
      retry_loaded_q <= 1'b0;
    end else if (retry_load) begin
      retry_loaded_q <= 1'b1;
    end
  end

  // Set up the read index a cycle ahead from the pins and the retry pick, so that the
  // tracker read multiplexers are driven from a flop
  logic                  read_last_next;
  logic [INDEX_BITS-1:0] read_index_q;

  assign read_last_next = fab_rd_valid && rd_count_q + 2'(beat_taken) == 2'd3 && 9'(fab_rd_tag) < 9'(LINE_TRACKERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
    end else if (read_last_next) begin
      read_index_q <= INDEX_BITS'(fab_rd_tag);
    end else if (retry_capture) begin
      read_index_q <= retry_index;
    end else begin
      read_index_q <= retry_index_q;
    end
  end

  assign read_index = read_index_q;

  always_ff @(posedge clk) begin
    if (retry_capture) begin
      retry_index_q <= retry_index;
    end
    if (retry_load) begin
      retry_request_q <= read_request;
    end
  end

  // New requests wait while a retry is pending
  assign read_ready = credit_available && !write_slot_next && !retry_busy_q;
  assign put_ready = credit_available && store_put_ready && !retry_busy_q;

  assign put_start = issue_put || (retry_fire && retry_is_put);
  assign put_index = retry_busy_q ? retry_index_q : issue_index;
  assign put_request = retry_busy_q ? retry_request_q : issue_request;

  assign credit_take = issue_read || issue_put || retry_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 5'(FAB_CMD_CREDITS);
    end else begin
      credits_q <= credits_q - 5'(credit_take) + 5'(credit_q) + 5'(cancel);
    end
  end

  // Launch bookkeeping: two jobs at most are between beat 0 and their WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
      stage_job_q <= '0;
      job_next_q <= 1'b0;
    end else begin
      stage_q <= {stage_q[7:2], launch_valid};
      stage_job_q <= {stage_job_q[7:2], job_next_q};
      if (launch_valid) begin
        job_next_q <= !job_next_q;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_job
    logic job_clk;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (launch_valid && job_next_q == 1'(j)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    logic [INDEX_BITS-1:0] index_q;
    line_request_t         request_q;
    logic [5:0]            buffer_line_q;

    always_ff @(posedge job_clk) begin
      index_q <= launch_index;
      request_q <= launch_request;
      buffer_line_q <= launch_buffer_line;
    end

    assign job_index_q[j] = index_q;
    assign job_request_q[j] = request_q;
    assign job_buffer_line_q[j] = buffer_line_q;
  end

  // Read the line from the put buffer in cycles 5 to 8
  // The read is set up from stages 4 to 7 and registered, so the buffer address leaves a flop.
  logic       read_job;
  logic [1:0] read_beat;
  logic       read_enable_q;
  logic [1:0] read_beat_q;
  logic [5:0] read_line_q;

  always_comb begin
    read_beat = 2'd0;
    read_job = stage_job_q[4];
    if (stage_q[5]) begin
      read_beat = 2'd1;
      read_job = stage_job_q[5];
    end
    if (stage_q[6]) begin
      read_beat = 2'd2;
      read_job = stage_job_q[6];
    end
    if (stage_q[7]) begin
      read_beat = 2'd3;
      read_job = stage_job_q[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= |stage_q[7:4];
    end
  end

  always_ff @(posedge clk) begin
    read_beat_q <= read_beat;
    read_line_q <= job_buffer_line_q[read_job];
  end

  assign buffer_read_enable = read_enable_q;
  assign buffer_read_beat = read_beat_q;
  assign buffer_read_line = read_line_q;

  // Decide the WRITE in cycle 7; a marked lock-line conditional put is dropped
  logic                  launch_job;
  /* verilator lint_off UNUSEDSIGNAL */
  line_request_t         launch_job_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  launch_cancel;
  logic                  launch_write;

  assign launch_job = stage_job_q[7];
  assign launch_job_request = job_request_q[launch_job];
  assign launch_check_index = job_index_q[launch_job];
  assign launch_cancel = stage_q[7] && launch_job_request.kind == KIND_PUTLLC && launch_mark;
  assign launch_write = stage_q[7] && !launch_cancel;

  assign cancel = launch_cancel;
  assign cancel_index = job_index_q[launch_job];
  assign cancel_done_valid = launch_cancel;
  assign cancel_done_slot = launch_job_request.slot;
  assign write_issued = launch_write && launch_job_request.kind != KIND_PUTLLC;
  assign write_line = launch_job_request.line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_live_q <= '0;
    end else begin
      stage_live_q <= {stage_live_q[9:8], launch_write};
    end
  end

  // Command pins: WRITE first, then a retried READ, then a new READ
  logic         command_valid_q;
  logic [1:0]   command_op_q;
  logic [40:0]  command_line_q;
  logic [7:0]   command_tag_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      command_valid_q <= 1'b0;
      command_op_q <= '0;
      command_line_q <= '0;
      command_tag_q <= '0;
    end else if (launch_write) begin
      command_valid_q <= 1'b1;
      command_op_q <= FAB_WRITE;
      command_line_q <= launch_job_request.line;
      command_tag_q <= 8'(job_index_q[launch_job]);
    end else if (retry_fire && !retry_is_put) begin
      command_valid_q <= 1'b1;
      command_op_q <= (retry_request_q.kind == KIND_GETLLAR) ? FAB_READ_EXCL : FAB_READ;
      command_line_q <= retry_request_q.line;
      command_tag_q <= 8'(retry_index_q);
    end else if (issue_read) begin
      command_valid_q <= 1'b1;
      command_op_q <= (issue_request.kind == KIND_GETLLAR) ? FAB_READ_EXCL : FAB_READ;
      command_line_q <= issue_request.line;
      command_tag_q <= 8'(issue_index);
    end else begin
      command_valid_q <= 1'b0;
      command_op_q <= '0;
      command_line_q <= '0;
      command_tag_q <= '0;
    end
  end

  // Tell the tracker file that a lock-line WRITE leaves in this cycle
  assign launch_locked = launch_write && (launch_job_request.kind == KIND_PUTLLC || launch_job_request.kind == KIND_PUTLLUC);

  assign fab_cmd_valid = command_valid_q;
  assign fab_cmd_op = command_op_q;
  assign fab_cmd_addr = command_line_q;
  assign fab_cmd_tag = command_tag_q;

  // Write beats follow the WRITE in cycles 8 to 11
  logic         write_valid_q;
  logic [255:0] write_data_q;
  logic [31:0]  write_be_q;
  logic         write_beat;
  logic         write_clk;

  assign write_beat = launch_write || (|stage_live_q);

  mfc_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_beat || write_valid_q || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_beat;
    end
  end

  // Load zero after the last beat so the pins are zero when idle
  always_ff @(posedge write_clk) begin
    if (!port_rst_n || !write_beat) begin
      write_data_q <= '0;
      write_be_q <= '0;
    end else begin
      write_data_q <= buffer_read_data;
      write_be_q <= buffer_read_be;
    end
  end

  assign fab_wr_valid = write_valid_q;
  assign fab_wr_data = write_data_q;
  assign fab_wr_be = write_be_q;

  assign fabric_error = response_error || response_protocol_error;

endmodule
