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

  // Sample the pin into a register before any logic reads it. A testbench
  // may drive the pin in the same time step as the clock edge, and logic on
  // the pin itself would then see it a cycle early or late.
  always_ff @(posedge clk) begin
    pin_q <= reset_pin_n;
    pin_last_q <= pin_q;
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

  // Flag the cycle that ends in a rising edge of the divided clock. It is
  // decoded from the divider state, so it also holds in the first cycle
  // after power-up.
  assign axi_phase = ~axi_clock_q & ~restart;
  assign axi_clock = axi_clock_q;

endmodule
