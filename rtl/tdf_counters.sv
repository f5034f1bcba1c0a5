module tdf_counters
  import tdf_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_accept,
  input  logic        event_verdict,
  input  logic        event_recirc,
  input  logic        event_too_deep,
  input  logic        event_truncated,
  input  logic [9:0]  register_index,
  output logic [31:0] register_value
);

  localparam int COUNTERS = 5;
  localparam logic [31:0] IDENTITY = {16'h5444, 8'(LANES), 8'(REVISION)};

  // in register order from 0xF010
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0][31:0] counts;

  assign events = {event_truncated, event_too_deep, event_recirc, event_verdict, event_accept};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    tdf_clock_gate u_gate (
      .clk(clk),
      .enable(reset | events[i]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counts[i] = count;
  end

  // register read, word offset from 0xF000
  always_comb begin
    case (register_index)
      10'd0: register_value = IDENTITY;
      10'd4: register_value = counts[0];
      10'd5: register_value = counts[1];
      10'd6: register_value = counts[2];
      10'd7: register_value = counts[3];
      10'd8: register_value = counts[4];
      default: register_value = '0;
    endcase
  end

endmodule
