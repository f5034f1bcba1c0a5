module tdf_lanes
  import tdf_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic clk,
  input  logic scan_en,
  input  logic s5_last,
  input  logic [7:0] s5_profile,
  input  logic s6_valid,
  input  logic [KEY_WORDS-1:0][31:0] s6_key,
  output logic [LANES-1:0] s7_result,
  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [3:0] cfg_memory,
  input  logic [7:0] cfg_row,
  input  logic [127:0] cfg_wdata,
  output logic cfg_grant,
  output logic [127:0] cfg_rdata
);

  localparam int VALUE_MACROS = LANES / 2;
  localparam int CONTROL_MACROS = (LANES > 16) ? 2 : 1;
  localparam int SELECT_WORDS = 32;

  logic [7:0] address;
  logic [3:0] read_memory;
  logic [VALUE_MACROS-1:0][127:0] value_rdata;
  logic [CONTROL_MACROS-1:0][127:0] control_rdata;
  logic [SELECT_WORDS-1:0][31:0] key_words;
  logic [LANES-1:0] result;
  logic gated_clk;

  // configuration access
  // the lane group may only be taken in a cycle in which no last pass reads it
  assign cfg_grant = cfg_request & (cfg_memory < MEMORY_TERMS) & !s5_last;
  assign address = s5_last ? s5_profile : cfg_row;

  always_ff @(posedge clk) begin
    read_memory <= cfg_memory;
  end

  // value and mask macros
  for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_value
    logic selected;

    assign selected = cfg_grant & (cfg_memory == 4'(macro));

    tdf_sram_256x128 u_sram (
      .clk(clk),
      .ce(s5_last | selected),
      .we(selected & cfg_write),
      .addr(address),
      .wdata(cfg_wdata),
      .rdata(value_rdata[macro])
    );
  end

  // control macros
  for (genvar macro = 0; macro < CONTROL_MACROS; macro++) begin : g_control
    logic selected;

    assign selected = cfg_grant & (cfg_memory == MEMORY_CONTROL + 4'(macro));

    tdf_sram_256x128 u_sram (
      .clk(clk),
      .ce(s5_last | selected),
      .we(selected & cfg_write),
      .addr(address),
      .wdata(cfg_wdata),
      .rdata(control_rdata[macro])
    );
  end

  // read data of the access granted in the previous cycle
  always_comb begin
    cfg_rdata = '0;
    for (int macro = 0; macro < VALUE_MACROS; macro++) begin
      if (read_memory == 4'(macro)) begin
        cfg_rdata = value_rdata[macro];
      end
    end
    for (int macro = 0; macro < CONTROL_MACROS; macro++) begin
      if (read_memory == MEMORY_CONTROL + 4'(macro)) begin
        cfg_rdata = control_rdata[macro];
      end
    end
  end

  // lane compare
  assign key_words = {{(SELECT_WORDS - KEY_WORDS) * 32{1'b0}}, s6_key};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] value;
    logic [31:0] mask;
    logic [4:0] select;
    logic [1:0] operation;
    logic [31:0] word;
    logic equal;

    assign value = value_rdata[lane / 2][(lane % 2) * 64 +: 32];
    assign mask = value_rdata[lane / 2][(lane % 2) * 64 + 32 +: 32];
    assign select = control_rdata[lane / 16][(lane % 16) * 8 +: 5];
    assign operation = control_rdata[lane / 16][(lane % 16) * 8 + 5 +: 2];
    assign word = key_words[select];
    assign equal = ((word ^ value) & mask) == 32'd0;
    assign result[lane] = (operation == OP_EQUAL & equal) | (operation == OP_NOT_EQUAL & !equal);
  end

  // S7 register
  tdf_clock_gate u_gate (
    .clk(clk),
    .enable(s6_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    s7_result <= result;
  end

endmodule
