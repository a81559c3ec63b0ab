// Read request queue

module pb_read_queue #(
  parameter int DEPTH = pb_pkg::READ_QUEUE_DEPTH
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      push,
  input  logic                      push_bank,
  input  logic [pb_pkg::ROW_W-1:0]  push_row,
  input  logic [pb_pkg::ADDR_W-1:0] push_addr,
  input  logic [pb_pkg::SLOT_W-1:0] push_slot,
  input  logic                      pop,
  output logic                      head_valid,
  output logic                      head_bank,
  output logic [pb_pkg::ROW_W-1:0]  head_row,
  output logic [pb_pkg::ADDR_W-1:0] head_addr,
  output logic [pb_pkg::SLOT_W-1:0] head_slot,
  output logic                      occupied
);

  logic [DEPTH-1:0]                     valid;
  logic [DEPTH-1:0]                     bank;
  logic [DEPTH-1:0][pb_pkg::ROW_W-1:0]  row;
  logic [DEPTH-1:0][pb_pkg::ADDR_W-1:0] addr;
  logic [DEPTH-1:0][pb_pkg::SLOT_W-1:0] slot;
  logic [DEPTH-1:0]                     kept;
  logic [DEPTH-1:0]                     target;

  // Shift toward the head on a pop, then append
  // Entry 0 is the head, so the scheduler reads it straight from flops.
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      kept[i] = pop ? valid[i + 1] : valid[i];
    end
    kept[DEPTH-1] = !pop && valid[DEPTH-1];
    target[0] = push && !kept[0];
    for (int i = 1; i < DEPTH; i++) begin
      target[i] = push && !kept[i] && kept[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (target[i]) begin
        bank[i] <= push_bank;
        row[i] <= push_row;
        addr[i] <= push_addr;
        slot[i] <= push_slot;
      end else if (pop && i < DEPTH - 1) begin
        bank[i] <= bank[i + 1];
        row[i] <= row[i + 1];
        addr[i] <= addr[i + 1];
        slot[i] <= slot[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= kept | target;
    end
  end

  assign head_valid = valid[0];
  assign head_bank = bank[0];
  assign head_row = row[0];
  assign head_addr = addr[0];
  assign head_slot = slot[0];
  assign occupied = |valid;

endmodule
