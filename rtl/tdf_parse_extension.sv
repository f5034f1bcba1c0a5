module tdf_parse_extension
  import tdf_pkg::*;
  import tdf_parse_pkg::*;
(
  input logic [DATA_BITS-1:0] data,
  output logic [L4_POSITIONS-1:0] chain_ok,
  output logic [L4_POSITIONS-1:0] chain_ipv6,
  output logic [L4_POSITIONS-1:0][6:0] chain_end
);

  // both extension headers are evaluated at every position where they can
  // start (40 to 120 and 54 to 122 in steps of 4) and joined at the end, to
  // avoid a serial walk down the chain
  localparam int ALIGNED_STARTS = 21;
  localparam int STARTS = ALIGNED_STARTS + 18;

  function automatic int start_position(input int index);
    return (index < ALIGNED_STARTS) ? 40 + 4 * index : 54 + 4 * (index - ALIGNED_STARTS);
  endfunction

  function automatic int start_index(input int position);
    return (position % 4 == 0) ? (position - 40) / 4 : ALIGNED_STARTS + (position - 54) / 4;
  endfunction

  // last header of a chain
  logic [STARTS-1:0] last_ok;
  logic [STARTS-1:0] last_ipv6;
  logic [STARTS-1:0][6:0] last_end;

  for (genvar start = 0; start < STARTS; start++) begin : g_last
    localparam int POSITION = start_position(start);
    localparam int LENGTHS = (STRIP_LIMIT - POSITION) / 4;
    logic [7:0] length;
    logic [LENGTHS:1] hit;
    logic [LENGTHS:1] hit_ipv6;
    logic [LENGTHS:1][6:0] hit_end;

    assign length = byte_at(data, POSITION);

    for (genvar words = 1; words <= LENGTHS; words++) begin : g_length
      localparam int FINISH = POSITION + 4 * words;
      logic [3:0] nibble;

      assign nibble = data[8 * FINISH + 4 +: 4];
      assign hit[words] = (length == 8'(words)) && (byte_at(data, FINISH - 1) == 8'd0) && (nibble == 4'd4 || nibble == 4'd6);
      assign hit_ipv6[words] = nibble == 4'd6;
      assign hit_end[words] = 7'(FINISH);
    end

    always_comb begin
      last_end[start] = '0;
      for (int words = 1; words <= LENGTHS; words++) begin
        last_end[start] |= {7{hit[words]}} & hit_end[words];
      end
    end

    assign last_ok[start] = |hit;
    assign last_ipv6[start] = |(hit & hit_ipv6);
  end

  // first header of a chain
  for (genvar position = 0; position < L4_POSITIONS; position++) begin : g_chain
    localparam int FIRST = l4_offset(position) + 20;
    localparam int SECONDS = (STRIP_LIMIT - 4 - FIRST) / 4;
    logic [7:0] length;
    logic [SECONDS:1] hit;

    assign length = byte_at(data, FIRST);

    for (genvar words = 1; words <= SECONDS; words++) begin : g_length
      localparam int SECOND = FIRST + 4 * words;

      assign hit[words] = (length == 8'(words)) && (byte_at(data, SECOND - 1) != 8'd0) && last_ok[start_index(SECOND)];
    end

    always_comb begin
      chain_end[position] = last_end[start_index(FIRST)];
      chain_ipv6[position] = last_ipv6[start_index(FIRST)];
      for (int words = 1; words <= SECONDS; words++) begin
        chain_end[position] |= {7{hit[words]}} & last_end[start_index(FIRST + 4 * words)];
        chain_ipv6[position] |= hit[words] & last_ipv6[start_index(FIRST + 4 * words)];
      end
    end

    assign chain_ok[position] = last_ok[start_index(FIRST)] | (|hit);
  end

endmodule
