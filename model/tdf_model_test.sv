module tdf_model_test;
  import tdf_model_pkg::*;

  localparam bit [47:0] OUTER_DST = 48'h0011_2233_4455;
  localparam bit [47:0] OUTER_SRC = 48'h0066_7788_99AA;
  localparam bit [47:0] INNER_DST = 48'h0200_0000_0001;
  localparam bit [47:0] INNER_SRC = 48'h0200_0000_0002;
  localparam bit [31:0] OUTER_SOURCE_IP = 32'hC000_0201;
  localparam bit [31:0] OUTER_DESTINATION_IP = 32'hC000_0202;
  localparam bit [31:0] INNER_SOURCE_IP = 32'h0A00_0001;
  localparam bit [31:0] INNER_DESTINATION_IP = 32'h0A00_0002;
  localparam bit [127:0] SOURCE_IPV6 = 128'h2001_0DB8_0011_2233_4455_6677_8899_AABB;
  localparam bit [127:0] DESTINATION_IPV6 = 128'h2001_0DB8_FFFF_EEEE_DDDD_CCCC_BBBB_0002;
  localparam bit [31:0] METADATA = 32'hDEAD_BEEF;

  localparam bit [2:0] NONE = 3'd0;
  localparam bit [2:0] VXLAN = 3'd1;
  localparam bit [2:0] GRE = 3'd2;
  localparam bit [2:0] MPLS = 3'd3;
  localparam bit [2:0] GTPU = 3'd4;

  int passed;
  int failed;
  bit [7:0] packet [$];

  // header builders

  function automatic void put(bit [31:0] value, int count);
    for (int i = count - 1; i >= 0; i--) begin
      packet.push_back(value[8 * i +: 8]);
    end
  endfunction

  function automatic void ethernet(bit [47:0] destination, bit [47:0] source, bit [15:0] ether_type);
    put(destination[47:16], 4);
    put({16'h0000, destination[15:0]}, 2);
    put(source[47:16], 4);
    put({16'h0000, source[15:0]}, 2);
    put({16'h0000, ether_type}, 2);
  endfunction

  function automatic void vlan(bit [15:0] control, bit [15:0] ether_type);
    put({control, ether_type}, 4);
  endfunction

  function automatic void ipv4(bit [7:0] protocol, bit [31:0] source, bit [31:0] destination,
                               bit [3:0] words = 4'd5, bit [15:0] fragment = 16'h0000);
    put({4'd4, words, 8'h28, 16'h0064}, 4);
    put({16'h1234, fragment}, 4);
    put({8'h40, protocol, 16'h0000}, 4);
    put(source, 4);
    put(destination, 4);
    for (int i = 5; i < int'(words); i++) begin
      put(32'h0101_0101, 4);
    end
  endfunction

  function automatic void ipv6(bit [7:0] next_header, bit [127:0] source, bit [127:0] destination);
    put(32'h6AB0_0000, 4);
    put({16'h0030, next_header, 8'h3F}, 4);
    for (int i = 3; i >= 0; i--) begin
      put(source[32 * i +: 32], 4);
    end
    for (int i = 3; i >= 0; i--) begin
      put(destination[32 * i +: 32], 4);
    end
  endfunction

  function automatic void udp(bit [15:0] source_port, bit [15:0] destination_port);
    put({source_port, destination_port}, 4);
    put(32'h0010_0000, 4);
  endfunction

  function automatic void tcp(bit [15:0] source_port, bit [15:0] destination_port, bit [7:0] flags);
    put({source_port, destination_port}, 4);
    put(32'h0000_1000, 4);
    put(32'h0000_2000, 4);
    put({8'h50, flags, 16'hFFFF}, 4);
    put(32'h0000_0000, 4);
  endfunction

  function automatic void vxlan(bit [23:0] vni, bit [7:0] flags = 8'h08);
    put({flags, 24'h000000}, 4);
    put({vni, 8'h00}, 4);
  endfunction

  function automatic void gre(bit [15:0] flags, bit [15:0] protocol_type, bit [31:0] key = 32'h0);
    put({flags, protocol_type}, 4);
    if (flags[15]) begin
      put(32'hABCD_0000, 4);
    end
    if (flags[13]) begin
      put(key, 4);
    end
    if (flags[12]) begin
      put(32'h0000_0007, 4);
    end
  endfunction

  function automatic void mpls(bit [19:0] label, bit bottom);
    put({label, 3'b000, bottom, 8'h40}, 4);
  endfunction

  function automatic void gtpu(bit [7:0] flags, bit [31:0] teid, bit [7:0] message = 8'hFF);
    put({flags, message, 16'h0040}, 4);
    put(teid, 4);
  endfunction

  function automatic void gtpu_option(bit [7:0] next_type);
    put({24'h000001, next_type}, 4);
  endfunction

  function automatic void gtpu_extension(bit [7:0] units, bit [7:0] next_type);
    put({24'h000000, units}, 1);
    for (int i = 0; i < 4 * int'(units) - 2; i++) begin
      put(32'h0000_00C3, 1);
    end
    put({24'h000000, next_type}, 1);
  endfunction

  function automatic void inner_tcp();
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
  endfunction

  function automatic void outer_udp(bit [15:0] destination_port, bit [15:0] fragment = 16'h0000);
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd17, OUTER_SOURCE_IP, OUTER_DESTINATION_IP, 4'd5, fragment);
    udp(16'hC000, destination_port);
  endfunction

  // slice and descriptor

  function automatic bit [1023:0] slice();
    bit [1023:0] data;
    data = '0;
    for (int i = 0; i < packet.size() && i < 128; i++) begin
      data[8 * i +: 8] = packet[i];
    end
    return data;
  endfunction

  function automatic bit [63:0] describe(int length, bit [7:0] profile = 8'd0, bit [15:0] tag = 16'h0001);
    return {METADATA, 8'(length), profile, tag};
  endfunction

  function automatic bit [8:0] types(bit [2:0] first, bit [2:0] second = NONE, bit [2:0] third = NONE);
    return {third, second, first};
  endfunction

  // checks

  function automatic void check(string name, bit [63:0] actual, bit [63:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endfunction

  function automatic void check_parse(string name, tdf_model model, bit [63:0] desc, int passes,
                                      int stripped, bit [8:0] layer_types, bit too_deep,
                                      bit truncated, bit ipv4_front, bit ipv6_front);
    bit [63:0] verdict;
    bit [63:0] expected;
    int layers;

    layers = 0;
    for (int i = 0; i < 3; i++) begin
      if (layer_types[3 * i +: 3] != NONE) begin
        layers++;
      end
    end
    expected = '0;
    expected[47:40] = 8'(stripped);
    expected[49:48] = 2'(layers);
    expected[50] = too_deep;
    expected[51] = truncated;
    expected[60:52] = layer_types;
    expected[61] = ipv4_front;
    expected[62] = ipv6_front;

    verdict = model.verdict(slice(), desc);
    check({name, " verdict"}, {1'b0, verdict[62:40], 40'h0}, expected);
    check({name, " passes"}, 64'(model.passes(slice(), desc)), 64'(passes));
  endfunction

  function automatic void check_word(string name, tdf_model model, bit [63:0] desc, int index,
                                     bit [31:0] expected);
    bit [31:0] words [24];
    model.key(slice(), desc, words);
    check($sformatf("%s word %0d", name, index), 64'(words[index]), 64'(expected));
  endfunction

  // cases

  task automatic untunneled(tdf_model model);
    packet.delete();
    inner_tcp();
    check("untunneled verdict", model.verdict(slice(), describe(54, 8'd0, 16'h1234)),
          64'h2000_0000_0000_1234);
    check_parse("untunneled", model, describe(54), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("untunneled", model, describe(54), 0, 32'h0200_0000);
    check_word("untunneled", model, describe(54), 1, 32'h0000_0001);
    check_word("untunneled", model, describe(54), 2, 32'h0200_0000);
    check_word("untunneled", model, describe(54), 3, 32'h0000_0002);
    check_word("untunneled", model, describe(54), 4, 32'h0);
    check_word("untunneled", model, describe(54), 5, 32'h0800);
    check_word("untunneled", model, describe(54), 6, 32'd6);
    check_word("untunneled", model, describe(54), 7, 32'h0A00_0001);
    check_word("untunneled", model, describe(54), 8, 32'h0);
    check_word("untunneled", model, describe(54), 10, 32'h0);
    check_word("untunneled", model, describe(54), 11, 32'h0A00_0002);
    check_word("untunneled", model, describe(54), 14, 32'h0);
    check_word("untunneled", model, describe(54), 15, 32'd1234);
    check_word("untunneled", model, describe(54), 16, 32'd80);
    check_word("untunneled", model, describe(54), 17, 32'h28);
    check_word("untunneled", model, describe(54), 18, 32'h64);
    check_word("untunneled", model, describe(54), 19, 32'h40);
    check_word("untunneled", model, describe(54), 20, 32'h12);
    check_word("untunneled", model, describe(54), 21, 32'h0);
    check_word("untunneled", model, describe(54), 22, 32'h0900);
    check_word("untunneled", model, describe(54), 23, METADATA);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h0806);
    put(32'h0001_0800, 4);
    check_parse("arp", model, describe(46), 1, 0, types(NONE), 0, 0, 0, 0);
    check_word("arp", model, describe(46), 5, 32'h0806);
    check_word("arp", model, describe(46), 22, 32'h0);
  endtask

  task automatic vxlan_cases(tdf_model model);
    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456);
    inner_tcp();
    check_parse("vxlan", model, describe(104), 1, 50, types(VXLAN), 0, 0, 1, 0);
    check_word("vxlan", model, describe(104), 0, 32'h0200_0000);
    check_word("vxlan", model, describe(104), 7, 32'h0A00_0001);
    check_word("vxlan", model, describe(104), 15, 32'd1234);
    check_word("vxlan", model, describe(104), 21, 32'h0012_3456);
    check_word("vxlan", model, describe(104), 22, 32'h2901);

    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456, 8'h00);
    inner_tcp();
    check_parse("vxlan without i flag", model, describe(104), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("vxlan without i flag", model, describe(104), 7, OUTER_SOURCE_IP);
    check_word("vxlan without i flag", model, describe(104), 16, 32'd4789);
    check_word("vxlan without i flag", model, describe(104), 22, 32'h1100);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h86DD);
    ipv6(8'd17, SOURCE_IPV6, DESTINATION_IPV6);
    udp(16'hC000, 16'd4789);
    vxlan(24'h000042);
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'h1234, 16'd1001);
    check_parse("vxlan over ipv6", model, describe(112), 1, 70, types(VXLAN), 0, 0, 1, 0);
    check_word("vxlan over ipv6", model, describe(112), 15, 32'h1234);
    check_word("vxlan over ipv6", model, describe(112), 16, 32'd1001);
    check_word("vxlan over ipv6", model, describe(112), 21, 32'h42);
    check_word("vxlan over ipv6", model, describe(112), 22, 32'h3101);
  endtask

  task automatic gre_cases(tdf_model model);
    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h2000, 16'h0800, 32'hCAFE_F00D);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("gre key", model, describe(82), 1, 42, types(GRE), 0, 0, 1, 0);
    check_word("gre key", model, describe(82), 0, 32'h0);
    check_word("gre key", model, describe(82), 5, 32'h0);
    check_word("gre key", model, describe(82), 7, 32'h0A00_0001);
    check_word("gre key", model, describe(82), 16, 32'd80);
    check_word("gre key", model, describe(82), 21, 32'hCAFE_F00D);
    check_word("gre key", model, describe(82), 22, 32'h4911);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'hB000, 16'h6558, 32'h0102_0304);
    inner_tcp();
    check_parse("gre checksum key sequence", model, describe(104), 1, 50, types(GRE), 0, 0, 1, 0);
    check_word("gre checksum key sequence", model, describe(104), 2, 32'h0200_0000);
    check_word("gre checksum key sequence", model, describe(104), 21, 32'h0102_0304);
    check_word("gre checksum key sequence", model, describe(104), 22, 32'h4901);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h86DD);
    ipv6(8'd6, SOURCE_IPV6, DESTINATION_IPV6);
    tcp(16'd443, 16'd50000, 8'h18);
    check_parse("gre to ipv6", model, describe(98), 1, 38, types(GRE), 0, 0, 0, 1);
    check_word("gre to ipv6", model, describe(98), 7, 32'h2001_0DB8);
    check_word("gre to ipv6", model, describe(98), 21, 32'h0);
    check_word("gre to ipv6", model, describe(98), 22, 32'h4A21);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h4000, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gre routing flag", model, describe(58), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("gre routing flag", model, describe(58), 6, 32'd47);
    check_word("gre routing flag", model, describe(58), 22, 32'h0100);

    // a gre header that is not a tunnel is no l4 header, so cutting it truncates nothing
    check_parse("gre routing flag cut", model, describe(36), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0001, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gre version 1", model, describe(58), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h880B);
    inner_tcp();
    check_parse("gre other protocol", model, describe(92), 1, 0, types(NONE), 0, 0, 1, 0);

    // the protocol type says ipv4 but the header is not
    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv6(8'd6, SOURCE_IPV6, DESTINATION_IPV6);
    check_parse("gre bad inner ipv4", model, describe(78), 1, 38, types(GRE), 0, 0, 0, 0);
    check_word("gre bad inner ipv4", model, describe(78), 6, 32'h0);
    check_word("gre bad inner ipv4", model, describe(78), 7, 32'h0);
    check_word("gre bad inner ipv4", model, describe(78), 22, 32'h4011);
  endtask

  task automatic mpls_cases(tdf_model model);
    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h12345, 1);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("mpls 1 label", model, describe(58), 1, 18, types(MPLS), 0, 0, 1, 0);
    check_word("mpls 1 label", model, describe(58), 21, 32'h12345);
    check_word("mpls 1 label", model, describe(58), 22, 32'h6911);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8848);
    mpls(20'h00001, 0);
    mpls(20'h00ABC, 1);
    inner_tcp();
    check_parse("mpls 2 labels ethernet", model, describe(76), 1, 22, types(MPLS), 0, 0, 1, 0);
    check_word("mpls 2 labels ethernet", model, describe(76), 0, 32'h0200_0000);
    check_word("mpls 2 labels ethernet", model, describe(76), 21, 32'h00ABC);
    check_word("mpls 2 labels ethernet", model, describe(76), 22, 32'h6901);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h11111, 0);
    mpls(20'h22222, 0);
    mpls(20'h33333, 0);
    mpls(20'h44444, 1);
    ipv6(8'd17, SOURCE_IPV6, DESTINATION_IPV6);
    udp(16'd5000, 16'd53);
    check_parse("mpls 4 labels", model, describe(78), 1, 30, types(MPLS), 0, 0, 0, 1);
    check_word("mpls 4 labels", model, describe(78), 10, 32'h8899_AABB);
    check_word("mpls 4 labels", model, describe(78), 21, 32'h44444);
    check_word("mpls 4 labels", model, describe(78), 22, 32'h7221);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    for (int i = 0; i < 4; i++) begin
      mpls(20'h11111, 0);
    end
    mpls(20'h55555, 1);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("mpls 5 labels", model, describe(54), 1, 0, types(NONE), 0, 0, 0, 0);
    check_word("mpls 5 labels", model, describe(54), 5, 32'h8847);
    check_word("mpls 5 labels", model, describe(54), 6, 32'h0);
    check_word("mpls 5 labels", model, describe(54), 22, 32'h0);
  endtask

  task automatic gtpu_cases(tdf_model model);
    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h30, 32'h89AB_CDEF);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu", model, describe(78), 1, 50, types(GTPU), 0, 0, 1, 0);
    check_word("gtpu", model, describe(78), 16, 32'd53);
    check_word("gtpu", model, describe(78), 21, 32'h89AB_CDEF);
    check_word("gtpu", model, describe(78), 22, 32'h9111);

    // the next type is ignored while e is clear
    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h32, 32'h0000_0001);
    gtpu_option(8'h85);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu sequence", model, describe(82), 1, 54, types(GTPU), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h31, 32'h0000_0001);
    gtpu_option(8'h00);
    ipv6(8'd59, SOURCE_IPV6, DESTINATION_IPV6);
    check_parse("gtpu n-pdu", model, describe(94), 1, 54, types(GTPU), 0, 0, 0, 1);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h34, 32'h0000_0001);
    gtpu_option(8'h00);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu e without extension", model, describe(82), 1, 54, types(GTPU), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h34, 32'h0000_0002);
    gtpu_option(8'h85);
    gtpu_extension(8'd1, 8'h00);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu 1 extension", model, describe(86), 1, 58, types(GTPU), 0, 0, 1, 0);
    check_word("gtpu 1 extension", model, describe(86), 21, 32'h2);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h34, 32'h0000_0003);
    gtpu_option(8'h85);
    gtpu_extension(8'd2, 8'h40);
    gtpu_extension(8'd1, 8'h00);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu 2 extensions", model, describe(94), 1, 66, types(GTPU), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h34, 32'h0000_0004);
    gtpu_option(8'h85);
    gtpu_extension(8'd1, 8'h40);
    gtpu_extension(8'd1, 8'h40);
    gtpu_extension(8'd1, 8'h00);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("gtpu 3 extensions", model, describe(94), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("gtpu 3 extensions", model, describe(94), 16, 32'd2152);
    check_word("gtpu 3 extensions", model, describe(94), 22, 32'h1100);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h34, 32'h0000_0005);
    gtpu_option(8'h85);
    put(32'h0000_0000, 4);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gtpu empty extension", model, describe(78), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h50, 32'h0000_0006);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gtpu version 2", model, describe(70), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h20, 32'h0000_0007);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gtpu pt clear", model, describe(70), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h30, 32'h0000_0008, 8'h01);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("gtpu echo", model, describe(70), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd2152);
    gtpu(8'h30, 32'h0000_0009);
    inner_tcp();
    check_parse("gtpu ethernet payload", model, describe(104), 1, 0, types(NONE), 0, 0, 1, 0);
  endtask

  task automatic ipv6_cases(tdf_model model);
    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h86DD);
    ipv6(8'd6, SOURCE_IPV6, DESTINATION_IPV6);
    tcp(16'd443, 16'd50000, 8'h18);
    check_parse("ipv6 tcp", model, describe(74), 1, 0, types(NONE), 0, 0, 0, 1);
    check_word("ipv6 tcp", model, describe(74), 6, 32'd6);
    check_word("ipv6 tcp", model, describe(74), 7, 32'h2001_0DB8);
    check_word("ipv6 tcp", model, describe(74), 8, 32'h0011_2233);
    check_word("ipv6 tcp", model, describe(74), 9, 32'h4455_6677);
    check_word("ipv6 tcp", model, describe(74), 10, 32'h8899_AABB);
    check_word("ipv6 tcp", model, describe(74), 11, 32'h2001_0DB8);
    check_word("ipv6 tcp", model, describe(74), 12, 32'hFFFF_EEEE);
    check_word("ipv6 tcp", model, describe(74), 13, 32'hDDDD_CCCC);
    check_word("ipv6 tcp", model, describe(74), 14, 32'hBBBB_0002);
    check_word("ipv6 tcp", model, describe(74), 15, 32'd443);
    check_word("ipv6 tcp", model, describe(74), 16, 32'd50000);
    check_word("ipv6 tcp", model, describe(74), 17, 32'hAB);
    check_word("ipv6 tcp", model, describe(74), 18, 32'h30);
    check_word("ipv6 tcp", model, describe(74), 19, 32'h3F);
    check_word("ipv6 tcp", model, describe(74), 20, 32'h18);
    check_word("ipv6 tcp", model, describe(74), 22, 32'h0A00);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h86DD);
    ipv6(8'd0, SOURCE_IPV6, DESTINATION_IPV6);
    tcp(16'd443, 16'd50000, 8'h18);
    check_parse("ipv6 hop by hop", model, describe(74), 1, 0, types(NONE), 0, 0, 0, 1);
    check_word("ipv6 hop by hop", model, describe(74), 6, 32'd0);
    check_word("ipv6 hop by hop", model, describe(74), 15, 32'd0);
    check_word("ipv6 hop by hop", model, describe(74), 16, 32'd0);
    check_word("ipv6 hop by hop", model, describe(74), 22, 32'h0200);
  endtask

  task automatic vlan_cases(tdf_model model);
    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h8100);
    vlan(16'hE123, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("1 vlan tag", model, describe(58), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("1 vlan tag", model, describe(58), 4, 32'h123);
    check_word("1 vlan tag", model, describe(58), 5, 32'h0800);
    check_word("1 vlan tag", model, describe(58), 7, 32'h0A00_0001);
    check_word("1 vlan tag", model, describe(58), 16, 32'd80);
    check_word("1 vlan tag", model, describe(58), 22, 32'h0940);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h88A8);
    vlan(16'h00AB, 16'h8100);
    vlan(16'h00CD, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("2 vlan tags", model, describe(62), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("2 vlan tags", model, describe(62), 4, 32'hAB);
    check_word("2 vlan tags", model, describe(62), 5, 32'h0800);
    check_word("2 vlan tags", model, describe(62), 15, 32'd1234);
    check_word("2 vlan tags", model, describe(62), 22, 32'h09C0);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h8100);
    vlan(16'h0001, 16'h8100);
    vlan(16'h0002, 16'h8100);
    vlan(16'h0003, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("3 vlan tags", model, describe(46), 1, 0, types(NONE), 0, 0, 0, 0);
    check_word("3 vlan tags", model, describe(46), 4, 32'h1);
    check_word("3 vlan tags", model, describe(46), 5, 32'h8100);
    check_word("3 vlan tags", model, describe(46), 6, 32'h0);
    check_word("3 vlan tags", model, describe(46), 22, 32'h00C0);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h88A8);
    vlan(16'h0010, 16'h8100);
    vlan(16'h0020, 16'h0800);
    ipv4(8'd17, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    udp(16'hC000, 16'd4789);
    vxlan(24'h000777);
    inner_tcp();
    check_parse("vxlan behind 2 tags", model, describe(112), 1, 58, types(VXLAN), 0, 0, 1, 0);
    check_word("vxlan behind 2 tags", model, describe(112), 4, 32'h0);
    check_word("vxlan behind 2 tags", model, describe(112), 22, 32'h2901);
  endtask

  task automatic ipv4_cases(tdf_model model);
    packet.delete();
    outer_udp(16'd4789, 16'h2000);
    vxlan(24'h123456);
    inner_tcp();
    check_parse("more fragments", model, describe(104), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("more fragments", model, describe(104), 6, 32'd17);
    check_word("more fragments", model, describe(104), 16, 32'h0);
    check_word("more fragments", model, describe(104), 22, 32'h0500);

    packet.delete();
    outer_udp(16'd4789, 16'h0005);
    vxlan(24'h123456);
    inner_tcp();
    check_parse("fragment offset", model, describe(104), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("fragment offset", model, describe(104), 15, 32'h0);
    check_word("fragment offset", model, describe(104), 22, 32'h0500);

    packet.delete();
    outer_udp(16'd4789, 16'h4000);
    vxlan(24'h123456);
    inner_tcp();
    check_parse("do not fragment", model, describe(104), 1, 50, types(VXLAN), 0, 0, 1, 0);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd17, OUTER_SOURCE_IP, OUTER_DESTINATION_IP, 4'd15);
    udp(16'hC000, 16'd4789);
    vxlan(24'h000099);
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd1, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("ihl 15", model, describe(124), 1, 90, types(VXLAN), 0, 0, 1, 0);
    check_word("ihl 15", model, describe(124), 6, 32'd1);
    check_word("ihl 15", model, describe(124), 22, 32'h2101);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP, 4'd4);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("ihl 4", model, describe(54), 1, 0, types(NONE), 0, 0, 0, 0);
    check_word("ihl 4", model, describe(54), 5, 32'h0800);
    check_word("ihl 4", model, describe(54), 6, 32'h0);
    check_word("ihl 4", model, describe(54), 7, 32'h0);
    check_word("ihl 4", model, describe(54), 22, 32'h0);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP, 4'd6);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("inner ihl 6", model, describe(82), 1, 38, types(GRE), 0, 0, 1, 0);
    check_word("inner ihl 6", model, describe(82), 15, 32'd1234);
    check_word("inner ihl 6", model, describe(82), 20, 32'h12);
  endtask

  task automatic truncation_cases(tdf_model model);
    packet.delete();
    inner_tcp();
    check_parse("length 0", model, describe(0), 1, 0, types(NONE), 0, 1, 0, 0);
    check_word("length 0", model, describe(0), 0, 32'h0);
    check_word("length 0", model, describe(0), 22, 32'h8);
    check_word("length 0", model, describe(0), 23, METADATA);

    check_parse("length 10", model, describe(10), 1, 0, types(NONE), 0, 1, 0, 0);
    check_word("length 10", model, describe(10), 0, 32'h0200_0000);
    check_word("length 10", model, describe(10), 1, 32'h0001);
    check_word("length 10", model, describe(10), 2, 32'h0200_0000);
    check_word("length 10", model, describe(10), 3, 32'h0);
    check_word("length 10", model, describe(10), 5, 32'h0);

    check_parse("length 30", model, describe(30), 1, 0, types(NONE), 0, 1, 1, 0);
    check_word("length 30", model, describe(30), 7, 32'h0A00_0001);
    check_word("length 30", model, describe(30), 11, 32'h0);
    check_word("length 30", model, describe(30), 15, 32'h0);
    check_word("length 30", model, describe(30), 22, 32'h0908);

    check_parse("length 40", model, describe(40), 1, 0, types(NONE), 0, 1, 1, 0);
    check_word("length 40", model, describe(40), 16, 32'd80);
    check_word("length 40", model, describe(40), 20, 32'h0);

    check_parse("length 54", model, describe(54), 1, 0, types(NONE), 0, 0, 1, 0);

    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456);
    inner_tcp();
    check_parse("vxlan cut", model, describe(45), 1, 0, types(NONE), 0, 1, 1, 0);
    check_word("vxlan cut", model, describe(45), 16, 32'd4789);
    check_word("vxlan cut", model, describe(45), 21, 32'h0);
    check_word("vxlan cut", model, describe(45), 22, 32'h1108);

    check_parse("vxlan unseen", model, describe(42), 1, 0, types(NONE), 0, 0, 1, 0);
    check_word("vxlan unseen", model, describe(42), 22, 32'h1100);

    check_parse("inner cut", model, describe(80), 1, 50, types(VXLAN), 0, 1, 1, 0);
    check_word("inner cut", model, describe(80), 7, 32'h0A00_0001);
    check_word("inner cut", model, describe(80), 11, 32'h0);
    check_word("inner cut", model, describe(80), 21, 32'h0012_3456);
    check_word("inner cut", model, describe(80), 22, 32'h2909);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h00077, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h2000, 16'h0800, 32'h5555_5555);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("second layer cut", model, describe(44), 1, 18, types(MPLS), 0, 1, 1, 0);
    check_word("second layer cut", model, describe(44), 6, 32'd47);
    check_word("second layer cut", model, describe(44), 21, 32'h77);
    check_parse("second layer whole", model, describe(86), 2, 46, types(MPLS, GRE), 0, 0, 1, 0);

    // a length above 128 counts as 128
    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456);
    ethernet(INNER_DST, INNER_SRC, 16'h8100);
    vlan(16'h0005, 16'h86DD);
    ipv6(8'd6, SOURCE_IPV6, DESTINATION_IPV6);
    tcp(16'd443, 16'd50000, 8'h18);
    check_parse("length 200", model, describe(200), 1, 50, types(VXLAN), 0, 0, 0, 1);
    check_word("length 200", model, describe(200), 20, 32'h18);
    check_parse("length 127", model, describe(127), 1, 50, types(VXLAN), 0, 1, 0, 1);
  endtask

  task automatic layer_cases(tdf_model model);
    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h00100, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("2 layers", model, describe(82), 2, 42, types(MPLS, GRE), 0, 0, 1, 0);
    check_word("2 layers", model, describe(82), 21, 32'h0);
    check_word("2 layers", model, describe(82), 22, 32'h4912);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h00100, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h2000, 16'h0800, 32'h3333_3333);
    ipv4(8'd6, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check_parse("3 layers", model, describe(110), 3, 70, types(MPLS, GRE, GRE), 0, 0, 1, 0);
    check_word("3 layers", model, describe(110), 16, 32'd80);
    check_word("3 layers", model, describe(110), 21, 32'h3333_3333);
    check_word("3 layers", model, describe(110), 22, 32'h4913);

    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h00100, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h2000, 16'h0800, 32'h3333_3333);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("4 layers", model, describe(122), 3, 70, types(MPLS, GRE, GRE), 1, 0, 1, 0);
    check_word("4 layers", model, describe(122), 6, 32'd47);
    check_word("4 layers", model, describe(122), 7, OUTER_SOURCE_IP);
    check_word("4 layers", model, describe(122), 21, 32'h3333_3333);
    check_word("4 layers", model, describe(122), 22, 32'h4117);

    // a fourth layer that does not fit is truncated, not too deep
    packet.delete();
    ethernet(OUTER_DST, OUTER_SRC, 16'h8847);
    mpls(20'h00100, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h6558);
    ethernet(INNER_DST, INNER_SRC, 16'h8847);
    mpls(20'h00300, 1);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd5000, 16'd53);
    check_parse("4th layer whole", model, describe(112), 3, 66, types(MPLS, GRE, GRE), 1, 0, 0, 0);
    check_word("4th layer whole", model, describe(112), 5, 32'h8847);
    check_word("4th layer whole", model, describe(112), 22, 32'h4007);
    check_parse("4th layer cut", model, describe(83), 3, 66, types(MPLS, GRE, GRE), 0, 1, 0, 0);
    check_word("4th layer cut", model, describe(83), 22, 32'h400B);

    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456);
    ethernet(INNER_DST, INNER_SRC, 16'h8847);
    mpls(20'h00200, 1);
    ipv4(8'd47, OUTER_SOURCE_IP, OUTER_DESTINATION_IP);
    gre(16'h0000, 16'h0800);
    ipv4(8'd1, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    check_parse("vxlan mpls gre", model, describe(112), 3, 92, types(VXLAN, MPLS, GRE), 0, 0, 1, 0);
    check_word("vxlan mpls gre", model, describe(112), 6, 32'd1);
    check_word("vxlan mpls gre", model, describe(112), 22, 32'h4113);
  endtask

  // lanes 0 to 5 and all eight terms of profile 5
  task automatic configure_filter(tdf_model model);
    model.write_row(0, 5, {32'h0000_00FF, 32'd17, 32'h0000_FFFF, 32'd80});
    model.write_row(1, 5, {32'hFFFF_FFFF, 32'h0, 32'hFF00_0000, 32'h0A00_0000});
    model.write_row(2, 5, {32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0});
    model.write_row(10, 5, {80'h0, 8'h70, 8'h59, 8'h39, 8'h27, 8'h46, 8'hB0});
    model.write_row(12, 5, {32'h8000_103C, 32'h0000_0033, 32'h8000_0422, 32'h8000_0311});
    model.write_row(13, 5, {32'h8000_2077, 32'hF000_0066, 32'h8100_0055, 32'h8000_0844});
  endtask

  task automatic filter_cases(tdf_model model);
    configure_filter(model);

    packet.delete();
    inner_tcp();
    check("filter tcp 80", model.verdict(slice(), describe(54, 8'd5)), 64'hA000_0011_5305_0001);
    check("filter other profile", model.verdict(slice(), describe(54, 8'd6)), 64'h2000_0000_0006_0001);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
    udp(16'd1234, 16'd80);
    check("filter udp 80", model.verdict(slice(), describe(42, 8'd5)), 64'hA000_0022_5205_0001);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd6, 32'h0B00_0001, INNER_DESTINATION_IP);
    tcp(16'd1234, 16'd80, 8'h12);
    check("filter tcp 80 from 11/8", model.verdict(slice(), describe(54, 8'd5)), 64'hA000_0011_5105_0001);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h0800);
    ipv4(8'd17, 32'h0B00_0001, INNER_DESTINATION_IP);
    udp(16'd1234, 16'd81);
    check("filter udp 81 from 11/8", model.verdict(slice(), describe(42, 8'd5, 16'hFFFF)),
          64'hA000_0044_5005_FFFF);

    // the tunnel fields sit beside the hits
    packet.delete();
    outer_udp(16'd4789);
    vxlan(24'h123456);
    inner_tcp();
    check("filter vxlan", model.verdict(slice(), describe(104, 8'd5)), 64'hA011_3211_5305_0001);
  endtask

  task automatic lane_count_cases();
    tdf_model model16;
    tdf_model model14;
    tdf_model model20;

    model16 = new(16);
    model14 = new(14);
    model20 = new(20);
    check("id 16 lanes", 64'(model16.id()), 64'h5444_1001);
    check("id 14 lanes", 64'(model14.id()), 64'h5444_0E01);
    check("memories 16 lanes", 64'({model16.memory_exists(15), model16.memory_exists(14),
                                    model16.memory_exists(13), model16.memory_exists(12),
                                    model16.memory_exists(11), model16.memory_exists(10),
                                    model16.memory_exists(9), model16.memory_exists(8),
                                    model16.memory_exists(7), model16.memory_exists(0)}),
          64'b00_1101_0011);
    check("memory 7 with 14 lanes", 64'(model14.memory_exists(7)), 64'h0);
    check("memory 6 with 14 lanes", 64'(model14.memory_exists(6)), 64'h1);
    check("memories 20 lanes", 64'({model20.memory_exists(14), model20.memory_exists(11),
                                    model20.memory_exists(9), model20.memory_exists(8)}),
          64'b0111);

    model16.write_row(3, 200, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    check("read row", 64'(model16.read_row(3, 200) >> 64), 64'h0123_4567_89AB_CDEF);
    model16.write_row(8, 200, 128'h1);
    check("reserved row", 64'(model16.read_row(8, 200)), 64'h0);

    // lane 14 is always 1 where it exists
    packet.delete();
    inner_tcp();
    model16.write_row(7, 1, 128'h0);
    model16.write_row(10, 1, {8'h00, 8'h39, 112'h0});
    model16.write_row(12, 1, {64'h0, 32'h8000_0099, 32'h8040_0098});
    model14.write_row(10, 1, {8'h00, 8'h39, 112'h0});
    model14.write_row(12, 1, {64'h0, 32'h8000_0099, 32'h8040_0098});
    check("lane 14 with 16 lanes", model16.verdict(slice(), describe(54, 8'd1)), 64'hA000_0098_0301_0001);
    check("lane 14 with 14 lanes", model14.verdict(slice(), describe(54, 8'd1)), 64'hA000_0099_0201_0001);
  endtask

  task automatic range_cases();
    tdf_model ranged;
    tdf_model plain;
    bit [15:0] ports [5];
    bit [7:0] hits [5];

    ranged = new(14, 1);
    plain = new(14, 0);
    check("id with ranges", 64'(ranged.id()), 64'h5444_0E02);

    // lane 0 on the destination port, lane 1 on the vlan id
    ranged.write_row(0, 9, {32'h0000_01FF, 32'h0000_0100, 32'd2000, 32'd1000});
    ranged.write_row(10, 9, {112'h0, 8'h64, 8'h70});
    ranged.write_row(12, 9, {64'h0, 32'h8000_025B, 32'h8000_015A});
    plain.write_row(0, 9, ranged.read_row(0, 9));
    plain.write_row(10, 9, ranged.read_row(10, 9));
    plain.write_row(12, 9, ranged.read_row(12, 9));

    ports = '{16'd999, 16'd1000, 16'd1001, 16'd2000, 16'd2001};
    hits = '{8'h00, 8'h01, 8'h01, 8'h01, 8'h00};
    foreach (ports[i]) begin
      packet.delete();
      ethernet(INNER_DST, INNER_SRC, 16'h0800);
      ipv4(8'd17, INNER_SOURCE_IP, INNER_DESTINATION_IP);
      udp(16'h1234, ports[i]);
      check($sformatf("range port %0d", ports[i]), 64'(ranged.verdict(slice(), describe(42, 8'd9)) >> 24),
            64'({hits[i] != 8'h00, 2'b01, 21'h0, hits[i] != 8'h00 ? 8'h5A : 8'h00, hits[i]}));
      check($sformatf("no range port %0d", ports[i]), 64'(plain.verdict(slice(), describe(42, 8'd9)) >> 24),
            64'({1'b0, 2'b01, 21'h0, 8'h00, 8'h00}));
    end

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h8100);
    vlan(16'hA150, 16'h0806);
    check("range vlan 0x150", 64'(ranged.verdict(slice(), describe(18, 8'd9)) >> 24), 64'h80_0000_5B02);
    check("no range vlan 0x150", 64'(plain.verdict(slice(), describe(18, 8'd9)) >> 24), 64'h00_0000);

    packet.delete();
    ethernet(INNER_DST, INNER_SRC, 16'h8100);
    vlan(16'h0200, 16'h0806);
    check("range vlan 0x200", 64'(ranged.verdict(slice(), describe(18, 8'd9)) >> 24), 64'h00_0000);
  endtask

  initial begin
    tdf_model model;

    model = new();
    untunneled(model);
    vxlan_cases(model);
    gre_cases(model);
    mpls_cases(model);
    gtpu_cases(model);
    ipv6_cases(model);
    vlan_cases(model);
    ipv4_cases(model);
    truncation_cases(model);
    layer_cases(model);
    filter_cases(model);
    lane_count_cases();
    range_cases();

    // the simulator prints its own lines after $finish and $fatal, so a clean
    // summary goes out from the final block and a failing one before $fatal
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

  final begin
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
