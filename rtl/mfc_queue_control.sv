// Queue control

module mfc_queue_control #(
  parameter int DEPTH = 32,
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  output logic                    out_valid,
  input  logic                    out_ready,

  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    stage_load,
  output logic [5:0]              free_count
);

  logic [ADDRESS_BITS-1:0] write_pointer_q;
  logic [ADDRESS_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   stored_count_q;
  logic                    stored_any_q;
  logic [COUNT_BITS-1:0]   free_count_q;
  logic                    ready_q;
  logic                    macro_valid_q;
  logic                    stage_valid_q;

  logic                    push;
  logic                    pop;
  logic                    macro_free;
  logic [COUNT_BITS-1:0]   stored_count_next;
  logic                    stored_any_next;
  logic [COUNT_BITS-1:0]   free_count_next;
  logic                    ready_next;

  // Hold the port closed while the queue is in reset
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign pop = stage_valid_q & out_ready;

  // Move the macro output into staging whenever staging empties
  assign stage_load = macro_valid_q & (~stage_valid_q | out_ready);
  assign macro_free = ~macro_valid_q | stage_load;

  // Read ahead while rows are stored and the macro output can move on
  assign read_enable = stored_any_q & macro_free;

  assign write_enable = push;
  assign write_address = write_pointer_q;
  assign read_address = read_pointer_q;
  assign out_valid = stage_valid_q;
  assign free_count = 6'(free_count_q);

  // Count rows written but not yet read. The sums come from the registers
  // alone, so the late pop only selects among them.
  always_comb begin
    stored_count_next = stored_count_q;
    stored_any_next = stored_any_q;
    if (push && !read_enable) begin
      stored_count_next = stored_count_q + 1'b1;
      stored_any_next = 1'b1;
    end else if (!push && read_enable) begin
      stored_count_next = stored_count_q - 1'b1;
      stored_any_next = stored_count_q > COUNT_BITS'(1);
    end
  end

  // Count free entries, staged ones included
  always_comb begin
    free_count_next = free_count_q;
    ready_next = ready_q;
    if (push && !pop) begin
      free_count_next = free_count_q - 1'b1;
      ready_next = free_count_q > COUNT_BITS'(1);
    end else if (!push && pop) begin
      free_count_next = free_count_q + 1'b1;
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_count_q <= '0;
      stored_any_q <= 1'b0;
      free_count_q <= COUNT_BITS'(DEPTH);
      ready_q <= 1'b1;
      macro_valid_q <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_enable) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      stored_count_q <= stored_count_next;
      stored_any_q <= stored_any_next;
      free_count_q <= free_count_next;
      ready_q <= ready_next;
      macro_valid_q <= read_enable | (macro_valid_q & ~stage_load);
      stage_valid_q <= stage_load | (stage_valid_q & ~out_ready);
    end
  end

endmodule
