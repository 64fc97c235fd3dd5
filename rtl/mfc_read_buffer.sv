// Get data read buffer

module mfc_read_buffer #(
  parameter int LINE_TRACKERS = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   write_line,
  input  logic [1:0]   write_beat,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic [7:0]   read_line,
  input  logic [1:0]   read_beat,
  output logic [255:0] read_data
);

  localparam int LANES = 4;
  localparam int LANE_BITS = 64;
  localparam int BANKS = LINE_TRACKERS / 32;

  logic [2:0] write_bank;
  logic [6:0] write_word;
  logic [2:0] read_bank;
  logic [6:0] read_word;

  // Split the line into bank and word (line x 4 + beat within the bank)
  assign write_bank = write_line[7:5];
  assign write_word = {write_line[4:0], write_beat};
  assign read_bank = read_line[7:5];
  assign read_word = {read_line[4:0], read_beat};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_BITS-1:0] bank_data [BANKS];
    logic [BANKS-1:0]     select_q;
    logic                 clear_q;
    logic [LANE_BITS-1:0] lane_next;
    logic                 lane_clk;
    logic [LANE_BITS-1:0] lane_data_q;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      mfc_sram #(
        .DEPTH (128),
        .WIDTH (LANE_BITS)
      ) u_sram (
        .clk           (clk),
        .read_enable   (read_enable && read_bank == 3'(b)),
        .read_address  (read_word),
        .read_data     (bank_data[b]),
        .write_enable  (write_enable && write_bank == 3'(b)),
        .write_address (write_word),
        .write_data    (write_data[l*LANE_BITS +: LANE_BITS]),
        .write_mask    ({LANE_BITS{1'b1}})
      );
    end

    // Remember which bank was read, one copy per lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= '0;
        clear_q <= 1'b1;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          select_q[b] <= read_enable && read_bank == 3'(b);
        end
        clear_q <= |select_q;
      end
    end

    // Select the bank, or zero when none was read
    always_comb begin
      lane_next = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_next = lane_next | (bank_data[b] & {LANE_BITS{select_q[b]}});
      end
    end

    // Load read data, and zero once after it so the lane reads zero when idle
    mfc_clock_gate u_lane_clock_gate (
      .clk         (clk),
      .enable      (|select_q | clear_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data_q <= lane_next;
    end

    assign read_data[l*LANE_BITS +: LANE_BITS] = lane_data_q;
  end

endmodule
