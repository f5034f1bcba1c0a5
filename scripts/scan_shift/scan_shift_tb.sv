`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH = 8;
  localparam int TAIL = 64;
  localparam realtime PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic [1023:0] hdr_data = '0;
  logic [63:0] hdr_desc = '0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tdf dut (.*);

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) begin
    core_clk = !core_clk;
    fabric_clk = !fabric_clk;
  end

  // zeros, then 1100 repeated, so a chain of the wrong length shows the first one early or late
  function automatic logic stimulus(int cycle);
    return cycle >= FLUSH && (cycle - FLUSH) % 4 < 2;
  endfunction

  int length [CHAINS];
  int inverting [CHAINS];
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  logic first_value [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int longest;
    int failed;
    logic expected;
    string polarity;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, length[index], inverting[index]) != 3 || chain != index || length[index] < 1) begin
        $fatal(1, "scan shift: %s does not give chain %0d", path, index);
      end
      longest = length[index] > longest ? length[index] : longest;
      mismatches[index] = 0;
    end
    $fclose(file);

    // drive before each rising edge, and read what the last edge shifted out
    for (int cycle = 0; cycle < FLUSH + longest + TAIL; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index]) begin
          expected = stimulus(cycle - length[index]) ^ logic'(inverting[index]);
          if (scan_out[index] !== expected) begin
            if (mismatches[index] == 0) begin
              first_cycle[index] = cycle;
              first_value[index] = scan_out[index];
            end
            mismatches[index]++;
          end
        end
      end
      scan_in = {CHAINS{stimulus(cycle)}};
    end

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] == 0) begin
        polarity = inverting[index] ? "inverting" : "not inverting";
        $display("chain %0d: shift passed, %0d flops, %s", index, length[index], polarity);
      end else begin
        failed++;
        $display("chain %0d: shift FAIL, %0d mismatches, the first at cycle %0d with %b", index, mismatches[index],
                 first_cycle[index], first_value[index]);
      end
    end
    $display("scan shift: %0d of %0d chains passed", CHAINS - failed, CHAINS);
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
