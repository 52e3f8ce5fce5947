// Downstream FEC block

module ds_fec
  import ds_fec_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   sc_valid,
  output logic                   sc_ready,
  input  logic [11:0]            sc_i,
  input  logic [11:0]            sc_q,
  input  logic [7:0]             sc_reliability,
  input  logic [1:0]             sc_profile,
  input  logic [12:0]            sc_index,
  input  logic                   sc_cw_start,
  input  logic [13:0]            sc_cw_info_bits,
  output logic                   mac_valid,
  input  logic                   mac_ready,
  output logic [63:0]            mac_data,
  output logic                   mac_first,
  output logic                   mac_last,
  output logic [3:0]             mac_corrected,
  output logic                   mac_failed,
  output logic [13:0]            mac_info_bits,
  input  logic                   cfg_req,
  output logic                   cfg_ack,
  input  logic                   cfg_write,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  input  logic                   thru_in_valid,
  input  logic [255:0]           thru_in_data,
  input  logic [15:0]            thru_in_side,
  output logic                   thru_out_valid,
  output logic [255:0]           thru_out_data,
  output logic [15:0]            thru_out_side,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [4:0]                  core_reset;
  logic                        core_reset_early;
  logic                        cfg_reset;

  logic                        prof_write_req;
  logic [8:0]                  prof_write_address;
  logic [255:0]                prof_write_data;
  logic                        prof_write_done;

  logic                        cb_cw_ready;
  logic [13:0]                 cb_cw_info_bits;
  logic                        load_start;
  logic                        load_read;
  logic [5:0]                  load_block;
  logic [WORD_BITS-1:0]        load_word;
  logic [LANES*LLR_BITS-1:0]   load_data;

  logic                        hd_write;
  logic [7:0]                  hd_address;
  logic [127:0]                hd_data;
  logic                        hd_done;
  logic                        hd_half;
  logic [13:0]                 hd_info_bits;
  logic [1:0]                  hd_busy;

  logic                        stat_stall;
  logic                        stat_conflict;
  logic                        stat_codeword;
  logic                        stat_failed;
  logic [3:0]                  stat_corrected;
  logic [2:0]                  counter_select;
  logic [31:0]                 counter_value;

  logic                        cross_request;
  logic                        cross_write;
  logic [2:0]                  cross_select;
  logic [8:0]                  profile_address;
  logic [255:0]                profile_data;
  logic                        cross_acknowledge;
  logic [31:0]                 cross_result;

  // Reset synchronizers
  ds_fec_reset_sync #(
    .COPIES (5)
  ) u_core_reset (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset),
    .reset_early   (core_reset_early)
  );

  ds_fec_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_reset),
    .reset_early   ()
  );

  // Demapper, transposer and channel buffer
  ds_fec_input u_input (
    .clk                (core_clk),
    .reset              (core_reset[0]),
    .reset_early        (core_reset_early),
    .sc_valid           (sc_valid),
    .sc_ready           (sc_ready),
    .sc_i               (sc_i),
    .sc_q               (sc_q),
    .sc_reliability     (sc_reliability),
    .sc_profile         (sc_profile),
    .sc_index           (sc_index),
    .sc_cw_start        (sc_cw_start),
    .sc_cw_info_bits    (sc_cw_info_bits),
    .prof_write_req     (prof_write_req),
    .prof_write_address (prof_write_address),
    .prof_write_data    (prof_write_data),
    .prof_write_done    (prof_write_done),
    .cb_cw_ready        (cb_cw_ready),
    .cb_cw_info_bits    (cb_cw_info_bits),
    .load_start         (load_start),
    .load_read          (load_read),
    .load_block         (load_block),
    .load_word          (load_word),
    .load_data          (load_data)
  );

  // Layered LDPC decoder
  ds_fec_ldpc_core u_core (
    .clk             (core_clk),
    .reset           (core_reset[1]),
    .cb_cw_ready     (cb_cw_ready),
    .cb_cw_info_bits (cb_cw_info_bits),
    .load_start      (load_start),
    .load_read       (load_read),
    .load_block      (load_block),
    .load_word       (load_word),
    .load_data       (load_data),
    .hd_write        (hd_write),
    .hd_address      (hd_address),
    .hd_data         (hd_data),
    .hd_done         (hd_done),
    .hd_half         (hd_half),
    .hd_info_bits    (hd_info_bits),
    .hd_busy         (hd_busy),
    .stat_stall      (stat_stall),
    .stat_conflict   (stat_conflict)
  );

  // BCH decoder and MAC port
  ds_fec_bch u_bch (
    .clk            (core_clk),
    .reset          (core_reset[2]),
    .hd_write       (hd_write),
    .hd_address     (hd_address),
    .hd_data        (hd_data),
    .hd_done        (hd_done),
    .hd_half        (hd_half),
    .hd_info_bits   (hd_info_bits),
    .hd_busy        (hd_busy),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_corrected  (mac_corrected),
    .mac_failed     (mac_failed),
    .mac_info_bits  (mac_info_bits),
    .stat_codeword  (stat_codeword),
    .stat_failed    (stat_failed),
    .stat_corrected (stat_corrected)
  );

  // Status counters
  ds_fec_counters u_counters (
    .clk            (core_clk),
    .reset          (core_reset[3]),
    .stat_stall     (stat_stall),
    .stat_conflict  (stat_conflict),
    .stat_codeword  (stat_codeword),
    .stat_failed    (stat_failed),
    .stat_corrected (stat_corrected),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  // Register block on cfg_clk
  ds_fec_regs u_regs (
    .clk               (cfg_clk),
    .reset             (cfg_reset),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .core_reset        (core_reset[4]),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_select      (cross_select),
    .profile_address   (profile_address),
    .profile_data      (profile_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_result      (cross_result)
  );

  // Register crossing on core_clk
  ds_fec_cfg_bridge u_bridge (
    .clk                (core_clk),
    .reset              (core_reset[3]),
    .register_reset_n   (cfg_rst_n),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_select       (cross_select),
    .profile_address    (profile_address),
    .profile_data       (profile_data),
    .cross_acknowledge  (cross_acknowledge),
    .cross_result       (cross_result),
    .prof_write_req     (prof_write_req),
    .prof_write_address (prof_write_address),
    .prof_write_data    (prof_write_data),
    .prof_write_done    (prof_write_done),
    .counter_select     (counter_select),
    .counter_value      (counter_value)
  );

  // Through bus
  ds_fec_thru u_thru (
    .clk            (core_clk),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_in_side   (thru_in_side),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .thru_out_side  (thru_out_side)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
