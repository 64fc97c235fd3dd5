// Command and list element legality

module mfc_command_check
  import mfc_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] command,
  input  logic [63:0]  element,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         command_legal,
  output logic         element_legal
);

  logic [3:0]  opcode;
  logic [14:0] size;
  logic [6:0]  ls_offset;
  logic [6:0]  fab_offset;
  logic        size_small;
  logic        size_lines;
  logic        size_in_range;
  logic        small_aligned;
  logic        transfer_legal;
  logic        list_legal;
  logic        lock_line_legal;
  logic        reserved_clear;

  // Pick the fields that decide legality
  assign opcode = command[CMD_OP_LSB +: 4];
  assign size = command[CMD_SIZE_LSB +: SIZE_BITS];
  assign ls_offset = command[CMD_LS_ADDR_LSB +: 7];
  assign fab_offset = command[CMD_FAB_ADDR_LSB +: 7];

  // Check a plain transfer of 1, 2, 4 or 8 bytes naturally aligned, or of
  // 16-byte multiples up to 16 KB on 16-byte boundaries
  assign size_in_range = ~size[14] | (size[13:0] == '0);
  assign size_small = (size == 15'd1) | (size == 15'd2) | (size == 15'd4) | (size == 15'd8);
  assign size_lines = (size[3:0] == '0) & (size != '0) & size_in_range;
  assign small_aligned = (fab_offset[3:0] & (size[3:0] - 4'd1)) == '0;
  assign transfer_legal = (fab_offset == ls_offset) & ((size_small & small_aligned) | (size_lines & (fab_offset[3:0] == '0)));

  // Check a list of 8-byte elements on an 8-byte boundary
  assign list_legal = (size[2:0] == '0) & (size != '0) & size_in_range & (ls_offset[2:0] == '0);

  // Check a lock-line command for one whole line
  assign lock_line_legal = (size == 15'(LINE_BYTES)) & (fab_offset == '0) & (ls_offset == '0);

  // Reserved bits [127:91] must be zero
  assign reserved_clear = command[127:CMD_RESERVED_LSB] == '0;

  always_comb begin
    case (opcode)
      OP_GET, OP_PUT: command_legal = reserved_clear & transfer_legal;
      OP_GETL, OP_PUTL: command_legal = reserved_clear & list_legal;
      OP_GETLLAR, OP_PUTLLC, OP_PUTLLUC: command_legal = reserved_clear & lock_line_legal;
      default: command_legal = 1'b0;
    endcase
  end

  logic [14:0] element_size;
  logic [3:0]  element_offset;
  logic        element_small;
  logic        element_lines;

  // Check a list element. Its local-store offset is its fabric offset, so
  // only size and alignment can fail.
  assign element_size = element[ELEM_SIZE_LSB +: SIZE_BITS];
  assign element_offset = element[ELEM_FAB_ADDR_LSB +: 4];
  assign element_small = (element_size == 15'd1) | (element_size == 15'd2) | (element_size == 15'd4) | (element_size == 15'd8);
  assign element_lines = (element_size[3:0] == '0) & (element_size != '0) & (~element_size[14] | (element_size[13:0] == '0));
  assign element_legal = (element_small & ((element_offset & (element_size[3:0] - 4'd1)) == '0)) | (element_lines & (element_offset == '0));

endmodule
