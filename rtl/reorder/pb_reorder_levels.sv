// Occupancy and busy

module pb_reorder_levels
  import pb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES-1:0]               intake_valid,
  input  logic [LANES-1:0]               hashed_valid,
  input  logic [LANES-1:0]               candidate_valid,
  input  logic [LANES-1:0][LEVEL_W-1:0]  tracker_level,
  input  logic [GROUPS-1:0][LEVEL_W-1:0] retbuf_level,
  input  logic [LANES-1:0]               egress_holding,
  input  logic [LANES-1:0]               freed_pending,
  input  logic [LANES-1:0]               fr_valid,
  output logic                           busy
);

  logic active;

  // Look for any request or cell in flight
  always_comb begin
    active = |intake_valid | |hashed_valid | |candidate_valid
           | |egress_holding | |freed_pending | |fr_valid;
    for (int l = 0; l < LANES; l++)
      active = active | (tracker_level[l] != '0);
    for (int g = 0; g < GROUPS; g++)
      active = active | (retbuf_level[g] != '0);
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= active;
  end

endmodule
