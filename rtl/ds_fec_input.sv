// Input unit

module ds_fec_input
  import ds_fec_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_early,
  input  logic                       sc_valid,
  output logic                       sc_ready,
  input  logic [11:0]                sc_i,
  input  logic [11:0]                sc_q,
  input  logic [7:0]                 sc_reliability,
  input  logic [1:0]                 sc_profile,
  input  logic [12:0]                sc_index,
  input  logic                       sc_cw_start,
  input  logic [13:0]                sc_cw_info_bits,
  input  logic                       prof_write_req,
  input  logic [8:0]                 prof_write_address,
  input  logic [255:0]               prof_write_data,
  output logic                       prof_write_done,
  output logic                       cb_cw_ready,
  output logic [13:0]                cb_cw_info_bits,
  input  logic                       load_start,
  input  logic                       load_read,
  input  logic [5:0]                 load_block,
  input  logic [WORD_BITS-1:0]       load_word,
  output logic [LANES*LLR_BITS-1:0]  load_data
);

  logic                       advance;
  logic                       advance_next;
  logic                       input_valid;
  logic [11:0]                input_i;
  logic [11:0]                input_q;
  logic [7:0]                 input_reliability;
  logic [1:0]                 input_profile;
  logic [12:0]                input_index;
  logic                       input_start;
  logic [13:0]                input_info_bits;
  logic                       profile_slot;
  logic [1:0][31:0]           profile_groups;
  logic                       item_valid;
  logic [12*LLR_BITS-1:0]     item_llr;
  logic [3:0]                 item_count;
  logic                       item_start;
  logic [13:0]                item_info_bits;
  logic                       write_request;
  logic [5:0]                 write_block;
  logic [WORD_BITS-1:0]       write_word;
  logic [LANES*LLR_BITS-1:0]  write_data;
  logic [13:0]                write_info_bits;
  logic                       write_accept;

  // Register the subcarrier port
  // sc_ready only rises when the pipeline advances in the next cycle, so the
  // input register never has to hold a subcarrier while it is being reloaded.
  always_ff @(posedge clk) begin
    if (reset || reset_early)
      sc_ready <= 1'b0;
    else
      sc_ready <= advance_next & ~prof_write_req;
  end

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else if (advance)
      input_valid <= sc_valid & sc_ready;
  end

  always_ff @(posedge clk) begin
    if (sc_ready) begin
      input_i           <= sc_i;
      input_q           <= sc_q;
      input_reliability <= sc_reliability;
      input_profile     <= sc_profile;
      input_index       <= sc_index;
      input_start       <= sc_cw_start;
      input_info_bits   <= sc_cw_info_bits;
    end
  end

  // Loading codes
  ds_fec_profile_mem u_profile (
    .clk           (clk),
    .reset         (reset),
    .read          (advance & input_valid),
    .read_profile  (input_profile),
    .read_index    (input_index),
    .read_slot     (profile_slot),
    .read_groups   (profile_groups),
    .write_request (prof_write_req),
    .write_address (prof_write_address),
    .write_data    (prof_write_data),
    .write_done    (prof_write_done)
  );

  // Soft bits
  ds_fec_demapper u_demapper (
    .clk            (clk),
    .reset          (reset),
    .advance        (advance),
    .in_valid       (input_valid),
    .in_i           (input_i),
    .in_q           (input_q),
    .in_reliability (input_reliability),
    .in_code_select (input_index[2:0]),
    .in_start       (input_start),
    .in_info_bits   (input_info_bits),
    .in_group_slot  (profile_slot),
    .profile_groups (profile_groups),
    .out_valid      (item_valid),
    .out_llr        (item_llr),
    .out_count      (item_count),
    .out_start      (item_start),
    .out_info_bits  (item_info_bits)
  );

  // Codeword framing and column blocks
  ds_fec_transposer u_transposer (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (item_valid),
    .in_llr          (item_llr),
    .in_count        (item_count),
    .in_start        (item_start),
    .in_info_bits    (item_info_bits),
    .advance         (advance),
    .advance_next    (advance_next),
    .write_request   (write_request),
    .write_block     (write_block),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_info_bits (write_info_bits),
    .write_accept    (write_accept)
  );

  // Next codeword's channel LLRs
  ds_fec_chanbuf u_chanbuf (
    .clk             (clk),
    .reset           (reset),
    .write_request   (write_request),
    .write_block     (write_block),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_info_bits (write_info_bits),
    .write_accept    (write_accept),
    .cb_cw_ready     (cb_cw_ready),
    .cb_cw_info_bits (cb_cw_info_bits),
    .load_start      (load_start),
    .load_read       (load_read),
    .load_block      (load_block),
    .load_word       (load_word),
    .load_data       (load_data)
  );

endmodule
