// Address hash

module pb_hash
  import pb_pkg::*;
(
  input  logic [ADDR_W-1:0][ADDR_W-1:0] matrix,
  input  logic [ADDR_W-1:0]             key,
  input  logic [ADDR_W-1:0]             address,
  output logic [ADDR_W-1:0]             hash
);

  // Take the parity of each row against the address
  for (genvar i = 0; i < ADDR_W; i++) begin : g_bit
    assign hash[i] = ^(matrix[i] & address) ^ key[i];
  end

endmodule
