// Read address hash

module pb_reorder_hash
  import pb_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         hash_load,
  input  logic [ADDR_W-1:0]            hash_row,
  input  logic                         hash_key,
  input  logic [LANES-1:0]             request_valid,
  input  logic [LANES-1:0][ADDR_W-1:0] request_addr,
  output logic [LANES-1:0]             request_ready,
  input  logic [LANES-1:0]             hashed_ready,
  output logic [LANES-1:0]             hashed_valid,
  output logic [LANES-1:0][ADDR_W-1:0] hashed_addr,
  output logic [LANES-1:0][ADDR_W-1:0] hashed_index
);

  logic                          load;
  logic [ADDR_W-1:0]             row;
  logic                          row_key;
  logic [ADDR_W-1:0][ADDR_W-1:0] matrix;
  logic [ADDR_W-1:0]             key;
  logic [LANES-1:0][ADDR_W-1:0]  index;

  // Register the load path at the partition edge
  // The load comes from the register block across the die and the ports stay closed for a
  // cycle after it, so one more stage costs nothing.
  always_ff @(posedge clk) begin
    if (reset)
      load <= 1'b0;
    else
      load <= hash_load;
  end

  always_ff @(posedge clk) begin
    row <= hash_row;
    row_key <= hash_key;
  end

  // Shift in the active mapping
  // Rows arrive row 0 first, so after eleven load cycles row i sits in matrix[i].
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < ADDR_W; i++)
        matrix[i] <= ADDR_W'(1) << i;
      key <= '0;
    end else if (load) begin
      matrix <= {row, matrix[ADDR_W-1:1]};
      key <= {row_key, key[ADDR_W-1:1]};
    end
  end

  // Multiply over GF(2) and add the key
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < ADDR_W; i++)
        index[l][i] = ^(matrix[i] & request_addr[l]) ^ key[i];
    end
  end

  // Register the hashed request
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset)
        hashed_valid[l] <= 1'b0;
      else if (request_ready[l])
        hashed_valid[l] <= request_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (request_ready[l]) begin
        hashed_addr[l] <= request_addr[l];
        hashed_index[l] <= index[l];
      end
    end
  end

  // Pass the stall back
  assign request_ready = hashed_ready | ~hashed_valid;

endmodule
