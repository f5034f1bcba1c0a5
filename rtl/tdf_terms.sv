module tdf_terms
  import tdf_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic s6_valid,
  input  verdict_meta_t s6_meta,
  input  logic [LANES-1:0] s7_result,
  output logic verdict_valid,
  output logic [63:0] verdict_data,
  output logic event_verdict,
  output logic event_too_deep,
  output logic event_truncated,
  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [3:0] cfg_memory,
  input  logic [7:0] cfg_row,
  input  logic [127:0] cfg_wdata,
  output logic cfg_grant,
  output logic [127:0] cfg_rdata
);

  localparam int TERM_MACROS = 2;
  localparam int TERMS_PER_MACRO = TERMS / TERM_MACROS;

  logic [7:0] address;
  logic [TERM_MACROS-1:0][127:0] term_rdata;
  logic [$clog2(TERM_MACROS)-1:0] read_macro;
  logic [MAX_LANES-1:0] lane_result;
  logic [TERMS-1:0][7:0] term_action;
  logic [TERMS-1:0] hits;
  logic [TERMS-1:0] first_hit;
  logic earlier_hit;
  logic [7:0] action;
  logic s7_valid;
  verdict_meta_t s7_meta;
  logic s7_clk;
  logic s8_valid;
  verdict_meta_t s8_meta;
  logic [TERMS-1:0] s8_hits;
  logic [7:0] s8_action;
  logic s8_clk;
  logic verdict_clk;

  // configuration access
  assign cfg_grant = cfg_request & (cfg_memory >= MEMORY_TERMS) & !s6_valid;
  assign address = s6_valid ? s6_meta.profile : cfg_row;

  always_ff @(posedge clk) begin
    read_macro <= cfg_memory[0];
  end

  assign cfg_rdata = term_rdata[read_macro];

  // term macros
  for (genvar macro = 0; macro < TERM_MACROS; macro++) begin : g_term
    logic selected;

    assign selected = cfg_grant & (cfg_memory == MEMORY_TERMS + 4'(macro));

    tdf_sram_256x128 u_sram (
      .clk(clk),
      .ce(s6_valid | selected),
      .we(selected & cfg_write),
      .addr(address),
      .wdata(cfg_wdata),
      .rdata(term_rdata[macro])
    );
  end

  // S7 register
  tdf_clock_gate u_s7_gate (
    .clk(clk),
    .enable(s6_valid),
    .test_enable(scan_en),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_meta <= s6_meta;
  end

  // term match
  // lanes that this build lacks read as 0, so a term that names one never hits
  assign lane_result = MAX_LANES'(s7_result);

  for (genvar term = 0; term < TERMS; term++) begin : g_match
    localparam int BASE = (term % TERMS_PER_MACRO) * 32;
    logic enable;
    logic [MAX_LANES-1:0] lane_mask;

    assign enable = term_rdata[term / TERMS_PER_MACRO][BASE + 31];
    assign lane_mask = term_rdata[term / TERMS_PER_MACRO][BASE + 8 +: MAX_LANES];
    assign term_action[term] = term_rdata[term / TERMS_PER_MACRO][BASE +: 8];
    assign hits[term] = enable & ((lane_mask & ~lane_result) == '0);
  end

  // first hit
  always_comb begin
    earlier_hit = 1'b0;
    action = '0;
    for (int term = 0; term < TERMS; term++) begin
      first_hit[term] = hits[term] & !earlier_hit;
      earlier_hit = earlier_hit | hits[term];
      action = action | (term_action[term] & {8{first_hit[term]}});
    end
  end

  // S8 register
  tdf_clock_gate u_s8_gate (
    .clk(clk),
    .enable(s7_valid),
    .test_enable(scan_en),
    .gated_clk(s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_meta <= s7_meta;
    s8_hits <= hits;
    s8_action <= action;
  end

  // verdict register
  tdf_clock_gate u_verdict_gate (
    .clk(clk),
    .enable(s8_valid),
    .test_enable(scan_en),
    .gated_clk(verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_data[15:0] <= s8_meta.tag;
    verdict_data[23:16] <= s8_meta.profile;
    verdict_data[31:24] <= s8_hits;
    verdict_data[39:32] <= s8_action;
    verdict_data[47:40] <= s8_meta.stripped;
    verdict_data[49:48] <= s8_meta.layers;
    verdict_data[50] <= s8_meta.too_deep;
    verdict_data[51] <= s8_meta.truncated;
    verdict_data[60:52] <= s8_meta.layer_types;
    verdict_data[61] <= s8_meta.inner_ipv4;
    verdict_data[62] <= s8_meta.inner_ipv6;
    verdict_data[63] <= |s8_hits;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      verdict_valid <= s8_valid;
    end
  end

  // counter events
  assign event_verdict = verdict_valid;
  assign event_too_deep = verdict_valid & verdict_data[50];
  assign event_truncated = verdict_valid & verdict_data[51];

endmodule
