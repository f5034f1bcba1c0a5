module tdf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n};
  end

  // scan mode hands the pin straight to the logic
  assign reset_early = scan_mode ? !rst_n : !stages[1];
  assign reset = scan_mode ? !rst_n : !stages[2];

endmodule
