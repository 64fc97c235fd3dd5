// AXI clock divider

module mfc_clock_divider (
  input  logic clk,
  input  logic reset_pin_n,
  output logic axi_clock,
  output logic axi_phase
);

  logic pin_q;
  logic restart;
  logic restart_q;
  logic axi_clock_q;
  logic axi_phase_q;

  // Restart at phase 0 in the first cycle the core logic spends in reset,
  // two cycles after the pin goes low. The divider itself is never reset.
  assign restart = ~reset_pin_n & pin_q;

  always_ff @(posedge clk) begin
    pin_q <= reset_pin_n;
    restart_q <= restart;
  end

  // Toggle, or hold low one extra cycle on a restart. The phase after
  // power-up is arbitrary, and the if form lets four-state simulation
  // settle on one instead of staying unknown.
  always_ff @(posedge clk) begin
    if (restart_q || axi_clock_q) begin
      axi_clock_q <= 1'b0;
    end else begin
      axi_clock_q <= 1'b1;
    end
  end

  // Flag the cycle that ends in a rising edge of the divided clock
  always_ff @(posedge clk) begin
    axi_phase_q <= (restart_q | axi_clock_q) & ~restart;
  end

  assign axi_clock = axi_clock_q;
  assign axi_phase = axi_phase_q;

endmodule
