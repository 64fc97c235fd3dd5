// Sunward-MFC top-level testbench

`timescale 1ns / 1ps

module mfc_tb;

  import mfc_model_pkg::*;
  import mfc_tb_pkg::*;

  // Clock and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // Core command
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_cpl_valid;
  logic [4:0]   cmd_cpl_tag;
  logic [1:0]   cmd_cpl_status;
  logic         cmd_ctx_switch = 1'b0;

  // AXI4-Lite
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // Fabric and snoops
  logic         axi_phase;
  logic         fab_in_reset;
  logic         fab_cmd_valid;
  logic [1:0]   fab_cmd_op;
  logic [40:0]  fab_cmd_addr;
  logic [7:0]   fab_cmd_tag;
  logic         fab_cmd_credit = 1'b0;
  logic         fab_wr_valid;
  logic [255:0] fab_wr_data;
  logic [31:0]  fab_wr_be;
  logic         fab_rd_valid = 1'b0;
  logic [7:0]   fab_rd_tag = '0;
  logic [255:0] fab_rd_data = '0;
  logic         fab_rsp_valid = 1'b0;
  logic [7:0]   fab_rsp_tag = '0;
  logic [1:0]   fab_rsp_code = '0;
  logic [1:0]   snp_valid = '0;
  logic [1:0]   snp_write = '0;
  logic [81:0]  snp_addr = '0;
  logic [1:0]   snp_rsp_valid;
  logic [3:0]   snp_rsp;

  // Local store
  logic         ls_wr_valid;
  logic [12:0]  ls_wr_addr;
  logic [255:0] ls_wr_data;
  logic [31:0]  ls_wr_be;
  logic         ls_rd_valid;
  logic [12:0]  ls_rd_addr;
  logic         ls_rd_data_valid = 1'b0;
  logic [255:0] ls_rd_data = '0;

  // Test structures, held at their functional values
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mfc dut (.*);

  // Bench state
  mfc_memory_image actual;
  mfc_scoreboard scoreboard;
  mfc_phase_monitor phase_monitor;
  mfc_fabric fabric;
  mfc_random random;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 20000;
  int cancel_reported = 0;

  // Command driver
  class mfc_ticket;
    logic [127:0] word;
    mfc_command command;
  endclass

  mfc_ticket pending [$];
  int command_gap_percent = 0;
  bit driver_hold = 1'b0;
  bit context_switch_request = 1'b0;

  // Random snoops
  int snoop_percent = 0;
  line_address_t snoop_pool [$];
  int same_line_percent = 20;

  // Local-store read pipeline
  logic         ls_stage_valid = 1'b0;
  logic [12:0]  ls_stage_address = '0;

  // AXI master state
  bit axi_busy = 1'b0;
  bit proxy_queue_full_expected = 1'b0;

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Scan clock runs at its own period and is never selected
  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Sample the pins just before each edge
  function automatic pins_t sample_pins();
    pins_t p;
    p.rst_n = rst_n;
    p.s_axi_aresetn = s_axi_aresetn;
    p.cmd_valid = cmd_valid;
    p.cmd_data = cmd_data;
    p.cmd_ctx_switch = cmd_ctx_switch;
    p.fab_cmd_credit = fab_cmd_credit;
    p.fab_rd_valid = fab_rd_valid;
    p.fab_rd_tag = fab_rd_tag;
    p.fab_rd_data = fab_rd_data;
    p.fab_rsp_valid = fab_rsp_valid;
    p.fab_rsp_tag = fab_rsp_tag;
    p.fab_rsp_code = fab_rsp_code;
    p.snp_valid = snp_valid;
    p.snp_write = snp_write;
    p.snp_addr = snp_addr;
    p.ls_rd_data_valid = ls_rd_data_valid;
    p.ls_rd_data = ls_rd_data;
    p.axi_phase = axi_phase;
    p.fab_in_reset = fab_in_reset;
    p.cmd_ready = cmd_ready;
    p.cmd_cpl_valid = cmd_cpl_valid;
    p.cmd_cpl_tag = cmd_cpl_tag;
    p.cmd_cpl_status = cmd_cpl_status;
    p.fab_cmd_valid = fab_cmd_valid;
    p.fab_cmd_op = fab_cmd_op;
    p.fab_cmd_addr = fab_cmd_addr;
    p.fab_cmd_tag = fab_cmd_tag;
    p.fab_wr_valid = fab_wr_valid;
    p.fab_wr_data = fab_wr_data;
    p.fab_wr_be = fab_wr_be;
    p.snp_rsp_valid = snp_rsp_valid;
    p.snp_rsp = snp_rsp;
    p.ls_wr_valid = ls_wr_valid;
    p.ls_wr_addr = ls_wr_addr;
    p.ls_wr_data = ls_wr_data;
    p.ls_wr_be = ls_wr_be;
    p.ls_rd_valid = ls_rd_valid;
    p.ls_rd_addr = ls_rd_addr;
    p.s_axi_awready = s_axi_awready;
    p.s_axi_wready = s_axi_wready;
    p.s_axi_bvalid = s_axi_bvalid;
    p.s_axi_bresp = s_axi_bresp;
    p.s_axi_arready = s_axi_arready;
    p.s_axi_rvalid = s_axi_rvalid;
    p.s_axi_rdata = s_axi_rdata;
    p.s_axi_rresp = s_axi_rresp;
    return p;
  endfunction

  // Agents and scoreboard, one step per edge
  always @(posedge clk) begin
    pins_t p;
    fabric_drive_t drive;
    bit checking;
    p = sample_pins();
    scoreboard.sample(p);
    phase_monitor.sample(p);
    checking = scoreboard.armed && !scoreboard.core_in_reset;

    // Fabric sees commands and write beats
    if (checking && p.fab_in_reset !== 1'b1) begin
      if (p.fab_cmd_valid === 1'b1) fabric.command(p.fab_cmd_op, p.fab_cmd_addr, p.fab_cmd_tag, scoreboard.cycle);
      if (p.fab_wr_valid === 1'b1) fabric.write_beat(p.fab_wr_data, p.fab_wr_be);
    end

    // Random snoops
    if (checking && snoop_percent > 0 && p.fab_in_reset === 1'b0) add_random_snoops();
    fabric.step(scoreboard.cycle, p.fab_in_reset !== 1'b0 || !scoreboard.armed, drive);
    fab_cmd_credit <= drive.credit;
    fab_rd_valid <= drive.rd_valid;
    fab_rd_tag <= drive.rd_tag;
    fab_rd_data <= drive.rd_data;
    fab_rsp_valid <= drive.rsp_valid;
    fab_rsp_tag <= drive.rsp_tag;
    fab_rsp_code <= drive.rsp_code;
    snp_valid <= drive.snp_valid;
    snp_write <= drive.snp_write;
    snp_addr <= drive.snp_addr;

    // Local store: writes land, reads return two cycles after the request
    if (checking && p.ls_wr_valid === 1'b1) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (p.ls_wr_be[byte_index]) actual.ls_beat[p.ls_wr_addr][8*byte_index +: 8] = p.ls_wr_data[8*byte_index +: 8];
      end
    end
    ls_rd_data_valid <= ls_stage_valid;
    ls_rd_data <= ls_stage_valid ? actual.ls_beat[ls_stage_address] : '0;
    ls_stage_valid <= checking && p.ls_rd_valid === 1'b1;
    ls_stage_address <= p.ls_rd_valid === 1'b1 ? p.ls_rd_addr : '0;

    // Command driver
    if (p.cmd_valid === 1'b1 && p.cmd_ready === 1'b1 && pending.size() > 0) begin
      mfc_ticket ticket;
      ticket = pending.pop_front();
      ticket.command = scoreboard.last_core_command;
    end
    if (pending.size() > 0 && !driver_hold && rst_n && !random.chance(command_gap_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data <= pending[0].word;
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end
    cmd_ctx_switch <= context_switch_request;
    context_switch_request = 1'b0;

    // Checks bound into the RTL
    if (cancel_taken > cancel_reported) begin
      scoreboard.error("the atomic unit took its cancel branch");
      cancel_reported = cancel_taken;
    end

    // Watchdog
    if (scoreboard.cycle >= max_cycles) finish_run($sformatf("watchdog: run passed %0d cycles", max_cycles));
    if (scoreboard.errors >= scoreboard.max_errors) finish_run("too many mismatches");
  end

  function automatic void add_random_snoops();
    for (int port = 0; port < 2; port++) begin
      mfc_snoop snoop;
      if (!random.chance(snoop_percent)) continue;
      snoop = new();
      snoop.cycle = scoreboard.cycle + 1;
      snoop.port = port;
      snoop.is_write = random.chance(40);
      snoop.forced = 0;
      snoop.change_data = 0;
      snoop.line = pick_snoop_line();
      if (port == 1 && fabric.snoops.size() > 0 && random.chance(same_line_percent)) begin
        snoop.line = fabric.snoops[$].line;
      end
      fabric.snoops.push_back(snoop);
    end
  endfunction

  function automatic line_address_t pick_snoop_line();
    int choice;
    choice = random.below(3);
    if (choice == 0 && scoreboard.live.size() > 0) begin
      int skip;
      skip = random.below(scoreboard.live.size());
      foreach (scoreboard.live[tag]) begin
        if (skip == 0 && scoreboard.live[tag].op != FAB_READ_EXCL) return scoreboard.live[tag].line;
        skip--;
      end
    end
    if (choice == 1 && snoop_pool.size() > 0) return snoop_pool[random.below(snoop_pool.size())];
    return line_address_t'({random.next64()}) | 41'h100_0000_0000;
  endfunction

  // End of run
  function automatic void finish_run(string reason);
    phase_monitor.report();
    if (cancel_checks == 0)
      $display("[%0d] atomic unit cancel branch: not watched, no checker bound", scoreboard.cycle);
    else
      $display("[%0d] atomic unit cancel branch: watched in %0d instance, %0d cancelled WRITEs, taken %0d times",
               scoreboard.cycle, cancel_checks, cancels_seen, cancel_taken);
    if (reason == "" && scoreboard.errors == 0) begin
      $display("[%0d] %0d commands completed, %0d get lines retired, %0d lines written, %0d snoops answered (%0d HIT)",
               scoreboard.cycle, scoreboard.completions, scoreboard.lines_retired, scoreboard.lines_written,
               scoreboard.snoops_answered, scoreboard.hits_answered);
      $display("[%0d] at most %0d plain put lines between their local-store read and their WRITE", scoreboard.cycle,
               scoreboard.put_lines_held_max);
      $display("BENCH PASS");
    end else begin
      scoreboard.dump();
      $display("  %0d commands waiting to be offered, cmd_valid %b cmd_ready %b", pending.size(), cmd_valid, cmd_ready);
      $display("[%0d] %0d mismatches", scoreboard.cycle, scoreboard.errors);
      $display("BENCH FAIL %s%s%s", reason, reason != "" && scoreboard.first_error != "" ? "; first: " : "",
               scoreboard.first_error);
    end
    $finish;
  endfunction

  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic mfc_ticket issue(logic [127:0] word);
    mfc_ticket ticket;
    ticket = new();
    ticket.word = word;
    ticket.command = null;
    pending.push_back(ticket);
    return ticket;
  endfunction

  function automatic logic [127:0] make(int op, int tag, int size, logic [17:0] ls_address,
                                        logic [47:0] fabric_address, bit fence = 0);
    return command_word(op, fence, tag, size, ls_address, fabric_address);
  endfunction

  function automatic logic [47:0] line_to_address(line_address_t line);
    return {line, 7'h0};
  endfunction

  // Wait for a command to be accepted and completed
  task automatic wait_done(mfc_ticket ticket, int limit = 4000);
    int waited;
    waited = 0;
    while ((ticket.command == null || !ticket.command.completed) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) scoreboard.error($sformatf("command 0x%032h did not complete in %0d cycles", ticket.word, limit));
  endtask

  function automatic int status_of(mfc_ticket ticket);
    if (ticket.command == null || !ticket.command.completed) return STATUS_OPEN;
    return ticket.command.observed_status;
  endfunction

  // Report only a wrong status
  task automatic check_status(mfc_ticket ticket, int status, string what);
    wait_done(ticket);
    if (status_of(ticket) != status)
      scoreboard.error($sformatf("%s: completed with status %0d, expected %0d", what, status_of(ticket), status));
  endtask

  task automatic expect_status(mfc_ticket ticket, int status, string what);
    wait_done(ticket);
    if (status_of(ticket) != status)
      scoreboard.error($sformatf("%s: completed with status %0d, expected %0d", what, status_of(ticket), status));
    else
      $display("[%0d] %s: status %0d as expected", scoreboard.cycle, what, status);
  endtask

  // Wait until nothing is in flight
  task automatic quiesce(int limit = 20000);
    int waited;
    int settled;
    int snoops_before;
    waited = 0;
    settled = 0;
    snoops_before = snoop_percent;
    while (waited < limit && (pending.size() > 0 || scoreboard.commands.size() > 0 || scoreboard.live.size() > 0)) begin
      @(posedge clk);
      waited++;
      if (pending.size() == 0 && scoreboard.idle()) break;
    end
    snoop_percent = 0;
    while (waited < limit && settled < 60) begin
      @(posedge clk);
      waited++;
      if (pending.size() == 0 && scoreboard.idle() && fabric.outstanding() == 0 && fabric.snoops.size() == 0
          && !cmd_valid) settled++;
      else settled = 0;
    end
    scoreboard.conclude_quiet_putllc();
    snoop_percent = snoops_before;
    if (waited >= limit) begin
      foreach (scoreboard.commands[index]) begin
        scoreboard.error($sformatf("still open: %s", scoreboard.commands[index].describe()));
        if (index > 4) break;
      end
      scoreboard.error("block did not go quiet");
    end
  endtask

  // Write into both local-store images, as software would
  function automatic void software_ls_dword(logic [17:0] address, logic [63:0] value);
    actual.write_ls_dword(address, value);
    scoreboard.expected.write_ls_dword(address, value);
  endfunction

  function automatic void software_ls_line(int ls_line, line_data_t data);
    actual.write_ls_line(ls_line, data, '1);
    scoreboard.expected.write_ls_line(ls_line, data, '1);
  endfunction

  function automatic line_data_t pattern_line(logic [31:0] value);
    line_data_t data;
    for (int word = 0; word < 32; word++) data[32*word +: 32] = value ^ word;
    return data;
  endfunction

  function automatic void remote_write(longint when, int port, line_address_t line, line_data_t data);
    mfc_snoop snoop;
    snoop = new();
    snoop.cycle = when;
    snoop.port = port;
    snoop.line = line;
    snoop.is_write = 1;
    snoop.forced = 0;
    snoop.change_data = 1;
    snoop.data = data;
    fabric.snoops.push_back(snoop);
  endfunction

  function automatic void snoop_at(longint when, int port, line_address_t line, bit is_write, bit forced = 0);
    mfc_snoop snoop;
    snoop = new();
    snoop.cycle = when;
    snoop.port = port;
    snoop.line = line;
    snoop.is_write = is_write;
    snoop.forced = forced;
    snoop.change_data = 0;
    fabric.snoops.push_back(snoop);
  endfunction

  // Resets
  // phase 0 or 1 starts the reset in a cycle of that axi_phase; at 0 the divider restart stretches axi_clk
  task automatic core_reset(int length, int phase = -1);
    @(posedge clk);
    while (phase >= 0 && axi_phase !== 1'(phase ^ 1)) @(posedge clk);
    driver_hold <= 1'b1;
    // Drive the pin at the falling edge, half a cycle from any rising edge.
    // Driven at the rising edge, a simulation without cell delays may let a
    // register of the netlist take the new value at that edge, a cycle early.
    @(negedge clk);
    rst_n = 1'b0;
    $display("[%0d] core reset asserted", scoreboard.cycle);
    cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    driver_hold <= 1'b0;
    $display("[%0d] core reset released", scoreboard.cycle);
  endtask

  // AXI4-Lite master, synchronous to core_clk through axi_phase

  task automatic axi_edge();
    do @(posedge clk); while (axi_phase !== 1'b1);
  endtask

  task automatic axi_acquire();
    while (axi_busy) @(posedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_reset(int axi_cycles);
    axi_edge();
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    $display("[%0d] AXI reset asserted", scoreboard.cycle);
    repeat (axi_cycles) axi_edge();
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    $display("[%0d] AXI reset released", scoreboard.cycle);
  endtask

  // Register effects of an accepted write
  // Register effects of an accepted write; strobes select the byte lanes written
  function automatic mfc_command axi_write_effect(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe,
                                                  longint accepted);
    mfc_register_model registers;
    logic [7:0] address;
    logic [31:0] lanes;
    mfc_command queued;
    registers = scoreboard.registers;
    address = {byte_address[7:2], 2'b00};
    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    queued = null;
    case (address)
      REG_PROXY_CLAIM: registers.claimed = 0;
      REG_PROXY_ERROR: registers.proxy_error &= ~(data & lanes);
      REG_PROXY_LOST: registers.proxy_lost &= ~(data & lanes);
      REG_ERROR_STATUS: registers.error_status &= ~(data[3:0] & lanes[3:0]);
      REG_ATOMIC_CONTROL: begin
        if (strobe[0]) registers.window_field = data[7:4];
        if (strobe[0] && data[0]) scoreboard.context_switch(accepted, accepted + 10);
      end
      default: begin
        if (address < REG_PROXY_CLAIM) begin
          registers.staging[address[3:2]] = (registers.staging[address[3:2]] & ~lanes) | (data & lanes);
          if (address == REG_PROXY_CMD3) begin
            if (registers.claimed && !proxy_queue_full_expected) begin
              queued = scoreboard.accept({registers.staging[3], registers.staging[2], registers.staging[1],
                                          registers.staging[0]}, 1, accepted);
            end else begin
              registers.error_status[3] = 1;
            end
            registers.claimed = 0;
          end
        end
      end
    endcase
    return queued;
  endfunction

  // order 0: address and data together, 1: data first, 2: address first
  task automatic axi_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    bit address_done;
    bit data_done;
    int edges;
    mfc_command queued;
    queued = null;
    axi_acquire();
    axi_edge();
    @(negedge clk);
    if (order != 2) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    if (order != 1) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    address_done = 0;
    data_done = 0;
    edges = 0;
    while (!(address_done && data_done)) begin
      axi_edge();
      edges++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
      if (address_done && data_done) queued = axi_write_effect(address, data, strobe, scoreboard.cycle);
      if (edges > 400) begin
        scoreboard.error($sformatf("AXI write to 0x%02h not accepted", address));
        break;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
      if (edges == 2 && order == 1 && !address_done) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (edges == 2 && order == 2 && !data_done) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
    end
    s_axi_bready = 1'b1;
    edges = 0;
    do begin
      axi_edge();
      edges++;
    end while (s_axi_bvalid !== 1'b1 && edges < 400);
    response = s_axi_bresp;

    // A proxy command counts as accepted when it enters the queue, two core edges after bvalid rose
    if (queued != null) queued.accept_cycle = scoreboard.cycle;
    if (edges >= 400) scoreboard.error($sformatf("AXI write to 0x%02h got no response", address));
    @(negedge clk);
    s_axi_bready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint accepted);
    int edges;
    axi_acquire();
    axi_edge();
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    edges = 0;
    do begin
      axi_edge();
      edges++;
    end while (s_axi_arready !== 1'b1 && edges < 400);
    accepted = scoreboard.cycle;
    if (edges >= 400) scoreboard.error($sformatf("AXI read of 0x%02h not accepted", address));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    edges = 0;
    do begin
      axi_edge();
      edges++;
    end while (s_axi_rvalid !== 1'b1 && edges < 400);
    if (edges >= 400) scoreboard.error($sformatf("AXI read of 0x%02h got no data", address));
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int order = 0);
    logic [1:0] response;
    axi_write(address, data, response, strobe, order);
    if (response !== scoreboard.registers.write_response(address))
      scoreboard.error($sformatf("AXI write to 0x%02h answered %0d", address, response));
  endtask

  // Read a register and compare it with the model under a mask
  task automatic check_register(logic [7:0] address, string what, output logic [31:0] data);
    logic [1:0] response;
    logic [31:0] expected_value;
    logic [31:0] care;
    longint accepted;
    axi_read(address, data, response, accepted);
    care = '1;
    case ({address[7:2], 2'b00})
      REG_PROXY_CLAIM: expected_value = {31'b0, scoreboard.registers.claim_read()};
      REG_PROXY_QUEUE: begin
        expected_value = PROXY_QUEUE_DEPTH;
        if (!scoreboard.quiet) care = '0;
      end
      REG_PROXY_OUTSTANDING: expected_value = scoreboard.proxy_outstanding_mask();
      REG_PROXY_ERROR: expected_value = scoreboard.registers.proxy_error;
      REG_PROXY_LOST: expected_value = scoreboard.registers.proxy_lost;
      REG_ATOMIC_CONTROL: begin
        int allowed;
        allowed = scoreboard.atomic.reservation_bit_expect(accepted);
        expected_value = {15'b0, allowed == 2, 8'b0, scoreboard.registers.window_field, 4'b0};
        if (allowed == 3) care[16] = 0;
      end
      REG_ERROR_STATUS: expected_value = {28'b0, scoreboard.registers.error_status};
      REG_ID: expected_value = BLOCK_ID;
      default: expected_value = '0;
    endcase
    if (response !== scoreboard.registers.read_response(address))
      scoreboard.error($sformatf("AXI read of 0x%02h (%s) answered %0d", address, what, response));
    if ((data & care) !== (expected_value & care))
      scoreboard.error($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, address, data, expected_value));
    else
      $display("[%0d] %s reads 0x%08h", scoreboard.cycle, what, data);
  endtask

  task automatic read_check(logic [7:0] address, string what);
    logic [31:0] data;
    check_register(address, what, data);
  endtask

  // Queue a proxy command through the claim
  task automatic proxy_command(logic [127:0] word);
    logic [31:0] claim;
    int tries;
    tries = 0;
    do begin
      check_register(REG_PROXY_CLAIM, "PROXY_CLAIM", claim);
      tries++;
    end while (claim[0] !== 1'b1 && tries < 50);
    for (int index = 0; index < 4; index++) write_register(8'(4 * index), word[32*index +: 32]);
  endtask

  // Tests
  `include "mfc_tb_tests.svh"

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random = new(longint'(seed));
    actual = new();
    scoreboard = new(actual);
    phase_monitor = new(scoreboard);
    fabric = new(actual, random);
    scoreboard.fabric = fabric;
    scoreboard.trace = $test$plusargs("trace");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Both domains start in reset
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "min_round_trip": test_min_round_trip();
      "random": test_random();
      "lists": test_lists();
      "lock_line": test_lock_line();
      "hazards": test_hazards();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi_proxy": test_axi_proxy();
      "fabric_errors": test_fabric_errors();
      "sweep": test_sweep();
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase

    quiesce();
    scoreboard.compare_memories();
    finish_run("");
  end

endmodule
