module tdf_front_parser
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic s4_valid,
  input slice_t s4_slice,
  input pass_state_t s4_state,
  output logic [SELECT_COPIES-1:0] s5_recirc_copy,
  output logic s5_last,
  output slice_t s5_slice,
  output pass_state_t s5_state,
  output front_info_t s5_info,
  output logic event_recirc
);

  logic s5_recirc;

  // whole parse of the new front
  link_info_t link;
  // strip amount, next front and tunnel ID are for S3 only
  /* verilator lint_off UNUSEDSIGNAL */
  parse_result_t result;
  /* verilator lint_on UNUSEDSIGNAL */

  tdf_parse_link u_link (
    .data(s4_slice.data),
    .front(s4_state.front),
    .valid_length(s4_state.valid_length),
    .link(link)
  );

  tdf_parse_network u_network (
    .data(s4_slice.data),
    .valid_length(s4_state.valid_length),
    .link(link),
    .result(result)
  );

  // another pass while a tunnel remains and fewer than three are stripped
  logic third_layer;
  logic tunnel_ok;
  logic recirc;
  pass_state_t next_state;
  front_info_t info;

  assign third_layer = s4_state.layer_types[8:6] != LAYER_NONE;
  assign tunnel_ok = result.tunnel & ~result.truncated;
  assign recirc = tunnel_ok & ~third_layer;

  always_comb begin
    next_state = s4_state;
    next_state.passes = s4_state.passes + 2'(recirc);
  end

  assign info.vlan_one = result.vlan_one;
  assign info.vlan_two = result.vlan_two;
  assign info.ipv4_at = result.ipv4_at;
  assign info.ipv6_at = result.ipv6_at;
  assign info.ipv4 = result.ipv4;
  assign info.ipv6 = result.ipv6;
  assign info.fragment = result.fragment;
  assign info.l4_at = result.l4_at;
  assign info.tcp = result.tcp;
  assign info.udp = result.udp;
  assign info.truncated = result.truncated;
  assign info.too_deep = tunnel_ok & third_layer;

  // S5 registers
  logic s5_clk;

  tdf_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_recirc <= 1'b0;
      s5_recirc_copy <= '0;
      s5_last <= 1'b0;
    end else begin
      s5_recirc <= s4_valid & recirc;
      // copies for the merge select, 65 loads each
      s5_recirc_copy <= {SELECT_COPIES{s4_valid & recirc}};
      s5_last <= s4_valid & ~recirc;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_slice <= s4_slice;
    s5_state <= next_state;
    s5_info <= info;
  end

  assign event_recirc = s5_recirc;

endmodule
