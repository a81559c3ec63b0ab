// ECC counter saturation testbench

module pb_saturation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_model::*;

  // Build the register block with 4-bit ECC counters, because a run cannot fill 32-bit ones.
  localparam int COUNTER_W = 4;
  localparam longint LAST = (64'd1 << COUNTER_W) - 1;
  localparam int SWEEP = 3;
  localparam int RANDOM_CYCLES = 3000;
  localparam int SETTLE = 4;
  localparam int ERROR_LIMIT = 10;
  localparam longint WATCHDOG_CYCLES = 40000;

  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] ECC_CORR_WORD = 6'h20;
  localparam logic [5:0] ECC_UNCORR_WORD = 6'h24;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] STATUS_SUMMARY = 32'h60;

  // Run settings
  int seed;
  real period_ns;
  real high_ns;
  real drive_ns;

  // Clock
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = $floor(period_ns * 125.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // Block pins
  logic reset_n = 1'b0;
  logic axi_phase = 1'b0;
  logic write_request = 1'b0;
  logic [5:0] write_word = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic read_request = 1'b0;
  logic [5:0] read_word = '0;
  logic [31:0] read_data;
  logic [GROUPS-1:0] ecc_corrected = '0;
  logic [GROUPS-1:0] ecc_uncorrectable = '0;
  matrix_t active_matrix = identity_matrix();

  pb_register_block #(
    .COUNTER_W(COUNTER_W)
  ) u_register_block (
    .clk(clk),
    .reset_n(reset_n),
    .axi_phase(axi_phase),
    .write_request(write_request),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_request(read_request),
    .read_word(read_word),
    .read_data(read_data),
    .commit_request(),
    .commit_busy(1'b0),
    .refused_busy(1'b0),
    .refused_singular(1'b0),
    .committed(1'b0),
    .shadow_matrix(),
    .shadow_key(),
    .active_matrix(active_matrix),
    .active_key('0),
    .write_path_busy(1'b0),
    .group_busy('0),
    .reorder_busy(1'b0),
    .pipeline_empty(),
    .stored_empty(),
    .accept('0),
    .read_accepted('0),
    .freed('0),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .fifo_level('0),
    .retbuf_level('0),
    .tracker_level('0),
    .inject_taken(1'b0),
    .inject_armed(),
    .inject_pos0(),
    .inject_pos1(),
    .inject_double(),
    .inject_group()
  );

  // Toggle the AXI phase as the clock divider does
  always @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end

  // Error reporting

  int errors;
  longint cycle;

  function automatic void finish_bench();
    $display("saturation: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("saturation: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR saturation cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("saturation: error limit reached");
      finish_bench();
    end
  endfunction

  function automatic string kind_name(int kind);
    return kind == 1 ? "uncorrectable" : "corrected";
  endfunction

  // Follow the block edge by edge
  // The block registers each group pulse once before it counts, and registers CTRL.clear once before it acts. A
  // register write acts at the edge that ends a cycle with axi_phase low.
  reference_model model;
  longint expected_count [2][GROUPS];
  logic [1:0] expected_summary;
  logic [GROUPS-1:0] registered_pulses [2];
  bit clear_registered;
  logic [31:0] expected_read;

  // Count the saturated cases that the run reached, by kind
  int saturated_errors [2];
  int saturated_sets [2];
  int saturated_at_w1c [2];
  int saturated_at_clear [2];

  function automatic logic [31:0] expected_value(logic [5:0] word);
    if (word == STATUS_WORD) begin
      return {25'b0, expected_summary, 5'b0};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (word == ECC_CORR_WORD + 6'(g)) begin
        return 32'(expected_count[0][g]);
      end
      if (word == ECC_UNCORR_WORD + 6'(g)) begin
        return 32'(expected_count[1][g]);
      end
    end
    return '0;
  endfunction

  always @(posedge clk) begin : follower
    bit acting_write;
    bit status_write;
    bit event_seen [2];
    acting_write = write_request === 1'b1 && axi_phase === 1'b0;
    status_write = acting_write && write_word == STATUS_WORD;
    if (read_request === 1'b1 && axi_phase === 1'b0) begin
      expected_read = expected_value(read_word);
    end
    if (reset_n !== 1'b1) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int g = 0; g < GROUPS; g++) begin
          expected_count[kind][g] = 0;
        end
      end
      expected_summary = '0;
      clear_registered = 0;
    end
    else begin
      for (int kind = 0; kind < 2; kind++) begin
        event_seen[kind] = |registered_pulses[kind];
        for (int g = 0; g < GROUPS; g++) begin
          if (registered_pulses[kind][g] && expected_count[kind][g] == LAST) begin
            saturated_errors[kind]++;
            if (!expected_summary[kind]) saturated_sets[kind]++;
            if (status_write && write_strobe[0] && write_data[5 + kind]) saturated_at_w1c[kind]++;
            if (clear_registered) saturated_at_clear[kind]++;
          end
          expected_count[kind][g] = model.counter_next(expected_count[kind][g], registered_pulses[kind][g],
                                                       clear_registered, LAST);
        end
      end
      expected_summary = model.summary_next(expected_summary, event_seen[0], event_seen[1], status_write,
                                            write_data, write_strobe);
      clear_registered = acting_write && write_word == CTRL_WORD && write_strobe[0] && write_data[1];
    end
    registered_pulses[0] = ecc_corrected;
    registered_pulses[1] = ecc_uncorrectable;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // Stimulus

  random_source rng;
  random_source error_rng;

  task automatic step(int edges = 1);
    repeat (edges) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // Wait for a cycle whose edge acts on a register request
  task automatic align();
    while (axi_phase !== 1'b0) begin
      step();
    end
  endtask

  // Hold a request for two edges, as the AXI slave does, starting in an aligned cycle
  task automatic write_now(logic [5:0] word, logic [31:0] value, logic [3:0] strobe = 4'hF);
    if (axi_phase !== 1'b0) fail("register write started in a cycle whose edge does not act");
    write_request = 1'b1;
    write_word = word;
    write_data = value;
    write_strobe = strobe;
    step(2);
    write_request = 1'b0;
  endtask

  task automatic reg_write(logic [5:0] word, logic [31:0] value, logic [3:0] strobe = 4'hF);
    align();
    write_now(word, value, strobe);
  endtask

  // Compare a finished read with the model
  function automatic void check_read(logic [5:0] word, logic [31:0] value);
    logic [31:0] mask;
    mask = word == STATUS_WORD ? STATUS_SUMMARY : 32'hFFFF_FFFF;
    if ((value & mask) !== (expected_read & mask)) begin
      fail($sformatf("register word %h reads %h, the model gives %h under mask %h", word, value, expected_read, mask));
    end
  endfunction

  task automatic reg_read(logic [5:0] word, output logic [31:0] value);
    align();
    read_request = 1'b1;
    read_word = word;
    step(2);
    read_request = 1'b0;
    value = read_data;
    check_read(word, value);
  endtask

  function automatic logic [5:0] counter_word(int kind, int group);
    return (kind == 1 ? ECC_UNCORR_WORD : ECC_CORR_WORD) + 6'(group);
  endfunction

  // Raise pulses of one kind for one cycle
  task automatic pulse(int kind, logic [GROUPS-1:0] groups);
    if (kind == 1) ecc_uncorrectable = groups;
    else ecc_corrected = groups;
    step();
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
  endtask

  task automatic expect_counter(int kind, int group, longint expected, string situation);
    logic [31:0] value;
    step(SETTLE);
    reg_read(counter_word(kind, group), value);
    if (value !== 32'(expected)) begin
      fail($sformatf("%s counter of group %0d reads %0d %s, expected %0d", kind_name(kind), group, value, situation,
                     expected));
    end
  endtask

  task automatic expect_summary(logic [1:0] expected, string situation);
    logic [31:0] value;
    step(SETTLE);
    reg_read(STATUS_WORD, value);
    if (value[6:5] !== expected) begin
      fail($sformatf("STATUS bits 6:5 read %b %s, expected %b", value[6:5], situation, expected));
    end
  endtask

  task automatic clear_summary();
    reg_write(STATUS_WORD, STATUS_SUMMARY);
    expect_summary(2'b00, "after a W1C of both bits");
  endtask

  // Bring one counter to its last value from any count
  task automatic saturate(int kind, int group);
    for (longint i = 0; i <= LAST; i++) begin
      pulse(kind, GROUPS'(1) << group);
      step(rng.below(2));
    end
  endtask

  // Race one error against one register write
  // Both start from an aligned cycle. The write is driven in cycles 4 and 5 after it, so it acts at the fifth edge,
  // and the pulse in the cycle that pulse_step gives.
  task automatic race(int kind, int group, int pulse_step, logic [5:0] word, logic [31:0] value,
                      logic [3:0] strobe);
    align();
    for (int t = 0; t <= 6 || t <= pulse_step; t++) begin
      write_request = t == 4 || t == 5;
      write_word = word;
      write_data = value;
      write_strobe = strobe;
      ecc_corrected = kind == 0 && t == pulse_step ? GROUPS'(1) << group : '0;
      ecc_uncorrectable = kind == 1 && t == pulse_step ? GROUPS'(1) << group : '0;
      step();
    end
    write_request = 1'b0;
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
  endtask

  task automatic reset_block();
    reset_n = 1'b0;
    step(3);
    reset_n = 1'b1;
    step(2);
  endtask

  // Cases

  // Every counter steps onto its last value and then holds it, and every error meanwhile sets the summary bit
  task automatic saturated_counters();
    $display("saturation: fill every counter to one below its last value %0d", LAST);
    for (longint i = 0; i < LAST - 1; i++) begin
      ecc_corrected = '1;
      ecc_uncorrectable = '1;
      step();
      ecc_corrected = '0;
      ecc_uncorrectable = '0;
      step(rng.below(3));
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < GROUPS; g++) begin
        expect_counter(kind, g, LAST - 1, "after filling");
      end
    end
    clear_summary();

    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [1:0] bit_mask;
        bit_mask = 2'b01 << kind;
        $display("saturation: %s counter of group %0d steps onto its last value and holds it", kind_name(kind), g);
        pulse(kind, GROUPS'(1) << g);
        expect_counter(kind, g, LAST, "after the error that fills it");
        expect_summary(bit_mask, "after the error that fills the counter");
        clear_summary();
        for (int repeat_count = 1; repeat_count <= 3; repeat_count++) begin
          pulse(kind, GROUPS'(1) << g);
          expect_counter(kind, g, LAST, $sformatf("after %0d errors at its last value", repeat_count));
          expect_summary(bit_mask, $sformatf("after an error at the saturated %s counter of group %0d",
                                             kind_name(kind), g));
          clear_summary();
        end
        expect_counter(kind ^ 1, g, kind == 0 ? LAST - 1 : LAST, "beside a saturated counter");
      end
    end
  endtask

  // Sweep an error at a saturated counter across a W1C of its bit
  // The error's edge is the W1C edge plus offset. At offset 0 the error wins and the bit stays set.
  task automatic saturated_against_w1c(int kind, int group);
    $display("saturation: error at the saturated %s counter of group %0d swept across a W1C of its bit",
             kind_name(kind), group);
    saturate(kind, group);
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      reg_write(STATUS_WORD, STATUS_SUMMARY);
      pulse(kind, GROUPS'(1) << group);
      expect_summary(2'b01 << kind, "before the sweep step");

      // Drive the pulse so that it counts at the W1C edge plus offset
      race(kind, group, 3 + offset, STATUS_WORD, 32'h20 << kind, 4'h1);
      expect_counter(kind, group, LAST, $sformatf("after the sweep step at offset %0d", offset));
      expect_summary(offset >= 0 ? 2'b01 << kind : 2'b00, $sformatf("after an error at offset %0d from a W1C", offset));
    end
    clear_summary();
  endtask

  // Sweep an error at a saturated counter across CTRL.clear
  // At offset 0 the clear wins for the counter, which reads 0, while the summary bit is still set. A counter
  // cleared from its last value counts again.
  task automatic saturated_against_clear(int kind, int group);
    $display("saturation: error at the saturated %s counter of group %0d swept across a CTRL clear", kind_name(kind),
             group);
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      saturate(kind, group);
      expect_counter(kind, group, LAST, "before the clear");
      clear_summary();

      // Drive the pulse so that it counts at the edge after the write, where the counters clear, plus offset
      race(kind, group, 4 + offset, CTRL_WORD, CTRL_CLEAR, 4'hF);
      expect_counter(kind, group, offset > 0 ? 1 : 0, $sformatf("after an error at offset %0d from a clear", offset));
      expect_summary(2'b01 << kind, $sformatf("after an error at offset %0d from a clear", offset));
      pulse(kind, GROUPS'(1) << group);
      expect_counter(kind, group, offset > 0 ? 2 : 1, "after one more error");
    end
    clear_summary();
  endtask

  // A clk reset from saturation empties the counters, which count again
  task automatic saturated_reset();
    $display("saturation: clk reset with every counter at its last value");
    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < GROUPS; g++) begin
        saturate(kind, g);
      end
    end
    expect_summary(2'b11, "with every counter saturated");
    reset_block();
    expect_summary(2'b00, "after the clk reset");
    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < GROUPS; g++) begin
        expect_counter(kind, g, 0, "after the clk reset");
        pulse(kind, GROUPS'(1) << g);
        expect_counter(kind, g, 1, "after one error that followed the clk reset");
      end
    end
    clear_summary();
  endtask

  // Random errors in every group with W1C writes, clears and reads, all judged by the model
  // One loop drives both, a cycle at a time. A register request is held for two edges and starts only in an aligned
  // cycle.
  task automatic random_traffic();
    int request_edges;
    request_edges = 0;
    $display("saturation: %0d cycles of random errors, W1C writes, clears and reads", RANDOM_CYCLES);
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      ecc_corrected = error_rng.chance(30) ? GROUPS'(error_rng.below(1 << GROUPS)) : '0;
      ecc_uncorrectable = error_rng.chance(20) ? GROUPS'(error_rng.below(1 << GROUPS)) : '0;
      if (request_edges > 0) begin
        request_edges--;
      end
      if (request_edges == 0) begin
        if (read_request) begin
          check_read(read_word, read_data);
        end
        read_request = 1'b0;
        write_request = 1'b0;
        if (axi_phase === 1'b0 && rng.chance(50)) begin
          request_edges = 2;
          case (rng.below(8))
            0: begin
              write_request = 1'b1;
              write_word = CTRL_WORD;
              write_data = CTRL_CLEAR;
              write_strobe = 4'hF;
            end
            1, 2: begin
              write_request = 1'b1;
              write_word = STATUS_WORD;
              write_data = 32'(rng.below(4)) << 5;
              write_strobe = 4'(rng.below(16));
            end
            3: begin
              read_request = 1'b1;
              read_word = STATUS_WORD;
            end
            default: begin
              read_request = 1'b1;
              read_word = counter_word(rng.below(2), rng.below(GROUPS));
            end
          endcase
        end
      end
      step();
    end
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
    if (request_edges > 1) begin
      step();
    end
    if (read_request) begin
      check_read(read_word, read_data);
    end
    read_request = 1'b0;
    write_request = 1'b0;
    step(SETTLE);
    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [31:0] value;
        reg_read(counter_word(kind, g), value);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new();
    rng = new(longint'(seed));
    error_rng = new(longint'(seed) + 1000);
    $display("saturation: register block with %0d-bit ECC counters, seed %0d", COUNTER_W, seed);

    reset_block();
    expect_summary(2'b00, "after reset");

    saturated_counters();
    for (int kind = 0; kind < 2; kind++) begin
      saturated_against_w1c(kind, rng.below(GROUPS));
      saturated_against_clear(kind, rng.below(GROUPS));
    end
    saturated_reset();
    random_traffic();

    // Fail a run that missed a saturated case
    for (int kind = 0; kind < 2; kind++) begin
      $display("saturation: %s errors at a saturated counter: %0d, %0d setting a clear bit, %0d at a W1C edge, %0d at a clear edge",
               kind_name(kind), saturated_errors[kind], saturated_sets[kind], saturated_at_w1c[kind],
               saturated_at_clear[kind]);
      if (saturated_sets[kind] == 0 || saturated_at_w1c[kind] == 0 || saturated_at_clear[kind] == 0) begin
        fail($sformatf("the run missed a case of errors at a saturated %s counter", kind_name(kind)));
      end
    end
    finish_bench();
  end

endmodule
