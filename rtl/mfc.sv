// Sunward-MFC memory flow controller

module mfc
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 128
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  output logic         axi_phase,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Core command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_cpl_valid,
  output logic [4:0]   cmd_cpl_tag,
  output logic [1:0]   cmd_cpl_status,
  input  logic         cmd_ctx_switch,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Fabric command, data and responses
  output logic         fab_in_reset,
  output logic         fab_cmd_valid,
  output logic [1:0]   fab_cmd_op,
  output logic [40:0]  fab_cmd_addr,
  output logic [7:0]   fab_cmd_tag,
  input  logic         fab_cmd_credit,
  output logic         fab_wr_valid,
  output logic [255:0] fab_wr_data,
  output logic [31:0]  fab_wr_be,
  input  logic         fab_rd_valid,
  input  logic [7:0]   fab_rd_tag,
  input  logic [255:0] fab_rd_data,
  input  logic         fab_rsp_valid,
  input  logic [7:0]   fab_rsp_tag,
  input  logic [1:0]   fab_rsp_code,

  // Snoops
  input  logic [1:0]   snp_valid,
  input  logic [1:0]   snp_write,
  input  logic [81:0]  snp_addr,
  output logic [1:0]   snp_rsp_valid,
  output logic [3:0]   snp_rsp,

  // Local store
  output logic         ls_wr_valid,
  output logic [12:0]  ls_wr_addr,
  output logic [255:0] ls_wr_data,
  output logic [31:0]  ls_wr_be,
  output logic         ls_rd_valid,
  output logic [12:0]  ls_rd_addr,
  input  logic         ls_rd_data_valid,
  input  logic [255:0] ls_rd_data
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
