module tdf_config_engine
  import tdf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // fabric side (request and flush arrive synchronized)
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [127:0] request_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  input  logic         flush,
  output logic         flush_answer,
  output logic         running,

  // register file
  output logic [9:0]   register_index,
  input  logic [31:0]  register_value,

  // memory port
  output logic         cfg_request,
  output logic         cfg_write,
  output logic [3:0]   cfg_memory,
  output logic [7:0]   cfg_row,
  output logic [127:0] cfg_wdata,
  input  logic         cfg_grant,
  input  logic [127:0] cfg_rdata,
  output logic         cfg_hold
);

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    ACCESS,
    READ,
    DONE
  } state_t;

  state_t state;
  logic armed;
  logic take;
  logic [3:0] wait_count;
  logic [2:0] running_count;
  logic bundle_clk;
  logic bundle_write;
  logic [13:0] bundle_address;
  logic [127:0] bundle_data;
  logic register_read;
  logic read_load;
  logic read_clk;

  // bundle copy
  assign take = (state == IDLE) & request & armed;

  tdf_clock_gate u_bundle_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle_write <= request_write;
    bundle_address <= request_address;
    bundle_data <= request_data;
  end

  assign cfg_write = bundle_write;
  assign cfg_memory = bundle_address[13:10];
  assign cfg_row = bundle_address[9:2];
  assign cfg_wdata = bundle_data;
  assign register_index = bundle_address[9:0];
  assign register_read = bundle_address[13:10] == MEMORY_REGISTERS;

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      cfg_request <= 1'b0;
      cfg_hold <= 1'b0;
      wait_count <= '0;
    end else begin
      // ignore a request that was high before the reset, because it belongs to an abandoned access
      if (!request) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKEN;
          end
        end

        TAKEN: begin
          if (register_read) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else begin
            state <= ACCESS;
            cfg_request <= 1'b1;
          end
        end

        ACCESS: begin
          if (cfg_grant) begin
            cfg_request <= 1'b0;
            cfg_hold <= 1'b0;
            wait_count <= '0;
            if (bundle_write) begin
              state <= DONE;
              acknowledge <= 1'b1;
            end else begin
              state <= READ;
            end
          end else if (wait_count == 4'd3) begin
            cfg_hold <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        READ: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end

        // DONE, acknowledge held until the request falls
        default: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data, held while acknowledge is high
  assign read_load = ((state == TAKEN) & register_read) | (state == READ);

  tdf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == READ) begin
      read_data <= cfg_rdata[32 * bundle_address[1:0] +: 32];
    end else begin
      read_data <= register_value;
    end
  end

  // flush answer, given only while idle with the request low
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_answer <= 1'b0;
    end else begin
      flush_answer <= flush & (flush_answer | ((state == IDLE) & !request));
    end
  end

  // running flag
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      running_count <= '0;
    end else if (!running) begin
      running_count <= running_count + 3'd1;
      if (running_count == 3'd7) begin
        running <= 1'b1;
      end
    end
  end

endmodule
