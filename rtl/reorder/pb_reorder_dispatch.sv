// Read dispatch and arbitration

module pb_reorder_dispatch
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [GROUPS-1:0]             late_write,
  input  logic [LANES-1:0]              hashed_valid,
  input  logic [LANES-1:0][ADDR_W-1:0]  hashed_addr,
  input  logic [LANES-1:0][ADDR_W-1:0]  hashed_index,
  output logic [LANES-1:0]              hashed_ready,
  input  logic [GROUPS-1:0]             rq_credit,
  input  logic [GROUPS-1:0][LANES-1:0]  lane_open,
  input  logic [GROUPS-1:0][SLOT_W-1:0] free_slot,
  input  logic [LANES-1:0]              tracker_open,
  output logic [GROUPS-1:0]             rq_valid,
  output logic [GROUPS-1:0]             rq_bank,
  output logic [GROUPS-1:0][ROW_W-1:0]  rq_row,
  output logic [GROUPS-1:0][ADDR_W-1:0] rq_addr,
  output logic [GROUPS-1:0][SLOT_W-1:0] rq_slot,
  output logic [LANES-1:0]              push,
  output logic [LANES-1:0][1:0]         push_group,
  output logic [LANES-1:0][SLOT_W-1:0]  push_slot,
  output logic [GROUPS-1:0]             allocate,
  output logic [GROUPS-1:0]             allocate_lane,
  output logic [LANES-1:0]              candidate_valid
);

  localparam int CREDIT_W = $clog2(READ_QUEUE_DEPTH + 1);

  logic [GROUPS-1:0]                late_q;
  logic [LANES-1:0][ADDR_W-1:0]     candidate_addr;
  logic [LANES-1:0][1:0]            candidate_group;
  logic [LANES-1:0][GROUPS-1:0]     candidate_select;
  logic [LANES-1:0]                 candidate_bank;
  logic [LANES-1:0][ROW_W-1:0]      candidate_row;
  logic [LANES-1:0]                 spare_valid;
  logic [LANES-1:0][ADDR_W-1:0]     spare_addr;
  logic [LANES-1:0][ADDR_W-1:0]     spare_index;
  logic [LANES-1:0][ADDR_W-1:0]     next_index;
  logic [LANES-1:0]                 take;
  logic [LANES-1:0]                 main_free;
  logic [GROUPS-1:0][CREDIT_W-1:0]  credit;
  logic [GROUPS-1:0]                credit_open;
  logic [GROUPS-1:0]                priority_lane;
  logic [LANES-1:0]                 eligible;
  logic                             same_group;
  logic                             lane1_first;
  logic                             conflict;
  logic [LANES-1:0]                 grant;
  logic [GROUPS-1:0][LANES-1:0]     granted;

  // Sample the late-write flags every cycle
  always_ff @(posedge clk) begin
    if (reset)
      late_q <= '0;
    else
      late_q <= late_write;
  end

  // Take hashed requests while the spare is empty
  // The spare catches the request that arrives while the candidate waits, so the hash stage
  // sees a registered ready and the grant drives only the candidate register.
  assign hashed_ready = ~spare_valid;
  assign take = hashed_valid & hashed_ready;
  assign main_free = ~candidate_valid | grant;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        candidate_valid[l] <= 1'b0;
        spare_valid[l] <= 1'b0;
      end else if (main_free[l]) begin
        candidate_valid[l] <= spare_valid[l] | take[l];
        spare_valid[l] <= 1'b0;
      end else if (take[l]) begin
        spare_valid[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (hashed_ready[l]) begin
        spare_addr[l] <= hashed_addr[l];
        spare_index[l] <= hashed_index[l];
      end
    end
  end

  // Hold each lane's oldest request
  always_comb begin
    for (int l = 0; l < LANES; l++)
      next_index[l] = spare_valid[l] ? spare_index[l] : hashed_index[l];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (main_free[l]) begin
        candidate_addr[l] <= spare_valid[l] ? spare_addr[l] : hashed_addr[l];
        candidate_group[l] <= next_index[l][1:0];
        candidate_bank[l] <= next_index[l][2];
        candidate_row[l] <= next_index[l][10:3];
        for (int g = 0; g < GROUPS; g++)
          candidate_select[l][g] <= next_index[l][1:0] == 2'(g);
      end
    end
  end

  // Check flag, credit, slot and tracker room
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        eligible[l] = eligible[l] | (candidate_select[l][g] & ~late_q[g] & credit_open[g] & lane_open[g][l]);
      eligible[l] = eligible[l] & candidate_valid[l] & tracker_open[l];
    end
  end

  // Arbitrate between lanes aimed at one group
  assign same_group = |(candidate_select[0] & candidate_select[1]);
  assign lane1_first = |(candidate_select[0] & priority_lane);
  assign conflict = eligible[0] & eligible[1] & same_group;
  assign grant[0] = eligible[0] & ~(conflict & lane1_first);
  assign grant[1] = eligible[1] & ~(conflict & ~lane1_first);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset)
        priority_lane[g] <= 1'b0;
      else if (conflict && candidate_select[0][g])
        priority_lane[g] <= ~priority_lane[g];
    end
  end

  // Decode grants per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LANES; l++)
        granted[g][l] = grant[l] & candidate_select[l][g];
      allocate[g] = |granted[g];
      allocate_lane[g] = granted[g][1];
    end
  end

  // Register the dispatch
  always_ff @(posedge clk) begin
    if (reset)
      rq_valid <= '0;
    else
      rq_valid <= allocate;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (allocate[g]) begin
        rq_bank[g] <= candidate_bank[allocate_lane[g]];
        rq_row[g] <= candidate_row[allocate_lane[g]];
        rq_addr[g] <= candidate_addr[allocate_lane[g]];
        rq_slot[g] <= free_slot[g];
      end
    end
  end

  // Count read-queue credits
  // A returned credit is usable from the next cycle, which keeps the input off the grant path.
  // The open flag is registered with both outcomes of the grant formed ahead.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset)
        credit[g] <= CREDIT_W'(READ_QUEUE_DEPTH);
      else if (allocate[g] && !rq_credit[g])
        credit[g] <= credit[g] - 1'b1;
      else if (rq_credit[g] && !allocate[g])
        credit[g] <= credit[g] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset)
        credit_open[g] <= 1'b1;
      else if (allocate[g])
        credit_open[g] <= (credit[g] > CREDIT_W'(1)) | rq_credit[g];
      else
        credit_open[g] <= (credit[g] != '0) | rq_credit[g];
    end
  end

  // Write the tracker entries
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      push[l] = grant[l];
      push_group[l] = candidate_group[l];
      push_slot[l] = '0;
      for (int g = 0; g < GROUPS; g++)
        push_slot[l] = push_slot[l] | (free_slot[g] & {SLOT_W{candidate_select[l][g]}});
    end
  end

endmodule
