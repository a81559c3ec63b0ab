// Head selection

module pb_reorder_head_select
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [LANES-1:0]              head_ready,
  input  logic [LANES-1:0][1:0]         head_group_next,
  input  logic [LANES-1:0][SLOT_W-1:0]  head_slot,
  input  logic [LANES-1:0]              room,
  output logic [LANES-1:0]              pop,
  output logic [GROUPS-1:0]             read_enable,
  output logic [GROUPS-1:0][SLOT_W-1:0] read_slot,
  output logic [GROUPS-1:0]             release_valid,
  output logic [GROUPS-1:0][SLOT_W-1:0] release_slot,
  output logic [GROUPS-1:0]             release_lane
);

  logic [LANES-1:0][GROUPS-1:0]  group_select;
  logic [LANES-1:0]              yields;
  logic [LANES-1:0]              want;
  logic                          conflict;
  logic [GROUPS-1:0]             priority_lane;
  logic [GROUPS-1:0]             priority_next;
  logic                          same_next;
  logic [GROUPS-1:0][LANES-1:0]  reading;
  logic [GROUPS-1:0]             read_lane;

  // Pop a ready head that has egress room
  // Whether a lane yields on a shared buffer is registered a cycle ahead, so the pop is two
  // gates from the head registers and the regfile read pins see it early.
  assign want = head_ready & room;
  assign conflict = want[0] & want[1] & (yields[0] | yields[1]);
  assign pop[0] = want[0] & ~(want[1] & yields[0]);
  assign pop[1] = want[1] & ~(want[0] & yields[1]);

  // Alternate priority on each shared-buffer stall
  always_comb begin
    priority_next = priority_lane;
    for (int g = 0; g < GROUPS; g++) begin
      if (conflict && group_select[0][g])
        priority_next[g] = ~priority_lane[g];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      priority_lane <= '0;
    else
      priority_lane <= priority_next;
  end

  // Decode the next heads
  assign same_next = head_group_next[0] == head_group_next[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_select <= '0;
      yields <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < GROUPS; g++)
          group_select[l][g] <= head_group_next[l] == 2'(g);
      end
      yields[0] <= same_next & priority_next[head_group_next[0]];
      yields[1] <= same_next & ~priority_next[head_group_next[0]];
    end
  end

  // Drive the regfile read ports
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LANES; l++)
        reading[g][l] = pop[l] & group_select[l][g];
      read_enable[g] = |reading[g];
      read_lane[g] = reading[g][1];
      read_slot[g] = head_slot[reading[g][1]];
    end
  end

  // Free the slot one cycle after its read
  // The pop path ends at the regfile pins; the slot map, the slot valid bits and the counters
  // take the registered copy instead. The slot is taken again only after its map bit clears.
  always_ff @(posedge clk) begin
    if (reset)
      release_valid <= '0;
    else
      release_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    release_slot <= read_slot;
    release_lane <= read_lane;
  end

endmodule
