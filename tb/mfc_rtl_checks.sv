// Sunward-MFC checks inside the RTL

// Fail the run if the atomic unit ever takes its cancel branch
module mfc_cancel_check
  import mfc_model_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    cancel,
  input logic [ATOMIC_LINES-1:0] load_tag,
  input logic [ATOMIC_LINES-1:0] install,
  input logic [ATOMIC_LINES-1:0] snoop_any,
  input logic [ATOMIC_LINES-1:0] held,
  input logic [ATOMIC_LINES-1:0] filling,
  input logic [ATOMIC_LINES-1:0] response_match,
  input logic [ATOMIC_LINES-1:0] cancel_match
);

  logic [ATOMIC_LINES-1:0] taken;

  // Follow the priority of the line state update
  assign taken = cancel_match & ~load_tag & ~install & ~(snoop_any & held) & ~(snoop_any & filling)
               & ~response_match;

  initial mfc_tb_pkg::cancel_checks++;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cancel === 1'b1) mfc_tb_pkg::cancels_seen++;
    if (rst_n === 1'b1 && (|taken) === 1'b1) begin
      mfc_tb_pkg::cancel_taken++;
      $error("atomic unit took its cancel branch on lines %b", taken);
    end
  end

endmodule

// Compile with the RTL only; a netlist has no atomic unit to bind to
bind mfc_atomic_unit mfc_cancel_check u_cancel_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .cancel         (cancel),
  .load_tag       (load_tag),
  .install        (install),
  .snoop_any      (snoop_any),
  .held           (held),
  .filling        (filling),
  .response_match (response_match),
  .cancel_match   (cancel_match)
);
