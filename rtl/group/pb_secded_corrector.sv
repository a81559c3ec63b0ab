// SEC-DED corrector

module pb_secded_corrector (
  input  logic [pb_pkg::MESSAGE_W-1:0] message,
  input  logic [pb_pkg::CHECK_W-2:0]   syndrome,
  input  logic                         parity_error,
  output logic [pb_pkg::MESSAGE_W-1:0] corrected_message,
  output logic                         corrected,
  output logic                         uncorrectable
);

  localparam int MESSAGE_W = pb_pkg::MESSAGE_W;
  localparam int HAMMING_W = pb_pkg::CHECK_W - 1;
  localparam int LAST_POSITION = MESSAGE_W + HAMMING_W;

  typedef logic [MESSAGE_W-1:0][HAMMING_W-1:0] column_table_t;

  // Number message bits as the encoder does
  function automatic column_table_t column_table();
    column_table_t columns;
    int below;
    below = 2;
    for (int j = 0; j < MESSAGE_W; j++) begin
      if (j + 1 + below >= 2 ** below) begin
        below++;
      end
      columns[j] = HAMMING_W'(j + 1 + below);
    end
    return columns;
  endfunction

  localparam column_table_t COLUMN = column_table();

  // Flip the bit the syndrome points at
  always_comb begin
    for (int j = 0; j < MESSAGE_W; j++) begin
      corrected_message[j] = message[j] ^ (parity_error && syndrome == COLUMN[j]);
    end
  end

  // Classify the error
  // A syndrome beyond the last position with odd parity can only come from three or more flips.
  assign corrected = parity_error && syndrome <= HAMMING_W'(LAST_POSITION);
  assign uncorrectable = parity_error ? syndrome > HAMMING_W'(LAST_POSITION) : syndrome != '0;

endmodule
