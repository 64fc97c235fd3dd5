// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         skip_reset;
  int           cycles_checked = 0;
  int           unknown_count = 0;

  logic         axi_phase;
  logic [15:0]  scan_out;
  logic         cmd_ready;
  logic         cmd_cpl_valid;
  logic [4:0]   cmd_cpl_tag;
  logic [1:0]   cmd_cpl_status;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         fab_in_reset;
  logic         fab_cmd_valid;
  logic [1:0]   fab_cmd_op;
  logic [40:0]  fab_cmd_addr;
  logic [7:0]   fab_cmd_tag;
  logic         fab_wr_valid;
  logic [255:0] fab_wr_data;
  logic [31:0]  fab_wr_be;
  logic [1:0]   snp_rsp_valid;
  logic [3:0]   snp_rsp;
  logic         ls_wr_valid;
  logic [12:0]  ls_wr_addr;
  logic [255:0] ls_wr_data;
  logic [31:0]  ls_wr_be;
  logic         ls_rd_valid;
  logic [12:0]  ls_rd_addr;

  always #0.476 clk = ~clk;

  // Hold every input idle and known
  mfc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .axi_phase        (axi_phase),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .cmd_valid        (1'b0),
    .cmd_ready        (cmd_ready),
    .cmd_data         (128'd0),
    .cmd_cpl_valid    (cmd_cpl_valid),
    .cmd_cpl_tag      (cmd_cpl_tag),
    .cmd_cpl_status   (cmd_cpl_status),
    .cmd_ctx_switch   (1'b0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (8'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (8'd0),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .fab_in_reset     (fab_in_reset),
    .fab_cmd_valid    (fab_cmd_valid),
    .fab_cmd_op       (fab_cmd_op),
    .fab_cmd_addr     (fab_cmd_addr),
    .fab_cmd_tag      (fab_cmd_tag),
    .fab_cmd_credit   (1'b0),
    .fab_wr_valid     (fab_wr_valid),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_be        (fab_wr_be),
    .fab_rd_valid     (1'b0),
    .fab_rd_tag       (8'd0),
    .fab_rd_data      (256'd0),
    .fab_rsp_valid    (1'b0),
    .fab_rsp_tag      (8'd0),
    .fab_rsp_code     (2'd0),
    .snp_valid        (2'd0),
    .snp_write        (2'd0),
    .snp_addr         (82'd0),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp          (snp_rsp),
    .ls_wr_valid      (ls_wr_valid),
    .ls_wr_addr       (ls_wr_addr),
    .ls_wr_data       (ls_wr_data),
    .ls_wr_be         (ls_wr_be),
    .ls_rd_valid      (ls_rd_valid),
    .ls_rd_addr       (ls_rd_addr),
    .ls_rd_data_valid (1'b0),
    .ls_rd_data       (256'd0)
  );

  // Collect the control outputs
  wire [16:0] control = {axi_phase, cmd_ready, cmd_cpl_valid, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid, fab_in_reset, fab_cmd_valid,
                         fab_wr_valid, snp_rsp_valid, ls_wr_valid, ls_rd_valid, scan_out[0]};

  // Run reset, then check every cycle
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    s_axi_aresetn = skip_reset;
    $display("four-state: reset %s", skip_reset ? "skipped" : "applied, AXI reset ending 8 cycles after the core reset");
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      cycles_checked++;
      if ($isunknown(control)) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("four-state: unknown control output %b at %0t", control, $time);
        end
      end
    end
    $display("four-state: %0d cycles checked, %0d with an unknown control output", cycles_checked, unknown_count);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "unknown control output after reset");
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
