module tdf_ahb_slave
  import tdf_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // core side (acknowledge, flush_answer and core_running arrive synchronized)
  output logic         request,
  output logic         request_write,
  output logic [13:0]  request_address,
  output logic [127:0] request_data,
  input  logic         acknowledge,
  input  logic [31:0]  read_data,
  output logic         flush,
  input  logic         flush_answer,
  input  logic         core_running
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_COMMIT = 12'h004;
  localparam logic [11:0] OFFSET_FIRST_COUNTER = 12'h010;
  localparam logic [11:0] OFFSET_LAST_COUNTER = 12'h020;

  logic take;
  logic [3:0] memory;
  logic [11:0] offset;
  logic memory_present;
  logic register_page;
  logic register_present;
  logic register_refused;
  logic transfer_error;
  logic stage_transfer;
  logic status_transfer;
  logic status_load;

  logic [13:0] data_address;
  logic data_write;
  logic stage_pending;
  logic waiting;
  logic flushing;
  logic commit_refused;
  logic request_start;
  logic request_done;
  logic request_refused;

  logic [3:0] staged_memory;
  logic [7:0] staged_row;
  logic [3:0] staged_flags;
  logic [3:0] memory_next;
  logic [7:0] row_next;
  logic [3:0] flags_next;
  logic same_row;
  logic staging_clear;
  logic read_clk;

  // address phase decode
  assign take = ahb_hsel & ahb_hready & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ)) & ahb_hreadyout;
  assign memory = ahb_haddr[15:12];
  assign offset = ahb_haddr[11:0];
  assign register_page = memory == MEMORY_REGISTERS;

  always_comb begin
    case (memory)
      4'd10,
      4'd12,
      4'd13: memory_present = 1'b1;
      4'd11: memory_present = LANES > 16;
      default: memory_present = int'(memory) < LANES / 2;
    endcase
  end

  assign register_present = (offset == OFFSET_ID) | (offset == OFFSET_COMMIT) | ((offset >= OFFSET_FIRST_COUNTER) & (offset <= OFFSET_LAST_COUNTER));
  assign register_refused = !register_present | (ahb_hwrite & (offset != OFFSET_COMMIT));
  assign transfer_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | !core_running | (register_page ? register_refused : !memory_present);
  assign stage_transfer = !register_page & ahb_hwrite;
  assign status_transfer = register_page & !ahb_hwrite & (offset == OFFSET_COMMIT);

  always_ff @(posedge clk) begin
    if (take) begin
      data_address <= ahb_haddr[15:2];
      data_write <= ahb_hwrite;
    end
  end

  // core access, with hreadyout low throughout
  assign waiting = !ahb_hreadyout & !ahb_hresp;
  assign commit_refused = waiting & core_running & !request & data_write & (staged_flags != 4'hf);
  assign request_start = waiting & core_running & !request & !commit_refused & !flushing & !acknowledge;
  assign request_done = waiting & core_running & request & acknowledge;
  assign request_refused = waiting & !core_running & request;

  // bus response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      stage_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      stage_pending <= 1'b0;
      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
        if (take) begin
          if (transfer_error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (stage_transfer) begin
            stage_pending <= 1'b1;
          end else if (!status_transfer) begin
            ahb_hreadyout <= 1'b0;
          end
        end
      end else if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (!core_running) begin
        request <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (commit_refused) begin
        ahb_hresp <= 1'b1;
      end else if (request_start) begin
        request <= 1'b1;
      end else if (request_done) begin
        request <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end
    end
  end

  // request bundle, held while request is high
  always_ff @(posedge clk) begin
    if (request_start) begin
      request_write <= data_write;
      request_address <= data_write ? {staged_memory, staged_row, 2'd0} : data_address;
    end
  end

  // flush after a bus reset, done once the answer has been seen high and then low
  // a request withdrawn because the core stopped is flushed as well, because the core may already have taken
  // it, and its late acknowledge must not answer the next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
      flushing <= 1'b1;
    end else if (request_refused) begin
      flush <= 1'b1;
      flushing <= 1'b1;
    end else begin
      if (flush & flush_answer) begin
        flush <= 1'b0;
      end
      if (flushing & !flush & !flush_answer) begin
        flushing <= 1'b0;
      end
    end
  end

  // staging register
  assign same_row = data_address[13:2] == {staged_memory, staged_row};
  assign staging_clear = commit_refused | (request_start & data_write);

  always_comb begin
    memory_next = staged_memory;
    row_next = staged_row;
    flags_next = staged_flags;
    if (stage_pending) begin
      memory_next = data_address[13:10];
      row_next = data_address[9:2];
      flags_next = (same_row ? staged_flags : 4'd0) | (4'd1 << data_address[1:0]);
    end
    if (staging_clear) begin
      flags_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      staged_memory <= '0;
      staged_row <= '0;
      staged_flags <= '0;
    end else begin
      staged_memory <= memory_next;
      staged_row <= row_next;
      staged_flags <= flags_next;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    tdf_clock_gate u_gate (
      .clk(clk),
      .enable(stage_pending & (data_address[1:0] == 2'(w))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= ahb_hwdata;
    end

    assign request_data[32 * w +: 32] = word;
  end

  // read data from the staging status or the core
  // the status includes a staging write that completes at the same edge, because
  // the bus has already seen that write done
  assign status_load = take & status_transfer & !transfer_error;

  tdf_clock_gate u_read_gate (
    .clk(clk),
    .enable(status_load | request_done),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ahb_hreadyout) begin
      ahb_hrdata <= {16'd0, memory_next, row_next, flags_next};
    end else begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
