// Core command queue

module mfc_command_queue #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  output logic [5:0]   free_count
);

  localparam int ROWS = 32;
  localparam int SLICES = 3;
  localparam int SLICE_BITS = 46;
  localparam int ROW_BITS = SLICES * SLICE_BITS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    stage_load;
  logic [ROW_BITS-1:0]     row_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0]     row_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    stage_clk;
  logic [127:0]            stage_data_q;

  mfc_queue_control #(
    .DEPTH (DEPTH)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .stage_load    (stage_load),
    .free_count    (free_count)
  );

  // Write the spare row bits as zero
  assign row_write_data = ROW_BITS'(in_data);

  // Store rows across three macros
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mfc_sram #(
      .DEPTH (ROWS),
      .WIDTH (SLICE_BITS)
    ) u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (5'(read_address)),
      .read_data     (row_read_data[s*SLICE_BITS +: SLICE_BITS]),
      .write_enable  (write_enable),
      .write_address (5'(write_address)),
      .write_data    (row_write_data[s*SLICE_BITS +: SLICE_BITS]),
      .write_mask    ({SLICE_BITS{1'b1}})
    );
  end

  // Stage the head entry beside the macros
  mfc_clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= row_read_data[127:0];
  end

  assign out_data = stage_data_q;

endmodule
