module tdf
  import tdf_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic [DATA_BITS-1:0] hdr_data,
  input  logic [DESC_BITS-1:0] hdr_desc,
  input  logic hdr_valid,
  output logic hdr_ready,
  output logic verdict_valid,
  output logic [63:0] verdict_data,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);


  logic reset_early;
  logic reset;
  logic head_valid;
  slice_t head_slice;
  logic head_take;
  logic event_accept;
  logic s1_valid;
  slice_t s1_slice;
  pass_state_t s1_state;
  logic s3_valid;
  slice_t s3_slice;
  pass_state_t s3_state;
  logic [COLUMN_GROUPS-1:0][5:0] s3_strip_steps;
  logic s4_valid;
  slice_t s4_slice;
  pass_state_t s4_state;
  logic [SELECT_COPIES-1:0] s5_recirc_copy;
  logic s5_last;
  slice_t s5_slice;
  pass_state_t s5_state;
  tdf_parse_pkg::front_info_t s5_info;
  logic event_recirc;
  logic s6_valid;
  logic [KEY_WORDS-1:0][31:0] s6_key;
  verdict_meta_t s6_meta;
  logic [LANES-1:0] s7_result;
  logic event_verdict;
  logic event_too_deep;
  logic event_truncated;
  logic cfg_request;
  logic cfg_write;
  logic [3:0] cfg_memory;
  logic [7:0] cfg_row;
  logic [127:0] cfg_wdata;
  logic cfg_grant;
  logic [127:0] cfg_rdata;
  logic cfg_hold;
  logic lanes_grant;
  logic terms_grant;
  logic [127:0] lanes_rdata;
  logic [127:0] terms_rdata;
  logic read_terms;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  tdf_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_early(reset_early),
    .reset(reset)
  );

  // input register, fifo and head queue
  tdf_input u_input (
    .clk(core_clk),
    .reset_early(reset_early),
    .reset(reset),
    .scan_en(scan_en),
    .hdr_data(hdr_data),
    .hdr_desc(hdr_desc),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_take(head_take),
    .event_accept(event_accept)
  );

  // S1
  tdf_merge u_merge (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s5_recirc(s5_recirc_copy),
    .s5_slice(s5_slice),
    .s5_state(s5_state),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .cfg_hold(cfg_hold),
    .head_take(head_take),
    .s1_valid(s1_valid),
    .s1_slice(s1_slice),
    .s1_state(s1_state)
  );

  // S2 and S3
  tdf_outer_parser u_outer_parser (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_slice(s1_slice),
    .s1_state(s1_state),
    .s3_valid(s3_valid),
    .s3_slice(s3_slice),
    .s3_state(s3_state),
    .s3_strip_steps(s3_strip_steps)
  );

  // S4
  tdf_shifter u_shifter (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s3_valid(s3_valid),
    .s3_slice(s3_slice),
    .s3_state(s3_state),
    .s3_strip_steps(s3_strip_steps),
    .s4_valid(s4_valid),
    .s4_slice(s4_slice),
    .s4_state(s4_state)
  );

  // S5
  tdf_front_parser u_front_parser (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s4_valid(s4_valid),
    .s4_slice(s4_slice),
    .s4_state(s4_state),
    .s5_recirc_copy(s5_recirc_copy),
    .s5_last(s5_last),
    .s5_slice(s5_slice),
    .s5_state(s5_state),
    .s5_info(s5_info),
    .event_recirc(event_recirc)
  );

  // S6
  tdf_key_extractor u_key_extractor (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s5_last(s5_last),
    .s5_slice(s5_slice),
    .s5_state(s5_state),
    .s5_info(s5_info),
    .s6_valid(s6_valid),
    .s6_key(s6_key),
    .s6_meta(s6_meta)
  );

  // S7
  tdf_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(core_clk),
    .scan_en(scan_en),
    .s5_last(s5_last),
    .s5_profile(s5_slice.desc[23:16]),
    .s6_valid(s6_valid),
    .s6_key(s6_key),
    .s7_result(s7_result),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_memory(cfg_memory),
    .cfg_row(cfg_row),
    .cfg_wdata(cfg_wdata),
    .cfg_grant(lanes_grant),
    .cfg_rdata(lanes_rdata)
  );

  // S8 and the verdict register
  tdf_terms #(
    .LANES(LANES)
  ) u_terms (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .s6_valid(s6_valid),
    .s6_meta(s6_meta),
    .s7_result(s7_result),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .event_verdict(event_verdict),
    .event_too_deep(event_too_deep),
    .event_truncated(event_truncated),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_memory(cfg_memory),
    .cfg_row(cfg_row),
    .cfg_wdata(cfg_wdata),
    .cfg_grant(terms_grant),
    .cfg_rdata(terms_rdata)
  );

  // configuration memory port
  assign cfg_grant = lanes_grant | terms_grant;

  always_ff @(posedge core_clk) begin
    read_terms <= cfg_memory >= MEMORY_TERMS;
  end

  assign cfg_rdata = read_terms ? terms_rdata : lanes_rdata;

  // configuration path
  tdf_config_path #(
    .LANES(LANES)
  ) u_config_path (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .event_accept(event_accept),
    .event_recirc(event_recirc),
    .event_verdict(event_verdict),
    .event_too_deep(event_too_deep),
    .event_truncated(event_truncated),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_memory(cfg_memory),
    .cfg_row(cfg_row),
    .cfg_wdata(cfg_wdata),
    .cfg_grant(cfg_grant),
    .cfg_rdata(cfg_rdata),
    .cfg_hold(cfg_hold),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

endmodule
