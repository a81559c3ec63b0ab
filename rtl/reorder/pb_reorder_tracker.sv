// Read order tracker

module pb_reorder_tracker
  import pb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   push,
  input  logic [1:0]                             push_group,
  input  logic [SLOT_W-1:0]                      push_slot,
  input  logic                                   pop,
  input  logic [GROUPS-1:0][RETURN_SLOTS-1:0]    slot_valid,
  input  logic [GROUPS-1:0]                      rt_valid,
  input  logic [GROUPS-1:0][SLOT_W-1:0]          rt_slot,
  output logic                                   head_ready,
  output logic [1:0]                             head_group,
  output logic [1:0]                             head_group_next,
  output logic [SLOT_W-1:0]                      head_slot,
  output logic                                   open,
  output logic [LEVEL_W-1:0]                     level
);

  localparam int ENTRY_W = 2 + SLOT_W;
  localparam int DEPTH = 1 << SEQ_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic                          head_valid;
  logic [SEQ_W-1:0]              tail;
  logic [SEQ_W-1:0]              fetch;
  logic [DEPTH-1:0]              fetch_select;
  logic [ENTRY_W-1:0]            fetched;
  logic                          next_valid;
  logic [1:0]                    next_group;
  logic [GROUPS-1:0]             head_select;
  logic [GROUPS-1:0]             next_select;
  logic [SLOT_W-1:0]             next_slot;
  logic                          stored;
  logic [ENTRY_W-1:0]            refill;
  logic                          refill_valid;
  logic                          head_hit;
  logic [GROUPS-1:0]             valid_at_next;
  logic                          next_ready;
  logic                          head_valid_d;
  logic                          head_ready_d;
  logic [ENTRY_W-1:0]            head_entry_d;
  logic                          next_valid_d;
  logic [ENTRY_W-1:0]            next_entry_d;
  logic                          consume;

  // Record each dispatch at its sequence tag
  always_ff @(posedge clk) begin
    if (push)
      entries[tail] <= {push_group, push_slot};
  end

  // Read the array through a one-hot copy of the fetch pointer
  // A binary read index costs a decoder in front of the 64-way select on this path.
  always_comb begin
    fetched = '0;
    for (int i = 0; i < DEPTH; i++)
      fetched = fetched | (entries[i] & {ENTRY_W{fetch_select[i]}});
  end

  // Refill next from the array, or straight from a dispatch when it is empty
  assign stored = fetch != tail;
  assign refill = stored ? fetched : {push_group, push_slot};
  assign refill_valid = stored | push;

  // Look up the return state of head and next
  // One-hot copies of the groups select last, after the slot lookups in every group.
  always_comb begin
    head_hit = 1'b0;
    next_ready = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      valid_at_next[g] = slot_valid[g][next_slot];
      head_hit = head_hit | (head_select[g] & rt_valid[g] & (rt_slot[g] == head_slot));
      next_ready = next_ready | (next_select[g] & (valid_at_next[g] | rt_valid[g] & (rt_slot[g] == next_slot)));
    end
  end

  // Advance head and next
  // Entries fill head, then next, then the array, so an empty head means an empty next and
  // array and the head takes only a fresh dispatch. That dispatch cannot be ready for six
  // cycles, and an entry promoted from next takes the slot valid bit looked up a cycle ahead.
  always_comb begin
    head_valid_d = head_valid;
    head_entry_d = {head_group, head_slot};
    head_ready_d = head_valid & (head_ready | head_hit);
    next_valid_d = next_valid;
    next_entry_d = {next_group, next_slot};
    consume = 1'b0;
    if (pop) begin
      head_valid_d = next_valid;
      head_entry_d = {next_group, next_slot};
      head_ready_d = next_valid & next_ready;
      next_valid_d = 1'b0;
    end
    if (!head_valid_d) begin
      head_valid_d = push;
      head_entry_d = {push_group, push_slot};
      head_ready_d = 1'b0;
      consume = push;
    end else if (!next_valid_d) begin
      next_valid_d = refill_valid;
      next_entry_d = refill;
      consume = refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_d;
      head_ready <= head_ready_d;
      next_valid <= next_valid_d;
    end
  end

  assign head_group_next = head_entry_d[ENTRY_W-1 -: 2];

  always_ff @(posedge clk) begin
    {head_group, head_slot} <= head_entry_d;
    {next_group, next_slot} <= next_entry_d;
    for (int g = 0; g < GROUPS; g++) begin
      head_select[g] <= head_entry_d[ENTRY_W-1 -: 2] == 2'(g);
      next_select[g] <= next_entry_d[ENTRY_W-1 -: 2] == 2'(g);
    end
  end

  // Move the pointers and the level
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      fetch <= '0;
      fetch_select <= DEPTH'(1);
      level <= '0;
    end else begin
      tail <= tail + SEQ_W'(push);
      if (consume) begin
        fetch <= fetch + 1'b1;
        fetch_select <= {fetch_select[DEPTH-2:0], fetch_select[DEPTH-1]};
      end
      if (push && !pop)
        level <= level + 1'b1;
      else if (pop && !push)
        level <= level - 1'b1;
    end
  end

  assign open = level < LEVEL_W'(DEPTH);

endmodule
