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
  logic              skid_next;

  // Accept only while ready
  assign rd_ready = ready_q;
  assign accept = rd_valid & ready_q;

  // Move on when the hash stage takes the request
  assign main_free = advance | ~request_valid;
  assign skid_next = ~main_free & (skid_valid | accept);

  // Track main and skid occupancy
  // The hold is registered here so that rd_ready comes from a flop, so the
  // port closes one edge after rd_hold rises.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free)
        request_valid <= skid_valid | accept;
      skid_valid <= skid_next;
      ready_q <= ~skid_next & ~rd_hold;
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
