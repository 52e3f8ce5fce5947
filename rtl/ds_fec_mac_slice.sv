// MAC port register slice

module ds_fec_mac_slice (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [3:0]   beat_corrected,
  input  logic         beat_failed,
  input  logic [13:0]  beat_info_bits,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [63:0]  mac_data,
  output logic         mac_first,
  output logic         mac_last,
  output logic [3:0]   mac_corrected,
  output logic         mac_failed,
  output logic [13:0]  mac_info_bits,
  output logic         stat_codeword,
  output logic         stat_failed,
  output logic [3:0]   stat_corrected
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic [3:0]  skid_corrected;
  logic        skid_failed;
  logic [13:0] skid_info_bits;
  logic        open;
  logic        load;

  // Give the beat logic the registered skid state, so that mac_ready stays
  // off its enables and their clock gates
  assign beat_ready = !skid_valid;
  assign open = mac_ready || !mac_valid;
  assign load = open && (skid_valid || beat_valid);

  // Park a beat that arrives while the port is held
  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= !open && (skid_valid || beat_valid);
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_data <= beat_data;
      skid_first <= beat_first;
      skid_last <= beat_last;
      skid_corrected <= beat_corrected;
      skid_failed <= beat_failed;
      skid_info_bits <= beat_info_bits;
    end
  end

  // Offer the parked beat first, then the incoming one
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_valid <= 1'b0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
      mac_corrected <= '0;
      mac_failed <= 1'b0;
      mac_info_bits <= '0;
    end else begin
      if (open)
        mac_valid <= skid_valid || beat_valid;
      if (load) begin
        mac_first <= skid_valid ? skid_first : beat_first;
        mac_last <= skid_valid ? skid_last : beat_last;
        mac_corrected <= skid_valid ? skid_corrected : beat_corrected;
        mac_failed <= skid_valid ? skid_failed : beat_failed;
        mac_info_bits <= skid_valid ? skid_info_bits : beat_info_bits;
      end
    end

    if (load)
      mac_data <= skid_valid ? skid_data : beat_data;
  end

  // Report a codeword once its last beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_codeword <= 1'b0;
      stat_failed <= 1'b0;
      stat_corrected <= '0;
    end else begin
      stat_codeword <= mac_valid && mac_ready && mac_last;
      stat_failed <= mac_valid && mac_ready && mac_last && mac_failed;
      stat_corrected <= (mac_valid && mac_ready && mac_last) ? mac_corrected : 4'd0;
    end
  end

endmodule
