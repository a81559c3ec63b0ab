// SEC-DED syndrome

module pb_secded_syndrome (
  input  logic [pb_pkg::CODE_W-1:0]    word,
  output logic [pb_pkg::CHECK_W-2:0]   syndrome,
  output logic                         parity_error
);

  localparam int MESSAGE_W = pb_pkg::MESSAGE_W;
  localparam int HAMMING_W = pb_pkg::CHECK_W - 1;

  logic [pb_pkg::CHECK_W-1:0] recomputed;

  // Recompute checks from the stored message
  pb_secded_encoder u_encoder (
    .message (word[MESSAGE_W-1:0]),
    .check   (recomputed)
  );

  // Compare with the stored checks
  assign syndrome = recomputed[HAMMING_W-1:0] ^ word[MESSAGE_W+HAMMING_W-1:MESSAGE_W];

  // Check overall parity of the whole word
  // The recomputed overall bit already covers the message, so only the syndrome bits are added.
  assign parity_error = word[pb_pkg::CODE_W-1] ^ recomputed[HAMMING_W] ^ (^syndrome);

endmodule
