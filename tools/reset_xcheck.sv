`timescale 1ns/1ps

module reset_xcheck;

  localparam realtime CORE_PERIOD = 0.833;
  localparam realtime FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 200;
  localparam logic [15:0] ID_ADDRESS = 16'hF000;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n;
  logic [1023:0] hdr_data;
  logic [63:0] hdr_desc;
  logic hdr_valid;
  logic hdr_ready;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tdf dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // control outputs
  bit checking = 1'b0;
  int core_checks = 0;
  int fabric_checks = 0;
  int unknowns = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({hdr_ready, verdict_valid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("unknown at %0.2f ns: hdr_ready %b, verdict_valid %b", $realtime, hdr_ready, verdict_valid);
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("unknown at %0.2f ns: ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // one read of the ID register
  task automatic read_id();
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= ID_ADDRESS;
    ahb_htrans <= 2'b10;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    repeat (64) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
    end
  endtask

  initial begin
    #(20us);
    $fatal(1, "reset xcheck: timed out");
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    hdr_data = '0;
    hdr_desc = '0;
    hdr_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets, the fabric one released on its clock edge
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // slices of zeros and a register read, so the valid bits and the handshake move
    fork
      begin
        @(posedge core_clk);
        hdr_desc <= 64'h0000_0000_4000_0001;
        hdr_valid <= 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge core_clk);
        hdr_valid <= 1'b0;
      end
      read_id();
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // verdict_data and ahb_hrdata may be unknown until first used, and verdict_data also carries the unwritten
    // configuration memory, so only the control outputs count
    $display("checked %0d core_clk and %0d fabric_clk cycles after reset", core_checks, fabric_checks);
    if (unknowns > 0) begin
      $error("reset xcheck: %0d unknown control outputs after reset", unknowns);
    end else begin
      $display("reset xcheck: passed");
    end
    $finish;
  end

endmodule
