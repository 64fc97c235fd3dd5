// Line splitter

module mfc_splitter
  import mfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Commands from the intake
  input  logic                   start_valid,
  input  logic [127:0]           start_word,
  input  logic [SLOT_BITS-1:0]   start_slot,
  output logic                   get_ready,
  output logic                   put_ready,

  // List unit
  output logic [1:0]             list_start,
  output logic [29:0]            list_element,
  output logic [23:0]            list_count,
  output logic [1:0]             list_flush,
  input  logic [1:0]             element_valid,
  input  logic [127:0]           element,
  input  logic [1:0]             element_last,
  input  logic [1:0]             element_legal,
  output logic [1:0]             element_pop,

  // Line requests
  output logic                   push_valid,
  output outbound_entry_t        push_entry,
  input  logic [1:0]             push_ready,

  // Line counts and the end of splitting
  output logic                   count_valid,
  output logic [SLOT_BITS-1:0]   count_slot,
  output logic [1:0]             split_done,
  output logic [2*SLOT_BITS-1:0] split_slot,
  output logic [1:0]             split_error
);

  // Route a command to the get (0) or put (1) sequencer
  logic [3:0] start_op;
  logic       start_put;
  logic       start_list;
  logic [2:0] start_kind;

  assign start_op = start_word[CMD_OP_LSB +: 4];
  assign start_put = start_op == OP_PUT || start_op == OP_PUTL || start_op == OP_PUTLLC || start_op == OP_PUTLLUC;
  assign start_list = start_op == OP_GETL || start_op == OP_PUTL;

  always_comb begin
    case (start_op)
      OP_GETLLAR: start_kind = KIND_GETLLAR;
      OP_PUT, OP_PUTL: start_kind = KIND_PUT;
      OP_PUTLLC: start_kind = KIND_PUTLLC;
      OP_PUTLLUC: start_kind = KIND_PUTLLUC;
      default: start_kind = KIND_GET;
    endcase
  end

  logic [1:0]            busy_q;
  logic [1:0]            want;
  logic [1:0]            fire;
  logic                  turn_q;
  outbound_entry_t       entry [2];
  logic [SLOT_BITS-1:0]  sequence_slot [2];

  assign get_ready = !busy_q[0];
  assign put_ready = !busy_q[1];

  for (genvar s = 0; s < 2; s++) begin : g_sequencer
    logic                 list_q;
    logic [2:0]           kind_q;
    logic [SLOT_BITS-1:0] slot_q;
    logic [15:0]          high_q;
    logic                 transfer_q;
    logic                 last_element_q;
    logic [40:0]          line_q;
    logic [10:0]          ls_line_q;
    logic [6:0]           offset_q;
    logic [7:0]           room_q;
    logic [14:0]          remaining_q;

    logic                 take_start;
    logic                 final_line;
    logic [6:0]           last_byte;
    logic                 element_take;
    logic                 element_reject;
    logic [63:0]          element_word;

    assign take_start = start_valid && !busy_q[s] && start_put == 1'(s);

    // Bytes left in this line and the last byte the request covers
    assign final_line = 16'(remaining_q) <= 16'(room_q);
    assign last_byte = final_line ? 7'(offset_q + 7'(remaining_q) - 7'd1) : 7'd127;

    assign want[s] = busy_q[s] && transfer_q && push_ready[s];
    assign sequence_slot[s] = slot_q;

    assign entry[s].spare = '0;
    assign entry[s].kind = kind_q;
    assign entry[s].slot = slot_q;
    assign entry[s].carry = line_q[40:25] != high_q;
    assign entry[s].line_low = line_q[24:0];
    assign entry[s].ls_line = ls_line_q;
    assign entry[s].first = offset_q;
    assign entry[s].last = last_byte;

    assign element_word = element[64*s +: 64];
    assign element_take = busy_q[s] && list_q && !transfer_q && element_valid[s];
    assign element_reject = element_take && !element_legal[s];
    assign element_pop[s] = element_take;
    assign list_flush[s] = element_reject;
    assign list_start[s] = take_start && start_list;
    assign list_element[15*s +: 15] = start_word[CMD_LS_ADDR_LSB + 3 +: 15];
    assign list_count[12*s +: 12] = start_word[CMD_SIZE_LSB + 3 +: 12];

    assign split_done[s] = (fire[s] && final_line && (!list_q || last_element_q)) || element_reject;
    assign split_slot[SLOT_BITS*s +: SLOT_BITS] = slot_q;
    assign split_error[s] = element_reject;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q[s] <= 1'b0;
        transfer_q <= 1'b0;
      end else if (take_start) begin
        busy_q[s] <= 1'b1;
        transfer_q <= !start_list;
      end else if (split_done[s]) begin
        busy_q[s] <= 1'b0;
        transfer_q <= 1'b0;
      end else if (element_take) begin
        transfer_q <= 1'b1;
      end else if (fire[s] && final_line) begin
        transfer_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_start) begin
        list_q <= start_list;
        kind_q <= start_kind;
        slot_q <= start_slot;
        high_q <= start_word[CMD_FAB_ADDR_LSB + 32 +: 16];
        last_element_q <= 1'b0;
        line_q <= start_word[CMD_FAB_ADDR_LSB + 7 +: 41];
        ls_line_q <= start_word[CMD_LS_ADDR_LSB + 7 +: 11];
        offset_q <= start_word[CMD_FAB_ADDR_LSB +: 7];
        room_q <= 8'd128 - 8'(start_word[CMD_FAB_ADDR_LSB +: 7]);
        remaining_q <= start_word[CMD_SIZE_LSB +: 15];
      end else if (element_take) begin
        last_element_q <= element_last[s];
        line_q <= {high_q, element_word[31:7]};
        ls_line_q <= element_word[ELEM_LS_LINE_LSB +: 11];
        offset_q <= element_word[6:0];
        room_q <= 8'd128 - 8'(element_word[6:0]);
        remaining_q <= element_word[ELEM_SIZE_LSB +: 15];
      end else if (fire[s] && !final_line) begin
        line_q <= line_q + 41'd1;
        ls_line_q <= ls_line_q + 11'd1;
        offset_q <= '0;
        room_q <= 8'd128;
        remaining_q <= remaining_q - 15'(room_q);
      end
    end
  end

  // Take turns when both sequencers have a line
  logic grant;

  assign grant = (want[1] && (turn_q || !want[0])) ? 1'b1 : 1'b0;
  assign push_valid = |want;
  assign push_entry = entry[grant];
  assign fire[0] = want[0] && !grant;
  assign fire[1] = want[1] && grant;
  assign count_valid = |fire;
  assign count_slot = sequence_slot[grant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (|fire) begin
      turn_q <= !grant;
    end
  end

endmodule
