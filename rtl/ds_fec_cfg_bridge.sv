// Register crossing, core side

module ds_fec_cfg_bridge (
  input  logic         clk,
  input  logic         reset,
  input  logic         register_reset_n,
  input  logic         cross_request,
  input  logic         cross_write,
  input  logic [2:0]   cross_select,
  input  logic [8:0]   profile_address,
  input  logic [255:0] profile_data,
  output logic         cross_acknowledge,
  output logic [31:0]  cross_result,
  output logic         prof_write_req,
  output logic [8:0]   prof_write_address,
  output logic [255:0] prof_write_data,
  input  logic         prof_write_done,
  output logic [2:0]   counter_select,
  input  logic [31:0]  counter_value
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    READ,
    WRITE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   register_running;
  logic   request;
  logic   capture;
  logic   write_access;
  logic   abandoned;

  // Synchronize the register side's request and reset pin
  ds_fec_sync u_request_sync (
    .clk      (clk),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  ds_fec_sync u_register_reset_sync (
    .clk      (clk),
    .async_in (register_reset_n),
    .sync_out (register_running)
  );

  // Take the request only while the register reset pin is high. The pin is
  // known from power-up, but the request only once the register domain has
  // been reset, and the pin's minimum length covers that reset and this
  // side's synchronizer, whatever the order of the two resets.
  assign request = request_sync && register_running;

  assign capture = state == IDLE && request && !cross_acknowledge;

  // Copy the held request fields
  always_ff @(posedge clk) begin
    if (capture) begin
      write_access       <= cross_write;
      counter_select     <= cross_select;
      prof_write_address <= profile_address;
      prof_write_data    <= profile_data;
    end
  end

  // Note a request withdrawn by a register reset
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!request) begin
      abandoned <= 1'b1;
    end
  end

  // Sequence the access
  // A core reset keeps an acknowledge that is already raised until the
  // request falls, so that the register side never takes a result that is
  // changing, nor the acknowledge of a repeated request for its next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      prof_write_req    <= 1'b0;
      cross_acknowledge <= cross_acknowledge && request;
    end else begin
      case (state)
        IDLE: begin
          cross_acknowledge <= cross_acknowledge && request;
          if (capture) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (write_access) begin
            prof_write_req <= 1'b1;
            state          <= WRITE;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          cross_acknowledge <= request && !abandoned;
          state             <= IDLE;
        end
        WRITE: begin
          if (prof_write_done) begin
            prof_write_req    <= 1'b0;
            cross_acknowledge <= request && !abandoned;
            state             <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the counter value while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == READ) begin
      cross_result <= counter_value;
    end
  end

endmodule
