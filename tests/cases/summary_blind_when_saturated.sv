// Control and status registers with summary bits blind to a saturated counter

module pb_register_block
  import pb_pkg::*;
#(
  // A narrower counter serves only a testbench that must fill it. The register map counts 32 bits.
  parameter int COUNTER_W = 32
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           axi_phase,
  input  logic                           write_request,
  input  logic [5:0]                     write_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                     write_strobe,
  input  logic                           read_request,
  input  logic [5:0]                     read_word,
  output logic [31:0]                    read_data,
  output logic                           commit_request,
  input  logic                           commit_busy,
  input  logic                           refused_busy,
  input  logic                           refused_singular,
  input  logic                           committed,
  output logic [ADDR_W-1:0][ADDR_W-1:0]  shadow_matrix,
  output logic [ADDR_W-1:0]              shadow_key,
  input  logic [ADDR_W-1:0][ADDR_W-1:0]  active_matrix,
  input  logic [ADDR_W-1:0]              active_key,
  input  logic                           write_path_busy,
  input  logic [GROUPS-1:0]              group_busy,
  input  logic                           reorder_busy,
  output logic                           pipeline_empty,
  output logic                           stored_empty,
  input  logic [LANES-1:0]               accept,
  input  logic [LANES-1:0]               read_accepted,
  input  logic [LANES-1:0]               freed,
  input  logic [GROUPS-1:0]              ecc_corrected,
  input  logic [GROUPS-1:0]              ecc_uncorrectable,
  input  logic [GROUPS-1:0][2:0]         fifo_level,
  input  logic [GROUPS-1:0][LEVEL_W-1:0] retbuf_level,
  input  logic [LANES-1:0][LEVEL_W-1:0]  tracker_level,
  input  logic                           inject_taken,
  output logic                           inject_armed,
  output logic [CODE_INDEX_W-1:0]        inject_pos0,
  output logic [CODE_INDEX_W-1:0]        inject_pos1,
  output logic                           inject_double,
  output logic [1:0]                     inject_group
);

  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] HASH_KEY_WORD = 6'h02;
  localparam logic [5:0] ACTIVE_KEY_WORD = 6'h03;
  localparam logic [5:0] HASH_ROW_WORD = 6'h04;
  localparam logic [5:0] ACTIVE_ROW_WORD = 6'h10;
  localparam logic [5:0] ECC_CORR_WORD = 6'h20;
  localparam logic [5:0] ECC_UNCORR_WORD = 6'h24;
  localparam logic [5:0] FIFO_LEVEL_WORD = 6'h28;
  localparam logic [5:0] RETBUF_LEVEL_WORD = 6'h29;
  localparam logic [5:0] TRACKER_LEVEL_WORD = 6'h2A;
  localparam logic [5:0] STORED_WORD = 6'h2B;
  localparam logic [5:0] INJECT_WORD = 6'h2C;
  localparam int STORED_W = 12;
  localparam logic [STORED_W-1:0] STORED_MAX = STORED_W'(1 << ADDR_W);

  logic                                register_write;
  logic                                register_read;
  logic [ADDR_W-1:0]                   byte_mask;
  logic [31:0]                         read_value;
  logic [31:0]                         inject_value;
  logic                                clear_counters;
  logic                                sticky_refused_busy;
  logic                                sticky_singular;
  logic                                sticky_committed;
  logic                                ecc_corrected_seen;
  logic                                ecc_uncorrectable_seen;
  logic [GROUPS-1:0]                   corrected_q;
  logic [GROUPS-1:0]                   uncorrectable_q;
  logic [GROUPS-1:0][COUNTER_W-1:0]    corrected_count;
  logic [GROUPS-1:0][COUNTER_W-1:0]    uncorrectable_count;
  logic [GROUPS-1:0]                   corrected_full;
  logic [GROUPS-1:0]                   uncorrectable_full;
  logic [GROUPS-1:0][2:0]              fifo_level_q;
  logic [GROUPS-1:0][LEVEL_W-1:0]      retbuf_level_q;
  logic [LANES-1:0][LEVEL_W-1:0]       tracker_level_q;
  logic [GROUPS-1:0]                   group_busy_q;
  logic                                reorder_busy_q;
  logic [LANES-1:0]                    accepted_q;
  logic [LANES-1:0]                    read_entering_q;
  logic [LANES-1:0]                    freed_q;
  logic [STORED_W-1:0]                 stored;
  logic [STORED_W:0]                   stored_raised;
  logic [1:0]                          stored_lowered;

  // Act on the first clk edge of an AXI cycle only, because the AXI registers hold a request for two clk edges.
  // The requests come from AXI registers, which the AXI reset clears at its next AXI edge, so they need no other
  // qualifier and a write acts whole.
  assign register_write = write_request & ~axi_phase;
  assign register_read = read_request & ~axi_phase;

  // Widen the strobes over the mapping bits
  assign byte_mask = {{3{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Decode the control strobes
  assign commit_request = register_write & (write_word == CTRL_WORD) & write_strobe[0] & write_data[0]
                        & ~commit_busy;

  // Register the counter clear, which acts one cycle before the AXI response can leave.
  always_ff @(posedge clk) begin
    if (!reset_n)
      clear_counters <= 1'b0;
    else
      clear_counters <= register_write & (write_word == CTRL_WORD) & write_strobe[0] & write_data[1];
  end

  // Write the shadow mapping. A commit checks and applies its own copy, taken as its check starts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < ADDR_W; i++) begin
        shadow_matrix[i] <= ADDR_W'(1) << i;
      end
      shadow_key <= '0;
    end else if (register_write) begin
      for (int i = 0; i < ADDR_W; i++) begin
        if (write_word == HASH_ROW_WORD + 6'(i))
          shadow_matrix[i] <= (shadow_matrix[i] & ~byte_mask) | (write_data[ADDR_W-1:0] & byte_mask);
      end
      if (write_word == HASH_KEY_WORD)
        shadow_key <= (shadow_key & ~byte_mask) | (write_data[ADDR_W-1:0] & byte_mask);
    end
  end

  // Keep the commit results and ECC events until software clears them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sticky_refused_busy <= 1'b0;
      sticky_singular <= 1'b0;
      sticky_committed <= 1'b0;
      ecc_corrected_seen <= 1'b0;
      ecc_uncorrectable_seen <= 1'b0;
    end else begin
      if (refused_busy)
        sticky_refused_busy <= 1'b1;
      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[2])
        sticky_refused_busy <= 1'b0;
      if (refused_singular)
        sticky_singular <= 1'b1;
      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[3])
        sticky_singular <= 1'b0;
      if (committed)
        sticky_committed <= 1'b1;
      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[4])
        sticky_committed <= 1'b0;
      if (|(corrected_q & ~corrected_full))
        ecc_corrected_seen <= 1'b1;
      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[5])
        ecc_corrected_seen <= 1'b0;
      if (|(uncorrectable_q & ~uncorrectable_full))
        ecc_uncorrectable_seen <= 1'b1;
      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[6])
        ecc_uncorrectable_seen <= 1'b0;
    end
  end

  // Arm the injection, and disarm once a write has taken it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      inject_pos0 <= '0;
      inject_pos1 <= '0;
      inject_double <= 1'b0;
      inject_group <= '0;
    end else if (register_write && write_word == INJECT_WORD) begin
      if (write_strobe[0])
        inject_pos0[7:0] <= write_data[7:0];
      if (write_strobe[1])
        {inject_pos1[6:0], inject_pos0[8]} <= write_data[15:8];
      if (write_strobe[2])
        {inject_group, inject_double, inject_pos1[8:7]} <= {write_data[21:20], write_data[18:16]};
      if (write_strobe[3])
        inject_armed <= write_data[31];
      else if (inject_taken)
        inject_armed <= 1'b0;
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_value = {inject_armed, 9'b0, inject_group, 1'b0, inject_double, inject_pos1, inject_pos0};

  // Register the partition status
  always_ff @(posedge clk) begin
    corrected_q <= ecc_corrected;
    uncorrectable_q <= ecc_uncorrectable;
    fifo_level_q <= fifo_level;
    retbuf_level_q <= retbuf_level;
    tracker_level_q <= tracker_level;
    group_busy_q <= group_busy;
    reorder_busy_q <= reorder_busy;
  end

  // Count ECC events, saturating
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n || clear_counters)
        corrected_count[g] <= '0;
      else if (corrected_q[g] && !corrected_full[g])
        corrected_count[g] <= corrected_count[g] + COUNTER_W'(1);
      if (!reset_n || clear_counters)
        uncorrectable_count[g] <= '0;
      else if (uncorrectable_q[g] && !uncorrectable_full[g])
        uncorrectable_count[g] <= uncorrectable_count[g] + COUNTER_W'(1);
    end
  end

  // Flag a counter as it steps onto its last value, so that the increment enable comes from a register.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n || clear_counters)
        corrected_full[g] <= 1'b0;
      else if (corrected_q[g] && corrected_count[g] == {{(COUNTER_W - 1){1'b1}}, 1'b0})
        corrected_full[g] <= 1'b1;
      if (!reset_n || clear_counters)
        uncorrectable_full[g] <= 1'b0;
      else if (uncorrectable_q[g] && uncorrectable_count[g] == {{(COUNTER_W - 1){1'b1}}, 1'b0})
        uncorrectable_full[g] <= 1'b1;
    end
  end

  // Count stored cells as accepted writes less freed addresses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_q <= '0;
      freed_q <= '0;
    end else begin
      accepted_q <= accept;
      freed_q <= freed;
    end
  end

  assign stored_raised = {1'b0, stored} + (STORED_W + 1)'(accepted_q[0]) + (STORED_W + 1)'(accepted_q[1]);
  assign stored_lowered = 2'(freed_q[0]) + 2'(freed_q[1]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      stored <= '0;
    else if (stored_raised < (STORED_W + 1)'(stored_lowered))
      stored <= '0;
    else if (stored_raised - (STORED_W + 1)'(stored_lowered) > (STORED_W + 1)'(STORED_MAX))
      stored <= STORED_MAX;
    else
      stored <= STORED_W'(stored_raised - (STORED_W + 1)'(stored_lowered));
  end

  // Follow each accepted read until the read-reorder partition's busy, registered there and here, includes it
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_entering_q <= '0;
    else
      read_entering_q <= read_accepted;
  end

  // Judge idle for the commit and for STATUS. A write or a read counts from the edge after its acceptance.
  always_ff @(posedge clk) begin
    if (!reset_n)
      pipeline_empty <= 1'b0;
    else
      pipeline_empty <= ~write_path_busy & ~|group_busy_q & ~reorder_busy_q & ~|accepted_q & ~|freed_q
                      & ~|read_accepted & ~|read_entering_q;
  end

  assign stored_empty = stored == '0;

  // Select the read value
  always_comb begin
    read_value = '0;
    if (read_word == STATUS_WORD)
      read_value = {25'b0, ecc_uncorrectable_seen, ecc_corrected_seen, sticky_committed, sticky_singular,
                    sticky_refused_busy, commit_busy, pipeline_empty & stored_empty};
    if (read_word == HASH_KEY_WORD)
      read_value = 32'(shadow_key);
    if (read_word == ACTIVE_KEY_WORD)
      read_value = 32'(active_key);
    for (int i = 0; i < ADDR_W; i++) begin
      if (read_word == HASH_ROW_WORD + 6'(i))
        read_value = 32'(shadow_matrix[i]);
      if (read_word == ACTIVE_ROW_WORD + 6'(i))
        read_value = 32'(active_matrix[i]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (read_word == ECC_CORR_WORD + 6'(g))
        read_value = corrected_count[g];
      if (read_word == ECC_UNCORR_WORD + 6'(g))
        read_value = uncorrectable_count[g];
    end
    if (read_word == FIFO_LEVEL_WORD)
      read_value = {16'b0, 1'b0, fifo_level_q[3], 1'b0, fifo_level_q[2], 1'b0, fifo_level_q[1], 1'b0, fifo_level_q[0]};
    if (read_word == RETBUF_LEVEL_WORD)
      read_value = {1'b0, retbuf_level_q[3], 1'b0, retbuf_level_q[2], 1'b0, retbuf_level_q[1], 1'b0, retbuf_level_q[0]};
    if (read_word == TRACKER_LEVEL_WORD)
      read_value = {17'b0, tracker_level_q[1], 1'b0, tracker_level_q[0]};
    if (read_word == STORED_WORD)
      read_value = 32'(stored);
    if (read_word == INJECT_WORD)
      read_value = inject_value;
  end

  // Hold the read value for the next AXI edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_data <= '0;
    else if (register_read)
      read_data <= read_value;
  end

endmodule
