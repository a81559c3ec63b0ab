// Return buffer slot allocator

module pb_reorder_slots
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               allocate,
  input  logic               allocate_lane,
  input  logic               release_valid,
  input  logic               release_lane,
  input  logic [SLOT_W-1:0]  release_slot,
  output logic [SLOT_W-1:0]  free_slot,
  output logic [LANES-1:0]   lane_open,
  output logic [LEVEL_W-1:0] level
);

  localparam int LANE_COUNT_W = $clog2(LANE_SLOT_LIMIT + 1);

  logic [RETURN_SLOTS-1:0]            allocated;
  logic [RETURN_SLOTS-1:0]            free_mask;
  logic                               free_valid_d;
  logic [LANES-1:0]                   open_after_take;
  logic [LANES-1:0]                   open_after_hold;
  logic [LANES-1:0][LANE_COUNT_W-1:0] lane_count;
  logic [LANES-1:0]                   lane_take;
  logic [LANES-1:0]                   lane_give;
  logic [RETURN_SLOTS-1:0]            lowest_mask;
  logic [RETURN_SLOTS-1:0]            following_mask;

  // Find the lowest clear bit of a slot map as a one-hot mask
  function automatic logic [RETURN_SLOTS-1:0] first_clear(input logic [RETURN_SLOTS-1:0] map);
    logic [RETURN_SLOTS-1:0] mask;
    logic [7:0]              octet_free;
    logic                    lower_full;
    logic                    lower_free;
    for (int b = 0; b < 8; b++) begin
      octet_free[b] = ~&map[8*b +: 8];
      lower_full = 1'b1;
      for (int i = 0; i < 8; i++) begin
        mask[8*b + i] = ~map[8*b + i] & lower_full;
        lower_full = lower_full & map[8*b + i];
      end
    end
    lower_free = 1'b0;
    for (int b = 0; b < 8; b++) begin
      mask[8*b +: 8] = mask[8*b +: 8] & {8{~lower_free}};
      lower_free = lower_free | octet_free[b];
    end
    return mask;
  endfunction

  // Prepare the next free slot a cycle ahead
  // Any free slot will do, so a slot released this cycle is picked up only from the next map,
  // and the search after an allocation skips the slot being taken. This keeps the grant off
  // the search, and the one-hot mask keeps decoders and encoders out of the loop.
  assign lowest_mask = first_clear(allocated);
  assign following_mask = first_clear(allocated | free_mask);

  assign free_valid_d = allocate ? ~&(allocated | free_mask) : ~&allocated;

  always_ff @(posedge clk) begin
    if (reset)
      free_mask <= RETURN_SLOTS'(1);
    else
      free_mask <= allocate ? following_mask : lowest_mask;
  end

  // Encode the offered slot
  always_comb begin
    free_slot = '0;
    for (int s = 0; s < RETURN_SLOTS; s++)
      free_slot = free_slot | (SLOT_W'(s) & {SLOT_W{free_mask[s]}});
  end

  // Mark slots taken and freed
  always_ff @(posedge clk) begin
    for (int s = 0; s < RETURN_SLOTS; s++) begin
      if (reset)
        allocated[s] <= 1'b0;
      else if (allocate && free_mask[s])
        allocated[s] <= 1'b1;
      else if (release_valid && release_slot == SLOT_W'(s))
        allocated[s] <= 1'b0;
    end
  end

  // Count slots per lane and in total
  // Both neighbours of each count are formed ahead, so the grant only picks one.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_take[l] = allocate & (allocate_lane == 1'(l));
      lane_give[l] = release_valid & (release_lane == 1'(l));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset)
        lane_count[l] <= '0;
      else if (lane_take[l] && !lane_give[l])
        lane_count[l] <= lane_count[l] + 1'b1;
      else if (lane_give[l] && !lane_take[l])
        lane_count[l] <= lane_count[l] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      level <= '0;
    else if (allocate && !release_valid)
      level <= level + 1'b1;
    else if (release_valid && !allocate)
      level <= level - 1'b1;
  end

  // Limit each lane to its share
  // The limit is registered with both outcomes of the grant formed ahead.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      open_after_take[l] = lane_count[l] + LANE_COUNT_W'(1) - LANE_COUNT_W'(lane_give[l]) < LANE_COUNT_W'(LANE_SLOT_LIMIT);
      open_after_hold[l] = lane_count[l] - LANE_COUNT_W'(lane_give[l]) < LANE_COUNT_W'(LANE_SLOT_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset)
        lane_open[l] <= 1'b1;
      else
        lane_open[l] <= (lane_take[l] ? open_after_take[l] : open_after_hold[l]) & free_valid_d;
    end
  end

endmodule
