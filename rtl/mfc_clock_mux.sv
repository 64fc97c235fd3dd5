// Clock multiplexer wrapper

module mfc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells keep the mux out of synthesis, so the constraints can name its pins
  INVx1_ASAP7_75t_R u_select_inverter (
    .A   (select),
    .Y   (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1  (clk0),
    .A2  (select_n),
    .B1  (clk1),
    .B2  (select),
    .Y   (clk_out)
  );

endmodule
