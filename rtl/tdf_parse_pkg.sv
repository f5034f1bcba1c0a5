package tdf_parse_pkg;

  import tdf_pkg::*;

  // header positions
  localparam int L3_POSITIONS = 4;
  localparam int L4_POSITIONS = 24;
  localparam int IP_FRONT_L4_POSITIONS = 11;
  localparam int STRIP_LIMIT = 126;

  // 0 on an IP front, 14, 18 or 22 behind Ethernet
  function automatic int l3_offset(input int index);
    return (index == 0) ? 0 : 10 + 4 * index;
  endfunction

  // positions 0 to 10 lie at 20 to 60 behind an IP front, 11 to 23 at 34
  // to 82 behind Ethernet
  function automatic int l4_offset(input int index);
    return (index < IP_FRONT_L4_POSITIONS) ? 20 + 4 * index : 34 + 4 * (index - IP_FRONT_L4_POSITIONS);
  endfunction

  function automatic int l4_index(input int offset);
    return (offset % 4 == 0) ? (offset - 20) / 4 : IP_FRONT_L4_POSITIONS + (offset - 34) / 4;
  endfunction

  // fields in network byte order
  function automatic logic [7:0] byte_at(input logic [DATA_BITS-1:0] data, input int offset);
    return data[8 * offset +: 8];
  endfunction

  function automatic logic [15:0] field16(input logic [DATA_BITS-1:0] data, input int offset);
    return {byte_at(data, offset), byte_at(data, offset + 1)};
  endfunction

  function automatic logic [31:0] field32(input logic [DATA_BITS-1:0] data, input int offset);
    return {field16(data, offset), field16(data, offset + 2)};
  endfunction

  // Ethernet, VLAN tags and label stack
  typedef struct packed {
    logic vlan_one;
    logic vlan_two;
    logic [L3_POSITIONS-1:0] ipv4_expected;
    logic [L3_POSITIONS-1:0] ipv6_expected;
    logic l2_truncated;
    logic mpls;
    logic mpls_truncated;
    logic [6:0] mpls_strip;
    logic [1:0] mpls_front;
    logic [19:0] mpls_label;
  } link_info_t;

  // whole parse of one front
  typedef struct packed {
    logic tunnel;
    logic truncated;
    logic [2:0] layer_type;
    logic [6:0] strip;
    logic [1:0] next_front;
    logic [31:0] tunnel_id;
    logic vlan_one;
    logic vlan_two;
    logic [L3_POSITIONS-1:0] ipv4_at;
    logic [L3_POSITIONS-1:0] ipv6_at;
    logic ipv4;
    logic ipv6;
    logic fragment;
    logic [L4_POSITIONS-1:0] l4_at;
    logic tcp;
    logic udp;
  } parse_result_t;

  // key field positions of the final front
  typedef struct packed {
    logic vlan_one;
    logic vlan_two;
    logic [L3_POSITIONS-1:0] ipv4_at;
    logic [L3_POSITIONS-1:0] ipv6_at;
    logic ipv4;
    logic ipv6;
    logic fragment;
    logic [L4_POSITIONS-1:0] l4_at;
    logic tcp;
    logic udp;
    logic truncated;
    logic too_deep;
  } front_info_t;

endpackage
