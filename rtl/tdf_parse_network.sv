module tdf_parse_network
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic [DATA_BITS-1:0] data,
  input logic [7:0] valid_length,
  input link_info_t link,
  output parse_result_t result
);

  // IPv4 and IPv6 at each L3 position
  logic [L3_POSITIONS-1:0] ipv4_at;
  logic [L3_POSITIONS-1:0] ipv6_at;
  logic [L3_POSITIONS-1:0] fragment_at;
  logic [L3_POSITIONS-1:0] l3_cut;
  logic [L3_POSITIONS-1:0][15:5] ihl_is;
  logic [L3_POSITIONS-1:0] ipv4_udp;
  logic [L3_POSITIONS-1:0] ipv4_tcp;
  logic [L3_POSITIONS-1:0] ipv4_gre;
  logic [L3_POSITIONS-1:0] ipv6_udp;
  logic [L3_POSITIONS-1:0] ipv6_tcp;
  logic [L3_POSITIONS-1:0] ipv6_gre;

  for (genvar position = 0; position < L3_POSITIONS; position++) begin : g_l3
    localparam int OFFSET = l3_offset(position);
    logic [3:0] version;
    logic [3:0] ihl;
    logic [7:0] protocol;
    logic [7:0] next_header;
    logic [13:0] fragment_field;
    logic [15:5] ihl_cut;
    logic ipv4_l4;

    assign version = data[8 * OFFSET + 4 +: 4];
    assign ihl = data[8 * OFFSET +: 4];
    assign protocol = byte_at(data, OFFSET + 9);
    assign next_header = byte_at(data, OFFSET + 6);
    assign fragment_field = {data[8 * (OFFSET + 6) +: 6], byte_at(data, OFFSET + 7)};

    assign ipv4_at[position] = link.ipv4_expected[position] && version == 4'd4 && ihl >= 4'd5;
    assign ipv6_at[position] = link.ipv6_expected[position] && version == 4'd6;
    assign fragment_at[position] = ipv4_at[position] && (fragment_field[13] || fragment_field[12:0] != 13'd0);

    for (genvar length = 5; length < 16; length++) begin : g_ihl
      assign ihl_is[position][length] = ihl == 4'(length);
      assign ihl_cut[length] = valid_length < 8'(OFFSET + 4 * length);
    end

    assign l3_cut[position] = (ipv4_at[position] && |(ihl_is[position] & ihl_cut))
                            | (ipv6_at[position] && valid_length < 8'(OFFSET + 40));

    assign ipv4_l4 = ipv4_at[position] & ~fragment_at[position];
    assign ipv4_udp[position] = ipv4_l4 && protocol == 8'd17;
    assign ipv4_tcp[position] = ipv4_l4 && protocol == 8'd6;
    assign ipv4_gre[position] = ipv4_l4 && protocol == 8'd47;
    assign ipv6_udp[position] = ipv6_at[position] && next_header == 8'd17;
    assign ipv6_tcp[position] = ipv6_at[position] && next_header == 8'd6;
    assign ipv6_gre[position] = ipv6_at[position] && next_header == 8'd47;
  end

  // L4 header position, one-hot
  logic [L4_POSITIONS-1:0] udp_at;
  logic [L4_POSITIONS-1:0] tcp_at;
  logic [L4_POSITIONS-1:0] gre_at;

  for (genvar position = 0; position < L4_POSITIONS; position++) begin : g_l4_at
    logic [L3_POSITIONS-1:0] udp_from;
    logic [L3_POSITIONS-1:0] tcp_from;
    logic [L3_POSITIONS-1:0] gre_from;

    for (genvar l3 = 0; l3 < L3_POSITIONS; l3++) begin : g_from
      localparam int DISTANCE = l4_offset(position) - l3_offset(l3);
      localparam bit IPV6_FITS = DISTANCE == 40;
      logic ipv4_fits;

      if (DISTANCE % 4 == 0 && DISTANCE >= 20 && DISTANCE <= 60) begin : g_ipv4
        assign ipv4_fits = ihl_is[l3][DISTANCE / 4];
      end else begin : g_no_ipv4
        assign ipv4_fits = 1'b0;
      end

      assign udp_from[l3] = (ipv4_fits & ipv4_udp[l3]) | (IPV6_FITS & ipv6_udp[l3]);
      assign tcp_from[l3] = (ipv4_fits & ipv4_tcp[l3]) | (IPV6_FITS & ipv6_tcp[l3]);
      assign gre_from[l3] = (ipv4_fits & ipv4_gre[l3]) | (IPV6_FITS & ipv6_gre[l3]);
    end

    assign udp_at[position] = |udp_from;
    assign tcp_at[position] = |tcp_from;
    assign gre_at[position] = |gre_from;
  end

  // GTP-U extension chains behind every L4 position
  logic [L4_POSITIONS-1:0] chain_ok;
  logic [L4_POSITIONS-1:0] chain_ipv6;
  logic [L4_POSITIONS-1:0][6:0] chain_end;

  tdf_parse_extension u_extension (
    .data(data),
    .chain_ok(chain_ok),
    .chain_ipv6(chain_ipv6),
    .chain_end(chain_end)
  );

  // L4 and tunnel headers at each L4 position
  logic [L4_POSITIONS-1:0] l4_cut;
  logic [L4_POSITIONS-1:0] vxlan_at;
  logic [L4_POSITIONS-1:0] vxlan_cut;
  logic [L4_POSITIONS-1:0] gre_tunnel_at;
  logic [L4_POSITIONS-1:0] gre_cut;
  logic [L4_POSITIONS-1:0] gtp_at;
  logic [L4_POSITIONS-1:0][6:0] vxlan_end;
  logic [L4_POSITIONS-1:0][6:0] gre_end;
  logic [L4_POSITIONS-1:0][6:0] gtp_end;
  logic [L4_POSITIONS-1:0][1:0] gre_front;
  logic [L4_POSITIONS-1:0][1:0] gtp_front;
  logic [L4_POSITIONS-1:0][31:0] vxlan_id;
  logic [L4_POSITIONS-1:0][31:0] gre_id;
  logic [L4_POSITIONS-1:0][31:0] gtp_id;

  for (genvar position = 0; position < L4_POSITIONS; position++) begin : g_l4
    localparam int OFFSET = l4_offset(position);
    localparam int GTP = OFFSET + 8;
    logic [15:0] port;

    assign port = field16(data, OFFSET + 2);
    assign l4_cut[position] = (udp_at[position] && valid_length < 8'(OFFSET + 8))
                            | (tcp_at[position] && valid_length < 8'(OFFSET + 20));

    // VXLAN
    logic vxlan_flags_ok;

    assign vxlan_flags_ok = data[8 * (OFFSET + 8) + 3];
    assign vxlan_at[position] = udp_at[position] && port == 16'd4789 && vxlan_flags_ok;
    assign vxlan_cut[position] = valid_length < 8'(OFFSET + 16);
    assign vxlan_end[position] = 7'(OFFSET + 16);
    assign vxlan_id[position] = {8'd0, field16(data, OFFSET + 12), byte_at(data, OFFSET + 14)};

    // GRE
    logic gre_checksum;
    logic gre_routing;
    logic gre_key;
    logic gre_sequence;
    logic [2:0] gre_version;
    logic [15:0] gre_type;
    logic [1:0] gre_options;
    logic [3:0] gre_options_is;
    logic gre_type_ok;

    assign gre_checksum = data[8 * OFFSET + 7];
    assign gre_routing = data[8 * OFFSET + 6];
    assign gre_key = data[8 * OFFSET + 5];
    assign gre_sequence = data[8 * OFFSET + 4];
    assign gre_version = data[8 * (OFFSET + 1) +: 3];
    assign gre_type = field16(data, OFFSET + 2);
    assign gre_options = 2'(gre_checksum) + 2'(gre_key) + 2'(gre_sequence);
    assign gre_type_ok = gre_type == 16'h6558 || gre_type == 16'h0800 || gre_type == 16'h86dd;
    assign gre_tunnel_at[position] = gre_at[position] && !gre_routing && gre_version == 3'd0 && gre_type_ok;
    assign gre_front[position] = (gre_type == 16'h0800) ? FRONT_IPV4 :
                                 (gre_type == 16'h86dd) ? FRONT_IPV6 :
                                 FRONT_ETHERNET;
    assign gre_id[position] = !gre_key ? 32'd0 :
                              gre_checksum ? field32(data, OFFSET + 8) :
                              field32(data, OFFSET + 4);

    for (genvar options = 0; options < 4; options++) begin : g_gre_options
      assign gre_options_is[options] = gre_options == 2'(options);
    end

    assign gre_cut[position] = (gre_options_is[0] && valid_length < 8'(OFFSET + 4))
                             | (gre_options_is[1] && valid_length < 8'(OFFSET + 8))
                             | (gre_options_is[2] && valid_length < 8'(OFFSET + 12))
                             | (gre_options_is[3] && valid_length < 8'(OFFSET + 16));
    assign gre_end[position] = 7'(OFFSET + 4) + {3'd0, gre_options, 2'd0};

    // GTP-U
    logic [3:0] gtp_version;
    logic [2:0] gtp_flags;
    logic [3:0] nibble_short;
    logic [3:0] nibble_long;
    logic gtp_header_ok;
    logic gtp_optional;
    logic gtp_extension;
    logic gtp_short_ok;
    logic gtp_long_ok;

    assign gtp_version = data[8 * GTP + 4 +: 4];
    assign gtp_flags = data[8 * GTP +: 3];
    assign nibble_short = data[8 * (GTP + 8) + 4 +: 4];
    assign nibble_long = data[8 * (GTP + 12) + 4 +: 4];
    assign gtp_header_ok = udp_at[position] && port == 16'd2152 && gtp_version == 4'b0011 && byte_at(data, GTP + 1) == 8'hff;
    assign gtp_optional = |gtp_flags;
    assign gtp_extension = gtp_flags[2] && byte_at(data, GTP + 11) != 8'd0;
    assign gtp_short_ok = !gtp_optional && (nibble_short == 4'd4 || nibble_short == 4'd6);
    assign gtp_long_ok = gtp_optional && !gtp_extension && (nibble_long == 4'd4 || nibble_long == 4'd6);
    assign gtp_at[position] = gtp_header_ok && (gtp_short_ok || gtp_long_ok || (gtp_extension && chain_ok[position]));
    assign gtp_end[position] = gtp_extension ? chain_end[position] :
                               gtp_optional ? 7'(GTP + 12) :
                               7'(GTP + 8);
    assign gtp_front[position] = (gtp_extension ? chain_ipv6[position] :
                                  gtp_optional ? nibble_long == 4'd6 :
                                  nibble_short == 4'd6) ? FRONT_IPV6 : FRONT_IPV4;
    assign gtp_id[position] = field32(data, GTP + 4);
  end

  // tunnel of the front
  logic vxlan;
  logic gre;
  logic gtp;

  assign vxlan = |vxlan_at;
  assign gre = |gre_tunnel_at;
  assign gtp = |gtp_at;

  assign result.tunnel = link.mpls | vxlan | gre | gtp;
  assign result.layer_type = link.mpls ? LAYER_MPLS :
                             vxlan ? LAYER_VXLAN :
                             gre ? LAYER_GRE :
                             gtp ? LAYER_GTPU :
                             LAYER_NONE;

  // no cut term for GTP-U, because its end must hold a non-zero nibble, which
  // always lies inside the valid length
  assign result.truncated = link.l2_truncated
                          | link.mpls_truncated
                          | (|l3_cut)
                          | (|l4_cut)
                          | (|(vxlan_at & vxlan_cut))
                          | (|(gre_tunnel_at & gre_cut));

  always_comb begin
    result.strip = {7{link.mpls}} & link.mpls_strip;
    result.next_front = {2{link.mpls}} & link.mpls_front;
    result.tunnel_id = {12'd0, {20{link.mpls}} & link.mpls_label};
    for (int position = 0; position < L4_POSITIONS; position++) begin
      result.strip |= ({7{vxlan_at[position]}} & vxlan_end[position])
                    | ({7{gre_tunnel_at[position]}} & gre_end[position])
                    | ({7{gtp_at[position]}} & gtp_end[position]);
      result.next_front |= ({2{gre_tunnel_at[position]}} & gre_front[position])
                         | ({2{gtp_at[position]}} & gtp_front[position]);
      result.tunnel_id |= ({32{vxlan_at[position]}} & vxlan_id[position])
                        | ({32{gre_tunnel_at[position]}} & gre_id[position])
                        | ({32{gtp_at[position]}} & gtp_id[position]);
    end
  end

  // headers for the key
  assign result.vlan_one = link.vlan_one;
  assign result.vlan_two = link.vlan_two;
  assign result.ipv4_at = ipv4_at;
  assign result.ipv6_at = ipv6_at;
  assign result.ipv4 = |ipv4_at;
  assign result.ipv6 = |ipv6_at;
  assign result.fragment = |fragment_at;
  assign result.l4_at = udp_at | tcp_at;
  assign result.tcp = |tcp_at;
  assign result.udp = |udp_at;

endmodule
