module tdf_merge
  import tdf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [SELECT_COPIES-1:0] s5_recirc,
  input  slice_t s5_slice,
  input  pass_state_t s5_state,
  input  logic head_valid,
  input  slice_t head_slice,
  input  logic cfg_hold,
  output logic head_take,
  output logic s1_valid,
  output slice_t s1_slice,
  output pass_state_t s1_state
);

  localparam int GROUP_BITS = 64;
  localparam int SLICE_GROUPS = SLICE_BITS / GROUP_BITS;
  localparam int CONTROL_COPY = SELECT_COPIES - 1;

  logic grant;
  pass_state_t head_state;
  slice_t next_slice;
  pass_state_t next_state;
  logic gated_clk;

  // grant
  assign head_take = head_valid & !s5_recirc[CONTROL_COPY] & !cfg_hold;
  assign grant = s5_recirc[CONTROL_COPY] | head_take;

  // entry pass state
  always_comb begin
    head_state = '0;
    head_state.front = FRONT_ETHERNET;
    head_state.valid_length = desc_valid_length(head_slice.desc[31:24]);
  end

  // select
  // copy g of the recirculate flag drives the 64 slice bits of group g, and the last copy the pass state
  for (genvar group = 0; group < SLICE_GROUPS; group++) begin : g_group
    assign next_slice[group * GROUP_BITS +: GROUP_BITS] = s5_recirc[group] ? s5_slice[group * GROUP_BITS +: GROUP_BITS] : head_slice[group * GROUP_BITS +: GROUP_BITS];
  end

  assign next_state = s5_recirc[CONTROL_COPY] ? s5_state : head_state;

  // S1 register
  tdf_clock_gate u_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    s1_slice <= next_slice;
    s1_state <= next_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grant;
    end
  end

endmodule
