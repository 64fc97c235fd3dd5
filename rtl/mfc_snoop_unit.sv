// Snoop pipelines

module mfc_snoop_unit
  import mfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Snoop pins
  input  logic [1:0]  snp_valid,
  input  logic [1:0]  snp_write,
  input  logic [81:0] snp_addr,
  output logic [1:0]  snp_rsp_valid,
  output logic [3:0]  snp_rsp,

  // Registered snoops for the tracker and atomic compares
  output logic [1:0]  snoop_valid,
  output logic [1:0]  snoop_write,
  output logic [81:0] snoop_line,

  // Atomic unit results for the registered snoops
  input  logic [1:0]  atomic_hit,
  input  logic [1:0]  atomic_retry,

  // Tracker result a cycle later, for write-throughs in flight
  input  logic [1:0]  tracker_hit
);

  logic [1:0]  input_valid_q;
  logic [1:0]  valid_q [2:4];
  logic [1:0]  hit_q   [2:4];
  logic [1:0]  retry_q [2:4];
  logic [1:0]  write_q;
  logic [81:0] line_q;
  logic [1:0]  response_valid_q;
  logic [3:0]  response_q;

  // Register the snoops at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= '0;
      write_q <= '0;
    end else begin
      input_valid_q <= snp_valid;
      write_q <= snp_write;
    end
  end

  always_ff @(posedge clk) begin
    line_q <= snp_addr;
  end

  assign snoop_valid = input_valid_q;
  assign snoop_write = write_q;
  assign snoop_line = line_q;

  // Carry the atomic result down to the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 2; s <= 4; s++) begin
        valid_q[s] <= '0;
        hit_q[s] <= '0;
        retry_q[s] <= '0;
      end
    end else begin
      valid_q[2] <= input_valid_q;
      hit_q[2] <= atomic_hit & input_valid_q;
      retry_q[2] <= atomic_retry & input_valid_q;
      for (int s = 3; s <= 4; s++) begin
        valid_q[s] <= valid_q[s-1];
        retry_q[s] <= retry_q[s-1];
      end
      hit_q[3] <= hit_q[2] | (tracker_hit & valid_q[2]);
      hit_q[4] <= hit_q[3];
    end
  end

  // Drive the response pins; RETRY wins over HIT
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      response_valid_q <= '0;
      response_q <= '0;
    end else begin
      response_valid_q <= valid_q[4];
      for (int p = 0; p < 2; p++) begin
        if (!valid_q[4][p]) begin
          response_q[2*p +: 2] <= SNP_NULL;
        end else if (retry_q[4][p]) begin
          response_q[2*p +: 2] <= SNP_RETRY;
        end else if (hit_q[4][p]) begin
          response_q[2*p +: 2] <= SNP_HIT;
        end else begin
          response_q[2*p +: 2] <= SNP_NULL;
        end
      end
    end
  end

  assign snp_rsp_valid = response_valid_q;
  assign snp_rsp = response_q;

endmodule
