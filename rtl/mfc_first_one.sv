// Lowest set bit

module mfc_first_one #(
  parameter int WIDTH = 128,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      one_hot
);

  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;
  localparam int GROUP_INDEX_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [PADDED-1:0]           padded;
  logic [GROUPS-1:0]           group_any;
  logic [2:0]                  group_low [GROUPS];
  logic [GROUPS-1:0]           group_first;
  logic [GROUP_INDEX_BITS-1:0] group_index;
  logic [PADDED-1:0]           padded_one_hot;

  assign padded = PADDED'(request);

  // Find the lowest bit inside each group of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] bits;
    logic [GROUP-1:0] lower_clear;

    assign bits = padded[g*GROUP +: GROUP];
    assign group_any[g] = |bits;

    always_comb begin
      group_low[g] = 3'd0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (bits[b]) begin
          group_low[g] = 3'(b);
        end
      end
    end

    for (genvar b = 0; b < GROUP; b++) begin : g_bit
      if (b == 0) begin : g_lowest
        assign lower_clear[b] = 1'b1;
      end else begin : g_upper
        assign lower_clear[b] = ~|bits[b-1:0];
      end
    end

    assign padded_one_hot[g*GROUP +: GROUP] = bits & lower_clear & {GROUP{group_first[g]}};
  end

  // Pick the lowest group that has a bit
  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    if (g == 0) begin : g_lowest
      assign group_first[g] = 1'b1;
    end else begin : g_upper
      assign group_first[g] = ~|group_any[g-1:0];
    end
  end

  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = GROUP_INDEX_BITS'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = INDEX_BITS'({group_index, group_low[group_index]});
  assign one_hot = padded_one_hot[WIDTH-1:0];

endmodule
