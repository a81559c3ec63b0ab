// Memory bank

module pb_bank (
  input  logic                       clk,
  input  logic                       scan_en,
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
  logic                     macro_clk;

  // Share the single port between read and write
  assign enable = read_enable || write_enable;
  assign address = write_enable ? write_row : read_row;

  // Clock the macros only in cycles that access the bank
  // The read return registers the word at the edge right after the read,
  // whatever the bank does at that edge, so no read data has to hold while the
  // clock is stopped.
  pb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Low data half
  pb_sram_256x128 u_data_low (
    .clk          (macro_clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[HALF_W-1:0]),
    .read_data    (read_word[HALF_W-1:0])
  );

  // High data half
  pb_sram_256x128 u_data_high (
    .clk          (macro_clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[pb_pkg::DATA_W-1:HALF_W]),
    .read_data    (read_word[pb_pkg::DATA_W-1:HALF_W])
  );

  // Tag and check bits
  pb_sram_256x32 u_side (
    .clk          (macro_clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_word[pb_pkg::CODE_W-1:pb_pkg::DATA_W]),
    .read_data    (read_word[pb_pkg::CODE_W-1:pb_pkg::DATA_W])
  );

endmodule
