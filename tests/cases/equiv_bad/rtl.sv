// Gate-change case

module equiv_case (
  input  logic clk,
  input  logic a,
  input  logic b,
  input  logic c,
  output logic q
);
  always_ff @(posedge clk) q <= (a & b) | c;
endmodule
