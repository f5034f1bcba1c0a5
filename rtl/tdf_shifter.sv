module tdf_shifter
  import tdf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic s3_valid,
  input  slice_t s3_slice,
  input  pass_state_t s3_state,
  input  logic [COLUMN_GROUPS-1:0][5:0] s3_strip_steps,
  output logic s4_valid,
  output slice_t s4_slice,
  output pass_state_t s4_state
);

  localparam int LEVELS = 6;
  localparam int GROUP_BYTES = SLICE_BYTES / COLUMN_GROUPS;

  logic [LEVELS:0][SLICE_BYTES-1:0][7:0] level;
  logic gated_clk;

  // log shifter, 2-byte steps toward byte 0
  // every mux takes its select from the copy of its own column group, to keep each copy near its loads
  assign level[0] = s3_slice.data;

  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_level
    localparam int SHIFT = 2 << stage;
    for (genvar position = 0; position < SLICE_BYTES; position++) begin : g_byte
      localparam int GROUP = position / GROUP_BYTES;
      if (position + SHIFT < SLICE_BYTES) begin : g_move
        assign level[stage + 1][position] = s3_strip_steps[GROUP][stage] ? level[stage][position + SHIFT] : level[stage][position];
      end else begin : g_fill
        assign level[stage + 1][position] = s3_strip_steps[GROUP][stage] ? 8'd0 : level[stage][position];
      end
    end
  end

  // lengths after the strip, moved here from S3 to shorten its path
  logic [7:0] strip_bytes;
  pass_state_t next_state;

  assign strip_bytes = {1'b0, s3_strip_steps[COLUMN_GROUPS - 1], 1'b0};

  always_comb begin
    next_state = s3_state;
    next_state.valid_length = s3_state.valid_length - strip_bytes;
    next_state.stripped = s3_state.stripped + strip_bytes;
  end

  // S4 register
  tdf_clock_gate u_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    s4_slice.desc <= s3_slice.desc;
    s4_slice.data <= level[LEVELS];
    s4_state <= next_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

endmodule
