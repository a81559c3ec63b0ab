// Read return pipeline

module pb_read_return (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       issue,
  input  logic                       issue_bank,
  input  logic [pb_pkg::ADDR_W-1:0]  issue_addr,
  input  logic [pb_pkg::SLOT_W-1:0]  issue_slot,
  input  logic [1:0][pb_pkg::CODE_W-1:0] bank_word,
  output logic                       issued,
  output logic                       pending,
  output logic                       rt_valid,
  output logic [pb_pkg::SLOT_W-1:0]  rt_slot,
  output logic [pb_pkg::DATA_W-1:0]  rt_data,
  output logic [pb_pkg::TAG_W-1:0]   rt_tag,
  output logic                       rt_corrected,
  output logic                       rt_uncorrectable,
  output logic [pb_pkg::ADDR_W-1:0]  rt_addr,
  output logic                       ecc_corrected,
  output logic                       ecc_uncorrectable
);

  localparam int MESSAGE_W = pb_pkg::MESSAGE_W;

  logic                         macro_valid;
  logic                         macro_bank;
  logic [pb_pkg::ADDR_W-1:0]    macro_addr;
  logic [pb_pkg::SLOT_W-1:0]    macro_slot;
  logic                         data_valid;
  logic [pb_pkg::CODE_W-1:0]    data_word;
  logic [pb_pkg::ADDR_W-1:0]    data_addr;
  logic [pb_pkg::SLOT_W-1:0]    data_slot;
  logic [pb_pkg::CHECK_W-2:0]   syndrome;
  logic                         parity_error;
  logic                         check_valid;
  logic [MESSAGE_W-1:0]         check_message;
  logic [pb_pkg::CHECK_W-2:0]   check_syndrome;
  logic                         check_parity_error;
  logic [pb_pkg::ADDR_W-1:0]    check_addr;
  logic [pb_pkg::SLOT_W-1:0]    check_slot;
  logic [MESSAGE_W-1:0]         corrected_message;
  logic                         corrected;
  logic                         uncorrectable;

  // Follow the read into the macro
  always_ff @(posedge clk) begin
    macro_bank <= issue_bank;
    macro_addr <= issue_addr;
    macro_slot <= issue_slot;
  end

  // Register macro data
  always_ff @(posedge clk) begin
    data_word <= bank_word[macro_bank];
    data_addr <= macro_addr;
    data_slot <= macro_slot;
  end

  // Register the syndrome
  pb_secded_syndrome u_syndrome (
    .word         (data_word),
    .syndrome     (syndrome),
    .parity_error (parity_error)
  );

  always_ff @(posedge clk) begin
    check_message <= data_word[MESSAGE_W-1:0];
    check_syndrome <= syndrome;
    check_parity_error <= parity_error;
    check_addr <= data_addr;
    check_slot <= data_slot;
  end

  // Correct and register the result
  pb_secded_corrector u_corrector (
    .message           (check_message),
    .syndrome          (check_syndrome),
    .parity_error      (check_parity_error),
    .corrected_message (corrected_message),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable)
  );

  always_ff @(posedge clk) begin
    rt_data <= corrected_message[pb_pkg::DATA_W-1:0];
    rt_tag <= corrected_message[MESSAGE_W-1:pb_pkg::DATA_W];
    rt_corrected <= corrected;
    rt_uncorrectable <= uncorrectable;
    rt_addr <= check_addr;
    rt_slot <= check_slot;
  end

  // Pass valid bits and error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      check_valid <= 1'b0;
      rt_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      macro_valid <= issue;
      data_valid <= macro_valid;
      check_valid <= data_valid;
      rt_valid <= check_valid;
      ecc_corrected <= check_valid && corrected;
      ecc_uncorrectable <= check_valid && uncorrectable;
    end
  end

  assign issued = macro_valid;
  assign pending = macro_valid || data_valid || check_valid || rt_valid;

endmodule
