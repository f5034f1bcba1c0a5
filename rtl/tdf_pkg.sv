package tdf_pkg;

  // sizes
  localparam int SLICE_BYTES = 128;
  localparam int DATA_BITS = 1024;
  localparam int DESC_BITS = 64;
  localparam int SLICE_BITS = DATA_BITS + DESC_BITS;
  localparam int KEY_WORDS = 24;
  localparam int TERMS = 8;
  localparam int MAX_LANES = 20;
  localparam int COLUMN_GROUPS = 16;
  localparam int SELECT_COPIES = SLICE_BITS / 64 + 1;
  localparam int REVISION = 1;

  // front kinds
  localparam logic [1:0] FRONT_ETHERNET = 2'd0;
  localparam logic [1:0] FRONT_IPV4 = 2'd1;
  localparam logic [1:0] FRONT_IPV6 = 2'd2;

  // layer types
  localparam logic [2:0] LAYER_NONE = 3'd0;
  localparam logic [2:0] LAYER_VXLAN = 3'd1;
  localparam logic [2:0] LAYER_GRE = 3'd2;
  localparam logic [2:0] LAYER_MPLS = 3'd3;
  localparam logic [2:0] LAYER_GTPU = 3'd4;

  // lane operators
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] OP_OFF = 2'd0;
  localparam logic [1:0] OP_EQUAL = 2'd1;
  localparam logic [1:0] OP_NOT_EQUAL = 2'd2;
  localparam logic [1:0] OP_RANGE = 2'd3;
  /* verilator lint_on UNUSEDPARAM */

  // configuration memory index, address bits 15:12
  localparam logic [3:0] MEMORY_CONTROL = 4'd10;
  localparam logic [3:0] MEMORY_TERMS = 4'd12;
  localparam logic [3:0] MEMORY_REGISTERS = 4'd15;

  // descriptor fields
  function automatic logic [7:0] desc_valid_length(input logic [7:0] length);
    return (length > 8'd128) ? 8'd128 : length;
  endfunction

  typedef struct packed {
    logic [DESC_BITS-1:0] desc;
    logic [DATA_BITS-1:0] data;
  } slice_t;

  typedef struct packed {
    logic [1:0] passes;
    logic [1:0] front;
    logic [7:0] valid_length;
    logic [7:0] stripped;
    logic [8:0] layer_types;
    logic [31:0] tunnel_id;
  } pass_state_t;

  // verdict fields carried from S6 to the verdict register
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0] profile;
    logic [7:0] stripped;
    logic [1:0] layers;
    logic too_deep;
    logic truncated;
    logic [8:0] layer_types;
    logic inner_ipv4;
    logic inner_ipv6;
  } verdict_meta_t;

endpackage
