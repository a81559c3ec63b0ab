// Reorder partition smoke test

module pb_reorder_tb;
  import pb_pkg::*;

  localparam int RESPONSE_DELAY = 4;
  localparam int EXPECTED_LATENCY = 11;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Lane signals
  logic [LANES-1:0]              rd_valid;
  logic [LANES-1:0]              rd_ready;
  logic [LANES-1:0][ADDR_W-1:0]  rd_addr;
  logic                          rd_hold;
  logic [LANES-1:0]              eg_valid;
  logic [LANES-1:0]              eg_ready;
  logic [LANES-1:0][DATA_W-1:0]  eg_data;
  logic [LANES-1:0][TAG_W-1:0]   eg_tag;
  logic [LANES-1:0]              eg_err;
  logic [LANES-1:0]              fr_valid;
  logic [LANES-1:0][ADDR_W-1:0]  fr_addr;
  logic [LANES-1:0][LEVEL_W-1:0] tracker_level;

  // Group signals
  logic [GROUPS-1:0]              late_write;
  logic [GROUPS-1:0]              rq_valid;
  logic [GROUPS-1:0]              rq_bank;
  logic [GROUPS-1:0][ROW_W-1:0]   rq_row;
  logic [GROUPS-1:0][ADDR_W-1:0]  rq_addr;
  logic [GROUPS-1:0][SLOT_W-1:0]  rq_slot;
  logic [GROUPS-1:0]              rq_credit;
  logic [GROUPS-1:0]              rt_valid;
  logic [GROUPS-1:0][SLOT_W-1:0]  rt_slot;
  logic [GROUPS-1:0][DATA_W-1:0]  rt_data;
  logic [GROUPS-1:0][TAG_W-1:0]   rt_tag;
  logic [GROUPS-1:0]              rt_corrected;
  logic [GROUPS-1:0]              rt_uncorrectable;
  logic [GROUPS-1:0][ADDR_W-1:0]  rt_addr;
  logic [GROUPS-1:0][LEVEL_W-1:0] retbuf_level;

  logic                          hash_load;
  logic [ADDR_W-1:0]             hash_row;
  logic                          hash_key;
  logic                          busy;
  logic [REORDER_SCAN_CHAINS-1:0] scan_out;

  pb_reorder dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rd0_valid             (rd_valid[0]),
    .rd0_ready             (rd_ready[0]),
    .rd0_addr              (rd_addr[0]),
    .rd1_valid             (rd_valid[1]),
    .rd1_ready             (rd_ready[1]),
    .rd1_addr              (rd_addr[1]),
    .rd_hold               (rd_hold),
    .late_write            (late_write),
    .hash_load             (hash_load),
    .hash_row              (hash_row),
    .hash_key              (hash_key),
    .g0_rq_valid           (rq_valid[0]),
    .g0_rq_bank            (rq_bank[0]),
    .g0_rq_row             (rq_row[0]),
    .g0_rq_addr            (rq_addr[0]),
    .g0_rq_slot            (rq_slot[0]),
    .g0_rq_credit          (rq_credit[0]),
    .g0_rt_valid           (rt_valid[0]),
    .g0_rt_slot            (rt_slot[0]),
    .g0_rt_data            (rt_data[0]),
    .g0_rt_tag             (rt_tag[0]),
    .g0_rt_corrected       (rt_corrected[0]),
    .g0_rt_uncorrectable   (rt_uncorrectable[0]),
    .g0_rt_addr            (rt_addr[0]),
    .g1_rq_valid           (rq_valid[1]),
    .g1_rq_bank            (rq_bank[1]),
    .g1_rq_row             (rq_row[1]),
    .g1_rq_addr            (rq_addr[1]),
    .g1_rq_slot            (rq_slot[1]),
    .g1_rq_credit          (rq_credit[1]),
    .g1_rt_valid           (rt_valid[1]),
    .g1_rt_slot            (rt_slot[1]),
    .g1_rt_data            (rt_data[1]),
    .g1_rt_tag             (rt_tag[1]),
    .g1_rt_corrected       (rt_corrected[1]),
    .g1_rt_uncorrectable   (rt_uncorrectable[1]),
    .g1_rt_addr            (rt_addr[1]),
    .g2_rq_valid           (rq_valid[2]),
    .g2_rq_bank            (rq_bank[2]),
    .g2_rq_row             (rq_row[2]),
    .g2_rq_addr            (rq_addr[2]),
    .g2_rq_slot            (rq_slot[2]),
    .g2_rq_credit          (rq_credit[2]),
    .g2_rt_valid           (rt_valid[2]),
    .g2_rt_slot            (rt_slot[2]),
    .g2_rt_data            (rt_data[2]),
    .g2_rt_tag             (rt_tag[2]),
    .g2_rt_corrected       (rt_corrected[2]),
    .g2_rt_uncorrectable   (rt_uncorrectable[2]),
    .g2_rt_addr            (rt_addr[2]),
    .g3_rq_valid           (rq_valid[3]),
    .g3_rq_bank            (rq_bank[3]),
    .g3_rq_row             (rq_row[3]),
    .g3_rq_addr            (rq_addr[3]),
    .g3_rq_slot            (rq_slot[3]),
    .g3_rq_credit          (rq_credit[3]),
    .g3_rt_valid           (rt_valid[3]),
    .g3_rt_slot            (rt_slot[3]),
    .g3_rt_data            (rt_data[3]),
    .g3_rt_tag             (rt_tag[3]),
    .g3_rt_corrected       (rt_corrected[3]),
    .g3_rt_uncorrectable   (rt_uncorrectable[3]),
    .g3_rt_addr            (rt_addr[3]),
    .eg0_valid             (eg_valid[0]),
    .eg0_ready             (eg_ready[0]),
    .eg0_data              (eg_data[0]),
    .eg0_tag               (eg_tag[0]),
    .eg0_err               (eg_err[0]),
    .eg1_valid             (eg_valid[1]),
    .eg1_ready             (eg_ready[1]),
    .eg1_data              (eg_data[1]),
    .eg1_tag               (eg_tag[1]),
    .eg1_err               (eg_err[1]),
    .fr0_valid             (fr_valid[0]),
    .fr0_addr              (fr_addr[0]),
    .fr1_valid             (fr_valid[1]),
    .fr1_addr              (fr_addr[1]),
    .retbuf_level0         (retbuf_level[0]),
    .retbuf_level1         (retbuf_level[1]),
    .retbuf_level2         (retbuf_level[2]),
    .retbuf_level3         (retbuf_level[3]),
    .tracker_level0        (tracker_level[0]),
    .tracker_level1        (tracker_level[1]),
    .busy                  (busy),
    .scan_en               (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // Bench state
  int unsigned cycle;
  int          errors;
  logic [ADDR_W-1:0][ADDR_W-1:0] matrix;
  logic [ADDR_W-1:0]             key;

  int unsigned request_queue [LANES][$];
  int unsigned expect_queue [LANES][$];
  int unsigned accept_cycle [LANES][$];
  int unsigned freed_queue [LANES][$];
  int unsigned freed_accept [LANES][$];
  int unsigned pending_addr [GROUPS][$];
  int unsigned pending_slot [GROUPS][$];
  int unsigned pending_release [GROUPS][$];
  int unsigned credit_release [GROUPS][$];
  int unsigned last_release [GROUPS];

  int unsigned accepted [LANES];
  int unsigned delivered [LANES];
  int unsigned freed [LANES];
  int unsigned last_latency [LANES];
  int unsigned last_freed_latency [LANES];

  int  offer_percent;
  int  ready_percent [LANES];
  int  late_percent;
  int  extra_delay;
  bit  auto_late;
  int  max_retbuf [GROUPS];
  bit  held_valid [LANES];
  logic [DATA_W-1:0] held_data [LANES];
  logic [GROUPS-1:0] late_seen [2];

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Hash an address with the bench's mapping
  function automatic logic [ADDR_W-1:0] hash(input logic [ADDR_W-1:0] address);
    logic [ADDR_W-1:0] index;
    for (int i = 0; i < ADDR_W; i++)
      index[i] = ^(matrix[i] & address) ^ key[i];
    return index;
  endfunction

  // Pick a random address of one group
  function automatic logic [ADDR_W-1:0] address_in_group(input int group);
    logic [ADDR_W-1:0] address;
    do
      address = ADDR_W'($urandom);
    while (hash(address)[1:0] != 2'(group));
    return address;
  endfunction

  // Derive the stored cell from its address
  function automatic logic [DATA_W-1:0] cell_data(input logic [ADDR_W-1:0] address);
    logic [DATA_W-1:0] data;
    for (int i = 0; i < DATA_W / 32; i++)
      data[32*i +: 32] = {address, 5'(i), 16'(address * 16'd40503)};
    return data;
  endfunction

  function automatic logic [TAG_W-1:0] cell_tag(input logic [ADDR_W-1:0] address);
    return {address, ~address};
  endfunction

  function automatic logic cell_err(input logic [ADDR_W-1:0] address);
    return address[3:0] == 4'hb;
  endfunction

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired at cycle %0d", cycle);
      $fatal(1, "pb_reorder_tb: watchdog");
    end
  end

  // Drive the read lanes
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rd_valid[l] && rd_ready[l]) begin
        expect_queue[l].push_back(32'(rd_addr[l]));
        freed_queue[l].push_back(32'(rd_addr[l]));
        accept_cycle[l].push_back(cycle);
        freed_accept[l].push_back(cycle);
        void'(request_queue[l].pop_front());
        accepted[l]++;
      end
      if (!rst_n) begin
        rd_valid[l] <= 1'b0;
      end else if (!rd_valid[l] || rd_ready[l]) begin
        if (request_queue[l].size() > 0 && $urandom_range(99) < offer_percent) begin
          rd_valid[l] <= 1'b1;
          rd_addr[l] <= ADDR_W'(request_queue[l][0]);
        end else begin
          rd_valid[l] <= 1'b0;
        end
      end
    end
  end

  // Check the ready rules
  logic rd_hold_seen;
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (rd_hold_seen && rd_ready[l])
          fail($sformatf("rd%0d_ready high during rd_hold", l));
      end
    end
    rd_hold_seen <= rd_hold;
  end

  // Answer each group in order
  always @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rq_valid[g]) begin
        logic [ADDR_W-1:0] index;
        int unsigned release_cycle;
        index = hash(rq_addr[g]);
        if (index[1:0] != 2'(g))
          fail($sformatf("address %0d sent to group %0d, hash gives %0d", rq_addr[g], g, index[1:0]));
        if (rq_bank[g] != index[2] || rq_row[g] != index[10:3])
          fail($sformatf("group %0d bank/row mismatch for address %0d", g, rq_addr[g]));
        for (int i = 0; i < pending_slot[g].size(); i++) begin
          if (pending_slot[g][i] == 32'(rq_slot[g]))
            fail($sformatf("group %0d slot %0d allocated twice", g, rq_slot[g]));
        end
        release_cycle = cycle + RESPONSE_DELAY + $urandom_range(extra_delay);
        if (release_cycle <= last_release[g])
          release_cycle = last_release[g] + 1;
        last_release[g] = release_cycle;
        pending_addr[g].push_back(32'(rq_addr[g]));
        pending_slot[g].push_back(32'(rq_slot[g]));
        pending_release[g].push_back(release_cycle);
        credit_release[g].push_back(cycle + 1 + $urandom_range(extra_delay));
        if (credit_release[g].size() > READ_QUEUE_DEPTH)
          fail($sformatf("group %0d read queue overrun", g));
      end
      if (credit_release[g].size() > 0 && credit_release[g][0] <= cycle) begin
        void'(credit_release[g].pop_front());
        rq_credit[g] <= 1'b1;
      end else begin
        rq_credit[g] <= 1'b0;
      end
      if (pending_addr[g].size() > 0 && pending_release[g][0] <= cycle) begin
        logic [ADDR_W-1:0] address;
        address = ADDR_W'(pending_addr[g].pop_front());
        rt_valid[g] <= 1'b1;
        rt_slot[g] <= SLOT_W'(pending_slot[g].pop_front());
        void'(pending_release[g].pop_front());
        rt_addr[g] <= address;
        rt_data[g] <= cell_data(address);
        rt_tag[g] <= cell_tag(address);
        rt_uncorrectable[g] <= cell_err(address);
        rt_corrected[g] <= address[0];
      end else begin
        rt_valid[g] <= 1'b0;
        rt_slot[g] <= 'x;
        rt_data[g] <= 'x;
      end
      if (32'(retbuf_level[g]) > max_retbuf[g])
        max_retbuf[g] = 32'(retbuf_level[g]);
      if (32'(retbuf_level[g]) > RETURN_SLOTS)
        fail($sformatf("group %0d return buffer level %0d", g, retbuf_level[g]));
    end
  end

  // Check that no dispatch used a raised late-write flag
  always @(posedge clk) begin
    if (!rst_n) begin
      late_seen[0] = '0;
      late_seen[1] = '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (rq_valid[g] && late_seen[1][g])
          fail($sformatf("group %0d dispatched on a raised late-write sample", g));
      end
      late_seen[1] = late_seen[0];
      late_seen[0] = late_write;
    end
    if (auto_late) begin
      for (int g = 0; g < GROUPS; g++)
        late_write[g] <= $urandom_range(99) < late_percent;
    end
  end

  // Check egress order, data and handshake
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && held_valid[l] && (!eg_valid[l] || eg_data[l] != held_data[l]))
        fail($sformatf("eg%0d dropped or changed a held cell", l));
      held_valid[l] = eg_valid[l] && !eg_ready[l];
      held_data[l] = eg_data[l];
      if (eg_valid[l] && eg_ready[l]) begin
        if (expect_queue[l].size() == 0) begin
          fail($sformatf("eg%0d delivered a cell nobody asked for", l));
        end else begin
          logic [ADDR_W-1:0] address;
          address = ADDR_W'(expect_queue[l].pop_front());
          last_latency[l] = cycle - 1 - accept_cycle[l].pop_front();
          if (eg_data[l] != cell_data(address) || eg_tag[l] != cell_tag(address) || eg_err[l] != cell_err(address))
            fail($sformatf("eg%0d out of order or corrupt, expected address %0d", l, address));
          delivered[l]++;
        end
      end
      eg_ready[l] <= $urandom_range(99) < ready_percent[l];
    end
  end

  // Check freed addresses
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (fr_valid[l]) begin
        if (freed_queue[l].size() == 0)
          fail($sformatf("fr%0d returned an address twice or unasked", l));
        else if (fr_addr[l] != ADDR_W'(freed_queue[l].pop_front()))
          fail($sformatf("fr%0d address out of order", l));
        if (freed_accept[l].size() > 0)
          last_freed_latency[l] = cycle - 1 - freed_accept[l].pop_front();
        freed[l]++;
      end
    end
  end

  // Queue random requests of some groups on one lane
  task automatic queue_requests(input int lane, input int count, input logic [GROUPS-1:0] groups);
    for (int i = 0; i < count; i++) begin
      int group;
      do
        group = $urandom_range(GROUPS - 1);
      while (!groups[group]);
      request_queue[lane].push_back(32'(address_in_group(group)));
    end
  endtask

  // Wait until every request has left egress
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((request_queue[0].size() + request_queue[1].size() + expect_queue[0].size() + expect_queue[1].size()
            + freed_queue[0].size() + freed_queue[1].size() != 0 || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("drain timed out, %0d and %0d cells outstanding", expect_queue[0].size(), expect_queue[1].size()));
    repeat (4) @(posedge clk);
  endtask

  // Check that a control output is known
  task automatic check_known();
    if ($isunknown({rd_ready, eg_valid, fr_valid, rq_valid, busy, retbuf_level, tracker_level, scan_out}))
      fail("control output unknown after reset");
  endtask

  // Run the phases
  initial begin
    int window;
    int imbalance;

    errors = 0;
    cycle = 0;
    rd_valid = '0;
    rd_addr = '0;
    rd_hold = 1'b0;
    eg_ready = '0;
    late_write = '0;
    hash_load = 1'b0;
    hash_row = '0;
    hash_key = 1'b0;
    rt_valid = '0;
    rq_credit = '0;
    offer_percent = 100;
    ready_percent = '{100, 100};
    late_percent = 0;
    extra_delay = 0;
    auto_late = 1'b0;
    for (int i = 0; i < ADDR_W; i++)
      matrix[i] = ADDR_W'(1) << i;
    key = '0;

    $display("pb_reorder_tb: reset");
    repeat (6) begin
      @(posedge clk);
      if (rd_ready != '0)
        fail("rd_ready high during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check_known();

    $display("pb_reorder_tb: latency without contention");
    for (int l = 0; l < LANES; l++) begin
      request_queue[l].push_back(32'(address_in_group(l + 1)));
      drain(100);
      if (last_latency[l] != EXPECTED_LATENCY)
        fail($sformatf("lane %0d latency %0d, expected %0d", l, last_latency[l], EXPECTED_LATENCY));
      else
        $display("pb_reorder_tb: lane %0d latency %0d cycles", l, last_latency[l]);
      if (last_freed_latency[l] != EXPECTED_LATENCY + 1)
        fail($sformatf("fr%0d came %0d cycles after accept, expected %0d", l, last_freed_latency[l], EXPECTED_LATENCY + 1));
    end

    $display("pb_reorder_tb: random traffic with backpressure and late writes");
    ready_percent = '{70, 60};
    offer_percent = 80;
    extra_delay = 3;
    late_percent = 10;
    auto_late = 1'b1;
    queue_requests(0, 400, 4'hf);
    queue_requests(1, 400, 4'hf);
    drain(8000);
    auto_late = 1'b0;
    @(negedge clk);
    late_write = '0;
    $display("pb_reorder_tb: delivered %0d and %0d cells", delivered[0], delivered[1]);

    $display("pb_reorder_tb: both lanes on one return buffer");
    ready_percent = '{100, 100};
    offer_percent = 100;
    extra_delay = 0;
    queue_requests(0, 200, 4'b0100);
    queue_requests(1, 200, 4'b0100);
    window = 0;
    imbalance = 0;
    begin
      int start0;
      int start1;
      int difference;
      start0 = delivered[0];
      start1 = delivered[1];
      while ((expect_queue[0].size() + expect_queue[1].size() + request_queue[0].size() + request_queue[1].size()) != 0
             && window < 2000) begin
        @(posedge clk);
        window++;
        difference = (delivered[0] - start0) - (delivered[1] - start1);
        if (difference < 0)
          difference = -difference;
        if (difference > imbalance)
          imbalance = difference;
      end
    end
    drain(200);
    $display("pb_reorder_tb: 400 cells through one buffer in %0d cycles, imbalance %0d", window, imbalance);
    if (window > 480)
      fail($sformatf("one buffer took %0d cycles for 400 cells", window));
    if (imbalance > 4)
      fail($sformatf("lanes sharing one buffer differ by %0d cells", imbalance));

    $display("pb_reorder_tb: both heads waiting in one return buffer");
    ready_percent = '{0, 0};
    queue_requests(0, 30, 4'b0100);
    queue_requests(1, 30, 4'b0100);
    repeat (120) @(posedge clk);
    ready_percent = '{100, 100};
    imbalance = 0;
    begin
      int start0;
      int start1;
      int difference;
      start0 = delivered[0];
      start1 = delivered[1];
      window = 0;
      while ((expect_queue[0].size() + expect_queue[1].size()) != 0 && window < 200) begin
        @(posedge clk);
        window++;
        difference = (delivered[0] - start0) - (delivered[1] - start1);
        if (difference < 0)
          difference = -difference;
        if (difference > imbalance)
          imbalance = difference;
      end
    end
    drain(200);
    $display("pb_reorder_tb: 60 waiting cells left in %0d cycles, imbalance %0d", window, imbalance);
    if (imbalance > 2)
      fail($sformatf("heads sharing one buffer did not alternate, lanes differ by %0d cells", imbalance));

    $display("pb_reorder_tb: stopped lane keeps its slot share");
    ready_percent = '{100, 0};
    queue_requests(1, 80, 4'b0001);
    repeat (150) @(posedge clk);
    if (32'(tracker_level[1]) != LANE_SLOT_LIMIT || 32'(retbuf_level[0]) != LANE_SLOT_LIMIT)
      fail($sformatf("stopped lane holds %0d tracker entries and %0d slots, expected %0d",
                     tracker_level[1], retbuf_level[0], LANE_SLOT_LIMIT));
    begin
      int start0;
      start0 = delivered[0];
      queue_requests(0, 60, 4'b0001);
      window = 0;
      while (delivered[0] - start0 < 60 && window < 400) begin
        @(posedge clk);
        window++;
      end
      if (delivered[0] - start0 < 60)
        fail($sformatf("lane 0 delivered only %0d of 60 cells while lane 1 was stopped", delivered[0] - start0));
      else
        $display("pb_reorder_tb: lane 0 delivered 60 cells in %0d cycles beside the stopped lane", window);
    end
    if (max_retbuf[0] > RETURN_SLOTS)
      fail("return buffer overfilled");
    ready_percent = '{100, 100};
    drain(1000);

    $display("pb_reorder_tb: both lanes stopped fill one return buffer");
    ready_percent = '{0, 0};
    queue_requests(0, 60, 4'b1000);
    queue_requests(1, 60, 4'b1000);
    repeat (200) @(posedge clk);
    if (32'(retbuf_level[3]) != RETURN_SLOTS || 32'(tracker_level[0]) + 32'(tracker_level[1]) != RETURN_SLOTS)
      fail($sformatf("full buffer holds %0d slots and %0d tracker entries, expected %0d",
                     retbuf_level[3], tracker_level[0] + tracker_level[1], RETURN_SLOTS));
    else
      $display("pb_reorder_tb: group 3 full with %0d and %0d entries", tracker_level[0], tracker_level[1]);
    ready_percent = '{100, 100};
    drain(1000);

    $display("pb_reorder_tb: late-write flag holds a read");
    @(negedge clk);
    late_write = 4'b0010;
    @(posedge clk);
    request_queue[0].push_back(32'(address_in_group(1)));
    repeat (30) @(posedge clk);
    if (tracker_level[0] != 0 || expect_queue[0].size() != 1)
      fail("read dispatched to a group with a raised late-write flag");
    @(negedge clk);
    late_write = 4'b0000;
    drain(100);

    $display("pb_reorder_tb: rd_hold closes the ports");
    @(negedge clk);
    rd_hold = 1'b1;
    @(posedge clk);
    begin
      int accepted_before;
      accepted_before = accepted[0] + accepted[1];
      queue_requests(0, 10, 4'hf);
      queue_requests(1, 10, 4'hf);
      repeat (20) @(posedge clk);
      if (accepted[0] + accepted[1] != accepted_before)
        fail("request accepted during rd_hold");
    end
    @(negedge clk);
    rd_hold = 1'b0;
    drain(500);

    $display("pb_reorder_tb: hash load");
    if (busy)
      fail("busy high before the hash load");
    begin
      logic [ADDR_W-1:0][ADDR_W-1:0] loaded;
      logic [ADDR_W-1:0]             loaded_key;
      for (int i = 0; i < ADDR_W; i++)
        loaded[i] = (ADDR_W'(1) << ((i * 7 + 3) % ADDR_W)) | ((i > 0) ? (ADDR_W'(1) << ((i * 7 - 4) % ADDR_W)) : '0);
      loaded_key = ADDR_W'(11'h5a3);
      for (int i = 0; i < ADDR_W; i++) begin
        @(negedge clk);
        hash_load = 1'b1;
        hash_row = loaded[i];
        hash_key = loaded_key[i];
      end
      @(negedge clk);
      hash_load = 1'b0;
      @(posedge clk);
      matrix = loaded;
      key = loaded_key;
    end
    ready_percent = '{80, 90};
    offer_percent = 90;
    extra_delay = 2;
    queue_requests(0, 300, 4'hf);
    queue_requests(1, 300, 4'hf);
    drain(4000);

    $display("pb_reorder_tb: final levels");
    if (busy || retbuf_level != '0 || tracker_level != '0)
      fail("not idle after the last drain");
    for (int l = 0; l < LANES; l++) begin
      if (accepted[l] != delivered[l] || delivered[l] != freed[l])
        fail($sformatf("lane %0d accepted %0d, delivered %0d, freed %0d", l, accepted[l], delivered[l], freed[l]));
    end
    $display("pb_reorder_tb: lanes delivered %0d and %0d cells, freed %0d and %0d, in %0d cycles",
             delivered[0], delivered[1], freed[0], freed[1], cycle);
    if (errors == 0) begin
      $display("pb_reorder_tb: PASS");
      $finish;
    end else begin
      $display("pb_reorder_tb: FAIL with %0d errors", errors);
      $fatal(1, "pb_reorder_tb: failed");
    end
  end

endmodule
