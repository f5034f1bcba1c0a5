module tdf_parse_link
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic [DATA_BITS-1:0] data,
  input logic [1:0] front,
  input logic [7:0] valid_length,
  output link_info_t link
);

  logic ethernet;
  logic [1:0] type_vlan;
  logic [2:0] type_ipv4;
  logic [2:0] type_ipv6;
  logic [2:0] type_mpls;
  logic [2:0] l2_end_at;

  assign ethernet = front == FRONT_ETHERNET;

  // type fields at 12, 16 and 20
  for (genvar tag = 0; tag < 3; tag++) begin : g_type
    logic [15:0] ethertype;

    assign ethertype = field16(data, 12 + 4 * tag);
    if (tag < 2) begin : g_vlan
      assign type_vlan[tag] = ethertype == 16'h8100 || ethertype == 16'h88a8;
    end
    assign type_ipv4[tag] = ethertype == 16'h0800;
    assign type_ipv6[tag] = ethertype == 16'h86dd;
    assign type_mpls[tag] = ethertype == 16'h8847 || ethertype == 16'h8848;
  end

  // L2 length 14, 18 or 22
  assign l2_end_at[0] = ethernet & ~type_vlan[0];
  assign l2_end_at[1] = ethernet & type_vlan[0] & ~type_vlan[1];
  assign l2_end_at[2] = ethernet & type_vlan[0] & type_vlan[1];

  assign link.vlan_one = ethernet & type_vlan[0];
  assign link.vlan_two = l2_end_at[2];

  assign link.ipv4_expected = {l2_end_at & type_ipv4, front == FRONT_IPV4};
  assign link.ipv6_expected = {l2_end_at & type_ipv6, front == FRONT_IPV6};

  assign link.l2_truncated = (l2_end_at[0] & (valid_length < 8'd14))
                           | (l2_end_at[1] & (valid_length < 8'd18))
                           | (l2_end_at[2] & (valid_length < 8'd22));

  // label stack, every L2 length and depth at once
  logic [11:0] bottom_at;
  logic [11:0] label_cut;
  logic [11:0][6:0] label_end;
  logic [11:0][1:0] label_front;
  logic [11:0][19:0] label_value;

  for (genvar tag = 0; tag < 3; tag++) begin : g_stack
    logic [3:0] bottom;

    for (genvar label = 0; label < 4; label++) begin : g_label
      localparam int ENTRY = 14 + 4 * tag + 4 * label;
      localparam int INDEX = 4 * tag + label;
      logic [3:0] nibble;

      assign bottom[label] = data[8 * (ENTRY + 2)];
      assign nibble = data[8 * (ENTRY + 4) + 4 +: 4];
      assign label_end[INDEX] = 7'(ENTRY + 4);
      assign label_cut[INDEX] = valid_length < 8'(ENTRY + 4);
      assign label_value[INDEX] = {field16(data, ENTRY), data[8 * (ENTRY + 2) + 4 +: 4]};
      assign label_front[INDEX] = (nibble == 4'd4) ? FRONT_IPV4 :
                                  (nibble == 4'd6) ? FRONT_IPV6 :
                                  FRONT_ETHERNET;
    end

    assign bottom_at[4 * tag + 0] = l2_end_at[tag] & type_mpls[tag] & bottom[0];
    assign bottom_at[4 * tag + 1] = l2_end_at[tag] & type_mpls[tag] & ~bottom[0] & bottom[1];
    assign bottom_at[4 * tag + 2] = l2_end_at[tag] & type_mpls[tag] & ~bottom[0] & ~bottom[1] & bottom[2];
    assign bottom_at[4 * tag + 3] = l2_end_at[tag] & type_mpls[tag] & ~bottom[0] & ~bottom[1] & ~bottom[2] & bottom[3];
  end

  always_comb begin
    link.mpls_strip = '0;
    link.mpls_front = '0;
    link.mpls_label = '0;
    for (int index = 0; index < 12; index++) begin
      link.mpls_strip |= {7{bottom_at[index]}} & label_end[index];
      link.mpls_front |= {2{bottom_at[index]}} & label_front[index];
      link.mpls_label |= {20{bottom_at[index]}} & label_value[index];
    end
  end

  assign link.mpls = |bottom_at;
  assign link.mpls_truncated = |(bottom_at & label_cut);

endmodule
