// Reset registers and distribution tree

module mfc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_pin_n,
  output logic [COPIES-1:0] reset_n,
  output logic              early_reset_n,
  output logic              in_reset
);

  logic              edge_q;
  logic [COPIES-1:0] copy_q;
  logic              in_reset_q;

  // Sample the pin at the west edge
  always_ff @(posedge clk) begin
    edge_q <= reset_pin_n;
  end

  // Replicate for fan-out
  always_ff @(posedge clk) begin
    copy_q <= {COPIES{edge_q}};
  end

  // Flag the reset from the cycle after the pin is low until the logic
  // leaves reset, so the flag covers every cycle the copies are low
  always_ff @(posedge clk) begin
    in_reset_q <= ~reset_pin_n | ~edge_q;
  end

  assign reset_n = copy_q;
  assign early_reset_n = edge_q;
  assign in_reset = in_reset_q;

endmodule
