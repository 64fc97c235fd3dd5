// AXI clock divider

module mfc_clock_divider (
  input  logic clk,
  input  logic reset_pin_n,
  output logic axi_clock,
  output logic axi_phase
);

  logic pin_q;
  logic pin_last_q;
  logic restart;
  logic axi_clock_q;
  logic phase_q;
  logic divider_copy_q;

  // Sample the pin only in this block. A testbench may drive the pin in the
  // same time step as the clock edge, and logic elsewhere on the pin would
  // then see it a cycle early or late. The phase flag is registered here one
  // cycle ahead: the divider register is clocked early to line up the
  // axi_clk tree, so the output port needs a register on the core tree.
  always_ff @(posedge clk) begin
    pin_q <= reset_pin_n;
    pin_last_q <= pin_q;
    if ((restart || divider_copy_q) && (reset_pin_n || !pin_q)) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= 1'b0;
    end
  end

  // Restart at phase 0 in the first cycle the core logic spends in reset,
  // two cycles after the pin goes low. The divider itself is never reset.
  assign restart = ~pin_q & pin_last_q;

  // Toggle, or hold low one extra cycle on a restart. The phase after
  // power-up is arbitrary, and the if form lets four-state simulation
  // settle on one instead of staying unknown.
  always_ff @(posedge clk) begin
    if (restart || axi_clock_q) begin
      axi_clock_q <= 1'b0;
    end else begin
      axi_clock_q <= 1'b1;
    end
  end

  // Keep a copy of the divider state on the core tree for the phase flag
  // The divider register is clocked well ahead of the core registers, so a
  // core register that read it would race it in a simulation without delays.
  // The copy toggles by the same rule, so it equals the divider from the
  // first restart on.
  always_ff @(posedge clk) begin
    if (restart || divider_copy_q) begin
      divider_copy_q <= 1'b0;
    end else begin
      divider_copy_q <= 1'b1;
    end
  end

  // Flag the cycle that ends in a rising edge of the divided clock
  assign axi_phase = phase_q;
  assign axi_clock = axi_clock_q;

endmodule
