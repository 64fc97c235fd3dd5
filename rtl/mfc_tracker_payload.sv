// Line tracker payload

module mfc_tracker_payload
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96,
  localparam int INDEX_BITS = $clog2(LINE_TRACKERS)
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic [LINE_TRACKERS-1:0] write_select,
  input  logic [SLOT_BITS-1:0]     write_slot,
  input  logic [10:0]              write_ls_line,
  input  logic [6:0]               write_first,
  input  logic [6:0]               write_last,

  input  logic [INDEX_BITS-1:0]    read_index,
  output logic [SLOT_BITS-1:0]     read_slot,
  output logic [10:0]              read_ls_line,
  output logic [6:0]               read_first,
  output logic [6:0]               read_last,

  input  logic [INDEX_BITS-1:0]    response_index,
  output logic [SLOT_BITS-1:0]     response_slot
);

  logic [SLOT_BITS-1:0] slot_q    [LINE_TRACKERS];
  logic [10:0]          ls_line_q [LINE_TRACKERS];
  logic [6:0]           first_q   [LINE_TRACKERS];
  logic [6:0]           last_q    [LINE_TRACKERS];

  // Load an entry only when it is allocated
  for (genvar i = 0; i < LINE_TRACKERS; i++) begin : g_entry
    logic entry_clk;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SLOT_BITS-1:0] entry_slot_q;
    logic [10:0]          entry_ls_line_q;
    logic [6:0]           entry_first_q;
    logic [6:0]           entry_last_q;

    always_ff @(posedge entry_clk) begin
      entry_slot_q <= write_slot;
      entry_ls_line_q <= write_ls_line;
      entry_first_q <= write_first;
      entry_last_q <= write_last;
    end

    assign slot_q[i] = entry_slot_q;
    assign ls_line_q[i] = entry_ls_line_q;
    assign first_q[i] = entry_first_q;
    assign last_q[i] = entry_last_q;
  end

  // Read for retire and retry
  assign read_slot = slot_q[read_index];
  assign read_ls_line = ls_line_q[read_index];
  assign read_first = first_q[read_index];
  assign read_last = last_q[read_index];

  // Read for responses
  assign response_slot = slot_q[response_index];

endmodule
