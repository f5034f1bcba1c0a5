module tdf_outer_parser
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic s1_valid,
  input slice_t s1_slice,
  input pass_state_t s1_state,
  output logic s3_valid,
  output slice_t s3_slice,
  output pass_state_t s3_state,
  output logic [COLUMN_GROUPS-1:0][5:0] s3_strip_steps
);

  // S2 link headers
  link_info_t s1_link;
  logic s2_valid;
  slice_t s2_slice;
  pass_state_t s2_state;
  link_info_t s2_link;
  logic s2_clk;

  tdf_parse_link u_link (
    .data(s1_slice.data),
    .front(s1_state.front),
    .valid_length(s1_state.valid_length),
    .link(s1_link)
  );

  tdf_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_slice <= s1_slice;
    s2_state <= s1_state;
    s2_link <= s1_link;
  end

  // S3 network and tunnel headers
  // the key fields of the result are used in S5 only
  /* verilator lint_off UNUSEDSIGNAL */
  parse_result_t s2_result;
  /* verilator lint_on UNUSEDSIGNAL */

  tdf_parse_network u_network (
    .data(s2_slice.data),
    .valid_length(s2_state.valid_length),
    .link(s2_link),
    .result(s2_result)
  );

  // pass state after the strip; the shifter applies the length arithmetic
  logic strip_layer;
  logic [5:0] strip_steps;
  pass_state_t next_state;

  assign strip_layer = s2_result.tunnel & ~s2_result.truncated;
  assign strip_steps = strip_layer ? s2_result.strip[6:1] : 6'd0;

  always_comb begin
    next_state = s2_state;
    if (strip_layer) begin
      next_state.front = s2_result.next_front;
      next_state.tunnel_id = s2_result.tunnel_id;
      case (s2_state.passes)
        2'd0: next_state.layer_types[2:0] = s2_result.layer_type;
        2'd1: next_state.layer_types[5:3] = s2_result.layer_type;
        default: next_state.layer_types[8:6] = s2_result.layer_type;
      endcase
    end
  end

  logic s3_clk;

  tdf_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // one copy of the strip amount per column group of the shifter
  always_ff @(posedge s3_clk) begin
    s3_slice <= s2_slice;
    s3_state <= next_state;
    for (int group = 0; group < COLUMN_GROUPS; group++) begin
      s3_strip_steps[group] <= strip_steps;
    end
  end

endmodule
