// Write credit arbiter

module pb_credit_arbiter
  import pb_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [LANES-1:0][1:0]              entry_valid,
  input  logic [LANES-1:0][1:0][1:0]         entry_group,
  input  logic [LANES-1:0]                   accept,
  input  logic [GROUPS-1:0]                  wr_credit,
  input  logic                               inject_armed,
  input  logic [1:0]                         inject_group,
  output logic [LANES-1:0]                   grant,
  output logic [GROUPS-1:0][LANES-1:0]       load_valid,
  output logic [GROUPS-1:0][LANES-1:0]       load_inject,
  output logic                               inject_taken,
  output logic [GROUPS-1:0]                  late_write
);

  localparam int CREDIT_W = 3;
  localparam logic [CREDIT_W-1:0] CREDIT_MAX = CREDIT_W'(COLLISION_FIFO_DEPTH);

  logic [GROUPS-1:0][CREDIT_W-1:0] credit;
  logic [GROUPS-1:0][CREDIT_W-1:0] credit_returned;
  logic [GROUPS-1:0]               credit_one;
  logic [GROUPS-1:0]               credit_two;
  logic [1:0]                      head_group0;
  logic [1:0]                      head_group1;
  logic                            same_group;
  logic                            lane0_first;
  logic                            block0;
  logic                            block1;
  logic [LANES-1:0]                take_inject;
  logic [GROUPS-1:0]               late_next;
  logic [1:0][1:0]                 lane0_older;
  logic [1:0][1:0]                 older_shifted;
  logic [1:0][1:0]                 older_next;
  logic [LANES-1:0]                position;

  assign head_group0 = entry_group[0][0];
  assign head_group1 = entry_group[1][0];
  assign same_group = head_group0 == head_group1;

  // Count a returning credit in the cycle it arrives
  for (genvar g = 0; g < GROUPS; g++) begin : g_credit_view
    assign credit_one[g] = (credit[g] != '0) | wr_credit[g];
    assign credit_two[g] = (credit[g] >= CREDIT_W'(2)) | ((credit[g] == CREDIT_W'(1)) & wr_credit[g]);
    assign credit_returned[g] = credit[g] + CREDIT_W'(wr_credit[g]);
  end

  // Hold lane 0 behind an older lane 1 write to its group
  assign block0 = (entry_valid[1][0] & (entry_group[1][0] == head_group0) & ~lane0_older[0][0])
                | (entry_valid[1][1] & (entry_group[1][1] == head_group0) & ~lane0_older[0][1]);

  // Hold lane 1 behind a waiting lane 0 write that is not younger
  assign block1 = entry_valid[0][1] & (entry_group[0][1] == head_group1) & lane0_older[1][0];

  // Let lane 0 go first when both heads share a group
  assign lane0_first = entry_valid[0][0] & same_group & lane0_older[0][0];

  // Grant the heads
  assign grant[0] = entry_valid[0][0] & ~block0 & credit_one[head_group0];
  assign grant[1] = entry_valid[1][0] & ~block1
                  & (lane0_first ? grant[0] & credit_two[head_group1] : credit_one[head_group1]);

  // Steer the grants to the spine registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_load
    assign load_valid[g][0] = grant[0] & (head_group0 == 2'(g));
    assign load_valid[g][1] = grant[1] & (head_group1 == 2'(g));
    assign load_inject[g][0] = take_inject[0] & (head_group0 == 2'(g));
    assign load_inject[g][1] = take_inject[1] & (head_group1 == 2'(g));
  end

  // Give the armed injection to one write, lane 0 first
  assign take_inject[0] = inject_armed & grant[0] & (head_group0 == inject_group);
  assign take_inject[1] = inject_armed & grant[1] & (head_group1 == inject_group) & ~take_inject[0];
  assign inject_taken = |take_inject;

  // Update the credit counters, with the returned credit added before the grants are known.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n)
        credit[g] <= CREDIT_MAX;
      else if (load_valid[g][0] && load_valid[g][1])
        credit[g] <= credit_returned[g] - CREDIT_W'(2);
      else if (load_valid[g][0] || load_valid[g][1])
        credit[g] <= credit_returned[g] - CREDIT_W'(1);
      else
        credit[g] <= credit_returned[g];
    end
  end

  // Flag groups with a write held past its first credit check
  always_comb begin
    late_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 2; s++) begin
        if (entry_valid[lane][s] && !(s == 0 && grant[lane]))
          late_next[entry_group[lane][s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      late_write <= '0;
    else
      late_write <= late_next;
  end

  // Move the age bits with the slots
  assign older_shifted[0][0] = lane0_older[grant[0]][grant[1]];
  assign older_shifted[0][1] = lane0_older[grant[0]][1];
  assign older_shifted[1][0] = lane0_older[1][grant[1]];
  assign older_shifted[1][1] = lane0_older[1][1];

  // Place each new write behind what is held
  assign position[0] = entry_valid[0][0] & ~grant[0];
  assign position[1] = entry_valid[1][0] & ~grant[1];

  // Mark a lane 1 arrival younger than every lane 0 write
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (accept[1] && position[1] == 1'(j))
          older_next[i][j] = 1'b1;
        else if (accept[0] && position[0] == 1'(i))
          older_next[i][j] = 1'b0;
        else
          older_next[i][j] = older_shifted[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lane0_older <= '0;
    else
      lane0_older <= older_next;
  end

endmodule
