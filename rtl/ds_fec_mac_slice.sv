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
  logic        offered;
  logic [63:0] offer_data;
  logic [20:0] offer_status;
  logic [20:0] mac_status;

  // Next values for a taken and a held port
  // Every register that mac_ready reaches gets both of its next values,
  // reset included, from registered state and the beat inputs, and mac_ready
  // only selects between them. The keep attribute holds each value as a net
  // of its own up to mapping, which keeps mapping from folding mac_ready into
  // an enable ahead of the hold mux and the reset gate (four logic cells).
  (* keep *) logic        take_valid;
  (* keep *) logic        hold_valid;
  (* keep *) logic        hold_skid;
  (* keep *) logic [63:0] take_data;
  (* keep *) logic [63:0] hold_data;
  (* keep *) logic [20:0] take_status;
  (* keep *) logic [20:0] hold_status;
  (* keep *) logic        take_codeword;
  (* keep *) logic        take_failed;
  (* keep *) logic [3:0]  take_corrected;

  // Give the beat logic the registered skid state, so that mac_ready stays
  // off its enables and their clock gates
  assign beat_ready = !skid_valid;

  // Offer the parked beat first, then the incoming one
  assign offered = skid_valid || beat_valid;
  assign offer_data = skid_valid ? skid_data : beat_data;
  assign offer_status = skid_valid
                        ? {skid_first, skid_last, skid_corrected, skid_failed, skid_info_bits}
                        : {beat_first, beat_last, beat_corrected, beat_failed, beat_info_bits};
  assign mac_status = {mac_first, mac_last, mac_corrected, mac_failed, mac_info_bits};

  // Load the offer when the port is taken, or held while empty
  assign take_valid = !reset && offered;
  assign hold_valid = !reset && (mac_valid || offered);
  assign hold_skid = mac_valid && offered;
  assign take_data = offered ? offer_data : mac_data;
  assign hold_data = (offered && !mac_valid) ? offer_data : mac_data;
  assign take_status = {21{!reset}} & (offered ? offer_status : mac_status);
  assign hold_status = {21{!reset}} & ((offered && !mac_valid) ? offer_status : mac_status);

  // Report a codeword once its last beat is taken
  assign take_codeword = !reset && mac_valid && mac_last;
  assign take_failed = !reset && mac_valid && mac_last && mac_failed;
  assign take_corrected = (!reset && mac_valid && mac_last) ? mac_corrected : 4'd0;

  // Park a beat that arrives while the port is held
  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= !mac_ready && hold_skid;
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

  // Select the next port state by mac_ready
  // The selects are and-or terms rather than muxes, because register
  // optimization traces mux trees through the kept values back to the
  // register outputs and would derive an enable from mac_ready again.
  always_ff @(posedge clk) begin
    mac_valid <= (mac_ready && take_valid) || (!mac_ready && hold_valid);
    {mac_first, mac_last, mac_corrected, mac_failed, mac_info_bits} <=
      ({21{mac_ready}} & take_status) | ({21{!mac_ready}} & hold_status);
    stat_codeword <= mac_ready && take_codeword;
    stat_failed <= mac_ready && take_failed;
    stat_corrected <= {4{mac_ready}} & take_corrected;
    mac_data <= ({64{mac_ready}} & take_data) | ({64{!mac_ready}} & hold_data);
  end

endmodule
