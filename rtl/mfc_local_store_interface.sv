// Local-store interface

module mfc_local_store_interface
  import mfc_pkg::*;
#(
  parameter int LINE_TRACKERS = 96,
  localparam int INDEX_BITS = $clog2(LINE_TRACKERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Local-store pins
  output logic                  ls_wr_valid,
  output logic [12:0]           ls_wr_addr,
  output logic [255:0]          ls_wr_data,
  output logic [31:0]           ls_wr_be,
  output logic                  ls_rd_valid,
  output logic [12:0]           ls_rd_addr,
  input  logic                  ls_rd_data_valid,
  input  logic [255:0]          ls_rd_data,

  // Put line reads
  output logic                  put_ready,
  input  logic                  put_start,
  input  logic [INDEX_BITS-1:0] put_index,
  input  line_request_t         put_request,

  // List element reads
  input  logic                  list_fetch_valid,
  input  logic [12:0]           list_fetch_address,
  input  logic                  list_fetch_channel,
  output logic                  list_fetch_grant,
  output logic                  list_data_valid,
  output logic                  list_data_channel,
  output logic [255:0]          list_data,

  // Put buffer writes
  output logic                  buffer_write_enable,
  output logic [5:0]            buffer_write_line,
  output logic [1:0]            buffer_write_beat,
  output logic [255:0]          buffer_write_data,
  output logic [31:0]           buffer_write_be,

  // WRITE launch at beat 0 and data for the atomic unit
  output logic                  launch_valid,
  output logic [INDEX_BITS-1:0] launch_index,
  output line_request_t         launch_request,
  output logic [5:0]            launch_buffer_line,
  output logic                  capture_valid,
  output logic [INDEX_BITS-1:0] capture_index,
  output logic [1:0]            capture_number,
  output logic [255:0]          capture_data,

  // Get retire
  input  logic                  retire_valid,
  input  logic [INDEX_BITS-1:0] retire_index,
  input  line_request_t         retire_request,
  output logic                  retire_read_enable,
  output logic [7:0]            retire_read_line,
  output logic [1:0]            retire_read_beat,
  input  logic [255:0]          retire_read_data,
  output logic                  retire_done_valid,
  output logic [SLOT_BITS-1:0]  retire_done_slot,

  // Held lines from the atomic unit, in free write cycles
  input  logic                  store_valid,
  input  logic [12:0]           store_address,
  input  logic [255:0]          store_data,
  output logic                  store_grant
);

  localparam int BEAT_QUEUE = 16;
  localparam int JOB_QUEUE = 4;

  // Read requests: a put line takes 4 consecutive cycles
  logic        put_active_q;
  logic [1:0]  put_beat_q;
  logic [10:0] put_ls_line_q;
  logic        read_valid_q;
  logic [12:0] read_address_q;
  logic [4:0]  beats_out_q;
  logic [2:0]  jobs_q;
  logic        read_issue;
  logic        read_is_list;
  logic        beat_return;
  logic        job_pop;
  logic [5:0]  buffer_line_q;

  // A waiting list read goes first; a put stream then loses one cycle per four elements.
  // A put starts only while put_ready is high, so the grant need not look at put_start.
  assign put_ready = !put_active_q && jobs_q != 3'(JOB_QUEUE) && beats_out_q <= 5'(BEAT_QUEUE - 4) && !list_fetch_valid;
  assign list_fetch_grant = list_fetch_valid && !put_active_q && beats_out_q < 5'(BEAT_QUEUE);
  assign read_issue = put_start || put_active_q || list_fetch_grant;
  assign read_is_list = list_fetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_active_q <= 1'b0;
      put_beat_q <= '0;
      beats_out_q <= '0;
      buffer_line_q <= '0;
    end else begin
      if (put_start) begin
        put_active_q <= 1'b1;
        put_beat_q <= 2'd1;
        buffer_line_q <= buffer_line_q + 6'd1;
      end else if (put_active_q) begin
        put_beat_q <= put_beat_q + 2'd1;
        if (put_beat_q == 2'd3) begin
          put_active_q <= 1'b0;
        end
      end

      beats_out_q <= beats_out_q + 5'(read_issue) - 5'(beat_return);
    end
  end

  always_ff @(posedge clk) begin
    if (put_start) begin
      put_ls_line_q <= put_request.ls_line;
    end
  end

  // Read request pins
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_valid_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_valid_q <= read_issue;
      if (put_start) begin
        read_address_q <= {put_request.ls_line, 2'd0};
      end else if (put_active_q) begin
        read_address_q <= {put_ls_line_q, put_beat_q};
      end else if (list_fetch_grant) begin
        read_address_q <= list_fetch_address;
      end else begin
        read_address_q <= '0;
      end
    end
  end

  assign ls_rd_valid = read_valid_q;
  assign ls_rd_addr = read_address_q;

  // Remember what each outstanding read is for
  logic [1:0] beat_kind_q [BEAT_QUEUE];
  logic [3:0] beat_head_q;
  logic [3:0] beat_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head_q <= '0;
      beat_tail_q <= '0;
    end else begin
      if (read_issue) begin
        beat_tail_q <= beat_tail_q + 4'd1;
      end
      if (beat_return) begin
        beat_head_q <= beat_head_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      beat_kind_q[beat_tail_q] <= {read_is_list, list_fetch_channel};
    end
  end

  // Put jobs between their first read and their last beat of data
  logic [INDEX_BITS-1:0] job_index_q [JOB_QUEUE];
  line_request_t         job_request_q [JOB_QUEUE];
  logic [5:0]            job_buffer_line_q [JOB_QUEUE];
  logic [1:0]            job_head_q;
  logic [1:0]            job_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head_q <= '0;
      job_tail_q <= '0;
      jobs_q <= '0;
    end else begin
      if (put_start) begin
        job_tail_q <= job_tail_q + 2'd1;
      end
      if (job_pop) begin
        job_head_q <= job_head_q + 2'd1;
      end
      jobs_q <= jobs_q + 3'(put_start) - 3'(job_pop);
    end
  end

  for (genvar j = 0; j < JOB_QUEUE; j++) begin : g_job
    logic job_clk;

    mfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (put_start && job_tail_q == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    logic [INDEX_BITS-1:0] index_q;
    line_request_t         request_q;
    logic [5:0]            line_q;

    always_ff @(posedge job_clk) begin
      index_q <= put_index;
      request_q <= put_request;
      line_q <= buffer_line_q;
    end

    assign job_index_q[j] = index_q;
    assign job_request_q[j] = request_q;
    assign job_buffer_line_q[j] = line_q;
  end

  // Register read data at the south pins
  logic         data_valid_q;
  logic [255:0] data_q;
  logic [1:0]   data_beat_q;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= ls_rd_data_valid;
    end
  end

  mfc_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (ls_rd_data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= ls_rd_data;
  end

  // Data without an outstanding read is dropped
  logic [1:0]    head_kind;
  logic          put_beat;
  line_request_t head_request;

  assign beat_return = data_valid_q && beats_out_q != '0;
  assign head_kind = beat_kind_q[beat_head_q];
  assign put_beat = beat_return && !head_kind[1];
  assign head_request = job_request_q[job_head_q];
  assign job_pop = put_beat && data_beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_beat_q <= '0;
    end else if (put_beat) begin
      data_beat_q <= data_beat_q + 2'd1;
    end
  end

  assign list_data_valid = beat_return && head_kind[1];
  assign list_data_channel = head_kind[0];
  assign list_data = data_q;

  assign buffer_write_enable = put_beat;
  assign buffer_write_line = job_buffer_line_q[job_head_q];
  assign buffer_write_beat = data_beat_q;
  assign buffer_write_data = data_q;
  assign buffer_write_be = beat_enables(head_request.first, head_request.last, data_beat_q);

  assign launch_valid = put_beat && data_beat_q == 2'd0;
  assign launch_index = job_index_q[job_head_q];
  assign launch_request = head_request;
  assign launch_buffer_line = job_buffer_line_q[job_head_q];

  assign capture_valid = put_beat;
  assign capture_index = job_index_q[job_head_q];
  assign capture_number = data_beat_q;
  assign capture_data = data_q;

  // Get retire: read buffer reads in cycles 5 to 8 after the last beat at the north pins
  logic                  retire_q [2:4];
  logic [INDEX_BITS-1:0] retire_index_q;
  line_request_t         retire_request_q;
  logic                  reader_active_q;
  logic [1:0]            reader_beat_q;
  logic [INDEX_BITS-1:0] reader_index_q;
  /* verilator lint_off UNUSEDSIGNAL */
  line_request_t         reader_request_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  beat_valid_q [1:2];
  logic [12:0]           beat_address_q [1:2];
  logic [31:0]           beat_be_q [1:2];
  logic                  beat_final_q [1:2];
  logic [SLOT_BITS-1:0]  beat_slot_q [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q[2] <= 1'b0;
      retire_q[3] <= 1'b0;
      retire_q[4] <= 1'b0;
      reader_active_q <= 1'b0;
      reader_beat_q <= '0;
      beat_valid_q[1] <= 1'b0;
      beat_valid_q[2] <= 1'b0;
    end else begin
      retire_q[2] <= retire_valid;
      retire_q[3] <= retire_q[2];
      retire_q[4] <= retire_q[3];
      if (retire_q[4]) begin
        reader_active_q <= 1'b1;
        reader_beat_q <= '0;
      end else if (reader_active_q) begin
        reader_beat_q <= reader_beat_q + 2'd1;
        if (reader_beat_q == 2'd3) begin
          reader_active_q <= 1'b0;
        end
      end
      beat_valid_q[1] <= reader_active_q;
      beat_valid_q[2] <= beat_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      retire_index_q <= retire_index;
      retire_request_q <= retire_request;
    end
    if (retire_q[4]) begin
      reader_index_q <= retire_index_q;
      reader_request_q <= retire_request_q;
    end
    beat_address_q[1] <= {reader_request_q.ls_line, reader_beat_q};
    beat_be_q[1] <= beat_enables(reader_request_q.first, reader_request_q.last, reader_beat_q);
    beat_final_q[1] <= reader_beat_q == 2'd3;
    beat_slot_q[1] <= reader_request_q.slot;
    beat_address_q[2] <= beat_address_q[1];
    beat_be_q[2] <= beat_be_q[1];
    beat_final_q[2] <= beat_final_q[1];
    beat_slot_q[2] <= beat_slot_q[1];
  end

  assign retire_read_enable = reader_active_q;
  assign retire_read_line = 8'(reader_index_q);
  assign retire_read_beat = reader_beat_q;

  assign retire_done_valid = beat_valid_q[2] && beat_final_q[2];
  assign retire_done_slot = beat_slot_q[2];

  // Local-store write pins: the retire keeps its slot, held lines use free cycles
  logic         write_valid_q;
  logic [12:0]  write_address_q;
  logic [255:0] write_data_q;
  logic [31:0]  write_be_q;
  logic         write_load;
  logic         write_clk;

  assign store_grant = store_valid && !beat_valid_q[2];
  assign write_load = beat_valid_q[2] || store_grant;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      write_be_q <= '0;
    end else begin
      write_valid_q <= write_load;
      if (beat_valid_q[2]) begin
        write_address_q <= beat_address_q[2];
        write_be_q <= beat_be_q[2];
      end else if (store_grant) begin
        write_address_q <= store_address;
        write_be_q <= '1;
      end else begin
        write_address_q <= '0;
        write_be_q <= '0;
      end
    end
  end

  mfc_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_load || write_valid_q || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Load zero after the last beat so the pins are zero when idle
  always_ff @(posedge write_clk) begin
    if (!port_rst_n || !write_load) begin
      write_data_q <= '0;
    end else if (beat_valid_q[2]) begin
      write_data_q <= retire_read_data;
    end else begin
      write_data_q <= store_data;
    end
  end

  assign ls_wr_valid = write_valid_q;
  assign ls_wr_addr = write_address_q;
  assign ls_wr_data = write_data_q;
  assign ls_wr_be = write_be_q;

endmodule
