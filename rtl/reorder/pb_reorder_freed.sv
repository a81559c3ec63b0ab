// Freed address register

module pb_reorder_freed
  import pb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              arrival,
  input  logic [ADDR_W-1:0] arrival_addr,
  output logic              fr_valid,
  output logic [ADDR_W-1:0] fr_addr,
  output logic              pending
);

  logic [ADDR_W-1:0] landed_addr;

  // Capture the address as the cell enters egress
  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= arrival;
  end

  always_ff @(posedge clk) begin
    if (arrival)
      landed_addr <= arrival_addr;
  end

  // Return it one cycle later
  always_ff @(posedge clk) begin
    if (reset)
      fr_valid <= 1'b0;
    else
      fr_valid <= pending;
  end

  always_ff @(posedge clk) begin
    if (pending)
      fr_addr <= landed_addr;
  end

endmodule
