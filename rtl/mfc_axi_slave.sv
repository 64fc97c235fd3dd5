// AXI4-Lite slave and registers

module mfc_axi_slave
  import mfc_pkg::*;
#(
  parameter int OUTSTANDING_BITS = 6
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         axi_phase,
  input  logic         core_rst_n,
  input  logic         core_early_rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_early_rst_n,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Proxy queue
  output logic         proxy_command_valid,
  input  logic         proxy_command_ready,
  output logic [127:0] proxy_command_data,
  input  logic [5:0]   proxy_free_count,

  // Proxy completion
  input  logic         proxy_completion_valid,
  input  logic [4:0]   proxy_completion_tag,
  input  logic [1:0]   proxy_completion_status,

  // Atomic unit
  output logic         context_switch,
  output logic [3:0]   window_count,
  input  logic         reservation_valid,

  // Error events
  input  logic         fabric_error,
  input  logic         illegal_core_command,
  input  logic         illegal_proxy_command
);

  localparam int TAGS = 32;
  localparam int STAGING_WORDS = 4;

  // Core domain

  // Every core register that the AXI domain samples changes only at core
  // edges without an axi_clk edge, and every AXI register that the core
  // domain samples is read only at those edges. In simulation axi_clk rises
  // a few deltas after clk, and in the netlist the two trees have different
  // depths, so a register read at a shared edge could give either value.

  logic                        core_notice_q;
  logic [5:0]                  free_view_q;
  logic [TAGS-1:0]             outstanding_view_q;
  logic                        reservation_view_q;
  logic                        axi_live_q;

  logic                        push_request_q;
  logic                        context_request_q;
  logic [3:0]                  window_q;
  logic [127:0]                staging;

  logic                        push_now;
  logic                        proxy_valid_q;
  logic                        push_accepted;
  logic                        push_dropped;
  logic [4:0]                  push_tag;
  logic [OUTSTANDING_BITS-1:0] outstanding_count_q [TAGS];
  logic [TAGS-1:0]             outstanding;

  logic [TAGS-1:0]             lost_events;
  logic [TAGS-1:0]             lost_collect_q;
  logic [TAGS-1:0]             lost_handoff_q;
  logic [TAGS-1:0]             error_events;
  logic [TAGS-1:0]             error_collect_q;
  logic [TAGS-1:0]             error_handoff_q;
  logic [2:0]                  status_events;
  logic [2:0]                  status_collect_q;
  logic [2:0]                  status_handoff_q;

  logic                        context_switch_q;
  logic [3:0]                  window_count_q;

  // Refresh the views read by the AXI domain between its edges
  always_ff @(posedge clk) begin
    if (!axi_phase) begin
      core_notice_q <= core_early_rst_n;
      free_view_q <= proxy_free_count;
      outstanding_view_q <= outstanding;
      reservation_view_q <= reservation_valid;
    end
  end

  // Present a queued proxy command for exactly one core cycle
  assign push_now = push_request_q & ~axi_phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      proxy_valid_q <= 1'b0;
    end else begin
      proxy_valid_q <= push_now;
    end
  end

  assign proxy_command_valid = proxy_valid_q;
  assign proxy_command_data = staging;
  assign push_tag = staging[CMD_TAG_LSB +: TAG_BITS];
  assign push_accepted = proxy_valid_q & proxy_command_ready;

  // Lose a command that meets a core reset on its way into the queue
  assign push_dropped = (proxy_valid_q & ~proxy_command_ready) | (push_now & ~core_rst_n);

  // Count proxy commands of each tag inside the block
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic enter;
    logic leave;

    assign enter = push_accepted && push_tag == 5'(t);
    assign leave = proxy_completion_valid && proxy_completion_tag == 5'(t);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        outstanding_count_q[t] <= '0;
      end else if (enter && !leave) begin
        outstanding_count_q[t] <= outstanding_count_q[t] + 1'b1;
      end else if (leave && !enter) begin
        outstanding_count_q[t] <= outstanding_count_q[t] - 1'b1;
      end
    end

    assign outstanding[t] = outstanding_count_q[t] != '0;
    assign lost_events[t] = (~core_rst_n & outstanding[t]) | (push_dropped && push_tag == 5'(t));
    assign error_events[t] = leave && proxy_completion_status != STATUS_OK;
  end

  assign status_events = {fabric_error, illegal_proxy_command, illegal_core_command};

  // Keep the AXI reset as it was before the last AXI edge, for the core
  // edges at which axi_clk rises
  always_ff @(posedge clk) begin
    if (!axi_phase) begin
      axi_live_q <= axi_rst_n;
    end
  end

  // Collect events and hand them over between AXI edges. While the AXI domain
  // is in reset, error and status events wait for it, and lost tags are
  // dropped with the register they would set. The hand-over registers change
  // only between AXI edges, a core reset included.
  always_ff @(posedge clk) begin
    if (!axi_phase) begin
      lost_collect_q <= '0;
      lost_handoff_q <= axi_rst_n ? lost_collect_q | lost_events : '0;
    end else if (axi_live_q) begin
      lost_collect_q <= lost_collect_q | lost_events;
    end else begin
      lost_collect_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_collect_q <= '0;
      status_collect_q <= '0;
    end else if (!axi_phase && axi_rst_n) begin
      error_collect_q <= '0;
      status_collect_q <= '0;
    end else begin
      error_collect_q <= error_collect_q | error_events;
      status_collect_q <= status_collect_q | status_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_phase) begin
      if (core_rst_n && axi_rst_n) begin
        error_handoff_q <= error_collect_q | error_events;
        status_handoff_q <= status_collect_q | status_events;
      end else begin
        error_handoff_q <= '0;
        status_handoff_q <= '0;
      end
    end
  end

  // Pass a context switch on for exactly one core cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      context_switch_q <= 1'b0;
      window_count_q <= '0;
    end else begin
      context_switch_q <= context_request_q & ~axi_phase;
      if (!axi_phase) begin
        window_count_q <= window_q;
      end
    end
  end

  assign context_switch = context_switch_q;
  assign window_count = window_count_q;

  // AXI domain

  logic        aw_full_q;
  logic [5:0]  aw_word_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        ar_full_q;
  logic [5:0]  ar_word_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        do_write;
  logic        do_read;

  // Close the ready outputs while either domain is in reset. The AXI reset
  // closes them one edge early through its edge register, and a core reset
  // is seen through core_notice_q.
  assign s_axi_awready = awready_q & axi_rst_n & axi_early_rst_n;
  assign s_axi_wready = wready_q & axi_rst_n & axi_early_rst_n;
  assign s_axi_arready = arready_q & axi_rst_n & axi_early_rst_n;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // Serve one access an edge, a waiting write before a waiting read
  assign do_write = aw_full_q & w_full_q & ~bvalid_q;
  assign do_read = ar_full_q & ~rvalid_q & ~do_write;

  assign aw_full_next = aw_take | (aw_full_q & ~do_write);
  assign w_full_next = w_take | (w_full_q & ~do_write);
  assign ar_full_next = ar_take | (ar_full_q & ~do_read);

  // Hold one address and one data word of each channel
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
      awready_q <= core_notice_q;
      wready_q <= core_notice_q;
      arready_q <= core_notice_q;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      ar_full_q <= ar_full_next;
      awready_q <= ~aw_full_next & core_notice_q;
      wready_q <= ~w_full_next & core_notice_q;
      arready_q <= ~ar_full_next & core_notice_q;
    end
  end

  // Keep the word address and drop the byte offset
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word_q <= s_axi_awaddr[7:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_strobe_q <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_word_q <= s_axi_araddr[7:2];
    end
  end

  // Write only the bytes whose strobes are set
  // Queueing a command and releasing the claim carry no data, so they take place whatever the strobes.
  logic [31:0] write_mask;
  logic [31:0] write_ones;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign write_mask[8*b +: 8] = {8{w_strobe_q[b]}};
  end

  assign write_ones = w_data_q & write_mask;

  // Decode the write
  logic [STAGING_WORDS-1:0] write_command;
  logic                     write_claim;
  logic                     write_error;
  logic                     write_lost;
  logic                     write_atomic;
  logic                     write_status;
  logic                     write_known;
  logic                     claimed_q;
  logic                     room;
  logic                     queue_command;
  logic                     dropped;

  assign write_command[0] = do_write && aw_word_q == REG_PROXY_CMD0[7:2];
  assign write_command[1] = do_write && aw_word_q == REG_PROXY_CMD1[7:2];
  assign write_command[2] = do_write && aw_word_q == REG_PROXY_CMD2[7:2];
  assign write_command[3] = do_write && aw_word_q == REG_PROXY_CMD3[7:2];
  assign write_claim = do_write && aw_word_q == REG_PROXY_CLAIM[7:2];
  assign write_error = do_write && aw_word_q == REG_PROXY_ERROR[7:2];
  assign write_lost = do_write && aw_word_q == REG_PROXY_LOST[7:2];
  assign write_atomic = do_write && aw_word_q == REG_ATOMIC_CONTROL[7:2];
  assign write_status = do_write && aw_word_q == REG_ERROR_STATUS[7:2];
  assign write_known = aw_word_q <= REG_ID[7:2];

  // Queue the staged command on PROXY_CMD3 if claimed and the queue has room
  assign room = free_view_q != '0;
  assign queue_command = write_command[3] & claimed_q & room;
  assign dropped = write_command[3] & ~queue_command;

  // Write the staging words under their own clock gates
  for (genvar i = 0; i < STAGING_WORDS; i++) begin : g_staging
    logic        staging_clk;
    logic [31:0] word_q;

    mfc_clock_gate u_staging_clock_gate (
      .clk         (axi_clk),
      .enable      (write_command[i] | ~axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (!axi_rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= (word_q & ~write_mask) | write_ones;
      end
    end

    assign staging[i*32 +: 32] = word_q;
  end

  // Update the registers
  logic [31:0] proxy_error_q;
  logic [31:0] proxy_lost_q;
  logic [3:0]  error_status_q;
  logic        claim_read;

  assign claim_read = do_read && ar_word_q == REG_PROXY_CLAIM[7:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      claimed_q <= 1'b0;
      push_request_q <= 1'b0;
      context_request_q <= 1'b0;
      window_q <= '0;
      proxy_error_q <= '0;
      proxy_lost_q <= '0;
      error_status_q <= '0;
    end else begin
      claimed_q <= (claimed_q & ~write_claim & ~write_command[3]) | claim_read;
      push_request_q <= queue_command;
      context_request_q <= write_atomic & write_ones[ATOMIC_CTX_SWITCH_BIT];
      if (write_atomic && w_strobe_q[0]) begin
        window_q <= w_data_q[ATOMIC_WINDOW_LSB +: 4];
      end
      proxy_error_q <= (proxy_error_q & ~(write_error ? write_ones : '0)) | error_handoff_q;
      proxy_lost_q <= (proxy_lost_q & ~(write_lost ? write_ones : '0)) | lost_handoff_q;
      error_status_q <= (error_status_q & ~(write_status ? write_ones[3:0] : '0)) | {dropped, status_handoff_q};
    end
  end

  // Answer the write
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= AXI_OKAY;
    end else if (do_write) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_known ? AXI_OKAY : AXI_SLVERR;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
      bresp_q <= AXI_OKAY;
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  // Select the read data, zero for write-only words
  logic [31:0] read_value;

  always_comb begin
    case (ar_word_q)
      REG_PROXY_CLAIM[7:2]: read_value = {31'b0, ~claimed_q};
      REG_PROXY_QUEUE[7:2]: read_value = {27'b0, free_view_q[4:0]};
      REG_PROXY_OUTSTANDING[7:2]: read_value = outstanding_view_q;
      REG_PROXY_ERROR[7:2]: read_value = proxy_error_q;
      REG_PROXY_LOST[7:2]: read_value = proxy_lost_q;
      REG_ATOMIC_CONTROL[7:2]: read_value = {15'b0, reservation_view_q, 8'b0, window_q, 4'b0};
      REG_ERROR_STATUS[7:2]: read_value = {28'b0, error_status_q};
      REG_ID[7:2]: read_value = BLOCK_ID;
      default: read_value = '0;
    endcase
  end

  // Answer the read
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= AXI_OKAY;
      rdata_q <= '0;
    end else if (do_read) begin
      rvalid_q <= 1'b1;
      rresp_q <= ar_word_q <= REG_ID[7:2] ? AXI_OKAY : AXI_SLVERR;
      rdata_q <= read_value;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
      rresp_q <= AXI_OKAY;
      rdata_q <= '0;
    end
  end

  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

endmodule
