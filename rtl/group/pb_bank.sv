// Memory bank

module pb_bank (
  input  logic                       clk,
  input  logic                       read_enable,
  input  logic                       write_enable,
  input  logic [pb_pkg::ROW_W-1:0]   read_row,
  input  logic [pb_pkg::ROW_W-1:0]   write_row,
  input  logic [pb_pkg::CODE_W-1:0]  write_word,
  output logic [pb_pkg::CODE_W-1:0]  read_word
);

  localparam int HALF_W = pb_pkg::DATA_W / 2;

  logic                     enable;
  logic [pb_pkg::ROW_W-1:0] address;

  // Share the single port between read and write
  assign enable = read_enable || write_enable;
  assign address = write_enable ? write_row : read_row;

  // Low data half
  pb_sram_256x128 u_data_low (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[HALF_W-1:0]),
    .read_data    (read_word[HALF_W-1:0])
  );

  // High data half
  pb_sram_256x128 u_data_high (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[pb_pkg::DATA_W-1:HALF_W]),
    .read_data    (read_word[pb_pkg::DATA_W-1:HALF_W])
  );

  // Tag and check bits
  pb_sram_256x32 u_side (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[pb_pkg::CODE_W-1:pb_pkg::DATA_W]),
    .read_data    (read_word[pb_pkg::CODE_W-1:pb_pkg::DATA_W])
  );

endmodule
