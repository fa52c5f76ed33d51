// Staging bank of 256 rows x 256 bits in two macros

module acd_bank (
  input  logic         clk,
  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // The ingress never writes a bank in the cycle that the reader takes it.
  assign enable = read | write;
  assign address = read ? read_row : write_row;

  acd_sram_256x128 u_sram_low (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data[127:0]),
    .read_data (read_data[127:0])
  );

  acd_sram_256x128 u_sram_high (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data[255:128]),
    .read_data (read_data[255:128])
  );

endmodule
