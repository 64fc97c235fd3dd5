// AXI clock divider

module mfc_clock_divider (
  input  logic clk,
  input  logic reset_pin_n,
  output logic axi_clock,
  output logic axi_phase
);

  logic pin_q;
  logic phase_q;
  logic axi_clock_q;

  // Toggle the phase flag, or hold it low in the first cycle the core logic
  // spends in reset, two cycles after the pin goes low. The pin is sampled
  // only in this block: a testbench may drive it in the same time step as
  // the clock edge, and logic elsewhere on the pin would then see it a cycle
  // early or late. The if form lets four-state simulation settle on a phase
  // after power-up instead of staying unknown.
  always_ff @(posedge clk) begin
    pin_q <= reset_pin_n;
    if (phase_q || (!reset_pin_n && pin_q)) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= 1'b1;
    end
  end

  // Follow the flag one cycle later with the divided clock
  // The divider register is clocked well ahead of the core registers to line
  // up the axi_clk tree. It reads the flag on the core tree, and no core
  // register reads it, so a simulation without cell delays sees no race.
  // The clock is low in every cycle after one with the flag low, so a
  // restart holds it low one extra cycle. The divider itself is never reset.
  always_ff @(posedge clk) begin
    axi_clock_q <= phase_q;
  end

  // Flag the cycle that ends in a rising edge of the divided clock
  assign axi_phase = phase_q;
  assign axi_clock = axi_clock_q;

endmodule
