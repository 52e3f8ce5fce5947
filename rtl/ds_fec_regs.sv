// Register block

module ds_fec_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         core_reset,
  output logic         cross_request,
  output logic         cross_write,
  output logic [2:0]   cross_select,
  output logic [8:0]   profile_address,
  output logic [255:0] profile_data,
  input  logic         cross_acknowledge,
  input  logic [31:0]  cross_result
);

  localparam logic [31:0] ID_VALUE = 32'h0FEC_0001;

  localparam logic [13:0] WORD_ID              = 14'h0000;
  localparam logic [13:0] WORD_STATUS          = 14'h0001;
  localparam logic [13:0] WORD_PROFILE_ADDRESS = 14'h0004;
  localparam logic [13:0] WORD_COMMIT          = 14'h0010;
  localparam logic [10:0] GROUP_PROFILE_DATA   = 11'h001;
  localparam logic [10:0] GROUP_COUNTER        = 11'h004;

  logic        acknowledge;
  logic        core_in_reset;
  logic [13:0] word;
  logic        is_profile_data;
  logic        is_commit;
  logic        is_counter;
  logic        access;
  logic        needs_core;
  logic        local_access;
  logic        launch;
  logic        finish;
  logic        finish_read;
  logic [31:0] read_value;
  logic [31:0] local_rdata;

  // Synchronize the core's acknowledge and reset
  ds_fec_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (cross_acknowledge),
    .sync_out (acknowledge)
  );

  ds_fec_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // Decode the transfer
  assign word            = cfg_addr[15:2];
  assign is_profile_data = word[13:3] == GROUP_PROFILE_DATA;
  assign is_commit       = word == WORD_COMMIT;
  assign is_counter      = word[13:3] == GROUP_COUNTER && word[2:0] <= 3'd5;

  // Take no transfer in reset, so that held request fields stay whole
  assign access       = cfg_req && !cfg_ack && !cross_request && !reset;
  assign needs_core   = cfg_write ? is_commit : is_counter;
  assign local_access = access && !needs_core;

  // Start a core access only once the previous acknowledge has fallen. It
  // stays high for a few cycles after a back-to-back access or a reset.
  assign launch      = access && needs_core && !acknowledge;
  assign finish      = cross_request && acknowledge;
  assign finish_read = finish && !cross_write;

  // Read local registers
  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (word == WORD_STATUS) begin
      read_value[0] = core_in_reset;
    end
    if (word == WORD_PROFILE_ADDRESS) begin
      read_value[8:0] = profile_address;
    end
    if (is_profile_data) begin
      read_value = profile_data[32*word[2:0] +: 32];
    end
  end

  assign local_rdata = local_access && !cfg_write ? read_value : 32'd0;

  // Answer the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
      cross_request <= 1'b0;
    end else begin
      cfg_ack   <= local_access || finish;
      cfg_rdata <= finish_read ? cross_result : local_rdata;
      if (launch) begin
        cross_request <= 1'b1;
      end else if (finish) begin
        cross_request <= 1'b0;
      end
    end
  end

  // Hold the request fields for the core
  always_ff @(posedge clk) begin
    if (launch) begin
      cross_write  <= cfg_write;
      cross_select <= word[2:0];
    end
  end

  // Write the profile staging registers
  // They have no reset: a commit cut short by a register reset may still be
  // copied by the core, and its data must stay whole until then.
  always_ff @(posedge clk) begin
    if (local_access && cfg_write && word == WORD_PROFILE_ADDRESS) begin
      profile_address <= cfg_wdata[8:0];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_profile_data
    always_ff @(posedge clk) begin
      if (local_access && cfg_write && is_profile_data && word[2:0] == index) begin
        profile_data[32*index +: 32] <= cfg_wdata;
      end
    end
  end

endmodule
