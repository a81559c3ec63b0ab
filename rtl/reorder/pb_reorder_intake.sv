// Read request intake

module pb_reorder_intake
  import pb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [ADDR_W-1:0] rd_addr,
  input  logic              rd_hold,
  input  logic              advance,
  output logic              request_valid,
  output logic [ADDR_W-1:0] request_addr
);

  logic              ready_q;
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic              accept;
  logic              main_free;

  // Close the port while held
  assign rd_ready = ready_q & ~rd_hold;
  assign accept = rd_valid & rd_ready;

  // Move on when the hash stage takes the request
  assign main_free = advance | ~request_valid;

  // Track main and skid occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else if (main_free) begin
      request_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      ready_q <= 1'b0;
    end
  end

  // Catch the request accepted during a stall
  always_ff @(posedge clk) begin
    if (ready_q)
      skid_addr <= rd_addr;
  end

  // Load the request register
  always_ff @(posedge clk) begin
    if (main_free)
      request_addr <= skid_valid ? skid_addr : rd_addr;
  end

endmodule
