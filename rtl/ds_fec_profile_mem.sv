// Profile memory

module ds_fec_profile_mem (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  read,
  input  logic [1:0]            read_profile,
  input  logic [12:0]           read_index,
  output logic                  read_slot,
  output logic [1:0][31:0]      read_groups,
  input  logic                  write_request,
  input  logic [8:0]            write_address,
  input  logic [255:0]          write_data,
  output logic                  write_done
);

  logic         write_now;
  logic         write_busy;
  logic         high_enable;
  logic         low_enable;
  logic [7:0]   address;
  logic         read_valid;
  logic         fill_slot;
  logic [15:0]  read_slice;
  logic [255:0] low_data;
  logic [255:0] high_data;
  logic [31:0]  group;

  // Write in a cycle without a read
  assign write_now = write_request & ~write_busy & ~read & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_busy <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= write_now;
      if (write_now)
        write_busy <= 1'b1;
      else if (!write_request)
        write_busy <= 1'b0;
    end
  end

  // Drive both macros
  assign low_enable  = (read & ~read_profile[1]) | (write_now & ~write_address[8]);
  assign high_enable = (read & read_profile[1]) | (write_now & write_address[8]);
  assign address     = write_now ? write_address[7:0] : {read_profile[0], read_index[12:6]};

  ds_fec_sram_256x256 u_ram_low (
    .clk        (clk),
    .enable     (low_enable),
    .write      (write_now),
    .address    (address),
    .write_data (write_data),
    .read_data  (low_data)
  );

  ds_fec_sram_256x256 u_ram_high (
    .clk        (clk),
    .enable     (high_enable),
    .write      (write_now),
    .address    (address),
    .write_data (write_data),
    .read_data  (high_data)
  );

  // Remember which slice to return
  // Reads fill the two group registers in turn. A register is refilled only by
  // the read after next, which cannot issue before the demapper has decoded the
  // code, so the demapper reads the register directly and needs no hold copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      read_valid <= read;
      if (read)
        read_slot <= ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      fill_slot  <= read_slot;
      read_slice <= 16'd1 << {read_profile[1], read_index[5:3]};
    end
  end

  // Select eight codes of the word
  always_comb begin
    group = '0;
    for (int slice = 0; slice < 8; slice++) begin
      group |= low_data[32*slice +: 32] & {32{read_slice[slice]}};
      group |= high_data[32*slice +: 32] & {32{read_slice[slice+8]}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      read_groups[fill_slot] <= group;
  end

endmodule
