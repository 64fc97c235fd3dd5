// List element staging

module mfc_list_unit
  import mfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // List of each channel (0 gets, 1 puts)
  input  logic [1:0]   start,
  input  logic [29:0]  start_element,
  input  logic [23:0]  start_count,
  input  logic [1:0]   flush,

  // Element reads from local store
  output logic         fetch_valid,
  output logic [12:0]  fetch_address,
  output logic         fetch_channel,
  input  logic         fetch_grant,
  input  logic         data_valid,
  input  logic         data_channel,
  input  logic [255:0] data,

  // Elements in list order
  output logic [1:0]   element_valid,
  output logic [127:0] element,
  output logic [1:0]   element_last,
  output logic [1:0]   element_legal,
  input  logic [1:0]   element_pop
);

  localparam int CHANNEL_ROWS = LIST_DEPTH / 2;

  logic        element_valid_q;
  logic        element_channel_q;

  // Per-channel fetch and buffer state
  logic [14:0] fetch_next_q      [2];
  logic [11:0] fetch_left_q      [2];
  logic [11:0] deliver_left_q    [2];
  logic [5:0]  write_pointer_q   [2];
  logic [5:0]  read_pointer_q    [2];
  logic [6:0]  stored_q          [2];
  logic [2:0]  staged_count      [2];
  logic [1:0]  read_pending_q;
  logic [1:0]  out_valid_q;
  logic [63:0] out_q             [2];

  // One beat in flight and one beat staged at a time
  logic        inflight_q;
  logic        inflight_channel_q;
  logic        inflight_drop_q;
  logic [1:0]  inflight_first_q;
  logic [1:0]  inflight_last_q;
  logic [3:0]  staged_valid_q;
  logic        staged_channel_q;
  logic [63:0] staged_q          [4];

  // Pick the channel to fetch for
  logic [1:0]  fetch_want;
  logic        fetch_pick;
  logic [1:0]  first_element;
  logic [2:0]  beat_elements;
  logic [1:0]  last_element;
  logic        fetch_fire;

  for (genvar c = 0; c < 2; c++) begin : g_want
    assign staged_count[c] = (staged_channel_q == 1'(c)) ? 3'($countones(staged_valid_q)) : 3'd0;
    assign fetch_want[c] = fetch_left_q[c] != '0 && !flush[c]
                         && (7'(stored_q[c]) + 7'(staged_count[c]) + 7'd4) <= 7'(CHANNEL_ROWS);
  end

  // Register the fetch request and its beat, so that the local-store arbitration and
  // the channel counters start from flops. The request drops for a cycle after each
  // fetch, and a flush in the cycle of a fetch drops the returning beat.
  logic        fetch_request;
  logic        want_pick;
  logic [1:0]  want_first;
  logic [2:0]  want_elements;
  logic        fetch_valid_q;
  logic        fetch_pick_q;
  logic [12:0] fetch_address_q;
  logic [1:0]  first_element_q;
  logic [2:0]  beat_elements_q;

  assign fetch_request = |fetch_want && !inflight_q && staged_valid_q == '0;
  assign want_pick = fetch_want[0] ? 1'b0 : 1'b1;
  assign want_first = fetch_next_q[want_pick][1:0];
  assign want_elements = (fetch_left_q[want_pick] > 12'(3'd4 - 3'(want_first)))
                       ? 3'd4 - 3'(want_first)
                       : 3'(fetch_left_q[want_pick]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_pick_q <= 1'b0;
    end else begin
      fetch_valid_q <= fetch_request && !fetch_fire;
      fetch_pick_q <= want_pick;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address_q <= fetch_next_q[want_pick][14:2];
    first_element_q <= want_first;
    beat_elements_q <= want_elements;
  end

  assign fetch_pick = fetch_pick_q;
  assign fetch_valid = fetch_valid_q;
  assign fetch_channel = fetch_pick;
  assign fetch_address = fetch_address_q;
  assign first_element = first_element_q;
  assign beat_elements = beat_elements_q;
  assign last_element = 2'(3'(first_element) + beat_elements - 3'd1);
  assign fetch_fire = fetch_valid && fetch_grant;

  // Split a returned beat into the staging registers
  logic        stage_load;
  logic [1:0]  stage_pick;
  logic        stage_write;

  assign stage_load = data_valid && inflight_q && data_channel == inflight_channel_q && !inflight_drop_q
                    && !flush[inflight_channel_q];

  always_comb begin
    stage_pick = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (staged_valid_q[e]) begin
        stage_pick = 2'(e);
      end
    end
  end

  assign stage_write = |staged_valid_q && !flush[staged_channel_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
      inflight_channel_q <= 1'b0;
      inflight_drop_q <= 1'b0;
      inflight_first_q <= '0;
      inflight_last_q <= '0;
      staged_valid_q <= '0;
      staged_channel_q <= 1'b0;
    end else begin
      if (fetch_fire) begin
        inflight_q <= 1'b1;
        inflight_channel_q <= fetch_pick;
        inflight_drop_q <= flush[fetch_pick];
        inflight_first_q <= first_element;
        inflight_last_q <= last_element;
      end else if (data_valid && inflight_q) begin
        inflight_q <= 1'b0;
      end else if (inflight_q && flush[inflight_channel_q]) begin
        inflight_drop_q <= 1'b1;
      end

      if (stage_load) begin
        for (int e = 0; e < 4; e++) begin
          staged_valid_q[e] <= 2'(e) >= inflight_first_q && 2'(e) <= inflight_last_q;
        end
        staged_channel_q <= inflight_channel_q;
      end else if (|staged_valid_q && flush[staged_channel_q]) begin
        staged_valid_q <= '0;
      end else if (stage_write) begin
        staged_valid_q[stage_pick] <= 1'b0;
      end
    end
  end

  logic stage_clk;

  mfc_clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int e = 0; e < 4; e++) begin
      staged_q[e] <= data[64*e +: 64];
    end
  end

  // Element rows: channel 0 in rows 0 to 63, channel 1 in rows 64 to 127
  logic        read_enable;
  logic        read_channel;
  logic [6:0]  read_row;
  logic [63:0] read_data;
  logic [1:0]  read_want;
  logic        read_channel_q;
  logic        read_turn_q;

  for (genvar c = 0; c < 2; c++) begin : g_read_want
    assign read_want[c] = stored_q[c] != '0 && !read_pending_q[c] && !flush[c]
                        && !(element_valid_q && element_channel_q == 1'(c))
                        && (!out_valid_q[c] || element_pop[c]);
  end

  assign read_channel = (read_want[1] && (read_turn_q || !read_want[0])) ? 1'b1 : 1'b0;
  assign read_enable = |read_want;
  assign read_row = {read_channel, read_pointer_q[read_channel]};

  mfc_sram #(
    .DEPTH (LIST_DEPTH),
    .WIDTH (64)
  ) u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (stage_write),
    .write_address ({staged_channel_q, write_pointer_q[staged_channel_q]}),
    .write_data    (staged_q[stage_pick]),
    .write_mask    ('1)
  );

  // Register the element beside the macro
  logic        element_load;
  logic [63:0] element_q;
  logic        element_clk;

  assign element_load = |read_pending_q;

  mfc_clock_gate u_element_clock_gate (
    .clk         (clk),
    .enable      (element_load),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_q <= read_data;
  end

  // Check the element a cycle ahead of the splitter
  logic element_check;

  mfc_command_check u_element_check (
    .command       ('0),
    .element       (element_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .command_legal (),
    /* verilator lint_on PINCONNECTEMPTY */
    .element_legal (element_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= '0;
      read_channel_q <= 1'b0;
      read_turn_q <= 1'b0;
      element_valid_q <= 1'b0;
      element_channel_q <= 1'b0;
    end else begin
      read_pending_q <= '0;
      if (read_enable) begin
        read_pending_q[read_channel] <= !flush[read_channel];
        read_channel_q <= read_channel;
        read_turn_q <= !read_channel;
      end
      element_valid_q <= element_load && !flush[read_channel_q];
      element_channel_q <= read_channel_q;
    end
  end

  // Channel state
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic out_clk;
    logic staged_here;
    logic delivered;

    assign staged_here = stage_write && staged_channel_q == 1'(c);
    assign delivered = out_valid_q[c] && element_pop[c];

    always_ff @(posedge clk) begin
      if (!rst_n || flush[c]) begin
        fetch_next_q[c] <= '0;
        fetch_left_q[c] <= '0;
        deliver_left_q[c] <= '0;
        write_pointer_q[c] <= '0;
        read_pointer_q[c] <= '0;
        stored_q[c] <= '0;
        out_valid_q[c] <= 1'b0;
      end else begin
        if (start[c]) begin
          fetch_next_q[c] <= start_element[15*c +: 15];
          fetch_left_q[c] <= start_count[12*c +: 12];
          deliver_left_q[c] <= start_count[12*c +: 12];
        end else if (fetch_fire && fetch_pick == 1'(c)) begin
          fetch_next_q[c] <= fetch_next_q[c] + 15'(beat_elements);
          fetch_left_q[c] <= fetch_left_q[c] - 12'(beat_elements);
        end

        if (staged_here) begin
          write_pointer_q[c] <= write_pointer_q[c] + 6'd1;
        end
        if (read_enable && read_channel == 1'(c)) begin
          read_pointer_q[c] <= read_pointer_q[c] + 6'd1;
        end
        stored_q[c] <= stored_q[c] + 7'(staged_here) - 7'(read_enable && read_channel == 1'(c));

        if (element_valid_q && element_channel_q == 1'(c)) begin
          out_valid_q[c] <= 1'b1;
        end else if (delivered) begin
          out_valid_q[c] <= 1'b0;
        end

        if (delivered) begin
          deliver_left_q[c] <= deliver_left_q[c] - 12'd1;
        end
      end
    end

    mfc_clock_gate u_out_clock_gate (
      .clk         (clk),
      .enable      (element_valid_q && element_channel_q == 1'(c)),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    logic [63:0] element_out_q;
    logic        element_legal_q;

    always_ff @(posedge out_clk) begin
      element_out_q <= element_q;
      element_legal_q <= element_check;
    end

    assign element_legal[c] = element_legal_q;

    assign out_q[c] = element_out_q;

    assign element_valid[c] = out_valid_q[c];
    assign element[64*c +: 64] = out_q[c];
    assign element_last[c] = deliver_left_q[c] == 12'd1;
  end

endmodule
