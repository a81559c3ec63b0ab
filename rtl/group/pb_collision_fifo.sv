// Write collision FIFO

module pb_collision_fifo #(
  parameter int DEPTH = pb_pkg::COLLISION_FIFO_DEPTH
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [1:0]                          write_valid,
  input  logic [1:0]                          write_inject,
  input  logic [1:0][pb_pkg::DATA_W-1:0]      write_data,
  input  logic [1:0][pb_pkg::TAG_W-1:0]       write_tag,
  input  logic [1:0]                          write_bank,
  input  logic [1:0][pb_pkg::ROW_W-1:0]       write_row,
  input  logic [DEPTH-1:0]                    pop,
  output logic [DEPTH-1:0]                    valid,
  output logic [DEPTH-1:0]                    written,
  output logic [DEPTH-1:0][DEPTH-1:0]         older,
  output logic [DEPTH-1:0]                    bank,
  output logic [DEPTH-1:0][pb_pkg::ROW_W-1:0] row,
  output logic [2:0]                          level,
  output logic [pb_pkg::DATA_W-1:0]           pop_data,
  output logic [pb_pkg::TAG_W-1:0]            pop_tag,
  output logic                                pop_bank,
  output logic [pb_pkg::ROW_W-1:0]            pop_row,
  output logic                                pop_inject
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic [DEPTH-1:0][pb_pkg::DATA_W-1:0] data;
  logic [DEPTH-1:0][pb_pkg::TAG_W-1:0]  tag;
  logic [DEPTH-1:0]                     inject;
  logic [PAIRS-1:0]                     earlier;
  logic [DEPTH-1:0]                     first_free;
  logic [DEPTH-1:0]                     second_free;
  logic [DEPTH-1:0]                     lane0_slot;
  logic [DEPTH-1:0]                     lane1_slot;

  // Number the slot pairs, first below second
  function automatic int pair(int first, int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Pick the two lowest free slots
  // Slots freed at this edge are not reused until the next one, which the credit loop allows.
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        second_free = first_free;
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // Assign lanes, lane 0 first
  assign lane0_slot = write_valid[0] ? first_free : '0;
  assign lane1_slot = !write_valid[1] ? '0 : write_valid[0] ? second_free : first_free;
  assign written = lane0_slot | lane1_slot;

  // Store entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (lane0_slot[i]) begin
        data[i] <= write_data[0];
        tag[i] <= write_tag[0];
        bank[i] <= write_bank[0];
        row[i] <= write_row[0];
        inject[i] <= write_inject[0];
      end else if (lane1_slot[i]) begin
        data[i] <= write_data[1];
        tag[i] <= write_tag[1];
        bank[i] <= write_bank[1];
        row[i] <= write_row[1];
        inject[i] <= write_inject[1];
      end
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      level <= '0;
    end else begin
      valid <= (valid & ~pop) | written;
      level <= level + 3'(write_valid[0]) + 3'(write_valid[1]) - 3'(|pop);
    end
  end

  // Order new entries behind the ones held, lane 0 before lane 1
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (written[i] || written[j]) begin
          earlier[pair(i, j)] <= (!written[i] && written[j]) || (lane0_slot[i] && lane1_slot[j]);
        end
      end
    end
  end

  // Expand age to a full matrix
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = earlier[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !earlier[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Select the leaving entry
  always_comb begin
    pop_data = '0;
    pop_tag = '0;
    pop_bank = 1'b0;
    pop_row = '0;
    pop_inject = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | (data[i] & {pb_pkg::DATA_W{pop[i]}});
      pop_tag = pop_tag | (tag[i] & {pb_pkg::TAG_W{pop[i]}});
      pop_bank = pop_bank | (bank[i] & pop[i]);
      pop_row = pop_row | (row[i] & {pb_pkg::ROW_W{pop[i]}});
      pop_inject = pop_inject | (inject[i] & pop[i]);
    end
  end

endmodule
