// Bank scheduler

module pb_group_scheduler #(
  parameter int DEPTH = pb_pkg::COLLISION_FIFO_DEPTH
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [DEPTH-1:0]                    fifo_valid,
  input  logic [DEPTH-1:0]                    fifo_written,
  input  logic [DEPTH-1:0][DEPTH-1:0]         fifo_older,
  input  logic [DEPTH-1:0]                    fifo_bank,
  input  logic [DEPTH-1:0][pb_pkg::ROW_W-1:0] fifo_row,
  input  logic [2:0]                          fifo_level,
  input  logic                                issue_valid,
  input  logic                                issue_bank,
  input  logic [pb_pkg::ROW_W-1:0]            issue_row,
  input  logic [1:0]                          stage_valid,
  input  logic [1:0][pb_pkg::ROW_W-1:0]       stage_row,
  input  logic                                head_valid,
  input  logic                                head_bank,
  input  logic [pb_pkg::ROW_W-1:0]            head_row,
  output logic                                read_go,
  output logic [1:0]                          write_go,
  output logic [DEPTH-1:0]                    pop,
  output logic                                issue_load,
  output logic [1:0]                          stage_load
);

  localparam logic [2:0] WRITE_FIRST_LEVEL = 3'd4;

  logic [1:0][DEPTH-1:0] in_bank;
  logic [1:0][DEPTH-1:0] oldest_in_bank;
  logic [DEPTH-1:0]      oldest_entry;
  logic [1:0]            has_bank;
  logic                  oldest_entry_bank;
  logic                  stage0_older;
  logic [1:0]            issue_older_stage;
  logic [DEPTH-1:0]      slot_older_issue;
  logic [1:0][DEPTH-1:0] slot_older_stage;
  logic                  oldest_stage;
  logic                  write_first;
  logic                  read_blocked;
  logic                  read_claim;
  logic [1:0]            candidate;
  logic [DEPTH-1:0]      fifo_match;
  logic                  hazard;
  logic [1:0]            stage_next;
  logic [1:0]            need;
  logic                  fetch_bank;
  logic                  popped_older_issue;
  logic [1:0]            popped_older_stage;
  logic [DEPTH-1:0]      older_than_popped;

  // Find the oldest entry overall and per bank
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      in_bank[0][i] = fifo_valid[i] && !fifo_bank[i];
      in_bank[1][i] = fifo_valid[i] && fifo_bank[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      oldest_entry[i] = fifo_valid[i];
      oldest_in_bank[0][i] = in_bank[0][i];
      oldest_in_bank[1][i] = in_bank[1][i];
      for (int j = 0; j < DEPTH; j++) begin
        oldest_entry[i] = oldest_entry[i] && !(fifo_older[j][i] && fifo_valid[j]);
        oldest_in_bank[0][i] = oldest_in_bank[0][i] && !(fifo_older[j][i] && in_bank[0][j]);
        oldest_in_bank[1][i] = oldest_in_bank[1][i] && !(fifo_older[j][i] && in_bank[1][j]);
      end
    end
  end

  assign has_bank[0] = |in_bank[0];
  assign has_bank[1] = |in_bank[1];
  assign oldest_entry_bank = |(oldest_entry & fifo_bank);

  // Rank the two staged writes
  assign oldest_stage = &stage_valid ? !stage0_older : stage_valid[1];
  assign write_first = fifo_level >= WRITE_FIRST_LEVEL && |stage_valid;

  // Choose the write from registered state only
  // The hazard compare stays out of this choice to keep the macro address path short.
  // A read that met a hazard in the last cycle gives up its bank, so the write it waits for can drain.
  assign read_claim = head_valid && !read_blocked && !(write_first && head_bank == oldest_stage);
  assign candidate[0] = stage_valid[0] && !(read_claim && !head_bank);
  assign candidate[1] = stage_valid[1] && !(read_claim && head_bank);
  assign write_go[0] = candidate[0] && (!candidate[1] || !oldest_stage);
  assign write_go[1] = candidate[1] && (!candidate[0] || oldest_stage);

  // Compare the head read with every unwritten write
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fifo_match[i] = fifo_valid[i] && fifo_bank[i] == head_bank && fifo_row[i] == head_row;
    end
  end

  assign hazard = |fifo_match
                || (issue_valid && issue_bank == head_bank && issue_row == head_row)
                || (stage_valid[head_bank] && stage_row[head_bank] == head_row);

  // Issue the read to the bank left free
  assign read_go = head_valid && !hazard && !write_go[head_bank];

  // Remember a hazard wait
  always_ff @(posedge clk) begin
    if (reset) begin
      read_blocked <= 1'b0;
    end else begin
      read_blocked <= head_valid && hazard;
    end
  end

  // Move the issue register into its bank stage
  assign stage_load[0] = issue_valid && !issue_bank && (!stage_valid[0] || write_go[0]);
  assign stage_load[1] = issue_valid && issue_bank && (!stage_valid[1] || write_go[1]);
  assign stage_next = (stage_valid & ~write_go) | stage_load;

  // Refill the issue register, preferring a bank whose stage empties
  assign need = ~stage_next & has_bank;
  assign fetch_bank = ^need ? need[1] : oldest_entry_bank;
  assign issue_load = (!issue_valid || |stage_load) && |fifo_valid;
  assign pop = !issue_load ? '0 : fetch_bank ? oldest_in_bank[1] : oldest_in_bank[0];

  // Look up ages of the leaving slot
  always_comb begin
    popped_older_issue = |(pop & slot_older_issue);
    popped_older_stage[0] = |(pop & slot_older_stage[0]);
    popped_older_stage[1] = |(pop & slot_older_stage[1]);
    for (int i = 0; i < DEPTH; i++) begin
      older_than_popped[i] = |(pop & fifo_older[i]);
    end
  end

  // Track age between FIFO slots, issue register and stages
  // Fetching by bank can skip an older entry, so arrival order at the stages is not age order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fifo_written[i]) begin
        slot_older_issue[i] <= 1'b0;
        slot_older_stage[0][i] <= 1'b0;
        slot_older_stage[1][i] <= 1'b0;
      end else begin
        if (issue_load) begin
          slot_older_issue[i] <= older_than_popped[i];
        end
        if (stage_load[0]) begin
          slot_older_stage[0][i] <= slot_older_issue[i];
        end
        if (stage_load[1]) begin
          slot_older_stage[1][i] <= slot_older_issue[i];
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (issue_load) begin
        issue_older_stage[b] <= stage_load[b] ? popped_older_issue : popped_older_stage[b];
      end
    end
    if (stage_load[1]) begin
      stage0_older <= !issue_older_stage[0];
    end else if (stage_load[0]) begin
      stage0_older <= issue_older_stage[1];
    end
  end

endmodule
