// Scan shift check

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;
  localparam int MIN_OVERLAP = 32;

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  int                  expected [CHAINS];
  int                  measured [CHAINS];
  bit                  inverted [CHAINS];
  int                  mismatches [CHAINS];
  logic [31:0]         lfsr [CHAINS];
  logic [CHAINS-1:0]   sent [];
  logic [CHAINS-1:0]   seen [];
  int                  cycles;

  always #5 scan_clk = ~scan_clk;

  // Hold shift mode with every functional input at zero
  mfc dut (
    .clk              (1'b0),
    .rst_n            (1'b1),
    .s_axi_aresetn    (1'b1),
    .axi_phase        (),
    .scan_clk         (scan_clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cmd_valid        (1'b0),
    .cmd_ready        (),
    .cmd_data         (128'd0),
    .cmd_cpl_valid    (),
    .cmd_cpl_tag      (),
    .cmd_cpl_status   (),
    .cmd_ctx_switch   (1'b0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_awaddr     (8'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_bresp      (),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_araddr     (8'd0),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .fab_in_reset     (),
    .fab_cmd_valid    (),
    .fab_cmd_op       (),
    .fab_cmd_addr     (),
    .fab_cmd_tag      (),
    .fab_cmd_credit   (1'b0),
    .fab_wr_valid     (),
    .fab_wr_data      (),
    .fab_wr_be        (),
    .fab_rd_valid     (1'b0),
    .fab_rd_tag       (8'd0),
    .fab_rd_data      (256'd0),
    .fab_rsp_valid    (1'b0),
    .fab_rsp_tag      (8'd0),
    .fab_rsp_code     (2'd0),
    .snp_valid        (2'd0),
    .snp_write        (2'd0),
    .snp_addr         (82'd0),
    .snp_rsp_valid    (),
    .snp_rsp          (),
    .ls_wr_valid      (),
    .ls_wr_addr       (),
    .ls_wr_data       (),
    .ls_wr_be         (),
    .ls_rd_valid      (),
    .ls_rd_addr       (),
    .ls_rd_data_valid (1'b0),
    .ls_rd_data       (256'd0)
  );

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Count the samples that differ from the stream delayed by delay cycles
  function automatic int count_mismatches(int chain, int delay, bit invert, int limit);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ invert)) begin
        count++;
        if (count > limit) begin
          break;
        end
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    bit passed;

    // Read the expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("scan-shift: no length given for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan-shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Shift the streams in and sample scan_out
    // Each sample is taken at the falling edge of scan_clk, just before the next bit is
    // driven, so a chain of N flops returns the bit driven N samples earlier.
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[t][chain] = lfsr[chain][0];
      end
      scan_in = sent[t];
      if (t % 256 == 255) begin
        $display("scan-shift: cycle %0d of %0d", t + 1, cycles);
      end
    end

    // Compare each chain at its expected length and find the delay that matches
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int direct = count_mismatches(chain, expected[chain], 1'b0, cycles);
      automatic int complement = count_mismatches(chain, expected[chain], 1'b1, cycles);
      inverted[chain] = complement < direct;
      mismatches[chain] = inverted[chain] ? complement : direct;

      measured[chain] = -1;
      for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
        if (count_mismatches(chain, delay, 1'b0, 0) == 0 || count_mismatches(chain, delay, 1'b1, 0) == 0) begin
          measured[chain] = delay;
          break;
        end
      end

      if (measured[chain] != expected[chain] || mismatches[chain] != 0) begin
        passed = 1'b0;
      end
      $display("scan-shift: chain %2d  expected %5d  measured %5s  polarity %s  mismatches %0d%s",
               chain, expected[chain],
               measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
               inverted[chain] ? "inverted" : "true    ", mismatches[chain],
               (measured[chain] == expected[chain] && mismatches[chain] == 0) ? "" : "  FAIL");
    end

    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
