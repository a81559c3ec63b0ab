// AXI clock divider

module pb_clock_divider (
  input  logic clk,
  input  logic stop,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  // Toggle the gate enable every cycle
  always_ff @(posedge clk) begin
    if (stop)
      axi_phase <= 1'b0;
    else
      axi_phase <= ~axi_phase;
  end

  // Pass every second edge
  pb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

endmodule
