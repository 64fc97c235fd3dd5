// Sunward-MFC shared definitions

package mfc_pkg;

  // Line and beat geometry
  localparam int LINE_BYTES = 128;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int BEATS_PER_LINE = 4;
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;

  // Address widths
  localparam int FAB_ADDR_BITS = 48;
  localparam int LINE_ADDR_BITS = 41;
  localparam int LS_ADDR_BITS = 18;
  localparam int LS_BEAT_ADDR_BITS = 13;
  localparam int LS_LINE_BITS = 11;
  localparam int TAG_BITS = 5;
  localparam int SIZE_BITS = 15;
  localparam int TRACKER_TAG_BITS = 8;

  // Queue and buffer sizes
  localparam int CMD_QUEUE_DEPTH = 32;
  localparam int PROXY_QUEUE_DEPTH = 16;
  localparam int OUTBOUND_DEPTH = 64;
  localparam int LIST_DEPTH = 128;
  localparam int PUT_BUFFER_LINES = 64;
  localparam int ATOMIC_LINES = 8;
  localparam int FAB_CMD_CREDITS = 8;

  // Command opcodes
  localparam logic [3:0] OP_GET = 4'd0;
  localparam logic [3:0] OP_PUT = 4'd1;
  localparam logic [3:0] OP_GETL = 4'd2;
  localparam logic [3:0] OP_PUTL = 4'd3;
  localparam logic [3:0] OP_GETLLAR = 4'd4;
  localparam logic [3:0] OP_PUTLLC = 4'd5;
  localparam logic [3:0] OP_PUTLLUC = 4'd6;

  // Command word fields
  localparam int CMD_OP_LSB = 0;
  localparam int CMD_FENCE_BIT = 4;
  localparam int CMD_TAG_LSB = 5;
  localparam int CMD_SIZE_LSB = 10;
  localparam int CMD_LS_ADDR_LSB = 25;
  localparam int CMD_FAB_ADDR_LSB = 43;
  localparam int CMD_RESERVED_LSB = 91;

  // List element fields
  localparam int ELEM_FAB_ADDR_LSB = 0;
  localparam int ELEM_LS_LINE_LSB = 38;
  localparam int ELEM_SIZE_LSB = 49;

  // Completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAIL = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Fabric command codes
  localparam logic [1:0] FAB_READ = 2'd0;
  localparam logic [1:0] FAB_READ_EXCL = 2'd1;
  localparam logic [1:0] FAB_WRITE = 2'd2;

  // Fabric response codes
  localparam logic [1:0] RSP_DONE = 2'd0;
  localparam logic [1:0] RSP_RETRY = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

  // Snoop response codes
  localparam logic [1:0] SNP_NULL = 2'd0;
  localparam logic [1:0] SNP_HIT = 2'd1;
  localparam logic [1:0] SNP_RETRY = 2'd2;

  // Fixed latencies in cycles at the pins
  localparam int SNOOP_LATENCY = 5;
  localparam int GET_RETIRE_LATENCY = 8;
  localparam int PUT_FORWARD_LATENCY = 8;

  // AXI4-Lite register map
  localparam logic [7:0] REG_PROXY_CMD0 = 8'h00;
  localparam logic [7:0] REG_PROXY_CMD1 = 8'h04;
  localparam logic [7:0] REG_PROXY_CMD2 = 8'h08;
  localparam logic [7:0] REG_PROXY_CMD3 = 8'h0C;
  localparam logic [7:0] REG_PROXY_CLAIM = 8'h10;
  localparam logic [7:0] REG_PROXY_QUEUE = 8'h14;
  localparam logic [7:0] REG_PROXY_OUTSTANDING = 8'h18;
  localparam logic [7:0] REG_PROXY_ERROR = 8'h1C;
  localparam logic [7:0] REG_PROXY_LOST = 8'h20;
  localparam logic [7:0] REG_ATOMIC_CONTROL = 8'h24;
  localparam logic [7:0] REG_ERROR_STATUS = 8'h28;
  localparam logic [7:0] REG_ID = 8'h2C;
  localparam logic [31:0] BLOCK_ID = 32'h4D46_4301;

  // ATOMIC_CONTROL fields
  localparam int ATOMIC_CTX_SWITCH_BIT = 0;
  localparam int ATOMIC_WINDOW_LSB = 4;
  localparam int ATOMIC_RESERVED_BIT = 16;

  // ERROR_STATUS bits
  localparam int ERR_ILLEGAL_CORE_BIT = 0;
  localparam int ERR_ILLEGAL_PROXY_BIT = 1;
  localparam int ERR_FABRIC_BIT = 2;
  localparam int ERR_PROXY_DROPPED_BIT = 3;

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // ------------------------------------------------------------------
  // Core control: command slots, line requests and tracker states
  // ------------------------------------------------------------------

  // Command slots and line counts
  localparam int COMMAND_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int LINE_COUNT_BITS = 9;

  // Line request kinds: bit 2 is a put, bits 1:0 the lock-line variant
  localparam logic [2:0] KIND_GET = 3'b000;
  localparam logic [2:0] KIND_GETLLAR = 3'b001;
  localparam logic [2:0] KIND_PUT = 3'b100;
  localparam logic [2:0] KIND_PUTLLC = 3'b101;
  localparam logic [2:0] KIND_PUTLLUC = 3'b110;

  // Tracker states
  localparam logic [1:0] TRACKER_FREE = 2'd0;
  localparam logic [1:0] TRACKER_LIVE = 2'd1;
  localparam logic [1:0] TRACKER_RETRY = 2'd2;

  // One line request
  typedef struct packed {
    logic [2:0]           kind;
    logic [SLOT_BITS-1:0] slot;
    logic [40:0]          line;
    logic [10:0]          ls_line;
    logic [6:0]           first;
    logic [6:0]           last;
  } line_request_t;

  // Outbound queue row: line bits [24:0] and a carry into the slot's high part
  typedef struct packed {
    logic [3:0]           spare;
    logic [2:0]           kind;
    logic [SLOT_BITS-1:0] slot;
    logic                 carry;
    logic [24:0]          line_low;
    logic [10:0]          ls_line;
    logic [6:0]           first;
    logic [6:0]           last;
  } outbound_entry_t;

  // Byte enables of one beat of a line for the byte range first to last
  function automatic logic [31:0] beat_enables(logic [6:0] first, logic [6:0] last, logic [1:0] beat);
    logic [31:0] enables;
    for (int b = 0; b < 32; b++) begin
      enables[b] = ({beat, 5'(b)} >= first) && ({beat, 5'(b)} <= last);
    end
    return enables;
  endfunction

endpackage
