// Profile memory

module ds_fec_profile_mem (
  input  logic         clk,
  input  logic         reset,
  input  logic         read,
  input  logic [1:0]   read_profile,
  input  logic [12:0]  read_index,
  output logic         read_valid,
  output logic [31:0]  read_group,
  input  logic         write_request,
  input  logic [8:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_done
);

  logic         write_now;
  logic         write_busy;
  logic         high_enable;
  logic         low_enable;
  logic [7:0]   address;
  logic         read_high;
  logic [2:0]   read_slice;
  logic [255:0] low_data;
  logic [255:0] high_data;
  logic [255:0] word;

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
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_high  <= read_profile[1];
      read_slice <= read_index[5:3];
    end
  end

  // Select eight codes of the word
  assign word       = read_high ? high_data : low_data;
  assign read_group = word[32*read_slice +: 32];

endmodule
