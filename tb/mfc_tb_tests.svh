// Sunward-MFC testbench runs

  localparam logic [47:0] WORKLOAD_GET_BASE = 48'h0000_1000_0000;
  localparam logic [47:0] WORKLOAD_PUT_BASE = 48'h0000_2000_0000;
  localparam logic [47:0] GENERAL_BASE = 48'h0000_3000_0000;
  localparam logic [47:0] ATOMIC_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] ERROR_BASE = 48'h0000_5000_0000;

  function automatic line_address_t atomic_line(int index);
    return line_address_t'((ATOMIC_BASE >> 7) + index);
  endfunction

  function automatic logic [17:0] ls_of_line(int ls_line);
    return 18'(ls_line * LINE_BYTES);
  endfunction

  // Cycles a line between two retire indices of a sorted list
  function automatic real rate(longint times [$], int first, int last);
    if (times.size() <= last) return 0.0;
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  function automatic longint find_live(line_address_t line, int op);
    foreach (scoreboard.live[tag]) begin
      if (scoreboard.live[tag].line == line && scoreboard.live[tag].op == op) return scoreboard.live[tag].issue_cycle;
    end
    return -1;
  endfunction

  task automatic wait_live(line_address_t line, int op, output longint issued, input int limit = 3000);
    int waited;
    waited = 0;
    issued = find_live(line, op);
    while (issued < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      issued = find_live(line, op);
    end
    if (issued < 0) scoreboard.error($sformatf("line 0x%011h never reached the fabric as op %0d", line, op));
  endtask

  // Sustained gets and puts in both directions at once
  task automatic test_workload();
    int lines_each;
    longint start;
    int first;
    int last;
    fabric.round_trip = 2 * LINE_TRACKERS - 8;
    fabric.jitter = 0;
    fabric.credit_delay = 2;
    snoop_percent = 3;
    same_line_percent = 25;
    max_cycles = 14000;
    start = scoreboard.cycle;
    for (int index = 0; index < 8; index++) begin
      void'(issue(make(OP_GET, index, 16384, 18'(index * 16384), WORKLOAD_GET_BASE + 48'(index * 16384))));
      void'(issue(make(OP_PUT, 8 + index, 16384, 18'(131072 + index * 16384), WORKLOAD_PUT_BASE + 48'(index * 16384))));
    end
    lines_each = 8 * 128;
    quiesce();
    snoop_percent = 0;
    first = lines_each / 4;
    last = 3 * lines_each / 4;
    if (scoreboard.get_retire_cycles.size() < lines_each || scoreboard.put_done_cycles.size() < lines_each) begin
      scoreboard.error($sformatf("workload retired %0d get and %0d put lines of %0d each",
                                 scoreboard.get_retire_cycles.size(), scoreboard.put_done_cycles.size(), lines_each));
      return;
    end
    $display("[%0d] steady window: gets %0d..%0d, puts %0d..%0d", scoreboard.cycle,
             scoreboard.get_retire_cycles[first], scoreboard.get_retire_cycles[last],
             scoreboard.put_done_cycles[first], scoreboard.put_done_cycles[last]);
    $display("FIGURE get_lines %0d", last - first);
    $display("FIGURE get_cycles %0d", scoreboard.get_retire_cycles[last] - scoreboard.get_retire_cycles[first]);
    $display("FIGURE put_lines %0d", last - first);
    $display("FIGURE put_cycles %0d", scoreboard.put_done_cycles[last] - scoreboard.put_done_cycles[first]);
    $display("FIGURE line_trackers %0d", LINE_TRACKERS);
    $display("FIGURE round_trip_cycles %0d", scoreboard.round_trip_min);
    $display("FIGURE snoop_response_cycles %0d", scoreboard.snoop_latency_seen);
    $display("FIGURE get_retire_cycles %0d", scoreboard.get_retire_seen);
    $display("FIGURE put_forward_cycles %0d", scoreboard.put_forward_seen);
    $display("FIGURE cycles %0d", scoreboard.cycle - start);
  endtask

  // Fabric at its 16-cycle minimum round trip, tracker indices reused quickly
  task automatic test_min_round_trip();
    int ls_line;
    fabric.round_trip = 16;
    fabric.jitter = 6;
    fabric.credit_delay = 1;
    snoop_percent = 5;
    max_cycles = 9000;
    ls_line = 0;
    for (int index = 0; index < 160; index++) begin
      int lines;
      int size;
      int offset;
      logic [47:0] fabric_address;
      lines = random.range(1, 6);
      case (random.below(4))
        0: size = 1 << random.below(4);
        1: size = 16 * random.range(1, 8);
        default: size = 128 * lines;
      endcase
      offset = size < 16 ? random.below(128 / size) * size : (size % 128 == 0 ? 0 : 16 * random.below(8));
      if (offset + size > 128 * lines) lines = (offset + size + 127) / 128;
      fabric_address = GENERAL_BASE + 48'(random.below(200) * 128 + offset);
      void'(issue(make(random.chance(50) ? OP_GET : OP_PUT, random.below(32), size, ls_of_line(ls_line) + 18'(offset),
                       fabric_address)));
      ls_line += lines + 1;
      if (ls_line > 1900) ls_line = 0;
      if (index % 40 == 39) quiesce();
    end
  endtask

  // Random mix of every command, with retries and snoops
  task automatic random_command(ref int ls_line, input int tag_low, input bit atomics);
    int op;
    int size;
    int offset;
    int lines;
    logic [47:0] fabric_address;
    int choice;
    choice = random.below(100);
    if (choice < 30) op = OP_GET;
    else if (choice < 55) op = OP_PUT;
    else if (choice < 63) op = OP_GETL;
    else if (choice < 70) op = OP_PUTL;
    else if (choice < 78) op = atomics ? OP_GETLLAR : OP_GET;
    else if (choice < 86) op = atomics ? OP_PUTLLC : OP_PUT;
    else if (choice < 90) op = atomics ? OP_PUTLLUC : OP_PUT;
    else if (choice < 94) op = random.range(7, 15);
    else op = OP_GET;
    if (op >= OP_GETLLAR && op <= OP_PUTLLUC) begin
      void'(issue(make(op, 31, 128, ls_of_line(ls_line), line_to_address(atomic_line(random.below(5))), 1)));
      ls_line += 1;
      return;
    end
    if (op == OP_GETL || op == OP_PUTL) begin
      int elements;
      int list_line;
      elements = random.range(1, 10);
      list_line = ls_line;
      ls_line += 1;
      for (int element = 0; element < elements; element++) begin
        int element_size;
        int element_offset;
        element_size = random.chance(40) ? 1 << random.below(4) : 16 * random.range(1, 16);
        element_offset = element_size < 16 ? random.below(128 / element_size) * element_size : 16 * random.below(8);
        if (random.chance(3)) element_size = 3;
        software_ls_dword(ls_of_line(list_line) + 18'(8 * element),
                          list_element(32'(GENERAL_BASE) + 32'(random.below(300) * 128 + element_offset),
                                       11'(ls_line), element_size));
        ls_line += (element_offset + element_size + 127) / 128 + 1;
      end
      void'(issue(make(op, random.range(tag_low, 30), 8 * elements, ls_of_line(list_line), GENERAL_BASE,
                       random.chance(15))));
      return;
    end
    lines = random.range(1, 4);
    case (random.below(4))
      0: size = 1 << random.below(4);
      1: size = 16 * random.range(1, 8);
      default: size = 128 * lines;
    endcase
    offset = size < 16 ? random.below(128 / size) * size : (size % 128 == 0 ? 0 : 16 * random.below(8));
    if (random.chance(4)) size = random.chance(50) ? 0 : size + 3;
    fabric_address = GENERAL_BASE + 48'(random.below(300) * 128 + offset);
    void'(issue(make(op, random.range(tag_low, 30), size, ls_of_line(ls_line) + 18'(offset), fabric_address,
                     random.chance(15))));
    ls_line += (offset + size + 127) / 128 + 1;
  endtask

  // Random mix of every command with retries, snoops, remote writes and context switches
  task automatic test_random();
    int ls_line;
    fabric.round_trip = 24 + random.below(80);
    fabric.jitter = 30;
    fabric.retry_read_percent = 3;
    fabric.retry_write_percent = 3;
    snoop_percent = 4;
    for (int index = 0; index < 5; index++) snoop_pool.push_back(atomic_line(index));
    max_cycles = 12000;
    $display("[%0d] round trip %0d plus up to %0d", scoreboard.cycle, fabric.round_trip, fabric.jitter);
    for (int batch = 0; batch < 5; batch++) begin
      ls_line = 0;
      for (int index = 0; index < 28 && ls_line < 1800; index++) begin
        random_command(ls_line, 0, 1);
        if (random.chance(5)) context_switch_request = 1'b1;
        if (random.chance(5)) remote_write(scoreboard.cycle + 3, random.below(2), atomic_line(random.below(5)),
                                           pattern_line(32'(random.next64())));
        cycles(random.below(6));
      end
      quiesce();
      $display("[%0d] batch %0d done", scoreboard.cycle, batch);
    end
  endtask

  // List commands
  task automatic test_lists();
    mfc_ticket gather;
    mfc_ticket ticket;
    longint begin_cycle;
    int done_before;
    int list_line;
    real measured;
    fabric.round_trip = 100;
    fabric.jitter = 0;
    snoop_percent = 2;
    max_cycles = 12000;
    list_line = 1960;

    // Mixed elements, gather and scatter
    for (int element = 0; element < 10; element++) begin
      int size;
      size = element % 3 == 0 ? 1 << (element % 4) : 16 * (element + 1);
      software_ls_dword(ls_of_line(list_line) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(element * 384), 11'(10 + 3 * element), size));
      software_ls_dword(ls_of_line(list_line + 1) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(8192 + element * 384), 11'(60 + 3 * element), size));
    end
    ticket = issue(make(OP_GETL, 1, 80, ls_of_line(list_line), GENERAL_BASE));
    expect_status(ticket, STATUS_OK, "get-list of ten mixed elements");
    ticket = issue(make(OP_PUTL, 2, 80, ls_of_line(list_line + 1), GENERAL_BASE));
    expect_status(ticket, STATUS_OK, "put-list of ten mixed elements");

    // Gather list inside one line while a put stream runs
    fabric.round_trip = 2 * LINE_TRACKERS - 8;
    for (int element = 0; element < 8; element++) begin
      software_ls_dword(ls_of_line(list_line + 2) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(65536 + 16 * element), 11'(200 + element), 16));
    end
    done_before = scoreboard.put_done_cycles.size();
    gather = issue(make(OP_GETL, 6, 64, ls_of_line(list_line + 2), GENERAL_BASE));
    for (int index = 0; index < 2; index++) begin
      void'(issue(make(OP_PUT, 3 + index, 16384, 18'(131072 + index * 16384), WORKLOAD_PUT_BASE + 48'(index * 16384))));
    end
    wait_done(gather);
    if (gather.command != null && gather.command.completed) begin
      longint took;
      took = gather.command.complete_cycle - gather.command.accept_cycle;
      $display("[%0d] gather of 8 elements in one line took %0d cycles", scoreboard.cycle, took);
      if (took > fabric.round_trip + 120) scoreboard.error($sformatf("gather list in one line took %0d cycles", took));
    end
    quiesce();
    measured = rate(scoreboard.put_done_cycles, done_before + 8, scoreboard.put_done_cycles.size() - 8);
    $display("[%0d] put stream beside the gather: %0.2f cycles a line", scoreboard.cycle, measured);
    if (measured > 4.1) scoreboard.error($sformatf("put stream slowed to %0.2f cycles a line by the gather", measured));

    // Put-list and get-list rates with one-line elements
    fabric.round_trip = 100;
    for (int element = 0; element < 128; element++) begin
      software_ls_dword(ls_of_line(1900) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(262144 + element * 128), 11'(1000 + element), 128));
      software_ls_dword(ls_of_line(1910) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(524288 + element * 128), 11'(1200 + element), 128));
    end
    done_before = scoreboard.put_done_cycles.size();
    ticket = issue(make(OP_PUTL, 7, 1024, ls_of_line(1900), GENERAL_BASE));
    expect_status(ticket, STATUS_OK, "put-list of 128 one-line elements");
    measured = rate(scoreboard.put_done_cycles, done_before + 16, done_before + 112);
    $display("[%0d] put-list rate %0.2f cycles a line", scoreboard.cycle, measured);
    if (measured > 4.4) scoreboard.error($sformatf("put-list ran at %0.2f cycles a line", measured));
    done_before = scoreboard.get_retire_cycles.size();
    ticket = issue(make(OP_GETL, 8, 1024, ls_of_line(1910), GENERAL_BASE));
    expect_status(ticket, STATUS_OK, "get-list of 128 one-line elements");
    measured = rate(scoreboard.get_retire_cycles, done_before + 16, done_before + 112);
    $display("[%0d] get-list rate %0.2f cycles a line", scoreboard.cycle, measured);
    if (measured > 4.1) scoreboard.error($sformatf("get-list ran at %0.2f cycles a line", measured));

    // Illegal element after three legal ones, and an illegal list size
    for (int element = 0; element < 5; element++) begin
      software_ls_dword(ls_of_line(list_line + 3) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(1048576 + element * 256), 11'(300 + 2 * element),
                                     element == 3 ? 24 : 64));
    end
    ticket = issue(make(OP_GETL, 9, 40, ls_of_line(list_line + 3), GENERAL_BASE));
    expect_status(ticket, STATUS_ERROR, "get-list with an illegal fourth element");
    ticket = issue(make(OP_PUTL, 10, 12, ls_of_line(list_line + 3), GENERAL_BASE));
    expect_status(ticket, STATUS_ERROR, "put-list of 12 bytes");
    ticket = issue(make(OP_GETL, 11, 16, ls_of_line(list_line + 3) + 18'd4, GENERAL_BASE));
    expect_status(ticket, STATUS_ERROR, "get-list at a misaligned list address");

    // Fenced put-list behind a get-list of the same tag
    void'(issue(make(OP_GETL, 12, 80, ls_of_line(list_line), GENERAL_BASE)));
    ticket = issue(make(OP_PUTL, 12, 80, ls_of_line(list_line + 1), GENERAL_BASE, 1));
    expect_status(ticket, STATUS_OK, "fenced put-list behind a get-list");
    quiesce();
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after illegal lists");

    // An illegal element alone sets ERROR_STATUS bit 0 (core) or bit 1 (proxy): element 0 moves
    // one whole line, element 1 has size 24
    for (int element = 0; element < 5; element++) begin
      software_ls_dword(ls_of_line(list_line + 4) + 18'(8 * element),
                        list_element(32'(GENERAL_BASE) + 32'(1179648 + element * 256), 11'(320 + 2 * element),
                                     element == 1 ? 24 : 128));
    end
    for (int step = 0; step < 4; step++) begin
      logic [127:0] word;
      logic [31:0] error_status;
      logic [3:0] wanted;
      bit proxy;
      string what;
      proxy = step >= 2;
      wanted = proxy ? 4'h2 : 4'h1;
      what = proxy ? "proxy" : "core";
      what = {what, step % 2 ? " PUTL" : " GETL", " with an illegal second element"};
      write_register(REG_ERROR_STATUS, 32'hF);
      word = make(step % 2 ? OP_PUTL : OP_GETL, 13 + step, 40, ls_of_line(list_line + 4), GENERAL_BASE);
      if (proxy) begin
        proxy_command(word);
        quiesce();
      end else begin
        ticket = issue(word);
        expect_status(ticket, STATUS_ERROR, what);
        cycles(40);
      end
      check_register(REG_ERROR_STATUS, {"ERROR_STATUS after a ", what}, error_status);
      if (error_status[3:0] !== wanted)
        scoreboard.error($sformatf("%s: ERROR_STATUS reads 0x%0h, expected 0x%0h", what, error_status[3:0], wanted));
    end
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after proxy lists with an illegal element");
    write_register(REG_PROXY_ERROR, 32'hFFFF_FFFF);
    write_register(REG_ERROR_STATUS, 32'hF);
  endtask

  // GETLLAR and wait
  task automatic getllar(int tag, int ls_line, line_address_t line, output mfc_ticket ticket, input int status = STATUS_OK,
                         input string what = "GETLLAR");
    ticket = issue(make(OP_GETLLAR, tag, 128, ls_of_line(ls_line), line_to_address(line)));
    expect_status(ticket, status, what);
  endtask

  task automatic putllc(int tag, int ls_line, line_address_t line, int status, string what);
    mfc_ticket ticket;
    ticket = issue(make(OP_PUTLLC, tag, 128, ls_of_line(ls_line), line_to_address(line)));
    expect_status(ticket, status, what);
  endtask

  // Report a local-store read of the line from a cycle on
  function automatic bit local_store_read_since(int ls_line, longint since);
    for (longint when = since; when <= scoreboard.cycle; when++) begin
      if (scoreboard.history.exists(when) && scoreboard.history[when].request
          && scoreboard.history[when].request_address[12:2] == 11'(ls_line)) return 1;
    end
    return 0;
  endfunction

  // Snoop every held line so the atomic unit starts empty
  task automatic clear_atomic_lines();
    longint when;
    when = scoreboard.cycle + 2;
    for (int slot = 0; slot < ATOMIC_LINES; slot++) begin
      if (scoreboard.atomic.slot_state[slot] != NO) begin
        snoop_at(when, 0, scoreboard.atomic.slot_line[slot], 1);
        when += 1;
      end
    end
    cycles(int'(when - scoreboard.cycle) + 20);
  endtask

  // A PUTLLC relies on the last GETLLAR accepted before it (Lock lines)
  // Two 2 KB PUTs ahead of the PUTLLC delay its decision, and a GETLLAR accepted just after it
  // sets its reservation before that decision. That GETLLAR must neither give the PUTLLC a
  // reservation nor take one from it. must_pass 0: GETLLAR A of the line is snooped by a WRITE
  // after its READ_EXCL, so the PUTLLC must fail even though the later GETLLAR B of the same line
  // refills it. must_pass 1: nothing touches the line after A, so the PUTLLC must pass even though
  // B hits another held line. A proxy PUTLLC is queued through PROXY_CMD with the PUTs and B from
  // the core.
  task automatic putllc_before_getllar(bit proxy, bit must_pass, int step);
    mfc_ticket ticket;
    mfc_ticket later;
    mfc_ticket conditional;
    line_address_t line;
    line_address_t other;
    logic [127:0] word;
    logic [31:0] claim;
    logic [31:0] proxy_error;
    longint issued;
    int tries;
    string what;
    line = atomic_line(500 + 2 * step);
    other = atomic_line(501 + 2 * step);
    what = proxy ? "proxy" : "core";
    if (must_pass) what = {what, " PUTLLC accepted before a GETLLAR of another held line, nothing touched its line"};
    else what = {what, " PUTLLC accepted before a GETLLAR of its line, its line snooped after r"};
    clear_atomic_lines();
    fabric.round_trip = 20;
    fabric.read_delay_line[line] = 40;

    // GETLLAR A of the line, after a GETLLAR that leaves the other line held (must pass), or with
    // a snooped WRITE two cycles after its READ_EXCL (must fail)
    if (must_pass) getllar(1, 41, other, ticket, STATUS_OK, "GETLLAR holds the line that the later GETLLAR hits");
    ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(42), line_to_address(line)));
    if (!must_pass) begin
      wait_live(line, FAB_READ_EXCL, issued);
      snoop_at(issued + 2, 0, line, 1);
    end
    expect_status(ticket, STATUS_OK, must_pass ? "GETLLAR A of the line" : "GETLLAR A snooped by a WRITE after r");

    // Two 2 KB PUTs, the PUTLLC P and GETLLAR B, accepted in this order
    word = make(OP_PUTLLC, 3, 128, ls_of_line(430 + step), line_to_address(line));
    if (proxy) begin
      tries = 0;
      do begin
        check_register(REG_PROXY_CLAIM, "PROXY_CLAIM", claim);
        tries++;
      end while (claim[0] !== 1'b1 && tries < 50);
      for (int index = 0; index < 3; index++) write_register(8'(4 * index), word[32*index +: 32]);
    end
    for (int index = 0; index < 2; index++) begin
      void'(issue(make(OP_PUT, 2, 2048, ls_of_line(1400 + 16 * index), GENERAL_BASE + 48'h30_0000 + 48'(2048 * index))));
    end
    conditional = null;
    if (proxy) begin
      while (pending.size() > 0) @(posedge clk);
      write_register(REG_PROXY_CMD3, word[127:96]);
      conditional = new();
      conditional.word = word;
      conditional.command = scoreboard.atomic.putllc_log.size() > 0 ? scoreboard.atomic.putllc_log[$] : null;
      if (conditional.command == null || !conditional.command.proxy)
        scoreboard.error($sformatf("%s: the proxy PUTLLC was not queued", what));
    end else begin
      conditional = issue(word);
    end
    later = issue(make(OP_GETLLAR, 4, 128, ls_of_line(43), line_to_address(must_pass ? other : line)));
    expect_status(later, STATUS_OK, must_pass ? "GETLLAR B of the other line, accepted after P" :
                  "GETLLAR B of the line, accepted after P");
    if (conditional.command != null && later.command != null
        && later.command.accept_cycle <= conditional.command.accept_cycle)
      scoreboard.error($sformatf("%s: GETLLAR B accepted in cycle %0d, not after P in cycle %0d", what,
                                 later.command.accept_cycle, conditional.command.accept_cycle));
    if (proxy) begin
      quiesce();
      cycles(2);
      if (status_of(conditional) != (must_pass ? STATUS_OK : STATUS_FAIL))
        scoreboard.error($sformatf("%s: completed with status %0d, expected %0d", what, status_of(conditional),
                                   must_pass ? STATUS_OK : STATUS_FAIL));
      check_register(REG_PROXY_ERROR, "PROXY_ERROR after the proxy PUTLLC", proxy_error);
      if (proxy_error[3] !== !must_pass)
        scoreboard.error($sformatf("%s: PROXY_ERROR bit 3 reads %b, expected %b", what, proxy_error[3], !must_pass));
      write_register(REG_PROXY_ERROR, 32'h8);
    end else begin
      expect_status(conditional, must_pass ? STATUS_OK : STATUS_FAIL, what);
    end
    if (conditional.command != null && later.command != null)
      $display("[%0d] %s: P accepted in cycle %0d, B in cycle %0d, B completed in cycle %0d, P in cycle %0d with status %0d",
               scoreboard.cycle, what, conditional.command.accept_cycle, later.command.accept_cycle,
               later.command.complete_cycle, conditional.command.complete_cycle, status_of(conditional));
    quiesce();
    fabric.read_delay_line.delete(line);
  endtask

  // Reservation, held lines, snoops against fills and write-throughs, context switches
  task automatic test_lock_line();
    mfc_ticket ticket;
    longint issued;
    longint when;
    logic [31:0] value;
    fabric.round_trip = 40;
    fabric.jitter = 0;
    max_cycles = 20000;
    for (int index = 0; index < 40; index++) software_ls_line(400 + index, pattern_line(32'h1000_0000 + index));

    // Reservation, conditional put, hit on a held line
    getllar(1, 10, atomic_line(0), ticket, STATUS_OK, "GETLLAR miss on line 0");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL with a reservation");
    putllc(1, 400, atomic_line(0), STATUS_OK, "PUTLLC with the reservation");
    getllar(1, 11, atomic_line(0), ticket, STATUS_OK, "GETLLAR hit returns the PUTLLC data");
    if (scoreboard.atomic_hits == 0) scoreboard.error("GETLLAR of a held line went to the fabric");

    // Plain put releases a lock the atomic unit still holds
    putllc(1, 401, atomic_line(0), STATUS_OK, "PUTLLC takes the lock");
    ticket = issue(make(OP_PUT, 2, 128, ls_of_line(402), line_to_address(atomic_line(0))));
    expect_status(ticket, STATUS_OK, "plain put releases the lock");
    issued = scoreboard.excl_seen;
    getllar(1, 12, atomic_line(0), ticket, STATUS_OK, "GETLLAR after the plain put");
    if (scoreboard.excl_seen == issued) scoreboard.error("GETLLAR after a plain put to the line did not miss");

    // Another tile's READ_EXCL arrives as a snooped WRITE
    getllar(1, 13, atomic_line(1), ticket, STATUS_OK, "GETLLAR on line 1");
    snoop_at(scoreboard.cycle + 2, 1, atomic_line(1), 1);
    cycles(12);
    putllc(1, 403, atomic_line(1), STATUS_FAIL, "PUTLLC after another tile took the line");

    // Passed PUTLLC snooped before DONE, WRITE answered RETRY
    getllar(1, 14, atomic_line(2), ticket, STATUS_OK, "GETLLAR on line 2");
    fabric.write_delay_line[atomic_line(2)] = 60;
    fabric.retry_line[atomic_line(2)] = 1;
    ticket = issue(make(OP_PUTLLC, 1, 128, ls_of_line(404), line_to_address(atomic_line(2))));
    wait_live(atomic_line(2), FAB_WRITE, issued);
    snoop_at(issued + 20, 0, atomic_line(2), 1);
    expect_status(ticket, STATUS_FAIL, "PUTLLC snooped before DONE and retried");
    cycles(60);
    fabric.write_delay_line.delete(atomic_line(2));

    // Snooped WRITE in the snoop pipeline while the fill arrives
    for (int offset = -2; offset <= 6; offset++) begin
      line_address_t line;
      line = atomic_line(8 + offset + 2);
      ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(15), line_to_address(line)));
      wait_live(line, FAB_READ_EXCL, issued);
      snoop_at(issued + fabric.round_trip + offset, offset & 1, line, 1);
      expect_status(ticket, STATUS_OK, $sformatf("GETLLAR with a snooped WRITE %0d cycles after its fill", offset));
      cycles(8);
      putllc(1, 405, line, STATUS_FAIL, "PUTLLC after a snooped WRITE met the fill");
    end

    // Snooped WRITE in the snoop pipeline while a GETLLAR hits: accepted from 12 before to 4 after the snoop
    for (int offset = -12; offset <= 4; offset++) begin
      line_address_t line;
      line = atomic_line(3);
      getllar(1, 16, line, ticket, STATUS_OK, "GETLLAR holds line 3");
      cycles(10);
      when = scoreboard.cycle;
      if (offset <= 0) begin
        snoop_at(when + 2 - offset, 1, line, 1);
      end else begin
        snoop_at(when + 2, 1, line, 1);
        cycles(offset);
      end
      ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(17), line_to_address(line)));
      wait_done(ticket);
      cycles(8);
      ticket = issue(make(OP_PUTLLC, 1, 128, ls_of_line(406), line_to_address(line)));
      wait_done(ticket);
      $display("[%0d] GETLLAR %0d cycles after a snooped WRITE, PUTLLC status %0d", scoreboard.cycle, offset,
               status_of(ticket));
      clear_atomic_lines();
    end

    // Context switch while a GETLLAR is in flight, by pulse and by register
    fabric.round_trip = 200;
    ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(18), line_to_address(atomic_line(4))));
    wait_live(atomic_line(4), FAB_READ_EXCL, issued);
    cycles(20);
    context_switch_request = 1'b1;
    expect_status(ticket, STATUS_OK, "GETLLAR across a context switch");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after the context switch");
    putllc(1, 407, atomic_line(4), STATUS_FAIL, "PUTLLC after a context switch during the fill");
    ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(19), line_to_address(atomic_line(5))));
    wait_live(atomic_line(5), FAB_READ_EXCL, issued);
    cycles(20);
    write_register(REG_ATOMIC_CONTROL, 32'h1);
    expect_status(ticket, STATUS_OK, "GETLLAR across a register context switch");
    putllc(1, 408, atomic_line(5), STATUS_FAIL, "PUTLLC after a register context switch during the fill");
    fabric.round_trip = 40;

    // Snooped READ keeps the reservation but takes the line
    clear_atomic_lines();
    getllar(1, 20, atomic_line(6), ticket, STATUS_OK, "GETLLAR on line 6");
    snoop_at(scoreboard.cycle + 2, 0, atomic_line(6), 0);
    cycles(12);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after a snooped READ");
    putllc(1, 409, atomic_line(6), STATUS_FAIL, "PUTLLC on a line taken by a snooped READ");

    // Unconditional put updates the held copy and ends the reservation
    getllar(1, 21, atomic_line(7), ticket, STATUS_OK, "GETLLAR on line 7");
    ticket = issue(make(OP_PUTLLUC, 1, 128, ls_of_line(410), line_to_address(atomic_line(7))));
    expect_status(ticket, STATUS_OK, "PUTLLUC to a held line");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after PUTLLUC");
    putllc(1, 411, atomic_line(7), STATUS_FAIL, "PUTLLC after PUTLLUC");
    getllar(1, 22, atomic_line(7), ticket, STATUS_OK, "GETLLAR hit returns the PUTLLUC data");
    putllc(1, 412, atomic_line(7), STATUS_OK, "PUTLLC after a fresh GETLLAR hit");

    // Both snoop ports on one held line in one cycle
    getllar(1, 23, atomic_line(7), ticket, STATUS_OK, "GETLLAR on line 7 again");
    when = scoreboard.cycle + 3;
    snoop_at(when, 0, atomic_line(7), 1);
    snoop_at(when, 1, atomic_line(7), 0);
    cycles(12);
    putllc(1, 413, atomic_line(7), STATUS_FAIL, "PUTLLC after a same-cycle snoop pair");

    // Nine lines through eight: the oldest is replaced
    clear_atomic_lines();
    for (int index = 0; index < 9; index++) begin
      getllar(1, 24 + index, atomic_line(40 + index), ticket, STATUS_OK, $sformatf("GETLLAR fills line %0d", 40 + index));
    end
    snoop_at(scoreboard.cycle + 2, 0, atomic_line(40), 0);
    snoop_at(scoreboard.cycle + 2, 1, atomic_line(41), 0);
    cycles(12);

    // Refresh two lines by hits, so the next fills replace the next oldest
    clear_atomic_lines();
    for (int index = 0; index < 8; index++) begin
      getllar(1, 450 + index, atomic_line(200 + index), ticket, STATUS_OK, $sformatf("GETLLAR fills line %0d", 200 + index));
    end
    getllar(1, 458, atomic_line(200), ticket, STATUS_OK, "GETLLAR hit refreshes line 200");
    getllar(1, 459, atomic_line(202), ticket, STATUS_OK, "GETLLAR hit refreshes line 202");
    getllar(1, 460, atomic_line(208), ticket, STATUS_OK, "GETLLAR fill replaces line 201");
    getllar(1, 461, atomic_line(209), ticket, STATUS_OK, "GETLLAR fill replaces line 203");

    // Check that every line still held hits and a replaced one misses
    begin
      int held_lines [8] = '{200, 202, 204, 205, 206, 207, 208, 209};
      int misses_before;
      int misses;
      misses_before = scoreboard.excl_seen;
      foreach (held_lines[index]) begin
        getllar(1, 462 + index, atomic_line(held_lines[index]), ticket, STATUS_OK,
                $sformatf("GETLLAR hit on line %0d", held_lines[index]));
      end
      misses = scoreboard.excl_seen - misses_before;
      if (misses != 0) scoreboard.error($sformatf("LRU order: %0d of the held lines missed", misses));
      getllar(1, 470, atomic_line(201), ticket, STATUS_OK, "GETLLAR on replaced line 201");
      misses = scoreboard.excl_seen - misses_before;
      if (misses != 1) scoreboard.error($sformatf("LRU order: %0d READ_EXCL after the replaced line, expected 1", misses));
      else $display("[%0d] LRU order: held lines hit, replaced line missed", scoreboard.cycle);
    end

    // Snoops in every window of a GETLLAR and PUTLLC pair
    fabric.round_trip = 24;
    for (int step = 0; step < 30; step++) begin
      line_address_t line;
      longint accepted;
      line = atomic_line(60 + step);
      clear_atomic_lines();
      ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(40), line_to_address(line)));
      accepted = scoreboard.cycle + 1;
      snoop_at(accepted + 3 * step - 4, step & 1, line, step % 3 != 2);
      if (step % 4 == 3) snoop_at(accepted + 3 * step - 4, 1 - (step & 1), line, 1);
      if (step % 5 == 4) remote_write(accepted + 3 * step - 2, step & 1, line, pattern_line(32'hABC0_0000 + step));
      wait_done(ticket);
      ticket = issue(make(OP_PUTLLC, 1, 128, ls_of_line(414 + step % 8), line_to_address(line)));
      wait_done(ticket);
      $display("[%0d] contention step %0d: snoop at %0d, PUTLLC status %0d", scoreboard.cycle, step, 3 * step - 4,
               status_of(ticket));
      cycles(4);
    end
    quiesce();

    // Write-throughs that wait behind a get of their line and are snooped meanwhile
    fabric.round_trip = 40;
    clear_atomic_lines();
    for (int index = 0; index < 2; index++) begin
      line_address_t line;
      line = atomic_line(100 + index);
      getllar(1, 30 + index, line, ticket, STATUS_OK, "GETLLAR before a write-through that waits");
      fabric.read_delay_line[line] = 120;
      void'(issue(make(OP_GET, 3, 128, ls_of_line(32 + index), line_to_address(line))));
      wait_live(line, FAB_READ, issued);
      ticket = issue(make(index == 0 ? OP_PUTLLUC : OP_PUTLLC, 1, 128, ls_of_line(420 + index), line_to_address(line)));
      cycles(30);
      snoop_at(scoreboard.cycle + 2, index, line, 1);
      if (index == 0) begin
        wait_live(line, FAB_WRITE, issued);
        snoop_at(issued + 3, 1, line, 0);
        expect_status(ticket, STATUS_OK, "PUTLLUC sent as a plain WRITE after a snoop while it waited");
      end else begin
        expect_status(ticket, STATUS_FAIL, "PUTLLC snooped while it waited behind a get of its line");
      end
      fabric.read_delay_line.delete(line);
    end

    // A sent PUTLLUC write-through answers HIT to READ, READ and WRITE until its DONE
    begin
      line_address_t line;
      line = atomic_line(102);
      getllar(1, 34, line, ticket, STATUS_OK, "GETLLAR before a snooped PUTLLUC write-through");
      fabric.write_delay_line[line] = 40;
      ticket = issue(make(OP_PUTLLUC, 1, 128, ls_of_line(422), line_to_address(line)));
      wait_live(line, FAB_WRITE, issued);
      snoop_at(issued + 4, 0, line, 0);
      snoop_at(issued + 10, 1, line, 0);
      snoop_at(issued + 16, 0, line, 1);
      expect_status(ticket, STATUS_OK, "PUTLLUC write-through snooped by READ, READ and WRITE");
      snoop_at(scoreboard.cycle + 8, 1, line, 0);
      cycles(20);
      fabric.write_delay_line.delete(line);
    end
    quiesce();

    // A snooped READ takes the line from a sent PUTLLC write-through, which answers HIT until its DONE
    begin
      line_address_t line;
      line = atomic_line(103);
      getllar(1, 35, line, ticket, STATUS_OK, "GETLLAR before a write-through snooped by READs");
      fabric.write_delay_line[line] = 40;
      ticket = issue(make(OP_PUTLLC, 1, 128, ls_of_line(423), line_to_address(line)));
      wait_live(line, FAB_WRITE, issued);
      snoop_at(issued + 3, 0, line, 0);
      snoop_at(issued + 9, 1, line, 0);
      snoop_at(issued + 15, 0, line, 0);
      expect_status(ticket, STATUS_OK, "PUTLLC write-through snooped by three READs");
      fabric.write_delay_line.delete(line);
      snoop_at(scoreboard.cycle + 8, 1, line, 0);
      cycles(20);
      issued = scoreboard.excl_seen;
      getllar(1, 35, line, ticket, STATUS_OK, "GETLLAR after a snooped READ took the line");
      if (scoreboard.excl_seen == issued) scoreboard.error("GETLLAR hit a line that a snooped READ had taken");
    end

    // Snooped WRITE between the local-store read of a passed PUTLLC and its WRITE
    fabric.round_trip = 24;
    for (int offset = 0; offset < 10; offset++) begin
      line_address_t line;
      longint start;
      int waited;
      line = atomic_line(110 + offset);
      getllar(1, 36, line, ticket, STATUS_OK, "GETLLAR before a PUTLLC snooped on its way out");
      ticket = issue(make(OP_PUTLLC, 1, 128, ls_of_line(424), line_to_address(line)));
      start = scoreboard.cycle;
      waited = 0;
      while (!local_store_read_since(424, start) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      snoop_at(scoreboard.cycle + offset, offset % 2, line, 1);
      wait_done(ticket);
      $display("[%0d] PUTLLC snooped %0d cycles after its local-store read: status %0d", scoreboard.cycle, offset,
               status_of(ticket));
    end

    // GETLLAR hit while get lines retire to the local store in every cycle
    getllar(1, 37, atomic_line(120), ticket, STATUS_OK, "GETLLAR holds a line before a get stream");
    void'(issue(make(OP_GET, 4, 32 * LINE_BYTES, ls_of_line(1300), GENERAL_BASE + 48'h10_0000)));
    cycles(fabric.round_trip + 20);
    ticket = issue(make(OP_GETLLAR, 1, 128, ls_of_line(38), line_to_address(atomic_line(120))));
    expect_status(ticket, STATUS_OK, "GETLLAR hit beside a stream of get retires");
    quiesce();

    // A GETLLAR accepted after a PUTLLC neither gives it a reservation nor takes one from it
    for (int step = 0; step < 4; step++) putllc_before_getllar(step >= 2, step % 2 == 1, step);
    fabric.round_trip = 40;
    $display("[%0d] lock-line summary: %0d READ_EXCL, %0d hits, %0d PUTLLC passed, %0d failed", scoreboard.cycle,
             scoreboard.excl_seen, scoreboard.atomic_hits, scoreboard.llc_passed, scoreboard.llc_failed);
  endtask

  // Same-line ordering
  task automatic test_hazards();
    mfc_ticket poll [3];
    mfc_ticket put;
    bit polling_done;
    mfc_ticket ticket;
    line_address_t line;
    longint put_accept;
    int polls;
    fabric.round_trip = 60;
    fabric.jitter = 10;
    snoop_percent = 3;
    max_cycles = 12000;
    line = line_address_t'(GENERAL_BASE >> 7) + 41'd7;
    software_ls_line(500, pattern_line(32'h5555_0000));

    // Three gets keep polling a line, so one is always live, while a put to it waits
    fork
      begin
        for (int index = 0; index < 3; index++) begin
          poll[index] = issue(make(OP_GET, 1 + index, 128, ls_of_line(600 + index), line_to_address(line)));
          cycles(25);
        end
        polls = 0;
        while (!polling_done) begin
          for (int index = 0; index < 3; index++) begin
            if (status_of(poll[index]) != STATUS_OPEN) begin
              poll[index] = issue(make(OP_GET, 1 + index, 128, ls_of_line(600 + index), line_to_address(line)));
              polls++;
            end
          end
          @(posedge clk);
        end
      end
      begin
        polling_done = 0;
        cycles(400);
        put = issue(make(OP_PUT, 4, 128, ls_of_line(500), line_to_address(line)));
        put_accept = scoreboard.cycle;
        while (status_of(put) == STATUS_OPEN && scoreboard.cycle - put_accept < 2000) @(posedge clk);
        cycles(200);
        polling_done = 1;
      end
    join
    if (status_of(put) != STATUS_OK)
      scoreboard.error($sformatf("put behind polling gets did not complete in 2000 cycles (%0d polls)", polls));
    else
      $display("[%0d] put behind polling gets completed after %0d cycles, %0d polls in all", scoreboard.cycle,
               put.command.complete_cycle - put_accept, polls);
    quiesce();

    // Get and put of one line in both orders, no fence
    for (int round = 0; round < 4; round++) begin
      line_address_t target;
      target = line + 41'(1 + round);
      software_ls_line(510 + round, pattern_line(32'h6000_0000 + round));
      if (round % 2 == 0) begin
        void'(issue(make(OP_GET, 4, 128, ls_of_line(620 + round), line_to_address(target))));
        void'(issue(make(OP_PUT, 5, 128, ls_of_line(510 + round), line_to_address(target))));
      end else begin
        void'(issue(make(OP_PUT, 5, 128, ls_of_line(510 + round), line_to_address(target))));
        void'(issue(make(OP_GET, 4, 128, ls_of_line(620 + round), line_to_address(target))));
      end
      void'(issue(make(OP_PUT, 6, 64, ls_of_line(530 + round) + 18'd64, line_to_address(target) + 48'd64)));
      cycles(20);
    end
    quiesce();

    // Fenced get sees the put of its tag
    software_ls_line(540, pattern_line(32'h7777_0000));
    void'(issue(make(OP_PUT, 7, 128, ls_of_line(540), line_to_address(line + 41'd10))));
    ticket = issue(make(OP_GET, 7, 128, ls_of_line(640), line_to_address(line + 41'd10), 1));
    expect_status(ticket, STATUS_OK, "fenced get behind a put of its tag");
    if (actual.read_ls_line(640) !== pattern_line(32'h7777_0000)) scoreboard.error("fenced get did not see the put data");

    // Gets of one line from many tags pass each other
    for (int index = 0; index < 6; index++) begin
      void'(issue(make(OP_GET, 8 + index, 32, ls_of_line(650 + index) + 18'(32 * (index % 4)),
                       line_to_address(line + 41'd20) + 48'(32 * (index % 4)))));
    end
    quiesce();

    // Two puts wait on two lines; a later get of the second line must wait behind its put
    fabric.round_trip = 30;
    fabric.jitter = 0;
    for (int round = 0; round < 8; round++) begin
      line_address_t first_line;
      line_address_t second_line;
      first_line = line + 41'(40 + 2 * round);
      second_line = first_line + 41'd1;
      software_ls_line(560 + round, pattern_line(32'h9900_0000 + round));
      software_ls_line(570 + round, pattern_line(32'h9A00_0000 + round));
      fabric.read_delay_line[first_line] = 60;
      fabric.read_delay_line[second_line] = 110;
      void'(issue(make(OP_GET, 24, 128, ls_of_line(660 + round), line_to_address(first_line))));
      void'(issue(make(OP_GET, 25, 128, ls_of_line(670 + round), line_to_address(second_line))));
      cycles(10);
      void'(issue(make(OP_PUT, 26, 128, ls_of_line(570 + round), line_to_address(first_line))));
      void'(issue(make(OP_PUT, 27, 128, ls_of_line(560 + round), line_to_address(second_line))));
      cycles(75);
      ticket = issue(make(OP_GET, 28, 128, ls_of_line(680 + round), line_to_address(second_line)));
      wait_done(ticket);
      if (actual.read_ls_line(680 + round) !== pattern_line(32'h9900_0000 + round))
        scoreboard.error($sformatf("round %0d: a get that came while a put of its line waited did not see the put", round));
      quiesce();
      fabric.read_delay_line.delete(first_line);
      fabric.read_delay_line.delete(second_line);
    end
    $display("[%0d] later gets waited behind waiting puts in 8 rounds", scoreboard.cycle);

    // Sub-line puts to one line from two tags
    for (int index = 0; index < 8; index++) begin
      software_ls_line(700 + index, pattern_line(32'h8800_0000 + index));
      void'(issue(make(OP_PUT, 16 + index % 2, 16, ls_of_line(700 + index) + 18'(16 * index),
                       line_to_address(line + 41'd30) + 48'(16 * index))));
    end
    quiesce();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    mfc_ticket ticket;
    mfc_ticket first_after;
    logic [31:0] value;
    fabric.round_trip = 100;
    fabric.jitter = 20;
    snoop_percent = 4;
    max_cycles = 9000;

    // Fill the block
    ticket = issue(make(OP_GET, 0, 24, 18'd3, GENERAL_BASE + 48'd3));
    expect_status(ticket, STATUS_ERROR, "illegal command before the reset");
    getllar(1, 2000, atomic_line(0), ticket, STATUS_OK, "GETLLAR before the reset");
    proxy_command(make(OP_GET, 3, 8192, ls_of_line(1500), GENERAL_BASE + 48'h10000));
    proxy_command(make(OP_PUT, 7, 8192, ls_of_line(1580), GENERAL_BASE + 48'h20000));
    proxy_command(make(OP_GET, 9, 8192, ls_of_line(1660), GENERAL_BASE + 48'h30000));
    for (int index = 0; index < 16; index++) begin
      void'(issue(make(index % 2 ? OP_PUT : OP_GET, 10 + index, 1024, ls_of_line(20 * index), GENERAL_BASE + 48'(index * 1024))));
    end
    cycles(150);
    $display("[%0d] %0d lines in the fabric before the reset", scoreboard.cycle, scoreboard.live.size());

    // Reset with a register read waiting and an access in the first cycle after it
    fork
      core_reset(6, 1);
      begin
        cycles(2);
        read_check(REG_ID, "ID read held across the core reset");
      end
      begin
        wait (rst_n === 1'b0);
        first_after = issue(make(OP_GET, 4, 128, ls_of_line(1600), GENERAL_BASE + 48'h40000));
        wait (rst_n === 1'b1);
        snoop_at(scoreboard.cycle + 3, 0, atomic_line(0), 1, 1);
        snoop_at(scoreboard.cycle + 3, 1, line_address_t'(GENERAL_BASE >> 7), 0, 1);
      end
    join
    cycles(4);
    if (first_after.command == null || first_after.command.accept_cycle != scoreboard.core_reset_end)
      scoreboard.error("command offered across the core reset not taken in the first normal cycle");
    else
      $display("[%0d] command taken in cycle %0d, the first after the reset", scoreboard.cycle,
               first_after.command.accept_cycle);
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING after the core reset");
    read_check(REG_PROXY_LOST, "PROXY_LOST after the core reset");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS kept through the core reset");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after the core reset");
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE after the core reset");
    putllc(1, 1700, atomic_line(0), STATUS_FAIL, "PUTLLC after the core reset");

    // New traffic reuses tracker indices
    for (int index = 0; index < 12; index++) begin
      void'(issue(make(index % 2 ? OP_PUT : OP_GET, index, 1024, ls_of_line(1000 + 9 * index), GENERAL_BASE + 48'h80000 + 48'(index * 1024))));
    end
    proxy_command(make(OP_GET, 5, 512, ls_of_line(1800), GENERAL_BASE + 48'h90000));
    quiesce();
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING when idle");
    write_register(REG_PROXY_LOST, 32'hFFFF_FFFF);
    read_check(REG_PROXY_LOST, "PROXY_LOST after clearing");
    write_register(REG_ERROR_STATUS, 32'hF);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after clearing");

    // A second reset from idle, in the other axi_phase
    core_reset(4, 0);
    cycles(4);
    read_check(REG_PROXY_LOST, "PROXY_LOST after a reset from idle");
    ticket = issue(make(OP_GET, 1, 256, ls_of_line(1900), GENERAL_BASE + 48'hA0000));
    expect_status(ticket, STATUS_OK, "get after the second reset");
  endtask

  // AXI reset alone in mid-traffic
  task automatic test_axi_reset();
    mfc_ticket ticket;
    logic [31:0] value;
    fabric.round_trip = 150;
    fabric.jitter = 0;
    snoop_percent = 3;
    max_cycles = 9000;

    // State to lose and state to keep
    getllar(1, 2000, atomic_line(0), ticket, STATUS_OK, "GETLLAR before the AXI reset");
    cycles(12);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after the GETLLAR");
    write_register(REG_ATOMIC_CONTROL, 32'h50);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after writing the stored field");
    proxy_command(make(OP_GET, 6, 3, ls_of_line(1400), GENERAL_BASE));
    cycles(20);
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after an illegal proxy command");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after an illegal proxy command");
    proxy_command(make(OP_GET, 4, 1024, ls_of_line(1500), GENERAL_BASE + 48'h10000));
    proxy_command(make(OP_PUT, 5, 1024, ls_of_line(1520), GENERAL_BASE + 48'h20000));
    for (int index = 0; index < 8; index++) begin
      void'(issue(make(index % 2 ? OP_PUT : OP_GET, 10 + index, 1024, ls_of_line(20 * index), GENERAL_BASE + 48'(index * 1024))));
    end
    cycles(20);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL before the AXI reset");

    // Reset with a read offered during it
    fork
      axi_reset(4);
      begin
        axi_edge();
        axi_edge();
        read_check(REG_ID, "ID read offered during the AXI reset");
      end
    join
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING after the AXI reset");
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after the AXI reset");
    read_check(REG_PROXY_LOST, "PROXY_LOST after the AXI reset");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after the AXI reset");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after the AXI reset");
    read_check(REG_PROXY_CLAIM, "PROXY_CLAIM after the AXI reset");
    write_register(REG_PROXY_CLAIM, 0);
    quiesce();
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING when idle");
    putllc(1, 1700, atomic_line(0), STATUS_OK, "PUTLLC with the reservation kept through the AXI reset");
    proxy_command(make(OP_PUTLLC, 8, 128, ls_of_line(1710), line_to_address(atomic_line(0))));
    quiesce();
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after a failed proxy PUTLLC");
    proxy_command(make(OP_GET, 9, 512, ls_of_line(1800), GENERAL_BASE + 48'h90000));
    quiesce();
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING at the end");

    // A write started in the first axi_clk cycle after a reset completes
    axi_reset(2);
    write_register(REG_ATOMIC_CONTROL, 32'h0000_0090);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL written right after an AXI reset");
  endtask

  // Register map, claim and proxy commands
  task automatic test_axi_proxy();
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;
    logic [127:0] first;
    logic [127:0] second;
    fabric.round_trip = 80;
    max_cycles = 14000;

    // Registers
    read_check(REG_ID, "ID");
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE when idle");
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING when idle");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS at start");
    for (int index = 0; index < 3; index++) begin
      logic [7:0] address;
      address = index == 0 ? 8'h30 : (index == 1 ? 8'h80 : 8'hFC);
      axi_read(address, value, response, accepted);
      if (response !== AXI_SLVERR || value !== 0)
        scoreboard.error($sformatf("read of unmapped 0x%02h answered %0d with 0x%08h", address, response, value));
      write_register(address, 32'hFFFF_FFFF);
    end
    write_register(REG_ATOMIC_CONTROL, 32'h0000_00A0, 4'b0001);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after a one-byte-strobe write");
    write_register(REG_ATOMIC_CONTROL, 32'h0000_0051, 4'b0000);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after a write without strobes");
    write_register(REG_ATOMIC_CONTROL, 32'hFFFF_FF51, 4'b1110);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after a write that skips byte 0");
    write_register(REG_ATOMIC_CONTROL, 32'h0000_0030, 4'hF, 1);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL written data first");
    write_register(REG_ATOMIC_CONTROL, 32'h0000_0000, 4'hF, 2);
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL written address first");

    // Byte address bits [1:0] are not decoded
    read_check(REG_ID + 8'd3, "ID at byte offset 3");
    write_register(REG_ATOMIC_CONTROL + 8'd2, 32'h0000_0060);
    read_check(REG_ATOMIC_CONTROL + 8'd1, "ATOMIC_CONTROL written and read at byte offsets");
    write_register(REG_ATOMIC_CONTROL, 32'h0000_0000);

    // Claim semantics
    read_check(REG_PROXY_CLAIM, "first claim");
    read_check(REG_PROXY_CLAIM, "second claim while held");
    write_register(REG_PROXY_CLAIM, 32'h0);
    read_check(REG_PROXY_CLAIM, "claim after release");
    write_register(REG_PROXY_CLAIM, 32'h1234);

    // Two masters interleave their staging words through the claim
    first = make(OP_GET, 2, 512, ls_of_line(100), GENERAL_BASE + 48'h1000);
    second = make(OP_PUT, 3, 384, ls_of_line(200), GENERAL_BASE + 48'h3000);
    software_ls_line(200, pattern_line(32'h2222_0000));
    fork
      begin
        read_check(REG_PROXY_CLAIM, "master A claims");
        write_register(REG_PROXY_CMD0, first[31:0]);
        cycles(10);
        write_register(REG_PROXY_CMD0 + 8'd4, first[63:32]);
        cycles(10);
        write_register(REG_PROXY_CMD0 + 8'd8, first[95:64]);
        cycles(10);
        write_register(REG_PROXY_CMD3, first[127:96]);
      end
      begin
        cycles(30);
        proxy_command(second);
      end
    join
    cycles(40);
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING with two proxy commands");
    quiesce();
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING after both");
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after good commands");

    // Staging written without a claim is dropped
    for (int index = 0; index < 4; index++) write_register(8'(4 * index), first[32*index +: 32]);
    cycles(40);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after a command without claim");
    write_register(REG_ERROR_STATUS, 32'h8);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after clearing bit 3");

    // Illegal and failing proxy commands
    proxy_command(make(9, 11, 128, ls_of_line(300), GENERAL_BASE));
    proxy_command(make(OP_GET, 13, 128, ls_of_line(302), GENERAL_BASE) | (128'd1 << 120));
    proxy_command(make(OP_PUTLLC, 12, 128, ls_of_line(301), line_to_address(atomic_line(3))));
    quiesce();
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after illegal and failed proxy commands");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after an illegal proxy command");

    // Writes elsewhere leave the sticky bits alone
    write_register(REG_PROXY_CLAIM, 32'hFFFF_FFFF);
    write_register(REG_PROXY_LOST, 32'h0);
    write_register(REG_ERROR_STATUS, 32'h0);
    write_register(REG_PROXY_ERROR, 32'h0);
    write_register(REG_ATOMIC_CONTROL, 32'hFFFF_FFFE);
    write_register(REG_PROXY_QUEUE, 32'hFFFF_FFFF);
    write_register(REG_PROXY_OUTSTANDING, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'hFFFF_FFFF);
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after writes elsewhere");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after writes elsewhere");
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after an all-ones write without a context switch");
    read_check(REG_ID, "ID after a write to it");
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE after a write to it");
    read_check(REG_PROXY_CLAIM, "claim after writes elsewhere");
    read_check(REG_PROXY_CMD0, "write-only PROXY_CMD0");
    read_check(REG_PROXY_CMD3, "write-only PROXY_CMD3");
    write_register(REG_PROXY_CLAIM, 32'h0);
    write_register(REG_ATOMIC_CONTROL, 32'h0);
    write_register(REG_PROXY_ERROR, 32'h0000_0800);
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after clearing one bit");
    write_register(REG_PROXY_ERROR, 32'hFFFF_FFFF);
    write_register(REG_ERROR_STATUS, 32'hF);

    // Proxy atomics through the claim
    software_ls_line(310, pattern_line(32'h3131_0000));
    proxy_command(make(OP_GETLLAR, 13, 128, ls_of_line(311), line_to_address(atomic_line(4))));
    quiesce();
    read_check(REG_ATOMIC_CONTROL, "ATOMIC_CONTROL after a proxy GETLLAR");
    proxy_command(make(OP_PUTLLC, 13, 128, ls_of_line(310), line_to_address(atomic_line(4))));
    quiesce();
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after a passed proxy PUTLLC");

    // Outstanding bit while a long command is in the fabric
    fabric.read_delay_line[line_address_t'((GENERAL_BASE + 48'h8000) >> 7)] = 1500;
    proxy_command(make(OP_GET, 20, 128, ls_of_line(400), GENERAL_BASE + 48'h8000));
    cycles(60);
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING during a long get");
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE during a long get");

    // Fill the proxy queue behind the long get with fenced followers
    begin
      int queued;
      bit full;
      full = 0;
      queued = 0;
      while (!full && queued < 24) begin
        logic [31:0] free;
        logic [1:0] free_response;
        longint free_accepted;
        axi_read(REG_PROXY_QUEUE, free, free_response, free_accepted);
        if (free[4:0] == 0) begin
          full = 1;
        end else begin
          proxy_command(make(OP_GET, 20, 16, ls_of_line(410 + queued), GENERAL_BASE + 48'h9000 + 48'(128 * queued), 1));
          queued++;
        end
      end
      $display("[%0d] proxy queue full after %0d fenced commands", scoreboard.cycle, queued);
      if (!full) scoreboard.error("PROXY_QUEUE never read zero with fenced proxy commands waiting");
      proxy_queue_full_expected = full;
      proxy_command(make(OP_GET, 21, 16, ls_of_line(450), GENERAL_BASE + 48'hA000));
      proxy_queue_full_expected = 0;
      write_register(REG_PROXY_CLAIM, 0);
      read_check(REG_ERROR_STATUS, "ERROR_STATUS after a command into a full queue");
    end
    quiesce(30000);
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE after the full queue");
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING after the full queue");
    write_register(REG_ERROR_STATUS, 32'hF);

    // Staging words written one byte lane at a time
    begin
      logic [127:0] word;
      word = make(OP_GET, 14, 256, ls_of_line(330), GENERAL_BASE + 48'h5000);
      read_check(REG_PROXY_CLAIM, "claim for a command staged by byte lanes");
      for (int index = 0; index < 3; index++) begin
        write_register(8'(4 * index), ~word[32*index +: 32]);
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] data;
          data = ~word[32*index +: 32];
          data[8*lane +: 8] = word[32*index + 8*lane +: 8];
          write_register(8'(4 * index), data, 4'(1 << lane));
        end
      end
      write_register(REG_PROXY_CMD3, 32'hFFFF_FF00, 4'b0001);
      quiesce();
      read_check(REG_PROXY_ERROR, "PROXY_ERROR after a command staged by byte lanes");
      read_check(REG_ERROR_STATUS, "ERROR_STATUS after a command staged by byte lanes");
    end

    // Clear sticky bits one byte lane at a time
    for (int index = 0; index < 4; index++) proxy_command(make(10, 1 + 8 * index, 16, 18'h0, GENERAL_BASE));
    quiesce();
    read_check(REG_PROXY_ERROR, "PROXY_ERROR with a bit in every byte");
    write_register(REG_PROXY_ERROR, 32'hFFFF_FFFF, 4'b0100);
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after clearing byte 2");
    write_register(REG_ERROR_STATUS, 32'hF, 4'b1110);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after a clear that skips byte 0");
    write_register(REG_PROXY_ERROR, 32'hFFFF_FFFF, 4'b1011);
    read_check(REG_PROXY_ERROR, "PROXY_ERROR after clearing the other bytes");
    write_register(REG_ERROR_STATUS, 32'hF, 4'b0001);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after clearing byte 0");

    // Two proxy commands of every tag, the first held in the fabric
    for (int tag = 0; tag < 32; tag++) begin
      hold_line(line_address_t'((GENERAL_BASE + 48'h4_0000) >> 7) + 41'(tag));
      proxy_command(make(OP_GET, tag, 128, ls_of_line(1200 + tag), GENERAL_BASE + 48'h4_0000 + 48'(128 * tag)));
    end
    for (int tag = 0; tag < 32; tag++) begin
      proxy_command(make(OP_GET, tag, 64, ls_of_line(1240 + tag), GENERAL_BASE + 48'h5_0000 + 48'(128 * tag)));
    end
    begin
      int waited;
      waited = 0;
      while (scoreboard.commands.size() > 32 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
    end
    cycles(40);
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING with one command of every tag left");
    for (int tag = 0; tag < 32; tag++) begin
      line_address_t line;
      line = line_address_t'((GENERAL_BASE + 48'h4_0000) >> 7) + 41'(tag);
      fabric.release_read(line, scoreboard.cycle + 3);
      fabric.read_delay_line.delete(line);
    end
    quiesce();
    read_check(REG_PROXY_QUEUE, "PROXY_QUEUE at the end");
    read_check(REG_PROXY_OUTSTANDING, "PROXY_OUTSTANDING at the end");
    read_check(REG_PROXY_ERROR, "PROXY_ERROR at the end");
  endtask

  // Fabric RETRY and ERROR, stray tags, and illegal commands
  task automatic test_fabric_errors();
    mfc_ticket ticket;
    line_address_t base;
    fabric.round_trip = 50;
    fabric.jitter = 10;
    snoop_percent = 2;
    max_cycles = 12000;
    base = line_address_t'(ERROR_BASE >> 7);

    // Retried reads and retried writes whose data is finally checked
    for (int index = 0; index < 8; index++) begin
      fabric.retry_line[base + 41'(index)] = 1 + index % 3;
      fabric.retry_line[base + 41'(16 + index)] = 1 + index % 2;
      software_ls_line(100 + index, pattern_line(32'hD00D_0000 + index));
    end
    ticket = issue(make(OP_GET, 1, 1024, ls_of_line(20), line_to_address(base)));
    expect_status(ticket, STATUS_OK, "get of 8 lines, each retried");
    ticket = issue(make(OP_PUT, 2, 1024, ls_of_line(100), line_to_address(base + 41'd16)));
    expect_status(ticket, STATUS_OK, "put of 8 lines, each WRITE retried");
    for (int index = 0; index < 8; index++) begin
      if (actual.read_fabric(base + 41'(16 + index)) !== pattern_line(32'hD00D_0000 + index))
        scoreboard.error($sformatf("retried WRITE of line %0d left other data in the fabric", index));
    end

    // Random retries under load
    fabric.retry_read_percent = 15;
    fabric.retry_write_percent = 15;
    for (int index = 0; index < 24; index++) begin
      void'(issue(make(index % 2 ? OP_PUT : OP_GET, index, 512, ls_of_line(200 + 5 * index),
                       line_to_address(base + 41'(64 + 4 * index)))));
    end
    quiesce();
    fabric.retry_read_percent = 0;
    fabric.retry_write_percent = 0;

    // Fabric ERROR on a READ, a WRITE and a READ_EXCL
    fabric.error_line[base + 41'd202] = 1;
    ticket = issue(make(OP_GET, 3, 512, ls_of_line(400), line_to_address(base + 41'd200)));
    expect_status(ticket, STATUS_ERROR, "get with one line answered ERROR");
    fabric.error_line[base + 41'd211] = 1;
    ticket = issue(make(OP_PUT, 4, 256, ls_of_line(100), line_to_address(base + 41'd210)));
    expect_status(ticket, STATUS_ERROR, "put with one WRITE answered ERROR");
    fabric.error_line[base + 41'd220] = 1;
    ticket = issue(make(OP_GETLLAR, 5, 128, ls_of_line(410), line_to_address(base + 41'd220)));
    expect_status(ticket, STATUS_ERROR, "GETLLAR answered ERROR");
    putllc(5, 101, base + 41'd220, STATUS_FAIL, "PUTLLC after a GETLLAR that failed");
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after fabric errors");
    write_register(REG_ERROR_STATUS, 32'h4);
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after clearing bit 2");

    // Illegal commands: nothing reaches the fabric
    begin
      logic [127:0] words [$];
      words.push_back(make(7, 1, 16, 18'h0, ERROR_BASE));
      words.push_back(make(15, 1, 16, 18'h0, ERROR_BASE));
      words.push_back(make(OP_GET, 1, 0, 18'h0, ERROR_BASE));
      words.push_back(make(OP_GET, 1, 3, 18'h0, ERROR_BASE));
      words.push_back(make(OP_PUT, 1, 2, 18'h1, ERROR_BASE + 48'd1));
      words.push_back(make(OP_GET, 1, 8, 18'h4, ERROR_BASE + 48'd4));
      words.push_back(make(OP_PUT, 1, 24, 18'h0, ERROR_BASE));
      words.push_back(make(OP_GET, 1, 32, 18'h8, ERROR_BASE + 48'd8));
      words.push_back(make(OP_GET, 1, 16, 18'h10, ERROR_BASE + 48'h20));
      words.push_back(make(OP_PUT, 1, 16400, 18'h0, ERROR_BASE));
      words.push_back(make(OP_GETLLAR, 1, 64, 18'h0, ERROR_BASE));
      words.push_back(make(OP_PUTLLC, 1, 128, 18'h80, ERROR_BASE + 48'h40));
      words.push_back(make(OP_PUTLLUC, 1, 128, 18'h40, ERROR_BASE + 48'h40));
      words.push_back(make(OP_GETL, 1, 12, 18'h0, ERROR_BASE));
      words.push_back(make(OP_PUTL, 1, 16392, 18'h0, ERROR_BASE));
      // A legal get with one reserved bit set, at either end of the reserved field
      words.push_back(make(OP_GET, 1, 16, 18'h0, ERROR_BASE) | (128'd1 << 91));
      words.push_back(make(OP_GET, 1, 16, 18'h0, ERROR_BASE) | (128'd1 << 127));
      words.push_back(make(OP_GETLLAR, 1, 128, 18'h0, ERROR_BASE) | (128'd1 << 109));
      foreach (words[index]) begin
        ticket = issue(words[index]);
        expect_status(ticket, STATUS_ERROR, $sformatf("illegal command %0d", index));
      end
      ticket = issue(make(OP_GET, 1, 16384, 18'h0, ERROR_BASE + 48'h10000));
      expect_status(ticket, STATUS_OK, "largest legal get");
    end
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after illegal commands");
    write_register(REG_ERROR_STATUS, 32'hF);

    // Data and responses for free trackers and tags beyond the tracker count are dropped
    quiesce();
    begin
      int tags [$] = '{0, 7, LINE_TRACKERS - 1, LINE_TRACKERS, 127, 255};
      foreach (tags[index]) begin
        fabric.stray(tags[index], 1, 0, scoreboard.cycle + 2);
        cycles(8);
        read_check(REG_ERROR_STATUS, $sformatf("ERROR_STATUS after a data line for tag %0d", tags[index]));
        write_register(REG_ERROR_STATUS, 32'h4);
        for (int code = RSP_DONE; code <= RSP_ERROR; code++) begin
          fabric.stray(tags[index], 0, code, scoreboard.cycle + 2);
          cycles(8);
          read_check(REG_ERROR_STATUS, $sformatf("ERROR_STATUS after response %0d for tag %0d", code, tags[index]));
          write_register(REG_ERROR_STATUS, 32'h4);
        end
      end
    end

    // Tags beyond the tracker count in the middle of traffic
    for (int index = 0; index < 8; index++) begin
      software_ls_line(120 + index, pattern_line(32'hE0E0_0000 + index));
      void'(issue(make(index % 2 ? OP_PUT : OP_GET, 20 + index, 512, ls_of_line(120 + 4 * index),
                       line_to_address(base + 41'(400 + 4 * index)))));
    end
    for (int index = 0; index < 12; index++) begin
      fabric.stray(LINE_TRACKERS + 3 * index, index % 2, index % 3, scoreboard.cycle + 30 + 7 * index);
    end
    quiesce();
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after stray tags in traffic");

    // RETRY of a READ_EXCL and of a write-through, without snoops
    snoop_percent = 0;
    fabric.jitter = 0;
    fabric.round_trip = 30;
    fabric.retry_line[base + 41'd230] = 1;
    ticket = issue(make(OP_GETLLAR, 5, 128, ls_of_line(412), line_to_address(base + 41'd230)));
    expect_status(ticket, STATUS_OK, "GETLLAR whose READ_EXCL is retried");
    fabric.retry_line[base + 41'd230] = 1;
    putllc(5, 102, base + 41'd230, STATUS_OK, "PUTLLC whose write-through is retried");

    // ERROR on a READ_EXCL next to a snooped WRITE of its line
    for (int offset = -2; offset <= 2; offset++) begin
      line_address_t line;
      longint issued;
      line = base + 41'(242 + offset);
      fabric.error_line[line] = 1;
      ticket = issue(make(OP_GETLLAR, 5, 128, ls_of_line(413), line_to_address(line)));
      wait_live(line, FAB_READ_EXCL, issued);
      snoop_at(issued + fabric.round_trip + offset, offset & 1, line, 1);
      expect_status(ticket, STATUS_ERROR, $sformatf("GETLLAR answered ERROR %0d cycles from a snoop", offset));
    end
    read_check(REG_ERROR_STATUS, "ERROR_STATUS after ERROR on READ_EXCL");

    // A single read beat for a tag of T or more, or for a free tracker, is dropped without effect:
    // the next line retires 8 cycles after its own last beat with its own data
    quiesce();
    begin
      int tags [2] = '{LINE_TRACKERS + 39, 40};
      foreach (tags[index]) begin
        logic [31:0] error_status;
        string what;
        what = tags[index] >= LINE_TRACKERS ? "out-of-range" : "free";
        what = $sformatf("single read beat for %s tag %0d", what, tags[index]);
        write_register(REG_ERROR_STATUS, 32'hF);
        quiesce();
        fabric.stray(tags[index], 1, 0, scoreboard.cycle + 2, 1);
        cycles(8);
        ticket = issue(make(OP_GET, 6, 128, ls_of_line(440 + index), line_to_address(base + 41'(260 + index))));
        expect_status(ticket, STATUS_OK, {"get of one line after a ", what});
        cycles(40);
        check_register(REG_ERROR_STATUS, {"ERROR_STATUS after a ", what}, error_status);
        if (error_status[2] !== 1'b1) scoreboard.error($sformatf("%s: ERROR_STATUS bit 2 not set", what));
      end
    end
    ticket = issue(make(OP_GET, 6, 512, ls_of_line(444), line_to_address(base + 41'd264)));
    expect_status(ticket, STATUS_OK, "get of four lines after single stray read beats");
  endtask

  // Sweep addresses and held reads
  localparam logic [47:0] SWEEP_BASE = 48'h0000_6000_0000;
  localparam int HOLD_CYCLES = 100000;

  function automatic line_address_t sweep_line(int index);
    return line_address_t'((SWEEP_BASE >> 7) + index);
  endfunction

  // Hold a read in the fabric until it is released
  function automatic void hold_line(line_address_t line);
    fabric.read_delay_line[line] = HOLD_CYCLES;
  endfunction

  task automatic release_and_wait(line_address_t line);
    int waited;
    fabric.release_read(line, scoreboard.cycle + 3);
    waited = 0;
    while (find_live(line, FAB_READ) >= 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    fabric.read_delay_line.delete(line);
  endtask

  // Every byte offset, slow credits, every command slot and every line tracker
  task automatic test_sweep();
    mfc_ticket ticket;
    mfc_ticket holders [$];
    mfc_ticket followers [$];
    longint issued;
    int tags_seen [int];
    int written;
    fabric.round_trip = 16;
    fabric.jitter = 0;
    fabric.credit_delay = 1;
    max_cycles = 40000;

    // One byte at every offset of a line, put and get
    for (int offset = 0; offset < LINE_BYTES; offset++) begin
      void'(issue(make(OP_PUT, offset % 32, 1, ls_of_line(offset) + 18'(offset),
                       line_to_address(sweep_line(offset)) + 48'(offset))));
      void'(issue(make(OP_GET, offset % 32, 1, ls_of_line(200 + offset) + 18'(offset),
                       line_to_address(sweep_line(256 + offset)) + 48'(offset))));
    end
    quiesce();
    $display("[%0d] single bytes at every offset done", scoreboard.cycle);

    // Credits returned long after their commands
    fabric.credit_delay = 40;
    void'(issue(make(OP_GET, 1, 24 * LINE_BYTES, ls_of_line(400), line_to_address(sweep_line(1024)))));
    void'(issue(make(OP_PUT, 2, 24 * LINE_BYTES, ls_of_line(430), line_to_address(sweep_line(1100)))));
    quiesce();
    fabric.credit_delay = 1;
    $display("[%0d] slow credit return done", scoreboard.cycle);

    // Credits withheld while 96 put lines queue, then returned in a burst
    written = scoreboard.lines_written;
    fabric.credits_held = 1;
    for (int index = 0; index < 8; index++) begin
      void'(issue(make(OP_PUT, 16 + index, 12 * LINE_BYTES, ls_of_line(1200 + 12 * index),
                       line_to_address(sweep_line(1200 + 12 * index)))));
    end
    cycles(300);
    written = scoreboard.lines_written - written;
    if (written != FAB_CMD_CREDITS || scoreboard.credits != 0)
      scoreboard.error($sformatf("credits withheld: %0d WRITEs sent, %0d credits left", written, scoreboard.credits));
    else
      $display("[%0d] credits withheld: %0d WRITEs sent, %0d put commands waiting", scoreboard.cycle, written,
               scoreboard.commands.size());
    fabric.credits_held = 0;
    quiesce();
    $display("[%0d] withheld credits returned, put stream done", scoreboard.cycle);

    // Illegal commands in every command slot, each behind one more held get
    for (int slot = 0; slot < 64; slot++) begin
      line_address_t line;
      logic [127:0] word;
      case (slot % 4)
        0: word = make(7 + slot % 9, slot % 32, 16, 18'h0, SWEEP_BASE);
        1: word = make(OP_GET, slot % 32, 3, 18'h0, SWEEP_BASE);
        2: word = make(OP_PUT, slot % 32, 16, 18'h10, SWEEP_BASE + 48'h20);
        default: word = make(OP_GETLLAR, slot % 32, 256, 18'h0, SWEEP_BASE);
      endcase
      ticket = issue(word);
      wait_done(ticket);
      if (status_of(ticket) != STATUS_ERROR)
        scoreboard.error($sformatf("illegal command behind %0d held gets completed with status %0d", slot,
                                   status_of(ticket)));
      if (slot == 63) break;
      line = sweep_line(2048 + slot);
      hold_line(line);
      holders.push_back(issue(make(OP_GET, slot % 32, LINE_BYTES, ls_of_line(500 + slot), line_to_address(line))));
      wait_live(line, FAB_READ, issued);
    end
    $display("[%0d] illegal commands checked beside %0d held gets", scoreboard.cycle, holders.size());
    for (int slot = 0; slot < 63; slot++) fabric.release_read(sweep_line(2048 + slot), scoreboard.cycle + 3);
    foreach (holders[index]) check_status(holders[index], STATUS_OK, $sformatf("held get %0d", index));
    quiesce();
    for (int slot = 0; slot < 63; slot++) fabric.read_delay_line.delete(sweep_line(2048 + slot));

    // Hold all trackers but one, then free them from the top, one a step
    for (int line = 0; line < LINE_TRACKERS - 1; line++) hold_line(sweep_line(4096 + line));
    for (int part = 0; part < 5; part++) begin
      void'(issue(make(OP_GET, 3 + part, 19 * LINE_BYTES, ls_of_line(600 + 19 * part),
                       line_to_address(sweep_line(4096 + 19 * part)))));
    end
    while (scoreboard.live.size() < LINE_TRACKERS - 1) @(posedge clk);
    $display("[%0d] %0d trackers held", scoreboard.cycle, scoreboard.live.size());
    for (int step = 0; step < LINE_TRACKERS; step++) begin
      line_address_t line;
      longint write_cycle;
      int write_tag;

      // Release the held read with the highest tag
      if (step > 0) begin
        int highest;
        highest = -1;
        foreach (scoreboard.live[tag]) begin
          if (scoreboard.live[tag].op == FAB_READ && scoreboard.live[tag].line >= sweep_line(4096)
              && scoreboard.live[tag].line < sweep_line(4096 + LINE_TRACKERS) && tag > highest) highest = tag;
        end
        if (highest < 0) break;
        release_and_wait(scoreboard.live[highest].line);
      end

      // Passed PUTLLC: READs answer HIT until DONE, a WRITE marks it, and its RETRY fails it
      line = sweep_line(8192 + step);
      ticket = issue(make(OP_GETLLAR, 31, LINE_BYTES, ls_of_line(700 + step % 8), line_to_address(line)));
      check_status(ticket, STATUS_OK, $sformatf("GETLLAR of sweep step %0d", step));
      fabric.write_delay_line[line] = 30;
      fabric.retry_line[line] = 1;
      ticket = issue(make(OP_PUTLLC, 31, LINE_BYTES, ls_of_line(710 + step % 8), line_to_address(line)));
      wait_live(line, FAB_WRITE, write_cycle);
      write_tag = -1;
      foreach (scoreboard.live[tag]) if (scoreboard.live[tag].line == line) write_tag = tag;
      tags_seen[write_tag] = 1;
      snoop_at(write_cycle + 3, 0, line, 0);
      snoop_at(write_cycle + 8, 1, line, 0);
      snoop_at(write_cycle + 9, 0, line, 0);
      snoop_at(write_cycle + 13, step & 1, line, 1);
      expect_status(ticket, STATUS_FAIL, $sformatf("PUTLLC on tracker %0d snooped and retried", write_tag));
      fabric.write_delay_line.delete(line);

      // A plain get of the line finds no tracker left behind on it, and its READ answers snoops NULL
      followers.push_back(issue(make(OP_GET, 30, 8, ls_of_line(720 + step % 8) + 18'd8, line_to_address(line) + 48'd8)));
      wait_live(line, FAB_READ, issued);
      snoop_at(issued + 2, 0, line, 0);
      snoop_at(issued + 3, 1, line, 0);
    end
    $display("[%0d] write-throughs sent on %0d different trackers", scoreboard.cycle, tags_seen.size());
    foreach (followers[index]) check_status(followers[index], STATUS_OK, $sformatf("get after sweep step %0d", index));
    quiesce();

    // Every tracker can hold a line in the fabric at once
    for (int line = 0; line < LINE_TRACKERS; line++) hold_line(sweep_line(12288 + line));
    void'(issue(make(OP_GET, 8, LINE_TRACKERS * LINE_BYTES, ls_of_line(800), line_to_address(sweep_line(12288)))));
    begin
      int waited;
      waited = 0;
      while (scoreboard.live.size() < LINE_TRACKERS && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (scoreboard.live.size() < LINE_TRACKERS)
      scoreboard.error($sformatf("only %0d of %0d trackers reached the fabric at once", scoreboard.live.size(),
                                 LINE_TRACKERS));
    else
      $display("[%0d] all %0d trackers in the fabric at once", scoreboard.cycle, LINE_TRACKERS);
    for (int line = 0; line < LINE_TRACKERS; line++) begin
      fabric.release_read(sweep_line(12288 + line), scoreboard.cycle + 3);
      fabric.read_delay_line.delete(sweep_line(12288 + line));
    end
  endtask
