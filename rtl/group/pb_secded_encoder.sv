// SEC-DED check encoder

module pb_secded_encoder (
  input  logic [pb_pkg::MESSAGE_W-1:0] message,
  output logic [pb_pkg::CHECK_W-1:0]   check
);

  localparam int MESSAGE_W = pb_pkg::MESSAGE_W;
  localparam int HAMMING_W = pb_pkg::CHECK_W - 1;

  typedef logic [MESSAGE_W-1:0][HAMMING_W-1:0] column_table_t;

  // Give message bit j the j-th Hamming position that is not a power of two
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

  typedef logic [pb_pkg::CHECK_W-1:0][MESSAGE_W-1:0] mask_table_t;

  // Gather the message bits of each check
  // The overall bit covers the Hamming bits too, so a message bit enters it only where its column has even weight.
  function automatic mask_table_t mask_table();
    mask_table_t masks;
    for (int j = 0; j < MESSAGE_W; j++) begin
      for (int i = 0; i < HAMMING_W; i++) begin
        masks[i][j] = COLUMN[j][i];
      end
      masks[HAMMING_W][j] = ~(^COLUMN[j]);
    end
    return masks;
  endfunction

  localparam mask_table_t MASK = mask_table();

  // Reduce each check
  always_comb begin
    for (int i = 0; i < pb_pkg::CHECK_W; i++) begin
      check[i] = ^(message & MASK[i]);
    end
  end

endmodule
