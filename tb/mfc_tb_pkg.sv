// Sunward-MFC testbench agents and scoreboard

package mfc_tb_pkg;

  import mfc_model_pkg::*;

  localparam int LINE_TRACKERS = 96;

  // Counts of the checks bound into the RTL
  int cancel_checks = 0;
  int cancels_seen = 0;
  int cancel_taken = 0;

  // Pins seen just before a clock edge
  typedef struct {
    logic         rst_n;
    logic         s_axi_aresetn;
    logic         cmd_valid;
    logic [127:0] cmd_data;
    logic         cmd_ctx_switch;
    logic         fab_cmd_credit;
    logic         fab_rd_valid;
    logic [7:0]   fab_rd_tag;
    logic [255:0] fab_rd_data;
    logic         fab_rsp_valid;
    logic [7:0]   fab_rsp_tag;
    logic [1:0]   fab_rsp_code;
    logic [1:0]   snp_valid;
    logic [1:0]   snp_write;
    logic [81:0]  snp_addr;
    logic         ls_rd_data_valid;
    logic [255:0] ls_rd_data;
    logic         axi_phase;
    logic         fab_in_reset;
    logic         cmd_ready;
    logic         cmd_cpl_valid;
    logic [4:0]   cmd_cpl_tag;
    logic [1:0]   cmd_cpl_status;
    logic         fab_cmd_valid;
    logic [1:0]   fab_cmd_op;
    logic [40:0]  fab_cmd_addr;
    logic [7:0]   fab_cmd_tag;
    logic         fab_wr_valid;
    logic [255:0] fab_wr_data;
    logic [31:0]  fab_wr_be;
    logic [1:0]   snp_rsp_valid;
    logic [3:0]   snp_rsp;
    logic         ls_wr_valid;
    logic [12:0]  ls_wr_addr;
    logic [255:0] ls_wr_data;
    logic [31:0]  ls_wr_be;
    logic         ls_rd_valid;
    logic [12:0]  ls_rd_addr;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arready;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
  } pins_t;

  // Values the fabric drives for the next cycle
  typedef struct {
    logic         credit;
    logic         rd_valid;
    logic [7:0]   rd_tag;
    logic [255:0] rd_data;
    logic         rsp_valid;
    logic [7:0]   rsp_tag;
    logic [1:0]   rsp_code;
    logic [1:0]   snp_valid;
    logic [1:0]   snp_write;
    logic [81:0]  snp_addr;
  } fabric_drive_t;

  // Snoop waiting to be presented
  class mfc_snoop;
    longint cycle;
    int port;
    line_address_t line;
    bit is_write;
    bit forced;
    bit change_data;
    line_data_t data;
  endclass

  // One fabric command seen by the fabric
  class mfc_fabric_transfer;
    int tag;
    int op;
    line_address_t line;
    longint issue_cycle;
    longint due;
    int code;
    logic [255:0] beat_data [4];
    logic [31:0] beat_be [4];
    int beats;
    int length;
  endclass

  // Fabric stop: line memory, credits, out-of-order returns, injection
  class mfc_fabric;
    mfc_memory_image memory;
    mfc_random random;
    int round_trip;
    int jitter;
    int credit_delay;
    bit credits_held;
    int retry_read_percent;
    int retry_write_percent;
    bit error_line [line_address_t];
    int retry_line [line_address_t];
    int write_delay_line [line_address_t];
    int read_delay_line [line_address_t];
    mfc_snoop remote_data [$];
    mfc_fabric_transfer reads [$];
    mfc_fabric_transfer responses [$];
    mfc_fabric_transfer writes [$];
    longint credit_due [$];
    mfc_snoop snoops [$];
    mfc_fabric_transfer strays [$];
    int stray_beats [int];
    int stray_responses [int];
    mfc_fabric_transfer stream;
    line_data_t stream_data;
    int stream_beat;
    int commands_seen;
    int retries_sent;
    int errors_sent;

    function new(mfc_memory_image memory, mfc_random random);
      this.memory = memory;
      this.random = random;
      round_trip = 40;
      jitter = 0;
      credit_delay = 2;
      credits_held = 0;
      retry_read_percent = 0;
      retry_write_percent = 0;
      stream = null;
      commands_seen = 0;
      retries_sent = 0;
      errors_sent = 0;
    endfunction

    function void discard();
      reads.delete();
      responses.delete();
      writes.delete();
      credit_due.delete();
      strays.delete();
      stream = null;
      for (int index = snoops.size() - 1; index >= 0; index--) if (!snoops[index].forced) snoops.delete(index);
    endfunction

    function int outstanding();
      return reads.size() + responses.size() + writes.size() + strays.size() + (stream != null);
    endfunction

    // Data line or response for a tag with nothing outstanding, which the block must drop
    // A data line can be cut to fewer than 4 beats, down to a single beat.
    function void stray(int tag, bit data, int code, longint when, int length = 4);
      mfc_fabric_transfer transfer;
      transfer = new();
      transfer.tag = tag;
      transfer.op = data ? FAB_READ : FAB_WRITE;
      transfer.line = 41'h155_5555_5555 + 41'(tag);
      transfer.code = data ? -1 : code;
      transfer.due = when;
      transfer.beats = 0;
      transfer.length = length;
      strays.push_back(transfer);
    endfunction

    // Bring a held read of the line forward to the given cycle
    function void release_read(line_address_t line, longint when);
      foreach (reads[index]) if (reads[index].line == line && reads[index].due > when) reads[index].due = when;
    endfunction

    function int response_code(line_address_t line, bit is_write);
      if (error_line.exists(line)) return RSP_ERROR;
      if (retry_line.exists(line) && retry_line[line] > 0) begin
        retry_line[line]--;
        return RSP_RETRY;
      end
      if (random.chance(is_write ? retry_write_percent : retry_read_percent)) return RSP_RETRY;
      return RSP_DONE;
    endfunction

    // Take a command seen at edge cycle
    function void command(int op, line_address_t line, int tag, longint cycle);
      mfc_fabric_transfer transfer;
      int delay;
      transfer = new();
      transfer.tag = tag;
      transfer.op = op;
      transfer.line = line;
      transfer.issue_cycle = cycle;
      transfer.beats = 0;
      delay = round_trip + (jitter > 0 ? random.below(jitter + 1) : 0);
      if (op == FAB_WRITE && write_delay_line.exists(line)) delay = write_delay_line[line];
      if (op != FAB_WRITE && read_delay_line.exists(line)) delay = read_delay_line[line];
      transfer.due = cycle + delay;
      transfer.code = response_code(line, op == FAB_WRITE);
      if (transfer.code == RSP_RETRY) retries_sent++;
      if (transfer.code == RSP_ERROR) errors_sent++;
      commands_seen++;
      if (op == FAB_WRITE) writes.push_back(transfer);
      else if (transfer.code == RSP_DONE) reads.push_back(transfer);
      else responses.push_back(transfer);
      credit_due.push_back(cycle + credit_delay);
    endfunction

    function void write_beat(logic [255:0] data, logic [31:0] be);
      foreach (writes[index]) begin
        if (writes[index].beats < 4) begin
          writes[index].beat_data[writes[index].beats] = data;
          writes[index].beat_be[writes[index].beats] = be;
          writes[index].beats++;
          if (writes[index].beats == 4) begin
            responses.push_back(writes[index]);
            writes.delete(index);
          end
          return;
        end
      end
    endfunction

    function void apply_write(mfc_fabric_transfer transfer);
      line_data_t data;
      line_mask_t mask;
      for (int beat = 0; beat < 4; beat++) begin
        data[256*beat +: 256] = transfer.beat_data[beat];
        mask[32*beat +: 32] = transfer.beat_be[beat];
      end
      memory.write_fabric(transfer.line, data, mask);
    endfunction

    // Pick a due entry; out of order among those due
    function int pick_due(ref mfc_fabric_transfer list [$], input longint next_cycle);
      int chosen;
      int count;
      chosen = -1;
      count = 0;
      foreach (list[index]) begin
        longint due;
        due = list[index].op == FAB_WRITE || list[index].code != RSP_DONE ? list[index].due : list[index].due - 3;
        if (due <= next_cycle) begin
          count++;
          if (random.below(count) == 0) chosen = index;
        end
      end
      return chosen;
    endfunction

    // Decide the pins for the cycle after edge cycle
    function void step(longint cycle, bit in_reset, output fabric_drive_t drive);
      int index;
      drive = '{default: '0};
      if (in_reset) begin
        discard();
      end else begin
        if (!credits_held && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
          void'(credit_due.pop_front());
          drive.credit = 1;
        end
        if (stream == null) begin
          index = pick_due(reads, cycle + 1);
          if (index >= 0) begin
            stream = reads[index];
            reads.delete(index);
            stream_data = memory.read_fabric(stream.line);
            stream_beat = 0;
          end
        end
        if (stream == null) begin
          foreach (strays[position]) begin
            if (strays[position].op == FAB_READ && strays[position].due <= cycle + 1) begin
              stream = strays[position];
              strays.delete(position);
              stream_data = memory.read_fabric(stream.line);
              stream_beat = 0;
              break;
            end
          end
        end
        if (stream != null) begin
          if (stream.op == FAB_READ && stream.code < 0) stray_beats[stream.tag]++;
          drive.rd_valid = 1;
          drive.rd_tag = stream.tag[7:0];
          drive.rd_data = stream_data[256*stream_beat +: 256];
          stream_beat++;
          if (stream_beat == (stream.code < 0 ? stream.length : 4)) stream = null;
        end
        index = pick_due(responses, cycle + 1);
        if (index >= 0) begin
          drive.rsp_valid = 1;
          drive.rsp_tag = responses[index].tag[7:0];
          drive.rsp_code = responses[index].code[1:0];
          if (responses[index].op == FAB_WRITE && responses[index].code == RSP_DONE) apply_write(responses[index]);
          responses.delete(index);
        end else begin
          foreach (strays[position]) begin
            if (strays[position].op == FAB_WRITE && strays[position].due <= cycle + 1) begin
              drive.rsp_valid = 1;
              drive.rsp_tag = strays[position].tag[7:0];
              drive.rsp_code = strays[position].code[1:0];
              stray_responses[strays[position].tag]++;
              strays.delete(position);
              break;
            end
          end
        end
      end
      for (int position = 0; position < snoops.size(); position++) begin
        mfc_snoop snoop;
        snoop = snoops[position];
        if (snoop.cycle > cycle + 1) continue;
        if (in_reset && !snoop.forced) continue;
        if (drive.snp_valid[snoop.port]) continue;
        drive.snp_valid[snoop.port] = 1;
        drive.snp_write[snoop.port] = snoop.is_write;
        drive.snp_addr[41*snoop.port +: 41] = snoop.line;
        if (snoop.change_data) begin
          memory.write_fabric(snoop.line, snoop.data, '1);
          remote_data.push_back(snoop);
        end
        snoops.delete(position);
        position--;
      end
    endfunction
  endclass

  // Record of one fabric command in flight, as the scoreboard sees it
  class mfc_live_op;
    int tag;
    int op;
    line_address_t line;
    longint issue_cycle;
    mfc_line_request request;
    int beats;
    line_data_t returned;
    int mark;
    int ls_line;
    int write_through;
    line_data_t expected;
  endclass

  // Expected get retire: four ls_wr beats from start
  class mfc_retire;
    mfc_live_op op;
    longint start;
    line_data_t data;
    mfc_line_request request;
  endclass

  // Expected snoop response
  class mfc_snoop_expect;
    longint due;
    int port;
    int allowed;
    line_address_t line;
    bit is_write;
  endclass

  // Local-store read history entry
  typedef struct {
    bit request;
    logic [12:0] request_address;
    bit data_valid;
    logic [12:0] data_address;
    logic [255:0] data;
  } ls_history_t;

  class mfc_scoreboard;
    mfc_fabric fabric;
    mfc_command last_core_command;
    mfc_line_request lost_lines [$];
    mfc_memory_image expected;
    mfc_memory_image actual;
    mfc_atomic_model atomic;
    mfc_register_model registers;
    mfc_command commands [$];
    mfc_live_op live [int];
    mfc_retire retires [$];
    mfc_snoop_expect snoop_expects [$];
    mfc_live_op write_beats [longint];
    ls_history_t history [longint];
    longint put_read_due [longint];
    int put_read_line [longint];
    int put_lines_held_max;
    int serial;
    longint cycle;
    int errors;
    string first_error;
    int max_errors;

    // Reset tracking
    bit armed;
    bit core_in_reset;
    bit core_pin_low;
    longint core_reset_last;
    longint core_reset_start;
    longint core_reset_end;
    bit axi_in_reset;
    int axi_low_edges;
    longint axi_reset_end;
    int axi_edges_after_reset;
    int credits;
    int line_read_beat;
    longint last_write_cycle;
    int line_read_ls;
    longint line_read_start;

    // Figures
    int snoop_latency_seen;
    int get_retire_seen;
    int put_forward_seen;
    longint round_trip_min;
    longint get_retire_cycles [$];
    longint put_done_cycles [$];
    longint get_issue_cycles [$];
    int snoops_answered;
    int hits_answered;
    int lines_retired;
    int lines_written;
    int completions;
    int excl_seen;
    int atomic_hits;
    int llc_passed;
    int llc_failed;
    bit quiet;
    bit trace;

    function new(mfc_memory_image actual);
      this.actual = actual;
      expected = new();
      atomic = new();
      registers = new();
      serial = 0;
      cycle = 0;
      errors = 0;
      max_errors = 20;
      first_error = "";
      armed = 0;
      core_in_reset = 0;
      core_pin_low = 0;
      core_reset_last = -100;
      axi_in_reset = 0;
      axi_low_edges = 0;
      core_reset_start = -100;
      core_reset_end = -100;
      axi_reset_end = -100;
      axi_edges_after_reset = -1;
      credits = FAB_CMD_CREDITS;
      line_read_beat = -1;
      put_lines_held_max = 0;
      last_write_cycle = -100;
      snoop_latency_seen = 0;
      get_retire_seen = 0;
      put_forward_seen = 0;
      round_trip_min = 1 << 30;
      snoops_answered = 0;
      hits_answered = 0;
      lines_retired = 0;
      lines_written = 0;
      completions = 0;
      excl_seen = 0;
      atomic_hits = 0;
      llc_passed = 0;
      llc_failed = 0;
      quiet = 0;
      trace = 0;
    endfunction

    function void note(string message);
      if (trace) $display("  trace %0d: %s", cycle, message);
    endfunction

    function void error(string message);
      errors++;
      if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
      if (errors <= max_errors) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Commands

    function mfc_command accept(logic [127:0] word, bit proxy, longint at_cycle);
      mfc_command command;
      command = new(word, proxy, serial++, at_cycle);
      command.expand(expected);
      if (command.fence) begin
        foreach (commands[index]) begin
          if (commands[index].proxy == proxy && commands[index].tag == command.tag && !commands[index].completed)
            command.predecessors.push_back(commands[index]);
        end
      end
      commands.push_back(command);
      atomic.log_command(command);
      return command;
    endfunction

    function int outstanding_commands();
      return commands.size();
    endfunction

    function void retire_command(mfc_command command, int status);
      command.completed = 1;
      command.complete_cycle = cycle;
      command.observed_status = status;
      completions++;
      if (!command.legal || command.element_illegal) registers.error_status[command.proxy ? 1 : 0] = 1;
      if (command.proxy && status != STATUS_OK) registers.proxy_error[command.tag] = 1;
      foreach (commands[index]) begin
        if (commands[index] == command) begin
          commands.delete(index);
          break;
        end
      end
    endfunction

    function bit command_status_known(mfc_command command, output int status);
      status = command.expected_status;
      foreach (command.lines[index]) if (command.lines[index].error) status = STATUS_ERROR;
      if (command.op == OP_PUTLLC && status != STATUS_ERROR) begin
        if (!command.llc_decided) return 0;
        status = command.llc_passed ? STATUS_OK : STATUS_FAIL;
      end
      return 1;
    endfunction

    // Proxy commands complete silently once their lines are done
    function void settle_proxy();
      for (int index = commands.size() - 1; index >= 0; index--) begin
        mfc_command command;
        int status;
        command = commands[index];
        if (!command.proxy || !command.lines_finished(cycle)) continue;
        if (command.op == OP_PUTLLC && command.legal && !command.llc_decided) continue;
        void'(command_status_known(command, status));
        retire_command(command, status);
      end
    endfunction

    // Nothing in flight but proxy PUTLLCs that may never write
    function bit idle();
      if (live.size() != 0 || retires.size() != 0 || snoop_expects.size() != 0 || write_beats.size() != 0) return 0;
      foreach (commands[index]) begin
        if (!(commands[index].proxy && commands[index].op == OP_PUTLLC && commands[index].legal
              && commands[index].lines[0].state == LINE_WAIT)) return 0;
      end
      return 1;
    endfunction

    // A proxy PUTLLC that never wrote is concluded failed when the block is quiet
    function void conclude_quiet_putllc();
      foreach (commands[index]) begin
        mfc_command command;
        mfc_line_request request;
        bit may_pass;
        bit may_fail;
        command = commands[index];
        if (command.op != OP_PUTLLC || !command.legal || command.llc_decided) continue;
        request = command.lines[0];
        if (request.state != LINE_WAIT) continue;
        atomic.putllc_outcomes(command, cycle, put_of_line_pending(request.fabric_line), may_pass, may_fail);
        if (!may_fail) error($sformatf("%s: PUTLLC wrote nothing although it had to pass", command.describe()));
        command.llc_decided = 1;
        command.llc_passed = 0;
        request.state = LINE_DONE;
        request.finish_cycle = cycle;
        llc_failed++;
        atomic.putllc_failed(request.fabric_line, cycle);
      end
      settle_proxy();
    endfunction

    // A plain put of the line accepted and not yet written
    function bit put_of_line_pending(line_address_t line);
      foreach (commands[index]) begin
        if (commands[index].op == OP_PUTLLC) continue;
        foreach (commands[index].lines[position]) begin
          mfc_line_request request;
          request = commands[index].lines[position];
          if (request.fabric_line == line && (request.kind == KIND_PUT || request.kind == KIND_LLUC)
              && request.state != LINE_DONE) return 1;
        end
      end
      return 0;
    endfunction

    function bit proxy_outstanding(int tag);
      foreach (commands[index]) if (commands[index].proxy && commands[index].tag == tag) return 1;
      return 0;
    endfunction

    function logic [31:0] proxy_outstanding_mask();
      logic [31:0] mask;
      mask = '0;
      foreach (commands[index]) if (commands[index].proxy) mask[commands[index].tag] = 1;
      return mask;
    endfunction

    // Core reset: everything in flight is lost
    function void core_reset_seen();
      foreach (commands[index]) begin
        mfc_command command;
        command = commands[index];
        if (command.proxy) registers.proxy_lost[command.tag] = 1;
        foreach (command.lines[line]) begin
          mfc_line_request request;
          request = command.lines[line];
          if (request.state != LINE_DONE) lost_lines.push_back(request);
        end
      end
      commands.delete();
      live.delete();
      retires.delete();
      snoop_expects.delete();
      write_beats.delete();
      put_read_due.delete();
      put_read_line.delete();
      line_read_beat = -1;
      atomic.reset();
    endfunction

    // Bring the expected fabric image in line after lost writes
    function void resync_fabric(line_address_t line);
      expected.fabric_line[line] = actual.read_fabric(line);
    endfunction

    // Per-cycle checks

    function bit unknown(logic [255:0] value);
      return $isunknown(value);
    endfunction

    function void check_outputs(pins_t p);
      if ($isunknown({p.axi_phase, p.fab_in_reset, p.cmd_ready, p.cmd_cpl_valid, p.fab_cmd_valid, p.fab_wr_valid,
                      p.snp_rsp_valid, p.ls_wr_valid, p.ls_rd_valid}))
        error("unknown value on a control output");
      if (!p.fab_cmd_valid && (p.fab_cmd_op !== 0 || p.fab_cmd_addr !== 0 || p.fab_cmd_tag !== 0))
        error("fab_cmd fields not zero while fab_cmd_valid is low");
      if (!p.fab_wr_valid && (p.fab_wr_data !== 0 || p.fab_wr_be !== 0))
        error("fab_wr data not zero while fab_wr_valid is low");
      if (!p.ls_wr_valid && (p.ls_wr_addr !== 0 || p.ls_wr_data !== 0 || p.ls_wr_be !== 0))
        error("ls_wr fields not zero while ls_wr_valid is low");
      if (!p.ls_rd_valid && p.ls_rd_addr !== 0) error("ls_rd_addr not zero while ls_rd_valid is low");
      if (!p.cmd_cpl_valid && (p.cmd_cpl_tag !== 0 || p.cmd_cpl_status !== 0))
        error("cmd_cpl fields not zero while cmd_cpl_valid is low");
      for (int port = 0; port < 2; port++) begin
        if (!p.snp_rsp_valid[port] && p.snp_rsp[2*port +: 2] !== 0)
          error($sformatf("snp_rsp port %0d not zero while its valid is low", port));
      end
      if ($isunknown({p.fab_cmd_op, p.fab_cmd_addr, p.fab_cmd_tag, p.fab_wr_be, p.ls_wr_addr, p.ls_wr_be,
                      p.ls_rd_addr, p.cmd_cpl_tag, p.cmd_cpl_status, p.snp_rsp}))
        error("unknown value on an address, tag, code or byte-enable output");
    endfunction

    function void check_axi_outputs(pins_t p);
      if ($isunknown({p.s_axi_awready, p.s_axi_wready, p.s_axi_bvalid, p.s_axi_arready, p.s_axi_rvalid}))
        error("unknown value on an AXI handshake output");
      if (!p.s_axi_bvalid && p.s_axi_bresp !== 0) error("s_axi_bresp not zero while s_axi_bvalid is low");
      if (!p.s_axi_rvalid && (p.s_axi_rdata !== 0 || p.s_axi_rresp !== 0))
        error("s_axi_rdata or rresp not zero while s_axi_rvalid is low");
    endfunction

    // rst_n low at the pins in cycles a to b: the block acts as in reset in a + 2 to b + 2
    function bit in_reset_window();
      return core_pin_low ? cycle >= core_reset_start + 2 : (cycle >= core_reset_start + 2 && cycle <= core_reset_last + 2);
    endfunction

    function void track_resets(pins_t p);
      bit axi_edge;
      axi_edge = p.axi_phase === 1'b1;

      // Core reset
      if (p.rst_n === 1'b0 && !core_pin_low) begin
        core_pin_low = 1;
        core_reset_start = cycle;
        core_reset_last = -100;
      end else if (p.rst_n !== 1'b0 && core_pin_low) begin
        core_pin_low = 0;
        core_reset_last = cycle - 1;
      end
      if (cycle == core_reset_start + 2) core_reset_seen();
      core_in_reset = in_reset_window();
      if (!core_pin_low && cycle == core_reset_last + 3) begin
        core_reset_end = cycle;
        credits = FAB_CMD_CREDITS;

        // Lines of lost commands hold whatever reached the local store or the fabric
        foreach (lost_lines[index]) begin
          mfc_line_request request;
          request = lost_lines[index];
          if (request.is_write()) expected.write_fabric(request.fabric_line, actual.read_fabric(request.fabric_line),
                                                        request.mask);
          else expected.write_ls_line(request.ls_line, actual.read_ls_line(request.ls_line), request.mask);
        end
        lost_lines.delete();
        if (!armed) $display("[%0d] core reset released, checks armed", cycle);
        armed = 1;
      end

      // AXI reset, sampled on axi_clk edges
      if (axi_edge) begin
        if (p.s_axi_aresetn === 1'b0) begin
          if (!axi_in_reset) registers.axi_reset();
          axi_in_reset = 1;
          axi_low_edges++;
        end else if (axi_in_reset) begin
          axi_in_reset = 0;
          axi_low_edges = 0;
          axi_reset_end = cycle;
          axi_edges_after_reset = 0;
        end else if (axi_edges_after_reset >= 0) begin
          axi_edges_after_reset++;
        end
      end
    endfunction

    function void check_reset_rules(pins_t p);
      if (p.fab_in_reset !== core_in_reset)
        error($sformatf("fab_in_reset is %b, expected %b (rst_n low from cycle %0d)", p.fab_in_reset, core_in_reset,
                        core_reset_start));
      if (core_in_reset) begin
        if (p.cmd_ready !== 1'b0) error("cmd_ready high while the core domain is in reset");
        if (p.fab_cmd_valid || p.fab_wr_valid || p.ls_wr_valid || p.ls_rd_valid || p.cmd_cpl_valid || p.snp_rsp_valid != 0)
          error("a valid output is high while the core domain is in reset");
      end
      if (cycle == core_reset_end && p.cmd_ready !== 1'b1)
        error("cmd_ready low in the first normal cycle after the core reset");
      if ((core_in_reset && cycle >= core_reset_start + 3) || (axi_in_reset && axi_low_edges >= 3)) begin
        if (p.s_axi_awready || p.s_axi_wready || p.s_axi_arready)
          error("AXI ready high while a domain is in reset");
      end

      // The ready outputs rise one axi_clk cycle after the edge that samples the AXI reset high
      if (p.axi_phase === 1'b1 && axi_edges_after_reset == 1
          && {p.s_axi_awready, p.s_axi_wready, p.s_axi_arready} !== 3'b000)
        error("AXI ready high in the first axi_clk cycle after the AXI reset");
      if (p.axi_phase === 1'b1 && axi_edges_after_reset == 2) begin
        if (!core_in_reset && cycle > core_reset_end && {p.s_axi_awready, p.s_axi_wready, p.s_axi_arready} !== 3'b111)
          error($sformatf("AXI ready outputs %b, not all high, in the second axi_clk cycle after the AXI reset",
                          {p.s_axi_awready, p.s_axi_wready, p.s_axi_arready}));
        axi_edges_after_reset = -1;
      end
    endfunction

    // Snoop responses due at this edge
    function void check_snoop_responses(pins_t p);
      bit due [2];
      due[0] = 0;
      due[1] = 0;
      for (int index = snoop_expects.size() - 1; index >= 0; index--) begin
        mfc_snoop_expect expect_entry;
        int code;
        expect_entry = snoop_expects[index];
        if (expect_entry.due != cycle) continue;
        due[expect_entry.port] = 1;
        code = p.snp_rsp[2*expect_entry.port +: 2];
        if (p.snp_rsp_valid[expect_entry.port] !== 1'b1) begin
          error($sformatf("no snoop response on port %0d 5 cycles after the snoop of line 0x%011h",
                          expect_entry.port, expect_entry.line));
        end else begin
          snoops_answered++;
          snoop_latency_seen = 5;
          if (code == SNP_HIT) hits_answered++;
          note($sformatf("snoop %0d line 0x%011h port %0d answered %0d allowed %0d", expect_entry.is_write,
                       expect_entry.line, expect_entry.port, code, expect_entry.allowed));
        if (code > 1 || !expect_entry.allowed[code])
            error($sformatf("snoop %s of line 0x%011h on port %0d answered %0d, allowed mask %0d",
                            expect_entry.is_write ? "WRITE" : "READ", expect_entry.line, expect_entry.port,
                            code, expect_entry.allowed));
        end
        snoop_expects.delete(index);
      end
      for (int port = 0; port < 2; port++) begin
        if (!due[port] && p.snp_rsp_valid[port] === 1'b1)
          error($sformatf("snoop response on port %0d with no snoop 5 cycles before", port));
      end
    endfunction

    // Local-store writes: get retire at exactly 8 cycles, or a GETLLAR hit
    function void check_ls_write(pins_t p);
      mfc_retire retire;
      int beat;
      retire = null;
      foreach (retires[index]) begin
        if (cycle >= retires[index].start && cycle <= retires[index].start + 3) begin
          retire = retires[index];
          break;
        end
      end
      if (retire != null) begin
        beat = cycle - retire.start;
        if (p.ls_wr_valid !== 1'b1) begin
          error($sformatf("get line 0x%011h tag %0d: no ls_wr beat %0d %0d cycles after its last fabric beat",
                          retire.op.line, retire.op.tag, beat, 8 + beat));
        end else begin
          if (beat == 0) begin
            if (!bind_retire(retire, p.ls_wr_addr[12:2])) return;
            get_retire_seen = 8;
          end
          if (retire.request != null) check_get_beat(retire.request, retire.data, beat, p);
        end
        if (beat == 3) begin
          if (retire.request != null) begin
            expected.write_ls_line(retire.request.ls_line, retire.data, retire.request.mask);
            retire.request.state = LINE_DONE;
            retire.request.finish_cycle = cycle;
            lines_retired++;
            get_retire_cycles.push_back(retire.start);
          end
          foreach (retires[index]) if (retires[index] == retire) begin retires.delete(index); break; end
        end
        return;
      end
      if (p.ls_wr_valid === 1'b1) check_hit_write(p);
    endfunction

    function bit bind_retire(mfc_retire retire, int ls_line);
      mfc_line_request chosen;
      chosen = null;
      if (retire.op.request != null && retire.op.request.ls_line == ls_line && retire.op.request.state == LINE_ISSUED)
        chosen = retire.op.request;
      if (chosen == null) begin
        foreach (commands[index]) begin
          foreach (commands[index].lines[line]) begin
            mfc_line_request request;
            request = commands[index].lines[line];
            if (chosen == null && request.state == LINE_ISSUED && request.fabric_line == retire.op.line
                && request.ls_line == ls_line && (request.kind == KIND_GET || request.kind == KIND_EXCL)
                && request.fabric_tag < 0)
              chosen = request;
          end
        end
        if (chosen != null && retire.op.request != null) begin
          retire.op.request.fabric_tag = -1;
        end
      end
      if (chosen == null) begin
        error($sformatf("ls_wr to local-store line 0x%03h matches no get of fabric line 0x%011h (tag %0d)",
                        ls_line, retire.op.line, retire.op.tag));
        retire.request = null;
        return 0;
      end
      retire.request = chosen;
      return 1;
    endfunction

    function void check_get_beat(mfc_line_request request, line_data_t data, int beat, pins_t p);
      logic [31:0] be;
      be = beat_mask(request.mask, beat);
      if (p.ls_wr_addr !== 13'({request.ls_line[10:0], beat[1:0]}))
        error($sformatf("get beat %0d went to ls_wr_addr 0x%04h, expected 0x%04h", beat, p.ls_wr_addr,
                        {request.ls_line[10:0], beat[1:0]}));
      if (p.ls_wr_be !== be)
        error($sformatf("%s line 0x%011h beat %0d: ls_wr_be 0x%08h, expected 0x%08h", request.command.describe(),
                        request.fabric_line, beat, p.ls_wr_be, be));
      if (!masked_equal(p.ls_wr_data, data[256*beat +: 256], be))
        error($sformatf("%s line 0x%011h beat %0d: ls_wr_data differs from the fabric data",
                        request.command.describe(), request.fabric_line, beat));
    endfunction

    function void check_hit_write(pins_t p);
      int ls_line;
      int beat;
      mfc_line_request chosen;
      ls_line = p.ls_wr_addr[12:2];
      beat = p.ls_wr_addr[1:0];
      chosen = null;
      foreach (commands[index]) begin
        if (commands[index].op != OP_GETLLAR || !commands[index].legal) continue;
        foreach (commands[index].lines[line]) begin
          mfc_line_request request;
          request = commands[index].lines[line];
          if (chosen == null && request.state == LINE_WAIT && request.ls_line == ls_line
              && commands[index].startable()) chosen = request;
        end
      end
      if (chosen == null) begin
        error($sformatf("ls_wr to 0x%04h that no get or GETLLAR explains", p.ls_wr_addr));
        return;
      end
      if (!chosen.hit) begin
        line_data_t data;
        if (!atomic.hit(chosen.fabric_line, chosen.command.accept_cycle, cycle, data))
          error($sformatf("%s served from the atomic unit, but line 0x%011h is not held",
                          chosen.command.describe(), chosen.fabric_line));
        chosen.hit = 1;
        chosen.write_data = data;
        note($sformatf("hit line 0x%011h accepted %0d", chosen.fabric_line, chosen.command.accept_cycle));
        atomic_hits++;
      end
      if (chosen.hit_beats[beat]) error($sformatf("GETLLAR hit wrote beat %0d twice", beat));
      chosen.hit_beats[beat] = 1;
      if (p.ls_wr_be !== '1) error("GETLLAR hit beat without every byte enabled");
      if (p.ls_wr_data !== chosen.write_data[256*beat +: 256])
        error($sformatf("%s hit beat %0d: data differs from the held line", chosen.command.describe(), beat));
      if (chosen.hit_beats == 4'hF) begin
        expected.write_ls_line(chosen.ls_line, chosen.write_data, '1);
        chosen.state = LINE_DONE;
        chosen.finish_cycle = cycle;
      end
    endfunction

    // Fabric write beats at the command cycle and the three after it
    function void check_write_beats(pins_t p);
      mfc_live_op op;
      if (!write_beats.exists(cycle)) begin
        if (p.fab_wr_valid === 1'b1) error("fab_wr beat outside the four cycles of a WRITE");
        return;
      end
      op = write_beats[cycle];
      write_beats.delete(cycle);
      begin
        int beat;
        logic [31:0] be;
        beat = cycle - op.issue_cycle;
        if (p.fab_wr_valid !== 1'b1) begin
          error($sformatf("WRITE tag %0d: fab_wr beat %0d missing", op.tag, beat));
          return;
        end
        if (op.request == null) return;
        be = beat_mask(op.request.mask, beat);
        if (p.fab_wr_be !== be)
          error($sformatf("%s WRITE line 0x%011h beat %0d: fab_wr_be 0x%08h, expected 0x%08h",
                          op.request.command.describe(), op.line, beat, p.fab_wr_be, be));
        if (!masked_equal(p.fab_wr_data, op.expected[256*beat +: 256], be))
          error($sformatf("%s WRITE line 0x%011h beat %0d: data differs from the local store",
                          op.request.command.describe(), op.line, beat));
      end
    endfunction

    // Find the waiting request a fabric command serves
    function mfc_line_request find_request(line_address_t line, int kind_a, int kind_b, int kind_c, int ls_line,
                                           output bit blocked);
      mfc_line_request chosen;
      chosen = null;
      blocked = 0;
      foreach (commands[index]) begin
        foreach (commands[index].lines[position]) begin
          mfc_line_request request;
          request = commands[index].lines[position];
          if (request.state != LINE_WAIT || request.hit || request.fabric_line != line) continue;
          if (request.kind != kind_a && request.kind != kind_b && request.kind != kind_c) continue;
          if (ls_line >= 0 && request.ls_line != ls_line) continue;
          if (!commands[index].startable()) begin
            blocked = 1;
            continue;
          end
          if (chosen == null) chosen = request;
        end
      end
      return chosen;
    endfunction

    function void check_fabric_command(pins_t p);
      mfc_live_op op;
      bit blocked;
      int tag;
      if (p.fab_cmd_valid !== 1'b1) return;
      tag = p.fab_cmd_tag;
      credits--;
      if (credits < 0) error("fabric command issued with no credit");
      if (tag >= LINE_TRACKERS) error($sformatf("fab_cmd_tag %0d beyond the tracker count", tag));
      if (live.exists(tag)) error($sformatf("fab_cmd_tag %0d reused while its line is still in the fabric", tag));
      foreach (live[other]) begin
        if (live[other].line == p.fab_cmd_addr && !(live[other].op == FAB_READ && p.fab_cmd_op == FAB_READ))
          error($sformatf("%s of line 0x%011h issued while tag %0d (op %0d) of that line is live",
                          p.fab_cmd_op == FAB_WRITE ? "WRITE" : "READ", p.fab_cmd_addr, other, live[other].op));
      end
      op = new();
      op.tag = tag;
      op.op = p.fab_cmd_op;
      op.line = p.fab_cmd_addr;
      op.issue_cycle = cycle;
      if (p.fab_cmd_op == FAB_READ_EXCL) note($sformatf("READ_EXCL line 0x%011h tag %0d", op.line, tag));
      op.beats = 0;
      op.mark = NO;
      case (p.fab_cmd_op)
        FAB_READ: begin
          op.request = find_request(op.line, KIND_GET, KIND_GET, KIND_GET, -1, blocked);
          if (op.request == null)
            error($sformatf("READ of line 0x%011h that no waiting get explains%s", op.line,
                            blocked ? " (its command is behind a fence)" : ""));
          get_issue_cycles.push_back(cycle);
        end
        FAB_READ_EXCL: begin
          op.request = find_request(op.line, KIND_EXCL, KIND_EXCL, KIND_EXCL, -1, blocked);
          if (op.request == null) begin
            error($sformatf("READ_EXCL of line 0x%011h that no waiting GETLLAR explains%s", op.line,
                            blocked ? " (its command is behind a fence)" : ""));
          end else if (!atomic.miss_allowed(op.line, op.request.command.accept_cycle, cycle)) begin
            error($sformatf("%s missed although line 0x%011h is held", op.request.command.describe(), op.line));
          end
          if (atomic.snoop_between(op.line, cycle - BAND, cycle - 1, 0)) op.mark = MAYBE;
          excl_seen++;
        end
        FAB_WRITE: check_write_command(p, op);
        default: error($sformatf("illegal fab_cmd_op %0d", p.fab_cmd_op));
      endcase
      if (op.request != null) begin
        op.request.state = LINE_ISSUED;
        op.request.fabric_tag = tag;
        op.request.issue_cycle = cycle;
        if (op.request.first_issue_cycle < 0) op.request.first_issue_cycle = cycle;
      end
      live[tag] = op;
    endfunction

    function void check_write_command(pins_t p, mfc_live_op op);
      int ls_line;
      bit blocked;
      bit may_pass;
      bit may_fail;
      ls_line = -1;
      for (int beat = 0; beat < 4; beat++) begin
        longint when;
        when = cycle - 8 + beat;
        if (!history.exists(when) || !history[when].data_valid || history[when].data_address[1:0] != beat
            || (beat > 0 && history[when].data_address[12:2] != ls_line)) begin
          ls_line = -2;
          break;
        end
        if (beat == 0) ls_line = history[when].data_address[12:2];
      end
      if (ls_line >= 0) put_read_due.delete(cycle);
      op.request = ls_line >= 0 ? find_request(op.line, KIND_PUT, KIND_LLC, KIND_LLUC, ls_line, blocked) : null;

      // Lock-line WRITEs carry the line read for them, with no latency goal
      if (op.request == null) op.request = find_request(op.line, KIND_LLC, KIND_LLUC, KIND_LLUC, -1, blocked);
      if (op.request != null && op.request.kind == KIND_PUT) put_forward_seen = 8;
      if (op.request == null && ls_line < 0)
        error($sformatf("WRITE of line 0x%011h: its local-store line was not read in the 4 cycles from 8 before",
                        op.line));
      op.ls_line = ls_line;
      if (op.request == null) begin
        error($sformatf("WRITE of line 0x%011h from local-store line 0x%03h that no waiting put explains%s", op.line,
                        ls_line, blocked ? " (its command is behind a fence)" : ""));
      end else begin
        op.expected = expected.read_ls_line(op.request.ls_line);
        op.request.write_data = op.expected;
        note($sformatf("WRITE kind %0d line 0x%011h tag %0d", op.request.kind, op.line, op.tag));
        op.write_through = NO;
        case (op.request.kind)
          KIND_PUT: atomic.own_write(op.line, cycle);
          KIND_LLUC: begin
            int slot;
            slot = atomic.find_held(op.line);
            if (slot >= 0) op.write_through = atomic.slot_state[slot] == YES && cycle > atomic.slot_settle[slot] ? YES : MAYBE;
            atomic.putlluc(op.line, op.expected, cycle);
          end
          KIND_LLC: begin
            mfc_command command;
            command = op.request.command;
            if (atomic.write_too_late(command, cycle))
              error($sformatf("%s sent its WRITE more than 3 cycles after a snooped WRITE of its line",
                              command.describe()));
            if (!command.llc_decided) begin
              atomic.putllc_outcomes(command, cycle, put_of_line_pending(op.line), may_pass, may_fail);
              if (!may_pass)
                error($sformatf("%s passed although its reservation was lost", command.describe()));
              command.llc_decided = 1;
              command.llc_passed = 1;
              op.write_through = YES;
              llc_passed++;
              atomic.putllc_passed(op.line, op.expected, cycle);
            end
          end
          default: ;
        endcase
      end
      if (cycle - last_write_cycle < 4) error("WRITE within 4 cycles of the previous WRITE");
      last_write_cycle = cycle;
      for (int beat = 0; beat < 4; beat++) write_beats[cycle + beat] = op;
      lines_written++;
    endfunction

    // Local-store reads: list fetches or whole put lines in four cycles
    function void check_ls_read(pins_t p);
      ls_history_t entry;
      entry.request = p.ls_rd_valid === 1'b1;
      entry.request_address = p.ls_rd_addr;
      entry.data_valid = p.ls_rd_data_valid === 1'b1;
      entry.data = p.ls_rd_data;
      entry.data_address = history.exists(cycle - 2) ? history[cycle - 2].request_address : '0;
      history[cycle] = entry;
      if (history.exists(cycle - 40)) history.delete(cycle - 40);
      if (put_read_due.exists(cycle)) begin
        error($sformatf("put line read from local-store line 0x%03h was not forwarded as a WRITE 8 cycles later",
                        put_read_line[cycle]));
        put_read_due.delete(cycle);
      end
      if (line_read_beat >= 0) begin
        if (!entry.request || p.ls_rd_addr !== 13'({line_read_ls[10:0], line_read_beat[1:0]}))
          error($sformatf("put line read of local-store line 0x%03h: beat %0d not in the next cycle",
                          line_read_ls, line_read_beat));
        line_read_beat = line_read_beat == 3 ? -1 : line_read_beat + 1;
        return;
      end
      if (!entry.request) return;
      if (list_fetch(p.ls_rd_addr)) return;
      if (p.ls_rd_addr[1:0] != 0 || !put_source(p.ls_rd_addr[12:2])) begin
        error($sformatf("ls_rd of beat 0x%04h that no put or list explains", p.ls_rd_addr));
        return;
      end
      line_read_ls = p.ls_rd_addr[12:2];
      line_read_beat = 1;
      if (plain_put_source(line_read_ls)) begin
        put_read_due[cycle + 10] = 1;
        put_read_line[cycle + 10] = line_read_ls;
        if (put_read_due.size() > put_lines_held_max) put_lines_held_max = put_read_due.size();
      end
    endfunction

    function bit list_fetch(int beat_address);
      foreach (commands[index]) if (commands[index].covers_list_beat(beat_address)) return 1;
      return 0;
    endfunction

    function bit put_source(int ls_line);
      foreach (commands[index]) begin
        foreach (commands[index].lines[position]) begin
          mfc_line_request request;
          request = commands[index].lines[position];
          if (request.ls_line == ls_line && request.state != LINE_DONE && request.is_write()) return 1;
        end
      end
      return 0;
    endfunction

    function bit plain_put_source(int ls_line);
      foreach (commands[index]) begin
        foreach (commands[index].lines[position]) begin
          mfc_line_request request;
          request = commands[index].lines[position];
          if (request.ls_line == ls_line && request.state != LINE_DONE
              && (request.kind == KIND_LLC || request.kind == KIND_LLUC)) return 0;
        end
      end
      return 1;
    endfunction

    function void check_completion(pins_t p);
      mfc_command chosen;
      int status;
      int wanted;
      if (p.cmd_cpl_valid !== 1'b1) return;
      wanted = p.cmd_cpl_status;
      chosen = null;
      foreach (commands[index]) begin
        mfc_command command;
        command = commands[index];
        if (command.proxy || command.tag != p.cmd_cpl_tag) continue;
        if (command.op == OP_PUTLLC && command.legal && !command.llc_decided && wanted == STATUS_FAIL
            && command.lines[0].state == LINE_WAIT) begin
          bit may_pass;
          bit may_fail;
          atomic.putllc_outcomes(command, cycle, put_of_line_pending(command.lines[0].fabric_line), may_pass,
                                 may_fail);
          if (!may_fail) begin
            error($sformatf("%s completed FAIL although it had to pass", command.describe()));
          end
          command.llc_decided = 1;
          command.llc_passed = 0;
          command.lines[0].state = LINE_DONE;
          command.lines[0].finish_cycle = cycle - 1;
          llc_failed++;
          atomic.putllc_failed(command.lines[0].fabric_line, cycle);
        end
        if (command.op == OP_PUTLLC && command.llc_marked && wanted == STATUS_FAIL
            && command.lines[0].state == LINE_WAIT) begin
          command.llc_passed = 0;
          command.lines[0].state = LINE_DONE;
          command.lines[0].finish_cycle = cycle - 1;
          llc_failed++;
        end
        if (!command.lines_finished(cycle) || !command_status_known(command, status)) continue;
        if (status != wanted) continue;
        chosen = command;
        break;
      end
      if (chosen == null) begin
        string pending;
        pending = "";
        foreach (commands[index]) begin
          if (!commands[index].proxy && commands[index].tag == p.cmd_cpl_tag) begin
            int known;
            void'(command_status_known(commands[index], known));
            pending = {pending, $sformatf(" [%s finished %0d expected %0d]", commands[index].describe(),
                                          commands[index].lines_finished(), known)};
          end
        end
        error($sformatf("completion tag %0d status %0d matches no finished command:%s", p.cmd_cpl_tag, wanted,
                        pending));
        return;
      end
      if (chosen.op >= OP_GETLLAR) note($sformatf("completed %s status %0d", chosen.describe(), status));
      retire_command(chosen, status);
    endfunction

    // Inputs

    function void take_fabric_read(pins_t p);
      mfc_live_op op;
      int tag;
      if (p.fab_rd_valid !== 1'b1) return;
      tag = p.fab_rd_tag;
      if (!live.exists(tag) && fabric.stray_beats.exists(tag) && fabric.stray_beats[tag] > 0) begin
        fabric.stray_beats[tag]--;
        registers.error_status[2] = 1;
        return;
      end
      if (!live.exists(tag)) begin
        error($sformatf("testbench fabric returned data for tag %0d that is not live", tag));
        return;
      end
      op = live[tag];
      if (op.beats == 0) op.expected = expected.read_fabric(op.line);
      op.returned[256*op.beats +: 256] = p.fab_rd_data;
      op.beats++;
      if (op.beats < 4) return;
      live.delete(tag);
      if (cycle - op.issue_cycle < round_trip_min) round_trip_min = cycle - op.issue_cycle;
      begin
        mfc_retire retire;
        retire = new();
        retire.op = op;
        retire.start = cycle + 8;
        retire.data = op.expected;
        retire.request = op.request;
        retires.push_back(retire);
        if (op.request != null && op.request.kind == KIND_EXCL) begin
          int mark;
          bit switched;
          mark = op.mark;
          if (atomic.snoop_between(op.line, op.issue_cycle, cycle, 0)) mark = YES;

          // A snoop between a retried READ_EXCL and its reissue may or may not keep the tracker marked
          if (mark == NO && op.request.first_issue_cycle < op.issue_cycle
              && atomic.snoop_between(op.line, op.request.first_issue_cycle, op.issue_cycle - 1, 0)) mark = MAYBE;
          switched = atomic.switch_within(op.request.command.accept_cycle, cycle) != 0
                     || atomic.own_write_between(op.line, op.request.command.accept_cycle, cycle);
          atomic.fill(op.line, retire.data, mark, switched, cycle);
          note($sformatf("fill line 0x%011h mark %0d switched %0d tag %0d issued %0d", op.line, mark, switched,
                         op.tag, op.issue_cycle));
        end
      end
    endfunction

    function void take_fabric_response(pins_t p);
      mfc_live_op op;
      mfc_line_request request;
      int tag;
      if (p.fab_rsp_valid !== 1'b1) return;
      tag = p.fab_rsp_tag;
      if (!live.exists(tag) && fabric.stray_responses.exists(tag) && fabric.stray_responses[tag] > 0) begin
        fabric.stray_responses[tag]--;
        registers.error_status[2] = 1;
        return;
      end
      if (!live.exists(tag)) begin
        error($sformatf("testbench fabric answered tag %0d that is not live", tag));
        return;
      end
      op = live[tag];
      live.delete(tag);
      request = op.request;
      if (request == null) return;
      request.fabric_tag = -1;
      case (p.fab_rsp_code)
        RSP_DONE: begin
          request.state = LINE_DONE;
          request.finish_cycle = cycle;
          expected.write_fabric(op.line, request.write_data, request.mask);
          put_done_cycles.push_back(cycle);
          if (cycle - op.issue_cycle < round_trip_min) round_trip_min = cycle - op.issue_cycle;
        end
        RSP_RETRY: begin
          request.state = LINE_WAIT;

          // A passed PUTLLC snooped by a WRITE before its RETRY is not sent again
          if (request.kind == KIND_LLC && atomic.retry_fails(request.command, cycle)) begin
            request.command.llc_passed = 0;
            request.state = LINE_DONE;
            request.finish_cycle = cycle;
            llc_failed++;
          end
        end
        default: begin
          request.state = LINE_DONE;
          request.finish_cycle = cycle;
          request.error = 1;
          registers.error_status[2] = 1;
          if (request.kind == KIND_LLC || request.kind == KIND_LLUC) atomic.own_write(op.line, cycle);
        end
      endcase
    endfunction

    function void take_snoops(pins_t p);
      mfc_snoop_expect entry [2];
      for (int port = 0; port < 2; port++) begin
        entry[port] = null;
        if (p.snp_valid[port] !== 1'b1) continue;
        entry[port] = new();
        entry[port].due = cycle + 5;
        entry[port].port = port;
        entry[port].line = p.snp_addr[41*port +: 41];
        entry[port].is_write = p.snp_write[port];
        entry[port].allowed = atomic.snoop_expect(entry[port].line, cycle);

        // A write-through sent and not yet answered keeps its line answering HIT
        foreach (live[tag]) begin
          if (live[tag].op != FAB_WRITE || live[tag].line != entry[port].line || live[tag].write_through == NO) continue;
          if (live[tag].write_through == YES && cycle > live[tag].issue_cycle) entry[port].allowed = 2;
          else entry[port].allowed |= 2;
        end
        snoop_expects.push_back(entry[port]);
        foreach (fabric.remote_data[index]) begin
          if (fabric.remote_data[index].cycle <= cycle && fabric.remote_data[index].port == port
              && fabric.remote_data[index].line == entry[port].line) begin
            expected.write_fabric(entry[port].line, fabric.remote_data[index].data, '1);
            fabric.remote_data.delete(index);
            break;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (entry[port] == null) continue;
        foreach (live[tag]) begin
          if (live[tag].line == entry[port].line && live[tag].op == FAB_READ_EXCL) live[tag].mark = YES;
        end
        atomic.snoop_apply(entry[port].line, entry[port].is_write, cycle, -1);
      end
    endfunction

    function void take_command(pins_t p);
      if (p.cmd_valid === 1'b1 && p.cmd_ready === 1'b1) last_core_command = accept(p.cmd_data, 0, cycle);
      if (p.cmd_ctx_switch === 1'b1) context_switch(cycle, cycle);
      if (p.fab_cmd_credit === 1'b1) begin
        credits++;
        if (credits > FAB_CMD_CREDITS) error("testbench fabric returned more credits than it was given");
      end
    endfunction

    function void context_switch(longint low, longint high);
      note($sformatf("context switch %0d..%0d", low, high));
      atomic.context_switch(low, high);
    endfunction

    // One clock edge
    function void sample(pins_t p);
      cycle++;
      track_resets(p);
      if (!armed) return;
      check_axi_outputs(p);
      check_reset_rules(p);
      if (core_in_reset) return;
      check_outputs(p);
      check_snoop_responses(p);
      check_ls_write(p);
      check_fabric_command(p);
      check_write_beats(p);
      check_ls_read(p);
      check_completion(p);
      take_fabric_read(p);
      take_fabric_response(p);
      take_snoops(p);
      take_command(p);
      settle_proxy();
      quiet = commands.size() == 0 && live.size() == 0 && retires.size() == 0 && snoop_expects.size() == 0;
    endfunction

    // State at a watchdog stop
    function void dump();
      int shown;
      shown = 0;
      $display("[%0d] open: %0d commands, %0d fabric tags live, %0d retires, credits %0d", cycle, commands.size(),
               live.size(), retires.size(), credits);
      foreach (commands[index]) begin
        string states;
        states = "";
        foreach (commands[index].lines[position]) states = {states, $sformatf("%0d", commands[index].lines[position].state)};
        if (shown++ < 8) $display("  %s lines %s", commands[index].describe(), states);
      end
      foreach (live[tag]) begin
        if (shown++ < 16) $display("  tag %0d op %0d line 0x%011h issued %0d", tag, live[tag].op, live[tag].line,
                                   live[tag].issue_cycle);
      end
    endfunction

    // End of a test: memories against the model
    function void compare_memories();
      int differences;
      differences = 0;
      for (int beat = 0; beat < LS_BEATS; beat++) begin
        if (actual.ls_beat[beat] !== expected.ls_beat[beat]) begin
          differences++;
          if (differences <= 4) error($sformatf("local-store beat 0x%04h differs from the model", beat));
        end
      end
      foreach (actual.fabric_line[line]) begin
        if (actual.fabric_line[line] !== expected.read_fabric(line)) begin
          differences++;
          if (differences <= 8) error($sformatf("fabric line 0x%011h differs from the model", line));
        end
      end
      foreach (expected.fabric_line[line]) begin
        if (!actual.fabric_line.exists(line) && expected.fabric_line[line] !== initial_fabric_line(line)) begin
          differences++;
          if (differences <= 8) error($sformatf("fabric line 0x%011h was never written", line));
        end
      end
      $display("[%0d] memories compared: %0d differences", cycle, differences);
    endfunction
  endclass

  // axi_phase and the AXI slave outputs, from the first reset on
  class mfc_phase_monitor;
    mfc_scoreboard scoreboard;
    longint cycle;
    longint first_reset;
    longint reset_start;
    logic rst_n_previous;
    logic phase_previous;
    logic [40:0] outputs_previous;
    longint checked;
    int restarts;
    int stretches;
    int output_changes;

    function new(mfc_scoreboard scoreboard);
      this.scoreboard = scoreboard;
      cycle = 0;
      first_reset = -1;
      reset_start = -100;
      rst_n_previous = 1'bx;
      phase_previous = 1'bx;
      outputs_previous = 'x;
      checked = 0;
      restarts = 0;
      stretches = 0;
      output_changes = 0;
    endfunction

    function void error(string message);
      scoreboard.error({"axi_phase monitor: ", message});
    endfunction

    function void sample(pins_t p);
      logic [40:0] outputs;
      cycle++;
      outputs = {p.s_axi_awready, p.s_axi_wready, p.s_axi_bvalid, p.s_axi_bresp, p.s_axi_arready, p.s_axi_rvalid,
                 p.s_axi_rdata, p.s_axi_rresp};

      // Note where rst_n falls at the pins
      if (p.rst_n === 1'b0 && first_reset < 0) first_reset = cycle;
      if (p.rst_n === 1'b0 && rst_n_previous === 1'b1) begin
        reset_start = cycle;
        restarts++;
      end
      rst_n_previous = p.rst_n;

      // The divider first sees the reset two cycles after the pin, and its phase before is arbitrary
      if (first_reset < 0 || cycle <= first_reset + 2) begin
        phase_previous = p.axi_phase;
        outputs_previous = outputs;
        return;
      end
      checked++;

      // Alternate, except low in cycle a + 1 of a core reset and high in a + 2
      if ($isunknown(p.axi_phase)) begin
        error("axi_phase unknown");
      end else if (cycle == reset_start + 1) begin
        if (p.axi_phase !== 1'b0) error("axi_phase high in cycle a + 1 of a core reset, where the divider restarts");
        else if (phase_previous === 1'b0) stretches++;
      end else if (cycle == reset_start + 2 && p.axi_phase !== 1'b1) begin
        error("axi_phase low in cycle a + 2 of a core reset, which must end in a rising edge of axi_clk");
      end else if (p.axi_phase === phase_previous) begin
        error($sformatf("axi_phase %b in two cycles in a row", p.axi_phase));
      end

      // AXI outputs move only at the core edge that ends a cycle with axi_phase high
      if (outputs !== outputs_previous) begin
        output_changes++;
        if (phase_previous !== 1'b1)
          error($sformatf("AXI outputs changed from 0x%011h to 0x%011h after a cycle with axi_phase %b",
                          outputs_previous, outputs, phase_previous));
      end
      phase_previous = p.axi_phase;
      outputs_previous = outputs;
    endfunction

    function void report();
      $display("[%0d] axi_phase monitor: %0d cycles from cycle %0d, %0d core resets (%0d stretched axi_clk), %0d AXI output changes",
               cycle, checked, first_reset + 3, restarts, stretches, output_changes);
    endfunction
  endclass

endpackage
