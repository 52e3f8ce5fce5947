// Status counters

module ds_fec_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        stat_stall,
  input  logic        stat_conflict,
  input  logic        stat_codeword,
  input  logic        stat_failed,
  input  logic [3:0]  stat_corrected,
  input  logic [2:0]  counter_select,
  output logic [31:0] counter_value
);

  logic        stall;
  logic        conflict;
  logic        codeword;
  logic        failed;
  logic [3:0]  corrected;

  logic [31:0] codeword_count;
  logic [31:0] failed_count;
  logic [31:0] corrected_count;
  logic [31:0] stall_count;
  logic [31:0] conflict_count;
  logic [31:0] last_codeword_cycles;
  logic [31:0] cycles_since_codeword;
  logic        codeword_seen;

  // Register the events near the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      stall     <= 1'b0;
      conflict  <= 1'b0;
      codeword  <= 1'b0;
      failed    <= 1'b0;
      corrected <= '0;
    end else begin
      stall     <= stat_stall;
      conflict  <= stat_conflict;
      codeword  <= stat_codeword;
      failed    <= stat_codeword && stat_failed;
      corrected <= stat_codeword ? stat_corrected : 4'd0;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_count  <= '0;
      failed_count    <= '0;
      corrected_count <= '0;
      stall_count     <= '0;
      conflict_count  <= '0;
    end else begin
      codeword_count  <= codeword_count + 32'(codeword);
      failed_count    <= failed_count + 32'(failed);
      corrected_count <= corrected_count + 32'(corrected);
      stall_count     <= stall_count + 32'(stall);
      conflict_count  <= conflict_count + 32'(conflict);
    end
  end

  // Measure the spacing of the last two codewords
  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_since_codeword <= '0;
      last_codeword_cycles  <= '0;
      codeword_seen         <= 1'b0;
    end else if (codeword) begin
      cycles_since_codeword <= 32'd1;
      codeword_seen         <= 1'b1;
      if (codeword_seen) begin
        last_codeword_cycles <= cycles_since_codeword;
      end
    end else begin
      cycles_since_codeword <= cycles_since_codeword + 32'd1;
    end
  end

  // Select a counter for the register side
  always_comb begin
    case (counter_select)
      3'd0:    counter_value = codeword_count;
      3'd1:    counter_value = failed_count;
      3'd2:    counter_value = corrected_count;
      3'd3:    counter_value = stall_count;
      3'd4:    counter_value = conflict_count;
      3'd5:    counter_value = last_codeword_cycles;
      default: counter_value = '0;
    endcase
  end

endmodule
