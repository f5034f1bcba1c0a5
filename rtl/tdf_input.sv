module tdf_input
  import tdf_pkg::*;
(
  input  logic clk,
  input  logic reset_early,
  input  logic reset,
  input  logic scan_en,
  input  logic [DATA_BITS-1:0] hdr_data,
  input  logic [DESC_BITS-1:0] hdr_desc,
  input  logic hdr_valid,
  output logic hdr_ready,
  output logic head_valid,
  output slice_t head_slice,
  input  logic head_take,
  output logic event_accept
);

  localparam int FIFO_DEPTH = 64;
  localparam int FIFO_MACROS = 5;
  localparam int MACRO_BITS = 256;
  localparam int ROW_BITS = FIFO_MACROS * MACRO_BITS;
  localparam int QUEUE_DEPTH = 3;

  logic take;
  logic phase;
  logic [7:0] valid_length;
  logic input_valid;
  slice_t input_slice;
  slice_t masked_slice;
  logic input_clk;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] fifo_count;
  logic fifo_empty;
  logic fifo_full;
  logic fifo_full_next;
  logic fifo_write;
  logic fifo_read;
  logic read_in_flight;
  logic bypass;
  logic input_move;
  logic input_valid_next;
  logic queue_room;
  logic incoming;
  slice_t incoming_slice;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] queue_fill;
  logic [QUEUE_DEPTH-1:0] queue_move;
  slice_t queue_slice [QUEUE_DEPTH];
  logic [ROW_BITS-1:0] fifo_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0] fifo_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // input register
  assign take = hdr_valid & hdr_ready;

  tdf_clock_gate u_input_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_slice <= {hdr_desc, hdr_data};
  end

  // bytes beyond the valid length
  // they are cleared behind the register, because the length pins arrive late and sit at the far end of the header pins
  assign valid_length = desc_valid_length(input_slice.desc[31:24]);

  for (genvar position = 0; position < SLICE_BYTES; position++) begin : g_mask
    assign masked_slice.data[position * 8 +: 8] = (8'(position) < valid_length) ? input_slice.data[position * 8 +: 8] : 8'd0;
  end

  assign masked_slice.desc = input_slice.desc;

  // fifo control
  // the macros are single ported, so writes take the even cycles and reads the odd ones
  assign fifo_empty = fifo_count == 7'd0;
  assign fifo_full = fifo_count == 7'(FIFO_DEPTH);
  assign queue_room = !queue_valid[QUEUE_DEPTH-1] | head_take;
  assign bypass = input_valid & fifo_empty & !read_in_flight & queue_room;
  assign fifo_write = input_valid & !phase & !bypass & !fifo_full;
  assign fifo_read = phase & !fifo_empty & queue_room;
  assign input_move = bypass | fifo_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      phase <= !phase;
      write_pointer <= write_pointer + 6'(fifo_write);
      read_pointer <= read_pointer + 6'(fifo_read);
      fifo_count <= fifo_count + 7'(fifo_write) - 7'(fifo_read);
      read_in_flight <= fifo_read;
    end
  end

  // ready for the next cycle
  // a slice taken now blocks the next cycle, which keeps the port at one slice every two cycles
  assign input_valid_next = take | (input_valid & !input_move);
  assign fifo_full_next = (fifo_full & !fifo_read) | (fifo_count == 7'(FIFO_DEPTH - 1) & fifo_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      event_accept <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      event_accept <= take;
    end
  end

  always_ff @(posedge clk) begin
    hdr_ready <= !reset_early & !reset & !take & (!input_valid_next | (phase & !fifo_full_next));
  end

  // fifo macros
  assign fifo_wdata = ROW_BITS'(masked_slice);

  for (genvar macro = 0; macro < FIFO_MACROS; macro++) begin : g_fifo
    tdf_sram_64x256 u_sram (
      .clk(clk),
      .ce(fifo_write | fifo_read),
      .we(fifo_write),
      .addr(phase ? read_pointer : write_pointer),
      .wdata(fifo_wdata[macro * MACRO_BITS +: MACRO_BITS]),
      .rdata(fifo_rdata[macro * MACRO_BITS +: MACRO_BITS])
    );
  end

  // head queue
  // entries move toward entry 0 as it is taken, and new data fills the first free entry
  assign incoming = bypass | read_in_flight;
  assign incoming_slice = read_in_flight ? slice_t'(fifo_rdata[SLICE_BITS-1:0]) : masked_slice;
  assign shifted_valid = head_take ? (queue_valid >> 1) : queue_valid;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    slice_t content;

    if (entry == 0) begin : g_first
      assign queue_fill[entry] = incoming & !shifted_valid[entry];
    end else begin : g_next
      assign queue_fill[entry] = incoming & !shifted_valid[entry] & shifted_valid[entry - 1];
    end

    if (entry < QUEUE_DEPTH - 1) begin : g_move
      assign queue_move[entry] = head_take & queue_valid[entry + 1];
    end else begin : g_last
      assign queue_move[entry] = 1'b0;
    end

    tdf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_move[entry] | queue_fill[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        content <= queue_move[entry] ? queue_slice[entry + 1] : incoming_slice;
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        content <= incoming_slice;
      end
    end

    assign queue_slice[entry] = content;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | queue_fill;
    end
  end

  assign head_valid = queue_valid[0];
  assign head_slice = queue_slice[0];

endmodule
