// Hard-decision memory

module ds_fec_hd_mem (
  input  logic         clk,
  input  logic         reset,
  input  logic         hd_write,
  input  logic [7:0]   hd_address,
  input  logic [127:0] hd_data,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic         write_pending;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         read_issued;
  logic [127:0] ram_data;

  // Register the core's write next to the macro
  always_ff @(posedge clk) begin
    if (reset)
      write_pending <= 1'b0;
    else
      write_pending <= hd_write;

    if (hd_write) begin
      write_address <= hd_address;
      write_data <= hd_data;
    end
  end

  // Read only in cycles without a write
  assign read_grant = read_request && !write_pending;

  ds_fec_sram_256x128 u_ram (
    .clk        (clk),
    .enable     (write_pending || read_request),
    .write      (write_pending),
    .address    (write_pending ? write_address : read_address),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  // Capture the word in its only valid cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_grant;
      read_valid <= read_issued;
    end

    if (read_issued)
      read_data <= ram_data;
  end

endmodule
