// Put data buffer

module mfc_put_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [5:0]   write_line,
  input  logic [1:0]   write_beat,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_be,

  input  logic         read_enable,
  input  logic [5:0]   read_line,
  input  logic [1:0]   read_beat,
  output logic [255:0] read_data,
  output logic [31:0]  read_be
);

  localparam int LINES = 64;
  localparam int BEATS = 4;
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;
  localparam int BANKS = 2;

  logic       write_bank;
  logic [6:0] write_word;
  logic       read_bank;
  logic [6:0] read_word;

  // Split the line into bank and word (line x 4 + beat within the bank)
  assign write_bank = write_line[5];
  assign write_word = {write_line[4:0], write_beat};
  assign read_bank = read_line[5];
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
        .read_enable   (read_enable && read_bank == 1'(b)),
        .read_address  (read_word),
        .read_data     (bank_data[b]),
        .write_enable  (write_enable && write_bank == 1'(b)),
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
          select_q[b] <= read_enable && read_bank == 1'(b);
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

  // Keep byte enables as one run of bytes a line, because a legal transfer
  // never leaves a gap inside its line. The line holds the start and end
  // offsets, and each beat only whether it has bytes and which ends it holds.
  logic       be_any;
  logic       be_has_start;
  logic       be_has_end;
  logic [4:0] be_first;
  logic [4:0] be_last;

  // Find the first and last enabled byte of the beat
  always_comb begin
    be_first = '0;
    be_last = '0;
    for (int i = 31; i >= 0; i--) begin
      if (write_be[i]) begin
        be_first = 5'(i);
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (write_be[i]) begin
        be_last = 5'(i);
      end
    end
  end

  assign be_any = |write_be;
  assign be_has_start = be_any & ~write_be[0];
  assign be_has_end = be_any & ~write_be[31];

  // Store the range of every line under its own clock gate
  logic [4:0] range_start [LINES];
  logic [4:0] range_end [LINES];
  logic [2:0] beat_code [LINES][BEATS];

  for (genvar n = 0; n < LINES; n++) begin : g_range
    logic       line_clk;
    logic [4:0] start_q;
    logic [4:0] end_q;
    logic [2:0] code_q [BEATS];

    mfc_clock_gate u_line_clock_gate (
      .clk         (clk),
      .enable      (write_enable && write_line == 6'(n)),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (be_has_start) begin
        start_q <= be_first;
      end
      if (be_has_end) begin
        end_q <= be_last;
      end
      for (int b = 0; b < BEATS; b++) begin
        if (write_beat == 2'(b)) begin
          code_q[b] <= {be_any, be_has_start, be_has_end};
        end
      end
    end

    assign range_start[n] = start_q;
    assign range_end[n] = end_q;
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      assign beat_code[n][b] = code_q[b];
    end
  end

  // Select the range of the beat in the read cycle, as the macros take their
  // address, so a read in the cycle of a write sees the old byte enables
  logic       be_read_q;
  logic       be_clear_q;
  logic       read_clk;
  logic [4:0] read_start_q;
  logic [4:0] read_end_q;
  logic [2:0] read_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_read_q <= 1'b0;
      be_clear_q <= 1'b1;
    end else begin
      be_read_q <= read_enable;
      be_clear_q <= be_read_q;
    end
  end

  mfc_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_start_q <= range_start[read_line];
    read_end_q <= range_end[read_line];
    read_code_q <= beat_code[read_line][read_beat];
  end

  // Expand the range back into byte enables
  logic [31:0] be_next;
  logic        be_clk;
  logic [31:0] read_be_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      be_next[i] = be_read_q & read_code_q[2] & (~read_code_q[1] | 5'(i) >= read_start_q) & (~read_code_q[0] | 5'(i) <= read_end_q);
    end
  end

  mfc_clock_gate u_be_clock_gate (
    .clk         (clk),
    .enable      (be_read_q | be_clear_q),
    .test_enable (scan_en),
    .gated_clk   (be_clk)
  );

  always_ff @(posedge be_clk) begin
    read_be_q <= be_next;
  end

  assign read_be = read_be_q;

endmodule
