// Bank group smoke test

module pb_group_tb;

  import pb_pkg::*;

  parameter int DEPTH = COLLISION_FIFO_DEPTH;
  localparam int LOCATIONS = 512;
  localparam int READ_LATENCY = 5;
  localparam int WATCHDOG = 200000;
  localparam int POSITIONS [10] = '{0, 5, 127, 128, 255, 256, 277, 278, 286, 287};

  typedef struct packed {
    logic [MESSAGE_W-1:0] value;
    logic                 single_error;
    logic                 double_error;
  } version_t;

  typedef struct {
    int                location;
    int                first;
    logic [ADDR_W-1:0] addr;
    logic [SLOT_W-1:0] slot;
    int                cycle;
  } read_t;

  logic                     clk;
  logic                     rst_n = 1'b0;
  logic [1:0]               wr_valid = '0;
  logic [1:0]               wr_inject = '0;
  logic [DATA_W-1:0]        wr0_data = '0;
  logic [DATA_W-1:0]        wr1_data = '0;
  logic [TAG_W-1:0]         wr0_tag = '0;
  logic [TAG_W-1:0]         wr1_tag = '0;
  logic                     wr0_bank = 1'b0;
  logic                     wr1_bank = 1'b0;
  logic [ROW_W-1:0]         wr0_row = '0;
  logic [ROW_W-1:0]         wr1_row = '0;
  logic [CODE_INDEX_W-1:0]  inj_pos0 = '0;
  logic [CODE_INDEX_W-1:0]  inj_pos1 = '0;
  logic                     inj_double = 1'b0;
  logic                     wr_credit;
  logic                     rq_valid = 1'b0;
  logic                     rq_bank = 1'b0;
  logic [ROW_W-1:0]         rq_row = '0;
  logic [ADDR_W-1:0]        rq_addr = '0;
  logic [SLOT_W-1:0]        rq_slot = '0;
  logic                     rq_credit;
  logic                     rt_valid;
  logic [SLOT_W-1:0]        rt_slot;
  logic [DATA_W-1:0]        rt_data;
  logic [TAG_W-1:0]         rt_tag;
  logic                     rt_corrected;
  logic                     rt_uncorrectable;
  logic [ADDR_W-1:0]        rt_addr;
  logic                     ecc_corrected;
  logic                     ecc_uncorrectable;
  logic [2:0]               fifo_level;
  logic                     busy;
  logic [GROUP_SCAN_CHAINS-1:0] scan_out;

  version_t versions [LOCATIONS][$];
  read_t    pending [$];
  int       cycle = 0;
  int       errors = 0;
  int       write_credits = DEPTH;
  int       read_credits = READ_QUEUE_DEPTH;
  logic     write_credit_seen = 1'b0;
  logic     read_credit_seen = 1'b0;
  int       writes_sent = 0;
  int       reads_sent = 0;
  int       write_credits_back = 0;
  int       read_credits_back = 0;
  int       returns = 0;
  int       corrected_returns = 0;
  int       uncorrectable_returns = 0;
  int       corrected_pulses = 0;
  int       uncorrectable_pulses = 0;
  int       latency_checks = 0;
  logic     check_latency = 1'b0;
  logic [SLOT_W-1:0] next_slot = '0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  pb_group #(
    .FIFO_DEPTH (DEPTH)
  ) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_valid          (wr_valid),
    .wr_inject         (wr_inject),
    .wr0_data          (wr0_data),
    .wr1_data          (wr1_data),
    .wr0_tag           (wr0_tag),
    .wr1_tag           (wr1_tag),
    .wr0_bank          (wr0_bank),
    .wr1_bank          (wr1_bank),
    .wr0_row           (wr0_row),
    .wr1_row           (wr1_row),
    .inj_pos0          (inj_pos0),
    .inj_pos1          (inj_pos1),
    .inj_double        (inj_double),
    .wr_credit         (wr_credit),
    .rq_valid          (rq_valid),
    .rq_bank           (rq_bank),
    .rq_row            (rq_row),
    .rq_addr           (rq_addr),
    .rq_slot           (rq_slot),
    .rq_credit         (rq_credit),
    .rt_valid          (rt_valid),
    .rt_slot           (rt_slot),
    .rt_data           (rt_data),
    .rt_tag            (rt_tag),
    .rt_corrected      (rt_corrected),
    .rt_uncorrectable  (rt_uncorrectable),
    .rt_addr           (rt_addr),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .fifo_level        (fifo_level),
    .busy              (busy),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] value;
    for (int i = 0; i < DATA_W / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // Check one returned read against the versions it may see
  task automatic check_return();
    read_t  read;
    logic   found;
    version_t seen;
    if (pending.size() == 0) begin
      $error("cycle %0d: rt_valid with no read outstanding", cycle);
      errors++;
      return;
    end
    read = pending.pop_front();
    returns++;
    if (rt_slot !== read.slot || rt_addr !== read.addr) begin
      $error("cycle %0d: return out of order, slot %0d addr %0h, expected slot %0d addr %0h",
             cycle, rt_slot, rt_addr, read.slot, read.addr);
      errors++;
    end
    if (check_latency && cycle - read.cycle != READ_LATENCY) begin
      $error("cycle %0d: read latency %0d, expected %0d", cycle, cycle - read.cycle, READ_LATENCY);
      errors++;
    end
    if (check_latency) begin
      latency_checks++;
    end
    seen = {rt_tag, rt_data, rt_corrected, rt_uncorrectable};
    found = 1'b0;
    for (int k = read.first; k < versions[read.location].size(); k++) begin
      if (versions[read.location][k] === seen) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      $error("cycle %0d: location %0d returned tag %0h corrected %0b uncorrectable %0b, expected version %0d of %0d",
             cycle, read.location, rt_tag, rt_corrected, rt_uncorrectable, read.first,
             versions[read.location].size());
      errors++;
    end
    corrected_returns += int'(rt_corrected);
    uncorrectable_returns += int'(rt_uncorrectable);
  endtask

  // Advance one cycle, check outputs and return credits
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle > WATCHDOG) begin
      $fatal(1, "watchdog expired at cycle %0d", cycle);
    end
    wr_valid = '0;
    wr_inject = '0;
    rq_valid = 1'b0;
    write_credits += int'(write_credit_seen);
    read_credits += int'(read_credit_seen);
    write_credit_seen = wr_credit;
    read_credit_seen = rq_credit;
    write_credits_back += int'(wr_credit);
    read_credits_back += int'(rq_credit);
    corrected_pulses += int'(ecc_corrected);
    uncorrectable_pulses += int'(ecc_uncorrectable);
    if (rt_valid) begin
      check_return();
    end
    if (fifo_level > 3'(DEPTH)) begin
      $error("cycle %0d: FIFO level %0d above depth", cycle, fifo_level);
      errors++;
    end
  endtask

  // Present a write on one lane and record what a read must see
  task automatic offer_write(int lane, int location, logic inject, logic [MESSAGE_W-1:0] flips);
    logic [DATA_W-1:0] data;
    logic [TAG_W-1:0]  tag;
    version_t          version;
    data = random_data();
    tag = TAG_W'($urandom);
    write_credits--;
    writes_sent++;
    wr_valid[lane] = 1'b1;
    wr_inject[lane] = inject;
    if (lane == 0) begin
      wr0_data = data;
      wr0_tag = tag;
      {wr0_bank, wr0_row} = 9'(location % LOCATIONS);
    end else begin
      wr1_data = data;
      wr1_tag = tag;
      {wr1_bank, wr1_row} = 9'(location % LOCATIONS);
    end
    version.value = {tag, data};
    version.single_error = inject && !inj_double;
    version.double_error = inject && inj_double;
    if (version.double_error) begin
      version.value = version.value ^ flips;
    end
    versions[location].push_back(version);
  endtask

  // Present a read request
  task automatic offer_read(int location);
    read_t read;
    read_credits--;
    reads_sent++;
    read.location = location;
    read.first = versions[location].size() - 1;
    read.addr = ADDR_W'($urandom);
    read.slot = next_slot;
    read.cycle = cycle;
    next_slot++;
    rq_valid = 1'b1;
    {rq_bank, rq_row} = 9'(location % LOCATIONS);
    rq_addr = read.addr;
    rq_slot = read.slot;
    pending.push_back(read);
  endtask

  // Wait until every request has come back
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      next_cycle();
      quiet = (pending.size() == 0 && !busy) ? quiet + 1 : 0;
    end
  endtask

  // Write one location alone and wait for its credit
  task automatic write_alone(int location, logic inject, logic [MESSAGE_W-1:0] flips);
    while (write_credits == 0) begin
      next_cycle();
    end
    offer_write(0, location, inject, flips);
    next_cycle();
  endtask

  // Read one location and wait for its return
  task automatic read_alone(int location);
    while (read_credits == 0) begin
      next_cycle();
    end
    offer_read(location);
    drain();
  endtask

  // List the message bits that a double injection flips
  function automatic logic [MESSAGE_W-1:0] message_flips(int first, int second);
    logic [MESSAGE_W-1:0] flips;
    flips = '0;
    for (int k = 0; k < MESSAGE_W; k++) begin
      flips[k] = k == first || k == second;
    end
    return flips;
  endfunction

  // Pick a location, spreading a small span over both banks
  function automatic int pick_location(int span);
    int choice;
    choice = $urandom_range(span - 1);
    return span == LOCATIONS ? choice : (choice % 2) * 256 + choice / 2;
  endfunction

  // Run random traffic over a range of locations
  task automatic random_traffic(int cycles, int span, int write_percent, int read_percent);
    int writes_before;
    int reads_before;
    writes_before = writes_sent;
    reads_before = reads_sent;
    for (int c = 0; c < cycles; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_credits > 0 && $urandom_range(99) < write_percent) begin
          offer_write(lane, pick_location(span), 1'b0, '0);
        end
      end
      if (read_credits > 0 && $urandom_range(99) < read_percent) begin
        offer_read(pick_location(span));
      end
      next_cycle();
    end
    $display("cycle %0d: %0d cycles, %0.3f writes and %0.3f reads per cycle", cycle, cycles,
             real'(writes_sent - writes_before) / cycles, real'(reads_sent - reads_before) / cycles);
  endtask

  initial begin
    int seed;
    int start;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("pb_group_tb: FIFO depth %0d", DEPTH);

    // Reset
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    if (busy !== 1'b0 || fifo_level !== 3'd0 || rt_valid !== 1'b0 || wr_credit !== 1'b0 || rq_credit !== 1'b0
        || ecc_corrected !== 1'b0 || ecc_uncorrectable !== 1'b0 || scan_out !== '0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    // Fill every location at full rate
    $display("cycle %0d: prefill", cycle);
    start = cycle;
    for (int location = 0; location < LOCATIONS;) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_credits > 0 && location < LOCATIONS) begin
          offer_write(lane, location, 1'b0, '0);
          location++;
        end
      end
      next_cycle();
    end
    $display("cycle %0d: prefill took %0d cycles for %0d writes", cycle, cycle - start, LOCATIONS);
    drain();

    // Uncontended read latency
    $display("cycle %0d: read latency", cycle);
    check_latency = 1'b1;
    for (int i = 0; i < 8; i++) begin
      read_alone($urandom_range(LOCATIONS - 1));
    end
    check_latency = 1'b0;

    // Read 0 to 8 cycles after a write to the same location
    $display("cycle %0d: read after write", cycle);
    for (int gap = 0; gap <= 8; gap++) begin
      int location;
      location = $urandom_range(LOCATIONS - 1);
      offer_write(0, location, 1'b0, '0);
      offer_write(1, location ^ 256, 1'b0, '0);
      for (int i = 0; i < gap; i++) begin
        next_cycle();
      end
      offer_read(location);
      next_cycle();
      offer_read(location ^ 256);
      drain();
    end

    // Same location on both lanes in one cycle
    $display("cycle %0d: same-cycle writes to one location", cycle);
    for (int i = 0; i < 4; i++) begin
      int location;
      location = $urandom_range(LOCATIONS - 1);
      offer_write(0, location, 1'b0, '0);
      offer_write(1, location, 1'b0, '0);
      next_cycle();
      drain();
      read_alone(location);
    end

    // Burst of writes to one bank, then read them all
    $display("cycle %0d: same-bank write order", cycle);
    for (int i = 0; i < 24; i++) begin
      while (write_credits < 2) begin
        next_cycle();
      end
      offer_write(0, 64 + (i % 3), 1'b0, '0);
      offer_write(1, 64 + (i % 3), 1'b0, '0);
      if (read_credits > 0) begin
        offer_read(64 + (i % 3));
      end
      next_cycle();
    end
    drain();
    for (int i = 0; i < 3; i++) begin
      read_alone(64 + i);
    end

    // Single-bit injection at chosen positions
    $display("cycle %0d: single-bit injection", cycle);
    inj_double = 1'b0;
    for (int i = 0; i < 10; i++) begin
      int location;
      location = $urandom_range(LOCATIONS - 1);
      inj_pos0 = CODE_INDEX_W'(POSITIONS[i]);
      inj_pos1 = CODE_INDEX_W'($urandom_range(CODE_W - 1));
      write_alone(location, 1'b1, '0);
      drain();
      read_alone(location);
      if (corrected_returns != i + 1) begin
        $error("single flip at %0d not reported as corrected", POSITIONS[i]);
        errors++;
      end
    end

    // Double-bit injection
    $display("cycle %0d: double-bit injection", cycle);
    inj_double = 1'b1;
    for (int i = 0; i < 10; i++) begin
      int location;
      int first;
      int second;
      location = $urandom_range(LOCATIONS - 1);
      first = POSITIONS[i];
      second = (i == 9) ? 3 : $urandom_range(CODE_W - 1);
      if (second == first) begin
        second = (first + 1) % CODE_W;
      end
      inj_pos0 = CODE_INDEX_W'(first);
      inj_pos1 = CODE_INDEX_W'(second);
      write_alone(location, 1'b1, message_flips(first, second));
      drain();
      read_alone(location);
      if (uncorrectable_returns != i + 1) begin
        $error("double flip at %0d and %0d not reported as uncorrectable", first, second);
        errors++;
      end
    end

    // Injection on lane 1 only while lane 0 writes too
    $display("cycle %0d: injection on one lane of two", cycle);
    inj_double = 1'b0;
    inj_pos0 = 9'd100;
    for (int i = 0; i < 4; i++) begin
      int location;
      location = $urandom_range(LOCATIONS - 2);
      while (write_credits < 2) begin
        next_cycle();
      end
      offer_write(0, location, 1'b0, '0);
      offer_write(1, location + 1, 1'b1, '0);
      next_cycle();
      drain();
      read_alone(location);
      read_alone(location + 1);
    end
    if (corrected_returns != 14) begin
      $error("lane injection corrupted %0d cells, expected 4", corrected_returns - 10);
      errors++;
    end

    // Random traffic at full offered load, then over a few hot rows
    $display("cycle %0d: random traffic", cycle);
    random_traffic(6000, LOCATIONS, 60, 60);
    drain();
    $display("cycle %0d: random traffic on hot rows", cycle);
    random_traffic(6000, 4, 50, 70);
    drain();
    random_traffic(4000, 512, 100, 100);
    drain();

    // Final accounting
    write_credits += int'(write_credit_seen);
    read_credits += int'(read_credit_seen);
    write_credit_seen = 1'b0;
    read_credit_seen = 1'b0;
    if (write_credits != DEPTH || write_credits_back != writes_sent) begin
      $error("write credits %0d of %0d, %0d returned for %0d writes", write_credits, DEPTH,
             write_credits_back, writes_sent);
      errors++;
    end
    if (read_credits != READ_QUEUE_DEPTH || read_credits_back != reads_sent || returns != reads_sent) begin
      $error("read credits %0d of %0d, %0d returned and %0d answered for %0d reads", read_credits,
             READ_QUEUE_DEPTH, read_credits_back, returns, reads_sent);
      errors++;
    end
    if (corrected_pulses != corrected_returns || uncorrectable_pulses != uncorrectable_returns) begin
      $error("ECC pulses %0d and %0d, flagged returns %0d and %0d", corrected_pulses, uncorrectable_pulses,
             corrected_returns, uncorrectable_returns);
      errors++;
    end
    if (fifo_level !== 3'd0 || busy !== 1'b0) begin
      $error("not idle at the end");
      errors++;
    end
    $display("cycle %0d: %0d writes, %0d reads, %0d latency checks, %0d corrected, %0d uncorrectable",
             cycle, writes_sent, reads_sent, latency_checks, corrected_returns, uncorrectable_returns);
    if (errors != 0) begin
      $fatal(1, "pb_group_tb: FAIL with %0d errors", errors);
    end
    $display("pb_group_tb: PASS");
    $finish;
  end

endmodule
