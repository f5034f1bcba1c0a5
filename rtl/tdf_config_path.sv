module tdf_config_path #(
  parameter int LANES = 14
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         event_accept,
  input  logic         event_recirc,
  input  logic         event_verdict,
  input  logic         event_too_deep,
  input  logic         event_truncated,
  output logic         cfg_request,
  output logic         cfg_write,
  output logic [3:0]   cfg_memory,
  output logic [7:0]   cfg_row,
  output logic [127:0] cfg_wdata,
  input  logic         cfg_grant,
  input  logic [127:0] cfg_rdata,
  output logic         cfg_hold,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // fabric_clk side
  logic         request;
  logic         request_write;
  logic [13:0]  request_address;
  logic [127:0] request_data;
  logic         flush;
  logic         acknowledge_fabric;
  logic         flush_answer_fabric;
  logic         running_fabric;

  // core_clk side
  logic         request_core;
  logic         flush_core;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         flush_answer;
  logic         running;
  logic [9:0]   register_index;
  logic [31:0]  register_value;

  tdf_ahb_slave #(
    .LANES(LANES)
  ) u_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge_fabric),
    .read_data(read_data),
    .flush(flush),
    .flush_answer(flush_answer_fabric),
    .core_running(running_fabric)
  );

  // handshake bits into the core
  // the synchronizers are never reset, because the engine must see a request that
  // was already high before its own reset, and the slave must see the core running
  // in the first cycle after a bus reset
  tdf_sync u_request_sync (
    .clk(core_clk),
    .reset(1'b0),
    .async_in(request),
    .sync_out(request_core)
  );

  tdf_sync u_flush_sync (
    .clk(core_clk),
    .reset(1'b0),
    .async_in(flush),
    .sync_out(flush_core)
  );

  // handshake bits back to the bus
  tdf_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .reset(1'b0),
    .async_in(acknowledge),
    .sync_out(acknowledge_fabric)
  );

  tdf_sync u_flush_answer_sync (
    .clk(fabric_clk),
    .reset(1'b0),
    .async_in(flush_answer),
    .sync_out(flush_answer_fabric)
  );

  tdf_sync u_running_sync (
    .clk(fabric_clk),
    .reset(1'b0),
    .async_in(running),
    .sync_out(running_fabric)
  );

  tdf_config_engine u_engine (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(request_core),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .flush(flush_core),
    .flush_answer(flush_answer),
    .running(running),
    .register_index(register_index),
    .register_value(register_value),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_memory(cfg_memory),
    .cfg_row(cfg_row),
    .cfg_wdata(cfg_wdata),
    .cfg_grant(cfg_grant),
    .cfg_rdata(cfg_rdata),
    .cfg_hold(cfg_hold)
  );

  tdf_counters #(
    .LANES(LANES)
  ) u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .event_accept(event_accept),
    .event_verdict(event_verdict),
    .event_recirc(event_recirc),
    .event_too_deep(event_too_deep),
    .event_truncated(event_truncated),
    .register_index(register_index),
    .register_value(register_value)
  );

endmodule
