module tdf_key_extractor
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic s5_last,
  input slice_t s5_slice,
  // pass count and remaining length are not part of the key
  /* verilator lint_off UNUSEDSIGNAL */
  input pass_state_t s5_state,
  /* verilator lint_on UNUSEDSIGNAL */
  input front_info_t s5_info,
  output logic s6_valid,
  output logic [KEY_WORDS-1:0][31:0] s6_key,
  output verdict_meta_t s6_meta
);

  logic [DATA_BITS-1:0] data;
  logic ethernet;

  assign data = s5_slice.data;
  assign ethernet = s5_state.front == FRONT_ETHERNET;

  // layers stripped
  logic [1:0] layers;
  logic [2:0] last_type;

  always_comb begin
    if (s5_state.layer_types[8:6] != LAYER_NONE) begin
      layers = 2'd3;
      last_type = s5_state.layer_types[8:6];
    end else if (s5_state.layer_types[5:3] != LAYER_NONE) begin
      layers = 2'd2;
      last_type = s5_state.layer_types[5:3];
    end else begin
      layers = {1'b0, s5_state.layer_types[2:0] != LAYER_NONE};
      last_type = s5_state.layer_types[2:0];
    end
  end

  // Ethernet
  logic [15:0] ethertype;

  always_comb begin
    if (s5_info.vlan_two) begin
      ethertype = field16(data, 20);
    end else if (s5_info.vlan_one) begin
      ethertype = field16(data, 16);
    end else begin
      ethertype = field16(data, 12);
    end
  end

  // IPv4 and IPv6 fields at the L3 position
  logic [7:0] protocol;
  logic [3:0][31:0] source;
  logic [3:0][31:0] destination;
  logic [7:0] traffic_class;
  logic [15:0] length;
  logic [7:0] hop_limit;

  always_comb begin
    protocol = '0;
    source = '0;
    destination = '0;
    traffic_class = '0;
    length = '0;
    hop_limit = '0;
    for (int position = 0; position < L3_POSITIONS; position++) begin
      if (s5_info.ipv4_at[position]) begin
        protocol |= byte_at(data, l3_offset(position) + 9);
        source[3] |= field32(data, l3_offset(position) + 12);
        destination[3] |= field32(data, l3_offset(position) + 16);
        traffic_class |= byte_at(data, l3_offset(position) + 1);
        length |= field16(data, l3_offset(position) + 2);
        hop_limit |= byte_at(data, l3_offset(position) + 8);
      end
      if (s5_info.ipv6_at[position]) begin
        protocol |= byte_at(data, l3_offset(position) + 6);
        for (int word = 0; word < 4; word++) begin
          source[3 - word] |= field32(data, l3_offset(position) + 8 + 4 * word);
          destination[3 - word] |= field32(data, l3_offset(position) + 24 + 4 * word);
        end
        traffic_class |= {data[8 * l3_offset(position) +: 4], data[8 * l3_offset(position) + 12 +: 4]};
        length |= field16(data, l3_offset(position) + 4);
        hop_limit |= byte_at(data, l3_offset(position) + 7);
      end
    end
  end

  // UDP and TCP fields at the L4 position
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0] tcp_flags;

  always_comb begin
    source_port = '0;
    destination_port = '0;
    tcp_flags = '0;
    for (int position = 0; position < L4_POSITIONS; position++) begin
      if (s5_info.l4_at[position]) begin
        source_port |= field16(data, l4_offset(position));
        destination_port |= field16(data, l4_offset(position) + 2);
        tcp_flags |= byte_at(data, l4_offset(position) + 13);
      end
    end
    if (!s5_info.tcp) begin
      tcp_flags = '0;
    end
  end

  // key words
  logic [KEY_WORDS-1:0][31:0] key;
  verdict_meta_t meta;

  assign key[0] = ethernet ? field32(data, 0) : 32'd0;
  assign key[1] = ethernet ? {16'd0, field16(data, 4)} : 32'd0;
  assign key[2] = ethernet ? field32(data, 6) : 32'd0;
  assign key[3] = ethernet ? {16'd0, field16(data, 10)} : 32'd0;
  assign key[4] = s5_info.vlan_one ? {20'd0, data[8 * 14 +: 4], byte_at(data, 15)} : 32'd0;
  assign key[5] = ethernet ? {16'd0, ethertype} : 32'd0;
  assign key[6] = {24'd0, protocol};
  assign key[7] = source[3];
  assign key[8] = source[2];
  assign key[9] = source[1];
  assign key[10] = source[0];
  assign key[11] = destination[3];
  assign key[12] = destination[2];
  assign key[13] = destination[1];
  assign key[14] = destination[0];
  assign key[15] = {16'd0, source_port};
  assign key[16] = {16'd0, destination_port};
  assign key[17] = {24'd0, traffic_class};
  assign key[18] = {16'd0, length};
  assign key[19] = {24'd0, hop_limit};
  assign key[20] = {24'd0, tcp_flags};
  assign key[21] = s5_state.tunnel_id;
  assign key[22] = {16'd0,
                    last_type,
                    s5_info.udp,
                    s5_info.tcp,
                    s5_info.fragment,
                    s5_info.ipv6,
                    s5_info.ipv4,
                    s5_info.vlan_two,
                    s5_info.vlan_one,
                    s5_state.front,
                    s5_info.truncated,
                    s5_info.too_deep,
                    layers};
  assign key[23] = s5_slice.desc[63:32];

  assign meta.tag = s5_slice.desc[15:0];
  assign meta.profile = s5_slice.desc[23:16];
  assign meta.stripped = s5_state.stripped;
  assign meta.layers = layers;
  assign meta.too_deep = s5_info.too_deep;
  assign meta.truncated = s5_info.truncated;
  assign meta.layer_types = s5_state.layer_types;
  assign meta.inner_ipv4 = s5_info.ipv4;
  assign meta.inner_ipv6 = s5_info.ipv6;

  // S6 registers
  logic s6_clk;

  tdf_clock_gate u_s6_gate (
    .clk(clk),
    .enable(s5_last),
    .test_enable(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_last;
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_key <= key;
    s6_meta <= meta;
  end

endmodule
