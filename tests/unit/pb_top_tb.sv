// Top level smoke test

module pb_top_tb;

  import pb_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real HALF_PERIOD_NS = 0.4445;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int CELLS = 1 << ADDR_W;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] HASH_KEY = 8'h08;
  localparam logic [7:0] ACTIVE_KEY = 8'h0C;
  localparam logic [7:0] HASH_ROW = 8'h10;
  localparam logic [7:0] ACTIVE_ROW = 8'h40;
  localparam logic [7:0] ECC_CORR = 8'h80;
  localparam logic [7:0] STORED = 8'hAC;
  localparam logic [7:0] INJECT = 8'hB0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic wr0_valid = 1'b0;
  logic wr0_ready;
  logic [DATA_W-1:0] wr0_data = '0;
  logic [TAG_W-1:0] wr0_tag = '0;
  logic [ADDR_W-1:0] wr0_addr = '0;
  logic wr1_valid = 1'b0;
  logic wr1_ready;
  logic [DATA_W-1:0] wr1_data = '0;
  logic [TAG_W-1:0] wr1_tag = '0;
  logic [ADDR_W-1:0] wr1_addr = '0;
  logic rd0_valid = 1'b0;
  logic rd0_ready;
  logic [ADDR_W-1:0] rd0_addr = '0;
  logic rd1_valid = 1'b0;
  logic rd1_ready;
  logic [ADDR_W-1:0] rd1_addr = '0;
  logic fr0_valid;
  logic [ADDR_W-1:0] fr0_addr;
  logic fr1_valid;
  logic [ADDR_W-1:0] fr1_addr;
  logic eg0_valid;
  logic eg0_ready = 1'b1;
  logic [DATA_W-1:0] eg0_data;
  logic [TAG_W-1:0] eg0_tag;
  logic eg0_err;
  logic eg1_valid;
  logic eg1_ready = 1'b1;
  logic [DATA_W-1:0] eg1_data;
  logic [TAG_W-1:0] eg1_tag;
  logic eg1_err;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_phase;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int cycle = 0;
  int writes_accepted [LANES];
  int reads_accepted [LANES];
  int cells_seen [LANES];

  logic [DATA_W-1:0] memory_data [CELLS];
  logic [TAG_W-1:0] memory_tag [CELLS];
  logic memory_known [CELLS];
  logic expected_known [LANES][$];
  logic [DATA_W-1:0] expected_data [LANES][$];
  logic [TAG_W-1:0] expected_tag [LANES][$];
  logic [ADDR_W-1:0] expected_free [LANES][$];

  pb_top dut (.*);

  always #(HALF_PERIOD_NS) clk = ~clk;

  // Stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  // Check that nothing handshakes while a reset is asserted
  always @(posedge clk) begin
    if (!rst_n && (wr0_ready || wr1_ready || rd0_ready || rd1_ready || eg0_valid || eg1_valid || fr0_valid
                   || fr1_valid)) begin
      $display("FAIL handshake offered during rst_n at cycle %0d", cycle);
      errors++;
    end
    if ((!rst_n || !axi_rst_n) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid
                                   || s_axi_rvalid)) begin
      $display("FAIL AXI handshake offered during reset at cycle %0d", cycle);
      errors++;
    end
  end

  // Apply writes in acceptance order, lane 0 first, then snapshot reads
  always @(posedge clk) begin
    if (wr0_valid && wr0_ready) begin
      memory_data[wr0_addr] = wr0_data;
      memory_tag[wr0_addr] = wr0_tag;
      memory_known[wr0_addr] = 1'b1;
      writes_accepted[0]++;
    end
    if (wr1_valid && wr1_ready) begin
      memory_data[wr1_addr] = wr1_data;
      memory_tag[wr1_addr] = wr1_tag;
      memory_known[wr1_addr] = 1'b1;
      writes_accepted[1]++;
    end
    if (rd0_valid && rd0_ready) begin
      expected_data[0].push_back(memory_data[rd0_addr]);
      expected_tag[0].push_back(memory_tag[rd0_addr]);
      expected_known[0].push_back(memory_known[rd0_addr]);
      expected_free[0].push_back(rd0_addr);
      reads_accepted[0]++;
    end
    if (rd1_valid && rd1_ready) begin
      expected_data[1].push_back(memory_data[rd1_addr]);
      expected_tag[1].push_back(memory_tag[rd1_addr]);
      expected_known[1].push_back(memory_known[rd1_addr]);
      expected_free[1].push_back(rd1_addr);
      reads_accepted[1]++;
    end
  end

  // Check every egress cell and freed address in order
  always @(posedge clk) begin
    if (eg0_valid && eg0_ready)
      check_cell(0, eg0_data, eg0_tag, eg0_err);
    if (eg1_valid && eg1_ready)
      check_cell(1, eg1_data, eg1_tag, eg1_err);
    if (fr0_valid)
      check_free(0, fr0_addr);
    if (fr1_valid)
      check_free(1, fr1_addr);
  end

  function automatic logic [DATA_W-1:0] cell_data(input logic [ADDR_W-1:0] address, input int round);
    logic [DATA_W-1:0] value;
    for (int w = 0; w < DATA_W / 32; w++) begin
      value[w*32 +: 32] = {address, 5'(w), 16'(round * 977 + 13)};
    end
    return value;
  endfunction

  task automatic check_cell(input int lane, input logic [DATA_W-1:0] data, input logic [TAG_W-1:0] tag,
                            input logic err);
    if (expected_data[lane].size() == 0) begin
      $display("FAIL lane %0d: unexpected egress cell", lane);
      errors++;
      return;
    end
    if (expected_known[lane][0] && (data !== expected_data[lane][0] || tag !== expected_tag[lane][0] || err !== 1'b0)) begin
      $display("FAIL lane %0d: cell %0d has tag %h err %b, expected tag %h", lane, cells_seen[lane], tag, err,
               expected_tag[lane][0]);
      errors++;
    end
    void'(expected_data[lane].pop_front());
    void'(expected_tag[lane].pop_front());
    void'(expected_known[lane].pop_front());
    cells_seen[lane]++;
  endtask

  task automatic check_free(input int lane, input logic [ADDR_W-1:0] address);
    if (expected_free[lane].size() == 0 || address !== expected_free[lane][0]) begin
      $display("FAIL lane %0d: freed address %0d out of order", lane, address);
      errors++;
      return;
    end
    void'(expected_free[lane].pop_front());
  endtask

  // Drive after the edge so that every process sees settled inputs
  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  // Wait for the clk edge that is also an AXI edge
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axi_phase !== 1'b1);
    next_cycle();
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic address_done;
    logic data_done;
    logic ready_a;
    logic ready_w;
    address_done = 1'b0;
    data_done = 1'b0;
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      do
        @(negedge clk);
      while (axi_phase !== 1'b1);
      ready_a = s_axi_awready;
      ready_w = s_axi_wready;
      next_cycle();
      if (ready_a && s_axi_awvalid) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (ready_w && s_axi_wvalid) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    do begin
      do
        @(negedge clk);
      while (axi_phase !== 1'b1);
      ready_a = s_axi_bvalid;
      next_cycle();
    end while (!ready_a);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic seen;
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      do
        @(negedge clk);
      while (axi_phase !== 1'b1);
      seen = s_axi_arready;
      next_cycle();
    end while (!seen);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      do
        @(negedge clk);
      while (axi_phase !== 1'b1);
      seen = s_axi_rvalid;
      data = s_axi_rdata;
      next_cycle();
    end while (!seen);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== value) begin
      $display("FAIL %s: read %h, expected %h", name, data & mask, value);
      errors++;
    end else begin
      $display("  %s = %h", name, data & mask);
    end
  endtask

  // Write one lane, addresses base + step * i, holding each until accepted
  task automatic write_lane(input int lane, input int base, input int step, input int count, input int round);
    int sent;
    logic ready;
    logic [ADDR_W-1:0] address;
    sent = 0;
    next_cycle();
    while (sent < count) begin
      address = ADDR_W'(base + step * sent);
      if (lane == 0) begin
        wr0_valid = 1'b1;
        wr0_addr = address;
        wr0_data = cell_data(address, 2 * round);
        wr0_tag = TAG_W'({address, 11'(2 * round)});
      end else begin
        wr1_valid = 1'b1;
        wr1_addr = address;
        wr1_data = cell_data(address, 2 * round + 1);
        wr1_tag = TAG_W'({address, 11'(2 * round + 1)});
      end
      @(negedge clk);
      ready = lane == 0 ? wr0_ready : wr1_ready;
      next_cycle();
      if (ready)
        sent++;
    end
    if (lane == 0)
      wr0_valid = 1'b0;
    else
      wr1_valid = 1'b0;
  endtask

  task automatic read_lane(input int lane, input int base, input int step, input int count);
    int sent;
    logic ready;
    sent = 0;
    next_cycle();
    while (sent < count) begin
      if (lane == 0) begin
        rd0_valid = 1'b1;
        rd0_addr = ADDR_W'(base + step * sent);
      end else begin
        rd1_valid = 1'b1;
        rd1_addr = ADDR_W'(base + step * sent);
      end
      @(negedge clk);
      ready = lane == 0 ? rd0_ready : rd1_ready;
      next_cycle();
      if (ready)
        sent++;
    end
    if (lane == 0)
      rd0_valid = 1'b0;
    else
      rd1_valid = 1'b0;
  endtask

  task automatic write_cells(input int base0, input int step0, input int count0, input int base1, input int step1,
                             input int count1, input int round);
    fork
      write_lane(0, base0, step0, count0, round);
      write_lane(1, base1, step1, count1, round);
    join
  endtask

  task automatic read_cells(input int base0, input int step0, input int count0, input int base1, input int step1,
                            input int count1);
    fork
      read_lane(0, base0, step0, count0);
      read_lane(1, base1, step1, count1);
    join
  endtask

  // Present a lane 0 read in the cycle in which lane 0 accepts the write of the same address
  task automatic read_with_write(input logic [ADDR_W-1:0] address);
    logic ready;
    do
      @(negedge clk);
    while (!(wr0_valid && wr0_ready && wr0_addr == address));
    rd0_valid = 1'b1;
    rd0_addr = address;
    ready = rd0_ready;
    next_cycle();
    while (!ready) begin
      @(negedge clk);
      ready = rd0_ready;
      next_cycle();
    end
    rd0_valid = 1'b0;
  endtask

  // Flood lane 1 at group 0 while lane 0 writes, and read each lane 0 address a fixed delay after its write
  task automatic read_after_write(input int delay, input int round);
    int base;
    int start;
    base = 1024 + 64 * delay;
    start = writes_accepted[0];
    fork
      write_lane(1, 512 + 64 * delay, 4, 24, round);
      begin
        repeat (2) next_cycle();
        write_lane(0, base, 1, 8, round);
      end
      begin
        for (int i = 0; i < 8; i++) begin
          if (delay == 0) begin
            read_with_write(ADDR_W'(base + i));
          end else begin
            while (writes_accepted[0] < start + i + 1)
              next_cycle();
            repeat (delay - 1) next_cycle();
            read_lane(0, base + i, 0, 1);
          end
        end
      end
    join
  endtask

  // Queue a group 1 write behind a lane 0 write that waits for group 0 credits
  task automatic write_behind_late(input int index);
    fork
      write_lane(1, 256 + 4 * index, 0, 30, 20 + index);
      begin
        repeat (6) next_cycle();
        write_lane(0, 2000, 0, 1, 20 + index);
        write_lane(0, 1001 + 4 * index, 0, 1, 20 + index);
      end
      read_with_write(ADDR_W'(1001 + 4 * index));
    join
  endtask

  // Assert rst_n in mid-traffic with an AXI read waiting on the closed port
  task automatic reset_clk_in_traffic();
    logic [31:0] data;
    fork
      write_cells(0, 1, 40, 1000, 1, 40, 30);
      read_cells(0, 1, 40, 1000, 1, 40);
      begin
        repeat (17) next_cycle();
        rst_n = 1'b0;
        forget_traffic();
        repeat (6) next_cycle();
        rst_n = 1'b1;
      end
      begin
        repeat (18) next_cycle();
        axi_read(HASH_ROW + 8'd4, data);
      end
    join
    if (data !== 32'h2 && data !== 32'h0) begin
      $display("FAIL AXI read across rst_n returned %h", data);
      errors++;
    end
  endtask

  // Assert axi_rst_n while both data paths run
  task automatic reset_axi_in_traffic();
    fork
      begin
        write_cells(400, 1, 16, 500, 1, 16, 32);
        read_cells(500, 1, 16, 400, 1, 16);
      end
      begin
        repeat (5) next_cycle();
        axi_rst_n = 1'b0;
        repeat (7) next_cycle();
        axi_rst_n = 1'b1;
      end
    join
  endtask

  // Arm the injection while both lanes stream to group 1, which holds every multiple of 4 below 1024 under the new mapping
  task automatic inject_under_traffic();
    fork
      write_cells(600, 4, 40, 760, 4, 40, 41);
      begin
        repeat (3) next_cycle();
        axi_write(INJECT, 32'h8000_0000 | (32'(1) << 20) | 32'd17, 4'b1111);
      end
    join
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected_data[0].size() != 0 || expected_data[1].size() != 0 || expected_free[0].size() != 0
            || expected_free[1].size() != 0) && waited < 1000) begin
      next_cycle();
      waited++;
    end
    if (waited >= 1000) begin
      $display("FAIL drain: %0d and %0d cells missing", expected_data[0].size(), expected_data[1].size());
      errors++;
    end
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
  endtask

  // Forget everything in flight, since a reset empties the slice
  task automatic forget_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_data[lane].delete();
      expected_tag[lane].delete();
      expected_free[lane].delete();
      expected_known[lane].delete();
    end
    for (int a = 0; a < CELLS; a++) begin
      memory_known[a] = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] value;

    for (int a = 0; a < CELLS; a++) begin
      memory_known[a] = 1'b0;
    end

    $display("pb_top smoke: reset");
    repeat (10) next_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) next_cycle();

    $display("pb_top smoke: control outputs known after reset");
    if ($isunknown({wr0_ready, wr1_ready, rd0_ready, rd1_ready, eg0_valid, eg1_valid, fr0_valid, fr1_valid,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, axi_phase, scan_out})) begin
      $display("FAIL a control output is unknown after reset");
      errors++;
    end

    $display("pb_top smoke: registers after reset");
    expect_register(STATUS, 32'h1F, 32'h01, "STATUS");
    expect_register(HASH_ROW + 8'd12, 32'hFFFF_FFFF, 32'h0000_0008, "HASH_ROW3");
    expect_register(ACTIVE_ROW + 8'd40, 32'hFFFF_FFFF, 32'h0000_0400, "ACTIVE_ROW10");

    $display("pb_top smoke: write 16 cells, read them back");
    write_cells(0, 1, 8, 100, 1, 8, 1);
    repeat (10) next_cycle();
    expect_register(STORED, 32'hFFFF_FFFF, 32'd16, "STORED");
    read_cells(100, 1, 8, 0, 1, 8);
    drain();
    repeat (10) next_cycle();
    expect_register(STORED, 32'hFFFF_FFFF, 32'h0, "STORED");

    $display("pb_top smoke: both lanes on group 0, same addresses in the same cycles");
    write_cells(0, 4, 32, 0, 4, 32, 2);
    read_cells(0, 4, 16, 64, 4, 16);
    drain();

    $display("pb_top smoke: reads 0 to 8 cycles after a write stalled behind group 0 credits");
    for (int delay = 0; delay <= 8; delay++) begin
      read_after_write(delay, 3 + delay);
    end
    drain();

    $display("pb_top smoke: write to group 1 queued behind a stalled group 0 write");
    for (int i = 0; i < 4; i++) begin
      write_behind_late(i);
    end
    drain();
    read_cells(2000, 0, 1, 256, 4, 4);
    drain();
    repeat (20) next_cycle();
    expect_register(STORED, 32'hFFFF_FFFF, 32'(writes_accepted[0] + writes_accepted[1] - reads_accepted[0]
                                                - reads_accepted[1]), "STORED");

    $display("pb_top smoke: commit refused with stored cells");
    axi_write(CTRL, 32'h1, 4'b0001);
    wait_commit();
    expect_register(STATUS, 32'h1E, 32'h04, "STATUS refused_busy");
    axi_write(STATUS, 32'h04, 4'b0001);
    expect_register(STATUS, 32'h1E, 32'h00, "STATUS cleared");

    $display("pb_top smoke: rst_n alone in mid-traffic");
    reset_clk_in_traffic();
    repeat (30) next_cycle();
    forget_traffic();
    write_cells(200, 1, 4, 300, 1, 4, 31);
    read_cells(300, 1, 4, 200, 1, 4);
    drain();

    $display("pb_top smoke: axi_rst_n alone with traffic");
    reset_axi_in_traffic();
    drain();
    expect_register(HASH_ROW + 8'd4, 32'hFFFF_FFFF, 32'h2, "HASH_ROW1 after axi_rst_n");

    $display("pb_top smoke: both resets together");
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    forget_traffic();
    repeat (9) next_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    expect_register(STORED, 32'hFFFF_FFFF, 32'h0, "STORED after reset");

    $display("pb_top smoke: commit refused for a singular matrix");
    axi_write(HASH_KEY, 32'h0000_0555, 4'b0001);
    expect_register(HASH_KEY, 32'hFFFF_FFFF, 32'h0000_0055, "HASH_KEY byte 0");
    axi_write(HASH_KEY, 32'h0000_0555, 4'b0011);
    axi_write(HASH_ROW + 8'd4, 32'h0000_0001, 4'b0011);
    axi_write(CTRL, 32'h1, 4'b0001);
    wait_commit();
    expect_register(STATUS, 32'h1E, 32'h08, "STATUS singular");
    expect_register(ACTIVE_KEY, 32'hFFFF_FFFF, 32'h0, "ACTIVE_KEY unchanged");
    axi_write(STATUS, 32'h08, 4'b0001);

    $display("pb_top smoke: commit a new mapping");
    axi_write(HASH_ROW + 8'd4, 32'h0000_0003, 4'b0011);
    axi_write(HASH_ROW + 8'd0, 32'h0000_0401, 4'b0011);
    axi_write(CTRL, 32'h1, 4'b0001);
    wait_commit();
    expect_register(STATUS, 32'h1E, 32'h10, "STATUS commit_done");
    expect_register(ACTIVE_KEY, 32'hFFFF_FFFF, 32'h0000_0555, "ACTIVE_KEY");
    expect_register(ACTIVE_ROW + 8'd4, 32'hFFFF_FFFF, 32'h0000_0003, "ACTIVE_ROW1");
    expect_register(ACTIVE_ROW + 8'd0, 32'hFFFF_FFFF, 32'h0000_0401, "ACTIVE_ROW0");
    axi_write(STATUS, 32'h10, 4'b0001);

    $display("pb_top smoke: traffic under the new mapping");
    write_cells(300, 1, 8, 1200, 1, 8, 40);
    read_cells(1200, 1, 8, 300, 1, 8);
    drain();

    $display("pb_top smoke: single-bit injection armed under traffic");
    inject_under_traffic();
    expect_register(INJECT, 32'h8000_0000, 32'h0, "INJECT taken");
    read_cells(600, 4, 40, 760, 4, 40);
    drain();
    repeat (10) next_cycle();
    begin
      logic [31:0] total;
      total = 0;
      for (int g = 0; g < GROUPS; g++) begin
        axi_read(ECC_CORR + 8'(4 * g), value);
        total += value;
      end
      if (total !== 32'd1) begin
        $display("FAIL ECC_CORR total %0d, expected 1", total);
        errors++;
      end else begin
        $display("  ECC_CORR total = 1");
      end
    end
    axi_write(CTRL, 32'h2, 4'b0001);
    expect_register(ECC_CORR + 8'd4, 32'hFFFF_FFFF, 32'h0, "ECC_CORR1 cleared");

    $display("pb_top smoke: %0d writes, %0d reads, %0d cells", writes_accepted[0] + writes_accepted[1],
             reads_accepted[0] + reads_accepted[1], cells_seen[0] + cells_seen[1]);
    if (errors == 0)
      $display("pb_top smoke: PASS after %0d cycles", cycle);
    else
      $display("pb_top smoke: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
