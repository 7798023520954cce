// Elbaite-PTM snapshot buffer
module ptm_snapshot_buffer (
  input  logic         clk_core,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [383:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [383:0] read_data
);

  // writes and reads never share a cycle, so one address serves both
  logic [7:0] address;
  logic enable;

  assign address = write_enable ? write_address : read_address;
  assign enable = write_enable || read_enable;

  ptm_sram_256x128 u_sram0 (
    .clk        (clk_core),
    .ce         (enable),
    .we         (write_enable),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  ptm_sram_256x128 u_sram1 (
    .clk        (clk_core),
    .ce         (enable),
    .we         (write_enable),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

  ptm_sram_256x128 u_sram2 (
    .clk        (clk_core),
    .ce         (enable),
    .we         (write_enable),
    .address    (address),
    .write_data (write_data[383:256]),
    .read_data  (read_data[383:256])
  );

endmodule
