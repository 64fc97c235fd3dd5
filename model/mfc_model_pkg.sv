// Sunward-MFC reference model

package mfc_model_pkg;

  // Geometry
  localparam int LINE_BYTES = 128;
  localparam int BEAT_BYTES = 32;
  localparam int LS_LINES = 2048;
  localparam int LS_BEATS = 8192;
  localparam int ATOMIC_LINES = 8;
  localparam int FAB_CMD_CREDITS = 8;
  localparam int PROXY_QUEUE_DEPTH = 16;
  localparam int MAX_TRANSFER = 16384;

  // Command opcodes
  localparam int OP_GET = 0;
  localparam int OP_PUT = 1;
  localparam int OP_GETL = 2;
  localparam int OP_PUTL = 3;
  localparam int OP_GETLLAR = 4;
  localparam int OP_PUTLLC = 5;
  localparam int OP_PUTLLUC = 6;

  // Completion status
  localparam int STATUS_OK = 0;
  localparam int STATUS_FAIL = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_OPEN = -1;

  // Fabric codes
  localparam int FAB_READ = 0;
  localparam int FAB_READ_EXCL = 1;
  localparam int FAB_WRITE = 2;
  localparam int RSP_DONE = 0;
  localparam int RSP_RETRY = 1;
  localparam int RSP_ERROR = 2;
  localparam int SNP_NULL = 0;
  localparam int SNP_HIT = 1;
  localparam int SNP_RETRY = 2;

  // Register map
  localparam logic [7:0] REG_PROXY_CMD0 = 8'h00;
  localparam logic [7:0] REG_PROXY_CMD3 = 8'h0C;
  localparam logic [7:0] REG_PROXY_CLAIM = 8'h10;
  localparam logic [7:0] REG_PROXY_QUEUE = 8'h14;
  localparam logic [7:0] REG_PROXY_OUTSTANDING = 8'h18;
  localparam logic [7:0] REG_PROXY_ERROR = 8'h1C;
  localparam logic [7:0] REG_PROXY_LOST = 8'h20;
  localparam logic [7:0] REG_ATOMIC_CONTROL = 8'h24;
  localparam logic [7:0] REG_ERROR_STATUS = 8'h28;
  localparam logic [7:0] REG_ID = 8'h2C;
  localparam logic [31:0] BLOCK_ID = 32'h4D46_4301;
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // Line request kinds
  localparam int KIND_GET = 0;
  localparam int KIND_PUT = 1;
  localparam int KIND_EXCL = 2;
  localparam int KIND_LLC = 3;
  localparam int KIND_LLUC = 4;

  // Line request states
  localparam int LINE_WAIT = 0;
  localparam int LINE_ISSUED = 1;
  localparam int LINE_DONE = 2;

  // Tri-state knowledge of the atomic unit
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  // Pin-to-state ambiguity around atomic events, in cycles
  localparam int BAND = 6;
  localparam int FILL_BAND = 12;

  typedef logic [40:0] line_address_t;
  typedef logic [1023:0] line_data_t;
  typedef logic [127:0] line_mask_t;

  // Seeded generator, identical in every simulator
  class mfc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      longint unsigned bound;
      if (limit <= 1) return 0;
      bound = limit;
      return int'(next64() % bound);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Initial contents, a pure function of the address
  function automatic logic [255:0] initial_beat(longint unsigned key);
    logic [255:0] value;
    longint unsigned mix;
    mix = key * 64'hD6E8_FEB8_6659_FD93 + 64'h1234_5678_9ABC_DEF1;
    for (int word = 0; word < 4; word++) begin
      mix ^= mix >> 29;
      mix *= 64'hBF58_476D_1CE4_E5B9;
      mix ^= mix >> 32;
      value[64*word +: 64] = mix;
    end
    return value;
  endfunction

  function automatic line_data_t initial_fabric_line(line_address_t line);
    line_data_t value;
    for (int beat = 0; beat < 4; beat++) begin
      value[256*beat +: 256] = initial_beat({23'h5a5a5, line} * 4 + beat);
    end
    return value;
  endfunction

  function automatic logic [255:0] initial_ls_beat(int beat_address);
    return initial_beat(64'hF00D_0000_0000 + beat_address);
  endfunction

  // Byte mask of a beat from a line mask
  function automatic logic [31:0] beat_mask(line_mask_t mask, int beat);
    return mask[32*beat +: 32];
  endfunction

  function automatic line_data_t merge_line(line_data_t old_data, line_data_t new_data, line_mask_t mask);
    line_data_t result;
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      result[8*byte_index +: 8] = mask[byte_index] ? new_data[8*byte_index +: 8] : old_data[8*byte_index +: 8];
    end
    return result;
  endfunction

  function automatic bit masked_equal(logic [255:0] a, logic [255:0] b, logic [31:0] mask);
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
      if (mask[byte_index] && a[8*byte_index +: 8] !== b[8*byte_index +: 8]) return 0;
    end
    return 1;
  endfunction

  // Command word builder
  function automatic logic [127:0] command_word(int op, bit fence, int tag, int size,
                                                logic [17:0] ls_address, logic [47:0] fabric_address);
    logic [127:0] word;
    word = '0;
    word[3:0] = op[3:0];
    word[4] = fence;
    word[9:5] = tag[4:0];
    word[24:10] = size[14:0];
    word[42:25] = ls_address;
    word[90:43] = fabric_address;
    return word;
  endfunction

  function automatic logic [63:0] list_element(logic [31:0] fabric_low, logic [10:0] ls_line, int size);
    logic [63:0] element;
    element = '0;
    element[31:0] = fabric_low;
    element[48:38] = ls_line;
    element[63:49] = size[14:0];
    return element;
  endfunction

  // Legality of one transfer
  function automatic bit transfer_legal(logic [47:0] fabric_address, logic [17:0] ls_address, int size);
    if (size < 1 || size > MAX_TRANSFER) return 0;
    if (fabric_address[6:0] != ls_address[6:0]) return 0;
    if (size == 1) return 1;
    if (size == 2 || size == 4 || size == 8) return (fabric_address % size) == 0;
    if (size % 16 != 0) return 0;
    return fabric_address[3:0] == 0 && ls_address[3:0] == 0;
  endfunction

  // Local-store and fabric images
  class mfc_memory_image;
    logic [255:0] ls_beat [LS_BEATS];
    line_data_t fabric_line [line_address_t];

    function new();
      for (int beat = 0; beat < LS_BEATS; beat++) ls_beat[beat] = initial_ls_beat(beat);
    endfunction

    function line_data_t read_fabric(line_address_t line);
      if (fabric_line.exists(line)) return fabric_line[line];
      return initial_fabric_line(line);
    endfunction

    function void write_fabric(line_address_t line, line_data_t data, line_mask_t mask);
      fabric_line[line] = merge_line(read_fabric(line), data, mask);
    endfunction

    function line_data_t read_ls_line(int ls_line);
      line_data_t value;
      for (int beat = 0; beat < 4; beat++) value[256*beat +: 256] = ls_beat[(ls_line % LS_LINES) * 4 + beat];
      return value;
    endfunction

    function void write_ls_line(int ls_line, line_data_t data, line_mask_t mask);
      line_data_t merged;
      merged = merge_line(read_ls_line(ls_line), data, mask);
      for (int beat = 0; beat < 4; beat++) ls_beat[(ls_line % LS_LINES) * 4 + beat] = merged[256*beat +: 256];
    endfunction

    function logic [63:0] read_ls_dword(logic [17:0] address);
      logic [255:0] beat;
      beat = ls_beat[address[17:5]];
      return beat[64*address[4:3] +: 64];
    endfunction

    function void write_ls_dword(logic [17:0] address, logic [63:0] value);
      ls_beat[address[17:5]][64*address[4:3] +: 64] = value;
    endfunction
  endclass

  typedef class mfc_command;

  // One 128-byte line of a command
  class mfc_line_request;
    mfc_command command;
    int kind;
    line_address_t fabric_line;
    int ls_line;
    line_mask_t mask;
    int state;
    int fabric_tag;
    bit error;
    longint issue_cycle;
    longint first_issue_cycle;
    longint finish_cycle;
    bit hit;
    int hit_beats;
    line_data_t write_data;

    function new(mfc_command command, int kind, line_address_t fabric_line, int ls_line, line_mask_t mask);
      this.command = command;
      this.kind = kind;
      this.fabric_line = fabric_line;
      this.ls_line = ls_line;
      this.mask = mask;
      state = LINE_WAIT;
      fabric_tag = -1;
      first_issue_cycle = -1;
      finish_cycle = -1;
      error = 0;
      hit = 0;
      hit_beats = 0;
    endfunction

    function bit is_write();
      return kind == KIND_PUT || kind == KIND_LLC || kind == KIND_LLUC;
    endfunction
  endclass

  // One command as the specification defines it
  class mfc_command;
    logic [127:0] word;
    int op;
    bit fence;
    int tag;
    int size;
    logic [17:0] ls_address;
    logic [47:0] fabric_address;
    bit proxy;
    int serial;
    longint accept_cycle;
    bit legal;
    bit element_illegal;
    int expected_status;
    int observed_status;
    bit completed;
    longint complete_cycle;
    bit llc_decided;
    bit llc_passed;
    bit llc_marked;
    longint llc_mark_cycle;
    mfc_line_request lines[$];
    mfc_command predecessors[$];

    function new(logic [127:0] word, bit proxy, int serial, longint accept_cycle);
      this.word = word;
      op = word[3:0];
      fence = word[4];
      tag = word[9:5];
      size = word[24:10];
      ls_address = word[42:25];
      fabric_address = word[90:43];
      this.proxy = proxy;
      this.serial = serial;
      this.accept_cycle = accept_cycle;
      completed = 0;
      element_illegal = 0;
      llc_decided = 0;
      llc_passed = 0;
      llc_marked = 0;
      observed_status = STATUS_OPEN;
      legal = command_legal();
      expected_status = legal ? STATUS_OK : STATUS_ERROR;
    endfunction

    function bit is_list();
      return op == OP_GETL || op == OP_PUTL;
    endfunction

    function bit command_legal();
      if (word[127:91] != 0) return 0;
      case (op)
        OP_GET, OP_PUT: return transfer_legal(fabric_address, ls_address, size);
        OP_GETL, OP_PUTL: return size >= 8 && size <= MAX_TRANSFER && size % 8 == 0 && ls_address[2:0] == 0;
        OP_GETLLAR, OP_PUTLLC, OP_PUTLLUC:
          return size == LINE_BYTES && fabric_address[6:0] == 0 && ls_address[6:0] == 0;
        default: return 0;
      endcase
    endfunction

    // Split one transfer into line requests
    function void add_transfer(logic [47:0] fabric_start, logic [17:0] ls_start, int bytes, int kind);
      longint unsigned first;
      longint unsigned last;
      first = fabric_start;
      last = fabric_start + bytes - 1;
      for (longint unsigned line = first >> 7; line <= last >> 7; line++) begin
        line_mask_t mask;
        mfc_line_request request;
        mask = '0;
        for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
          longint unsigned address;
          address = (line << 7) + byte_index;
          mask[byte_index] = address >= first && address <= last;
        end
        request = new(this, kind, line_address_t'(line),
                      int'(((ls_start >> 7) + (line - (first >> 7))) % LS_LINES), mask);
        lines.push_back(request);
      end
    endfunction

    // Expand the command, reading list elements from the image
    function void expand(mfc_memory_image image);
      lines.delete();
      if (!legal) return;
      case (op)
        OP_GET: add_transfer(fabric_address, ls_address, size, KIND_GET);
        OP_PUT: add_transfer(fabric_address, ls_address, size, KIND_PUT);
        OP_GETLLAR: add_transfer(fabric_address, ls_address, size, KIND_EXCL);
        OP_PUTLLC: add_transfer(fabric_address, ls_address, size, KIND_LLC);
        OP_PUTLLUC: add_transfer(fabric_address, ls_address, size, KIND_LLUC);
        default: begin
          for (int index = 0; index < size / 8; index++) begin
            logic [63:0] element;
            logic [47:0] element_fabric;
            logic [17:0] element_ls;
            int element_size;
            element = image.read_ls_dword(ls_address + 18'(8 * index));
            element_fabric = {fabric_address[47:32], element[31:0]};
            element_ls = {element[48:38], element[6:0]};
            element_size = element[63:49];
            if (!transfer_legal(element_fabric, element_ls, element_size)) begin
              element_illegal = 1;
              expected_status = STATUS_ERROR;
              break;
            end
            add_transfer(element_fabric, element_ls, element_size, op == OP_GETL ? KIND_GET : KIND_PUT);
          end
        end
      endcase
      if (op == OP_PUTLLC) expected_status = STATUS_OPEN;
    endfunction

    // Finished before the given cycle: completion comes the cycle after the last retire at the earliest
    function bit lines_finished(longint limit_cycle = 64'h7FFF_FFFF_FFFF_FFFF);
      foreach (lines[index]) begin
        if (lines[index].state != LINE_DONE || lines[index].finish_cycle >= limit_cycle) return 0;
      end
      return 1;
    endfunction

    function longint excl_cycle();
      if (lines.size() == 0 || lines[0].hit) return -1;
      return lines[0].issue_cycle;
    endfunction

    function bit startable();
      foreach (predecessors[index]) if (!predecessors[index].completed) return 0;
      return 1;
    endfunction

    function bit covers_list_beat(int beat_address);
      if (!is_list() || !legal || completed) return 0;
      return beat_address >= (ls_address >> 5) && beat_address <= ((ls_address + size - 1) >> 5);
    endfunction

    function string describe();
      return $sformatf("%s%0d op %0d tag %0d size %0d ls 0x%05h fab 0x%012h",
                       proxy ? "proxy#" : "core#", serial, op, tag, size, ls_address, fabric_address);
    endfunction
  endclass

  // Eight atomic lines and the reservation, with pin-time ambiguity
  class mfc_atomic_model;
    line_address_t slot_line [ATOMIC_LINES];
    int slot_state [ATOMIC_LINES];
    line_data_t slot_data [ATOMIC_LINES];
    longint slot_use [ATOMIC_LINES];
    longint slot_settle [ATOMIC_LINES];
    longint slot_invalidated [ATOMIC_LINES];

    int reservation;
    line_address_t reservation_line;
    longint reservation_set;
    longint reservation_killed;
    bit reservation_killed_by_snoop;

    // Recent snoops and context switches, by pin cycle
    line_address_t snoop_line [$];
    longint snoop_cycle [$];
    bit snoop_write [$];
    longint context_switch_low;
    longint context_switch_high;

    function new();
      reset();
    endfunction

    function void reset();
      for (int slot = 0; slot < ATOMIC_LINES; slot++) begin
        slot_state[slot] = NO;
        slot_line[slot] = '0;
        slot_data[slot] = '0;
        slot_use[slot] = -1000;
        slot_settle[slot] = -1000;
        slot_invalidated[slot] = -1000;
      end
      reservation = NO;
      reservation_line = '0;
      reservation_set = -1000;
      reservation_killed = -1000;
      reservation_killed_by_snoop = 0;
      snoop_line.delete();
      snoop_cycle.delete();
      snoop_write.delete();
      context_switch_low = -1000;
      context_switch_high = -1000;
      getllar_log.delete();
      putllc_log.delete();
      own_write_line.delete();
      own_write_cycle.delete();
      switch_low.delete();
      switch_high.delete();
    endfunction

    function int find(line_address_t line);
      for (int slot = 0; slot < ATOMIC_LINES; slot++) begin
        if (slot_line[slot] == line && (slot_state[slot] != NO || slot_invalidated[slot] > -1000)) return slot;
      end
      return -1;
    endfunction

    function int find_held(line_address_t line);
      for (int slot = 0; slot < ATOMIC_LINES; slot++) begin
        if (slot_line[slot] == line && slot_state[slot] != NO) return slot;
      end
      return -1;
    endfunction

    // Report whether a snoop to the line came in a window
    function bit snoop_between(line_address_t line, longint low, longint high, bit writes_only);
      foreach (snoop_line[index]) begin
        if (snoop_line[index] == line && snoop_cycle[index] >= low && snoop_cycle[index] <= high
            && (!writes_only || snoop_write[index])) return 1;
      end
      return 0;
    endfunction

    function bit context_switch_between(longint low, longint high);
      return context_switch_high >= low && context_switch_low <= high;
    endfunction

    function void kill_reservation(longint cycle, bit by_snoop);
      if (reservation != NO) begin
        reservation = NO;
        reservation_killed = cycle;
        reservation_killed_by_snoop = by_snoop;
      end
    endfunction

    // Snoop: return the allowed responses as a mask (bit 0 NULL, bit 1 HIT)
    function int snoop_expect(line_address_t line, longint cycle);
      int slot;
      slot = find(line);
      if (slot < 0) return 1;
      if (slot_state[slot] == MAYBE) return 3;
      if (slot_state[slot] == YES) return cycle <= slot_settle[slot] ? 3 : 2;
      return cycle <= slot_invalidated[slot] + BAND ? 3 : 1;
    endfunction

    function void snoop_apply(line_address_t line, bit is_write, longint cycle, int response);
      int slot;
      slot = find_held(line);
      snoop_line.push_back(line);
      snoop_cycle.push_back(cycle);
      snoop_write.push_back(is_write);
      while (snoop_cycle.size() > 512) begin
        void'(snoop_line.pop_front());
        void'(snoop_cycle.pop_front());
        void'(snoop_write.pop_front());
      end
      if (slot >= 0) begin
        bit racing_fill;
        racing_fill = cycle <= slot_settle[slot] || slot_state[slot] == MAYBE;
        slot_state[slot] = NO;
        slot_invalidated[slot] = cycle;
        if (reservation != NO && reservation_line == line) begin
          if (is_write) kill_reservation(cycle, 1);
          else if (racing_fill && response == SNP_NULL) kill_reservation(cycle, 1);
          else if (racing_fill) reservation = MAYBE;
        end
      end else if (is_write && reservation != NO && reservation_line == line) begin
        kill_reservation(cycle, 1);
      end
    endfunction

    // Pick the slot a fill replaces
    function int victim();
      int chosen;
      chosen = -1;
      for (int slot = 0; slot < ATOMIC_LINES; slot++) if (slot_state[slot] == NO) return slot;
      for (int slot = 0; slot < ATOMIC_LINES; slot++) begin
        if (chosen < 0 || slot_use[slot] < slot_use[chosen]) chosen = slot;
      end
      return chosen;
    endfunction

    // Fill of a READ_EXCL (snoop mark NO, YES or MAYBE). A context switch during the GETLLAR only
    // takes the reservation away, so whether that fill installs the line is left open.
    function void fill(line_address_t line, line_data_t data, int mark, bit switched, longint cycle);
      int slot;
      if (switched && mark == NO) mark = MAYBE;
      if (mark == YES) begin
        if (reservation != NO && reservation_line != line) reservation = MAYBE;
        else kill_reservation(cycle, 0);
        return;
      end
      slot = find_held(line);
      if (slot < 0) slot = victim();
      slot_line[slot] = line;
      slot_data[slot] = data;
      slot_state[slot] = mark == MAYBE ? MAYBE : YES;
      slot_use[slot] = cycle;
      slot_settle[slot] = cycle + FILL_BAND;
      slot_invalidated[slot] = -1000;
      reservation = mark == MAYBE ? MAYBE : YES;
      reservation_line = line;
      reservation_set = cycle;
    endfunction

    // GETLLAR served from a held line; returns 0 when no line could serve it
    function bit hit(line_address_t line, longint accept_cycle, longint cycle, output line_data_t data);
      int slot;
      slot = find(line);
      data = '0;
      if (slot < 0) return 0;
      if (slot_state[slot] == NO && slot_invalidated[slot] < accept_cycle - BAND) return 0;
      data = slot_data[slot];
      slot_use[slot] = cycle;
      if (slot_state[slot] == YES) slot_settle[slot] = cycle + BAND;
      if (snoop_between(line, accept_cycle - BAND, cycle, 1)) begin
        kill_reservation(cycle, 1);
      end else begin
        reservation = context_switch_between(accept_cycle - BAND, cycle) ? MAYBE : YES;
        reservation_line = line;
        reservation_set = cycle;
      end
      return 1;
    endfunction

    // A READ_EXCL for a line that is certainly held is an error
    function bit miss_allowed(line_address_t line, longint accept_cycle, longint cycle);
      int slot;
      slot = find_held(line);
      if (slot < 0 || slot_state[slot] != YES) return 1;
      if (cycle <= slot_settle[slot]) return 1;
      return snoop_between(line, accept_cycle - BAND, cycle, 0);
    endfunction

    // Lock-line commands and own writes, by pin cycle
    mfc_command getllar_log [$];
    mfc_command putllc_log [$];
    line_address_t own_write_line [$];
    longint own_write_cycle [$];
    longint switch_low [$];
    longint switch_high [$];

    function void log_command(mfc_command command);
      if (command.op == OP_GETLLAR && command.legal) getllar_log.push_back(command);
      if (command.op == OP_PUTLLC && command.legal) putllc_log.push_back(command);
    endfunction

    function bit own_write_between(line_address_t line, longint low, longint high);
      foreach (own_write_line[index]) begin
        if (own_write_line[index] == line && own_write_cycle[index] >= low && own_write_cycle[index] <= high) return 1;
      end
      return 0;
    endfunction

    // Context switches: 2 certainly inside the window, 1 possibly, 0 not
    function int switch_within(longint low, longint high);
      int result;
      result = 0;
      foreach (switch_low[index]) begin
        if (switch_low[index] >= low && switch_high[index] <= high) return 2;
        if (switch_high[index] >= low && switch_low[index] <= high) result = 1;
      end
      return result;
    endfunction

    // The GETLLAR a PUTLLC relies on: the last one accepted before it
    function mfc_command reservation_source(longint accept_cycle);
      mfc_command chosen;
      chosen = null;
      foreach (getllar_log[index]) begin
        if (getllar_log[index].accept_cycle < accept_cycle
            && (chosen == null || getllar_log[index].accept_cycle >= chosen.accept_cycle))
          chosen = getllar_log[index];
      end
      return chosen;
    endfunction

    // Whether a PUTLLC, seen deciding at cycle, may pass and may fail
    function void putllc_outcomes(mfc_command command, longint cycle, bit put_of_line_pending,
                                  output bit may_pass, output bit may_fail);
      mfc_command source;
      line_address_t line;
      longint accepted;
      longint base;
      bit must_fail;
      bit must_pass;
      line = command.lines[0].fabric_line;
      accepted = command.accept_cycle;
      source = reservation_source(accepted);
      if (source == null || source.lines[0].fabric_line != line
          || (source.completed && source.complete_cycle < accepted && source.observed_status != STATUS_OK)) begin
        may_pass = 0;
        may_fail = 1;
        return;
      end
      base = source.excl_cycle() >= 0 ? source.excl_cycle() : source.accept_cycle;
      must_fail = snoop_between(line, base + 1, accepted - 1, 0)
                  || switch_within(source.accept_cycle, accepted - 1) == 2
                  || own_write_between(line, source.accept_cycle, accepted - 1);
      foreach (putllc_log[index]) begin
        mfc_command other;
        other = putllc_log[index];
        if (other != command && other.accept_cycle > source.accept_cycle && other.accept_cycle < accepted
            && other.completed && other.complete_cycle < accepted) must_fail = 1;
      end
      must_pass = source.completed && source.complete_cycle < accepted && source.observed_status == STATUS_OK
                  && !snoop_between(line, source.accept_cycle, cycle, 0)
                  && switch_within(source.accept_cycle, cycle) == 0
                  && !own_write_between(line, source.accept_cycle, cycle)
                  && !put_of_line_pending;
      foreach (getllar_log[index]) begin
        if (getllar_log[index].accept_cycle > source.accept_cycle && getllar_log[index].accept_cycle < accepted)
          must_pass = 0;
      end
      foreach (putllc_log[index]) begin
        if (putllc_log[index] != command && putllc_log[index].accept_cycle > source.accept_cycle
            && putllc_log[index].accept_cycle < accepted) must_pass = 0;
      end
      may_pass = !must_fail;
      may_fail = !must_pass;
    endfunction

    // A passed PUTLLC must not send its WRITE later than 3 cycles after a snooped WRITE of its line
    function bit write_too_late(mfc_command command, longint cycle);
      mfc_command source;
      longint base;
      source = reservation_source(command.accept_cycle);
      if (source == null) return 0;
      base = source.excl_cycle() >= 0 ? source.excl_cycle() : source.accept_cycle;
      return snoop_between(command.lines[0].fabric_line, base + 1, cycle - 4, 1);
    endfunction

    // A retried PUTLLC WRITE after such a snoop completes FAIL
    function bit retry_fails(mfc_command command, longint cycle);
      mfc_command source;
      longint base;
      source = reservation_source(command.accept_cycle);
      if (source == null) return 0;
      base = source.excl_cycle() >= 0 ? source.excl_cycle() : source.accept_cycle;
      return snoop_between(command.lines[0].fabric_line, base + 1, cycle - 1, 1);
    endfunction

    function void putllc_passed(line_address_t line, line_data_t data, longint cycle);
      int slot;
      slot = find(line);
      if (slot >= 0) begin
        slot_data[slot] = data;
        slot_use[slot] = cycle;
        if (slot_state[slot] == NO) slot_invalidated[slot] = cycle;
      end
      reservation = NO;
      reservation_killed = cycle;
      reservation_killed_by_snoop = 0;
    endfunction

    function void putllc_failed(line_address_t line, longint cycle);
      if (reservation != NO && reservation_line == line) kill_reservation(cycle, 0);
    endfunction

    // Unconditional put: update a held copy, end a reservation on it
    function void putlluc(line_address_t line, line_data_t data, longint cycle);
      int slot;
      own_write_line.push_back(line);
      own_write_cycle.push_back(cycle);
      slot = find_held(line);
      if (slot >= 0) slot_data[slot] = data;
      if (reservation != NO && reservation_line == line) kill_reservation(cycle, 0);
    endfunction

    // Own plain put line issues its WRITE
    function void own_write(line_address_t line, longint cycle);
      int slot;
      own_write_line.push_back(line);
      own_write_cycle.push_back(cycle);
      slot = find_held(line);
      if (slot >= 0) begin
        slot_state[slot] = NO;
        slot_invalidated[slot] = cycle;
      end
      if (reservation != NO && reservation_line == line) kill_reservation(cycle, 0);
    endfunction

    function void context_switch(longint low, longint high);
      context_switch_low = low;
      context_switch_high = high;
      switch_low.push_back(low);
      switch_high.push_back(high);
      if (reservation != NO) begin
        reservation = NO;
        reservation_killed = high;
        reservation_killed_by_snoop = 0;
      end
    endfunction

    // Allowed values of ATOMIC_CONTROL[16] as a mask (bit 0 clear, bit 1 set); it lags by a few cycles
    function int reservation_bit_expect(longint cycle);
      mfc_command source;
      line_address_t line;
      longint base;
      longint settled;
      int result;
      settled = cycle - 12;
      source = reservation_source(cycle + 1);
      if (source == null) return 1;
      if (!source.completed || source.complete_cycle > settled || source.observed_status != STATUS_OK) return 3;
      line = source.lines[0].fabric_line;
      base = source.excl_cycle() >= 0 ? source.excl_cycle() : source.accept_cycle;
      result = 2;
      if (snoop_between(line, base + 1, settled, 1) || switch_within(source.accept_cycle, settled) == 2
          || own_write_between(line, source.accept_cycle, settled)) return 1;
      if (snoop_between(line, source.accept_cycle, cycle, 0) || switch_within(source.accept_cycle, cycle) != 0
          || own_write_between(line, source.accept_cycle, cycle)) result = 3;
      foreach (putllc_log[index]) begin
        if (putllc_log[index].accept_cycle > source.accept_cycle) begin
          if (putllc_log[index].completed && putllc_log[index].complete_cycle <= settled) return 1;
          result = 3;
        end
      end
      return result;
    endfunction
  endclass

  // AXI register state
  class mfc_register_model;
    bit claimed;
    logic [31:0] staging [4];
    logic [31:0] proxy_error;
    logic [31:0] proxy_lost;
    logic [3:0] window_field;
    logic [3:0] error_status;

    function new();
      axi_reset();
    endfunction

    function void axi_reset();
      claimed = 0;
      foreach (staging[index]) staging[index] = '0;
      proxy_error = '0;
      proxy_lost = '0;
      window_field = '0;
      error_status = '0;
    endfunction

    function bit claim_read();
      if (claimed) return 0;
      claimed = 1;
      return 1;
    endfunction

    // Address bits [1:0] are not decoded
    function logic [1:0] write_response(logic [7:0] address);
      return address[7:2] <= REG_ID[7:2] ? AXI_OKAY : AXI_SLVERR;
    endfunction

    function logic [1:0] read_response(logic [7:0] address);
      return address[7:2] <= REG_ID[7:2] ? AXI_OKAY : AXI_SLVERR;
    endfunction
  endclass

endpackage
