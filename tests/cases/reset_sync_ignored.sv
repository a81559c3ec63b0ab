// Reset synchronizer without its clear

module pb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_n;

  // Release after two edges, whatever the reset input does
  always_ff @(posedge clk) begin
    stage_n <= 1'b1;
    reset_out_n <= stage_n;
  end

endmodule
