// Spine write register

module pb_spine_register
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [LANES-1:0]   load_enable,
  input  logic [LANES-1:0]   load_valid,
  input  logic [LANES-1:0]   load_inject,
  input  logic [WRITE_W-1:0] lane0_write,
  input  logic [WRITE_W-1:0] lane1_write,
  output logic [LANES-1:0]   wr_valid,
  output logic [LANES-1:0]   wr_inject,
  output logic [DATA_W-1:0]  wr0_data,
  output logic [DATA_W-1:0]  wr1_data,
  output logic [TAG_W-1:0]   wr0_tag,
  output logic [TAG_W-1:0]   wr1_tag,
  output logic               wr0_bank,
  output logic               wr1_bank,
  output logic [ROW_W-1:0]   wr0_row,
  output logic [ROW_W-1:0]   wr1_row
);

  logic [LANES-1:0] lane_clk;

  // Register the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= '0;
      wr_inject <= '0;
    end else begin
      wr_valid <= load_valid;
      wr_inject <= load_inject;
    end
  end

  // Clock each lane copy only while that lane's head is aimed at this group
  pb_clock_gate u_clock_gate0 (
    .clk(clk),
    .enable(load_enable[0]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[0])
  );

  pb_clock_gate u_clock_gate1 (
    .clk(clk),
    .enable(load_enable[1]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[1])
  );

  // Copy the head writes
  always_ff @(posedge lane_clk[0]) begin
    {wr0_bank, wr0_row, wr0_tag, wr0_data} <= lane0_write;
  end

  always_ff @(posedge lane_clk[1]) begin
    {wr1_bank, wr1_row, wr1_tag, wr1_data} <= lane1_write;
  end

endmodule
