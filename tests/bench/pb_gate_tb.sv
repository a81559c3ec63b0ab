// Clock gate testbench

module pb_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_model::*;

  localparam int PLAIN_LATENCY = 11;
  localparam int PLAIN_FREED = 13;
  localparam int IDLE_CYCLES = 40;
  localparam int DRAIN_LIMIT = 3000;
  localparam int OPEN_EDGE = 6;
  localparam int ERROR_LIMIT = 10;
  localparam longint WATCHDOG_CYCLES = 30000;
  localparam int BANK_MACROS = 3 * 2 * GROUPS;
  localparam int QUIET_EDGES = 32;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real drive_ns;
  real agent_ns;

  // Clock
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = $floor(period_ns * 125.0) / 1000.0;
    agent_ns = drive_ns + 0.010;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // Pins
  logic rst_n;
  logic axi_rst_n;

  logic wr_valid [2];
  logic wr_ready [2];
  logic [DATA_W-1:0] wr_data [2];
  logic [TAG_W-1:0] wr_tag [2];
  logic [ADDR_W-1:0] wr_addr [2];

  logic rd_valid [2];
  logic rd_ready [2];
  logic [ADDR_W-1:0] rd_addr [2];

  logic fr_valid [2];
  logic [ADDR_W-1:0] fr_addr [2];

  logic eg_valid [2];
  logic eg_ready [2];
  logic [DATA_W-1:0] eg_data [2];
  logic [TAG_W-1:0] eg_tag [2];
  logic eg_err [2];

  logic awready;
  logic wready;
  logic bvalid;
  logic [1:0] bresp;
  logic arvalid;
  logic [7:0] araddr;
  logic rready;
  logic arready;
  logic rvalid;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic axi_phase;
  logic scan_en;
  logic [pb_pkg::SCAN_CHAINS-1:0] scan_out;

  pb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_data(wr_data[0]),
    .wr0_tag(wr_tag[0]),
    .wr0_addr(wr_addr[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_data(wr_data[1]),
    .wr1_tag(wr_tag[1]),
    .wr1_addr(wr_addr[1]),
    .rd0_valid(rd_valid[0]),
    .rd0_ready(rd_ready[0]),
    .rd0_addr(rd_addr[0]),
    .rd1_valid(rd_valid[1]),
    .rd1_ready(rd_ready[1]),
    .rd1_addr(rd_addr[1]),
    .fr0_valid(fr_valid[0]),
    .fr0_addr(fr_addr[0]),
    .fr1_valid(fr_valid[1]),
    .fr1_addr(fr_addr[1]),
    .eg0_valid(eg_valid[0]),
    .eg0_ready(eg_ready[0]),
    .eg0_data(eg_data[0]),
    .eg0_tag(eg_tag[0]),
    .eg0_err(eg_err[0]),
    .eg1_valid(eg_valid[1]),
    .eg1_ready(eg_ready[1]),
    .eg1_data(eg_data[1]),
    .eg1_tag(eg_tag[1]),
    .eg1_err(eg_err[1]),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_awaddr(8'h00),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Bench state
  reference_model model;
  random_source rng;
  address_pool free_pool;
  address_pool full_pool;

  bit running;
  longint cycle;
  longint release_cycle;
  int errors;
  int next_row [GROUPS][2];

  // Handshakes of the coming edge
  bit wr_fire [2];
  bit rd_fire [2];
  bit eg_fire [2];
  bit fr_fire [2];
  bit axi_edge;
  bit ar_fire;
  bit r_fire;
  logic [31:0] r_data_seen;

  // Reads that must see no contention
  typedef struct {
    bit plain;
    longint accepted;
  } read_note_t;

  read_note_t egress_notes [2][$];
  read_note_t freed_notes [2][$];

  // Error reporting

  function automatic void finish_bench();
    $display("gate: %0d cycles, %0d writes, %0d reads, %0d cells delivered, %0d errors", cycle,
             model.writes_accepted, model.reads_accepted, model.cells_delivered, errors);
    $display("gate: macro clock check on %0d bank macros saw %0d edges, %0d without access, over %0d quiet cycles",
             pb_macro_clock_state::macros, pb_macro_clock_state::edges, pb_macro_clock_state::idle_edges,
             quiet_cycles);

    // Fail a run in which the macro clock check was not bound or judged nothing
    if (pb_macro_clock_state::macros != BANK_MACROS || pb_macro_clock_state::edges == 0 || quiet_cycles == 0) begin
      errors++;
      $display("ERROR %s: macro clock check bound to %0d of %0d bank macros, %0d edges, %0d quiet cycles", test_name,
               pb_macro_clock_state::macros, BANK_MACROS, pb_macro_clock_state::edges, quiet_cycles);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("gate: error limit reached");
      finish_bench();
    end
  endfunction

  // Pin rules of every cycle
  logic eg_stalled [2];
  logic [DATA_W-1:0] eg_held_data [2];
  logic [TAG_W-1:0] eg_held_tag [2];
  logic eg_held_err [2];

  function automatic void check_pins();
    bit in_reset;
    in_reset = rst_n !== 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (in_reset) begin
        if (wr_ready[lane] !== 1'b0 || rd_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d write or read ready high while rst_n is low", lane));
        end
        if (eg_valid[lane] !== 1'b0 || fr_valid[lane] !== 1'b0) begin
          fail($sformatf("lane %0d egress or freed valid high while rst_n is low", lane));
        end
      end
      else begin
        if ($isunknown({wr_ready[lane], rd_ready[lane], eg_valid[lane], fr_valid[lane]})) begin
          fail($sformatf("lane %0d handshake output unknown", lane));
        end
        if (eg_valid[lane] === 1'b1 && $isunknown({eg_data[lane], eg_tag[lane], eg_err[lane]})) begin
          fail($sformatf("eg%0d payload unknown while valid", lane));
        end
        if (fr_valid[lane] === 1'b1 && $isunknown(fr_addr[lane])) begin
          fail($sformatf("fr%0d_addr unknown while valid", lane));
        end

        // Hold a refused cell unchanged
        if (eg_stalled[lane] && (eg_valid[lane] !== 1'b1 || eg_data[lane] !== eg_held_data[lane]
                                 || eg_tag[lane] !== eg_held_tag[lane] || eg_err[lane] !== eg_held_err[lane])) begin
          fail($sformatf("eg%0d cell changed or dropped while eg%0d_ready was low", lane, lane));
        end

        // Open the ports exactly at r5
        if (release_cycle >= 0 && cycle - release_cycle < OPEN_EDGE
            && (wr_ready[lane] !== 1'b0 || rd_ready[lane] !== 1'b0)) begin
          fail($sformatf("lane %0d ready high before r5 (edge r%0d)", lane, cycle - release_cycle));
        end
        if (release_cycle >= 0 && cycle - release_cycle == OPEN_EDGE
            && (wr_ready[lane] !== 1'b1 || rd_ready[lane] !== 1'b1)) begin
          fail($sformatf("lane %0d write or read ready still low after r5", lane));
        end
      end
      eg_stalled[lane] = !in_reset && eg_valid[lane] === 1'b1 && eg_ready[lane] !== 1'b1;
      eg_held_data[lane] = eg_data[lane];
      eg_held_tag[lane] = eg_tag[lane];
      eg_held_err[lane] = eg_err[lane];
    end
  endfunction

  // Sample the pins between edges
  // Every input changes just after a rising edge, so the values at the falling edge are those of the coming edge.
  int idle_edges_seen;
  longint last_transfer;
  longint quiet_cycles;

  always @(negedge clk) begin : monitor
    if (pb_macro_clock_state::idle_edges != idle_edges_seen) begin
      fail($sformatf("%0d bank macro clock edges without access and with scan_en low",
                     pb_macro_clock_state::idle_edges - idle_edges_seen));
      idle_edges_seen = pb_macro_clock_state::idle_edges;
    end
    if (running) begin
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog expired");
        finish_bench();
      end
      for (int lane = 0; lane < 2; lane++) begin
        wr_fire[lane] = wr_valid[lane] === 1'b1 && wr_ready[lane] === 1'b1;
        rd_fire[lane] = rd_valid[lane] === 1'b1 && rd_ready[lane] === 1'b1;
        eg_fire[lane] = eg_valid[lane] === 1'b1 && eg_ready[lane] === 1'b1;
        fr_fire[lane] = fr_valid[lane] === 1'b1;
      end
      axi_edge = axi_phase === 1'b1;
      ar_fire = axi_edge && arvalid === 1'b1 && arready === 1'b1;
      r_fire = axi_edge && rvalid === 1'b1 && rready === 1'b1;
      if (r_fire) begin
        r_data_seen = rdata;
      end
      check_pins();
      if (rst_n === 1'b1) begin
        score_cycle();
      end

      // Mark the slice quiet once every transfer is done and no write or read was taken for 32 edges
      // The wait is longer than a write can take from acceptance to its bank behind a full collision FIFO.
      if (wr_fire[0] || wr_fire[1] || rd_fire[0] || rd_fire[1]) begin
        last_transfer = cycle;
      end
      pb_macro_clock_state::slice_quiet = rst_n === 1'b1 && agents_quiet() && model.drained()
                                          && cycle - last_transfer >= QUIET_EDGES;
      if (pb_macro_clock_state::slice_quiet) begin
        quiet_cycles++;
      end
    end
  end

  // Feed the scoreboard, writes before reads
  bit read_plain [2];

  function automatic void score_cycle();
    for (int lane = 0; lane < 2; lane++) begin
      if (wr_fire[lane]) begin
        model.write(lane, wr_addr[lane], wr_data[lane], wr_tag[lane], INJECT_NONE, int'(wr_addr[lane][1:0]), cycle);
        full_pool.add(wr_addr[lane]);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (rd_fire[lane]) begin
        model.read(lane, rd_addr[lane], cycle);
        egress_notes[lane].push_back('{read_plain[lane], cycle});
        freed_notes[lane].push_back('{read_plain[lane], cycle});
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (eg_valid[lane] === 1'b1 && model.newly_shown(lane) >= 0 && egress_notes[lane].size() > 0) begin
        read_note_t note;
        note = egress_notes[lane][0];
        if (note.plain && cycle - 1 - note.accepted != PLAIN_LATENCY) begin
          fail($sformatf("lane %0d read of cycle %0d showed after %0d cycles without contention, expected %0d", lane,
                         note.accepted, cycle - 1 - note.accepted, PLAIN_LATENCY));
        end
      end
      if (eg_valid[lane] === 1'b1) begin
        model.shown(lane, cycle);
      end
      if (eg_fire[lane]) begin
        if (!model.egress(lane, eg_data[lane], eg_tag[lane], eg_err[lane])) begin
          fail(model.message);
        end
        if (egress_notes[lane].size() > 0) begin
          void'(egress_notes[lane].pop_front());
        end
      end
      if (fr_fire[lane]) begin
        if (!model.freed(lane, fr_addr[lane])) begin
          fail(model.message);
        end
        if (freed_notes[lane].size() > 0) begin
          read_note_t note;
          note = freed_notes[lane].pop_front();
          if (note.plain && cycle - note.accepted != PLAIN_FREED) begin
            fail($sformatf("lane %0d address %0d freed at edge %0d after its read, expected edge %0d", lane,
                           fr_addr[lane], cycle - note.accepted, PLAIN_FREED));
          end
        end
        free_pool.add(fr_addr[lane]);
      end
    end
    if (!model.freed_in_time(cycle)) begin
      fail(model.message);
    end
    model.count_cycle();
  endfunction

  // Traffic agents

  typedef struct {
    longint due;
    address_t address;
    data_t data;
    tag_t tag;
  } write_item_t;

  typedef struct {
    longint due;
    address_t address;
    bit plain;
  } read_item_t;

  write_item_t write_queue [2][$];
  read_item_t read_queue [2][$];
  int write_percent [2];
  int read_percent [2];
  int ready_percent [2];

  // Offer each item from its due edge on, and random traffic when the queue is empty
  always begin : agents
    @(posedge clk);
    #(agent_ns);
    if (running) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (wr_fire[lane]) begin
          wr_valid[lane] = 0;
        end
        if (wr_valid[lane] !== 1'b1) begin
          if (write_queue[lane].size() > 0) begin
            if (write_queue[lane][0].due <= cycle + 1) begin
              write_item_t item;
              item = write_queue[lane].pop_front();
              wr_valid[lane] = 1;
              wr_addr[lane] = item.address;
              wr_data[lane] = item.data;
              wr_tag[lane] = item.tag;
            end
          end
          else if (write_percent[lane] > 0 && free_pool.size() > 0 && rng.chance(write_percent[lane])) begin
            wr_valid[lane] = 1;
            wr_addr[lane] = free_pool.pick(rng);
            wr_data[lane] = rng.cell_data();
            wr_tag[lane] = rng.cell_tag();
            free_pool.remove(wr_addr[lane]);
          end
        end

        if (rd_fire[lane]) begin
          rd_valid[lane] = 0;
        end
        if (rd_valid[lane] !== 1'b1) begin
          if (read_queue[lane].size() > 0) begin
            if (read_queue[lane][0].due <= cycle + 1) begin
              read_item_t item;
              item = read_queue[lane].pop_front();
              rd_valid[lane] = 1;
              rd_addr[lane] = item.address;
              read_plain[lane] = item.plain;
            end
          end
          else if (read_percent[lane] > 0 && full_pool.size() > 0 && rng.chance(read_percent[lane])) begin
            rd_valid[lane] = 1;
            rd_addr[lane] = full_pool.pick(rng);
            read_plain[lane] = 0;
            full_pool.remove(rd_addr[lane]);
          end
        end

        eg_ready[lane] = ready_percent[lane] >= 100 || rng.chance(ready_percent[lane]);
      end
    end
  end

  // Cell addresses under the identity hash
  function automatic address_t cell_address(int group, int bank);
    address_t address;
    address = {8'(next_row[group][bank]), 1'(bank), 2'(group)};
    next_row[group][bank] = (next_row[group][bank] + 1) % 256;
    return address;
  endfunction

  function automatic void offer_write(int lane, address_t address, int after = 0);
    write_queue[lane].push_back('{cycle + 1 + after, address, rng.cell_data(), rng.cell_tag()});
  endfunction

  function automatic void offer_read(int lane, address_t address, int after = 0, bit plain = 0);
    read_queue[lane].push_back('{cycle + 1 + after, address, plain});
  endfunction

  function automatic void random_traffic(int write_chance, int read_chance, int ready_chance);
    for (int lane = 0; lane < 2; lane++) begin
      write_percent[lane] = write_chance;
      read_percent[lane] = read_chance;
      ready_percent[lane] = ready_chance;
    end
  endfunction

  function automatic bit agents_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      if (write_queue[lane].size() > 0 || read_queue[lane].size() > 0) return 0;
      if (wr_valid[lane] === 1'b1 || rd_valid[lane] === 1'b1) return 0;
      if (write_percent[lane] > 0 || read_percent[lane] > 0) return 0;
    end
    return 1;
  endfunction

  // Time

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // Wait until every offered transfer is done and every cell and address delivered
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((!agents_quiet() || !model.drained()) && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("traffic did not drain: %0d/%0d cells and %0d/%0d addresses outstanding",
                     model.outstanding(0), model.outstanding(1), model.unfreed(0), model.unfreed(1)));
      finish_bench();
    end
  endtask

  // Forget the clk domain at a reset, keeping the transfers on the pins
  function automatic void forget_traffic();
    model.clear();
    full_pool.clear();
    free_pool.fill();
    random_traffic(0, 0, 100);
    for (int lane = 0; lane < 2; lane++) begin
      write_queue[lane].delete();
      read_queue[lane].delete();
      egress_notes[lane].delete();
      freed_notes[lane].delete();
      eg_stalled[lane] = 0;
      wr_fire[lane] = 0;
      rd_fire[lane] = 0;
    end
  endfunction

  // Cases

  // Write and read every bank alone after a long idle, so that each gate opens for one edge
  task automatic isolated_accesses();
    for (int group = 0; group < GROUPS; group++) begin
      for (int bank = 0; bank < 2; bank++) begin
        address_t address;
        address = cell_address(group, bank);
        step(IDLE_CYCLES);
        offer_write((group + bank) % 2, address);
        wait_quiet();
        step(IDLE_CYCLES);
        offer_read(0, address, 0, 1);
        wait_quiet();
        step(IDLE_CYCLES);
        offer_read(1, address, 0, 1);
        wait_quiet();
      end
    end
    $display("gate: isolated write and reads done on all 8 banks at cycle %0d", cycle);
  endtask

  // Stream writes and reads that change group every cycle and bank every access of a group
  task automatic alternating_accesses();
    address_t across [2][$];
    address_t one_group [2][$];

    // Write both lanes back to back
    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        across[lane].push_back(cell_address((k + 2 * lane) % GROUPS, (k / GROUPS + lane) % 2));
        offer_write(lane, across[lane][k]);
      end
    end
    wait_quiet();
    step(IDLE_CYCLES);

    // Read them back while writing one group with alternating banks
    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        one_group[lane].push_back(cell_address((k / 8 + 2 * lane) % GROUPS, (k + lane) % 2));
        offer_read(lane, across[lane][k]);
        offer_write(lane, one_group[lane][k]);
      end
    end
    wait_quiet();
    step(IDLE_CYCLES);

    // Read the second set back with the lanes crossed
    for (int k = 0; k < 16; k++) begin
      offer_read(0, one_group[1][k]);
      offer_read(1, one_group[0][k]);
    end
    wait_quiet();
    $display("gate: alternating streams done at cycle %0d", cycle);
  endtask

  // Read a cell and write its bank or the other bank a few edges apart, in both orders
  task automatic read_beside_write();
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = -3; offset <= 6; offset++) begin
        for (int same = 0; same < 2; same++) begin
          address_t old_cell;
          address_t new_cell;
          int bank;
          bank = (group + offset + 4) % 2;
          old_cell = cell_address(group, bank);
          new_cell = cell_address(group, same ? bank : 1 - bank);
          offer_write(0, old_cell);
          wait_quiet();
          step(IDLE_CYCLES / 4);
          offer_read(0, old_cell, offset < 0 ? -offset : 0);
          offer_write(1, new_cell, offset < 0 ? 0 : offset);
          wait_quiet();
          step(IDLE_CYCLES / 4);
          offer_read(1, new_cell, 0, 1);
          wait_quiet();
        end
      end
    end
    $display("gate: reads beside writes done for offsets -3 to 6 at cycle %0d", cycle);
  endtask

  // Hold one lane's cells in the return buffers, then release them one at a time
  task automatic held_returns();
    address_t cells [$];
    for (int k = 0; k < 16; k++) begin
      cells.push_back(cell_address(k % GROUPS, (k / GROUPS) % 2));
      offer_write(k % 2, cells[k]);
    end
    wait_quiet();
    step(IDLE_CYCLES);

    // Park lane 0 while lane 1 reads through
    ready_percent[0] = 0;
    for (int k = 0; k < 16; k++) begin
      offer_read(0, cells[k]);
      if (k % 2 == 1) begin
        offer_read(1, cells[k]);
      end
    end
    step(3 * IDLE_CYCLES);

    // Take one cell every 20 cycles, so every regfile read stands alone
    for (int k = 0; k < 16; k++) begin
      ready_percent[0] = 100;
      step();
      ready_percent[0] = 0;
      step(19);
    end
    ready_percent[0] = 100;
    wait_quiet();
    $display("gate: held returns released one at a time at cycle %0d", cycle);
  endtask

  // Random bursts with long idle stretches between them
  task automatic idle_bursts(int count);
    for (int burst = 0; burst < count; burst++) begin
      random_traffic(30 + rng.below(70), 30 + rng.below(70), burst % 2 ? 100 : 50 + rng.below(50));
      step(20 + rng.below(80));
      random_traffic(0, 0, 100);
      wait_quiet();
      step(2 * IDLE_CYCLES + rng.below(4 * IDLE_CYCLES));
    end
    $display("gate: %0d bursts between idle stretches done at cycle %0d", count, cycle);
  endtask

  // Reset in mid-traffic with a write and read held on every lane, and check that they are taken at r6
  task automatic reset_during_traffic(int lead, int length);
    random_traffic(70, 70, 70);
    step(lead);
    rst_n = 0;
    release_cycle = -1;
    forget_traffic();
    for (int lane = 0; lane < 2; lane++) begin
      address_t address;
      address = cell_address(lane + 2 * (lead % 2), lead % 2);
      free_pool.remove(address);
      wr_valid[lane] = 1;
      wr_addr[lane] = address;
      wr_data[lane] = rng.cell_data();
      wr_tag[lane] = rng.cell_tag();
      rd_valid[lane] = 1;
      rd_addr[lane] = address;
      read_plain[lane] = 0;
    end
    step(length);
    rst_n = 1;
    release_cycle = cycle;
    step(OPEN_EDGE);
    for (int lane = 0; lane < 2; lane++) begin
      if (!wr_fire[lane] || !rd_fire[lane]) begin
        fail($sformatf("lane %0d write or read offered through the reset not taken at r6", lane));
      end
    end
    release_cycle = -1;
    wait_quiet();
    $display("gate: reset of %0d edges after %0d cycles of traffic, first transfers taken at r6", length, lead);
  endtask

  // Read one register, and give the edges of its address handshake and of the rise of s_axi_rvalid
  task automatic register_read(logic [7:0] address, output logic [31:0] value, output longint ar_cycle,
                               output longint valid_cycle);
    int waited;
    value = 'x;
    ar_cycle = -1;
    valid_cycle = -1;
    waited = 0;
    while (!axi_edge) begin
      step();
    end
    arvalid = 1;
    araddr = address;
    rready = 1;
    while (waited < 100) begin
      step();
      waited++;
      if (valid_cycle < 0 && rvalid === 1'b1) begin
        valid_cycle = cycle;
      end
      if (ar_fire) begin
        arvalid = 0;
        ar_cycle = cycle;
      end
      if (r_fire) begin
        rready = 0;
        value = r_data_seen;
        return;
      end
    end
    arvalid = 0;
    rready = 0;
    fail($sformatf("register read of %h timed out", address));
  endtask

  // Read cells twice while a burst of writes fills one bank of another group, then read STATUS
  // The second free of each cell cancels one write in STORED, so STORED reaches 0 while the group still holds
  // writes. A write accepted at edge t reaches its bank at t+3 at the earliest and a group stores one write per
  // cycle, so the accepted edges give the last edge at which a write is surely still held. A read whose window,
  // from its address handshake to the rise of s_axi_rvalid, ends by that edge must find STATUS.idle at 0. Each
  // trial repeats the case with the read started 0 to 5 edges after the last write, a whole read period.
  task automatic idle_while_group_drains(int trials);
    localparam int CELLS_READ = 16;
    localparam int WRITE_DELAY = 16;
    localparam int FIRST_STORE = 3;
    localparam int OFFSETS = 6;
    localparam logic [7:0] STATUS_ADDRESS = 8'h04;
    for (int trial = 0; trial < trials; trial++) begin
      int group;
      int bank;
      int decisive;
      int wrong;
      string reads;
      group = trial % GROUPS;
      bank = (trial / GROUPS) % 2;
      decisive = 0;
      wrong = 0;
      reads = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        address_t cells [$];
        address_t writes [$];
        longint accepts [$];
        bit settled [longint];
        longint last_store;
        longint ar_cycle;
        longint valid_cycle;
        logic [31:0] value;
        bit done;
        bit held;
        bit alone;

        // Store cells in the two next groups, alternating so that the lanes' heads never share a return buffer
        for (int k = 0; k < CELLS_READ; k++) begin
          cells.push_back(cell_address((group + 1 + k % 2) % GROUPS, k % 4 / 2));
          offer_write(k % 2, cells[k]);
        end
        wait_quiet();
        step(IDLE_CYCLES / 4);

        // Read each cell on both lanes and write as many cells into one bank of the group
        for (int k = 0; k < CELLS_READ; k++) begin
          writes.push_back(cell_address(group, bank));
          offer_read(0, cells[k]);
          offer_read(1, cells[k], k == 0 ? 1 : 0);
          offer_write(k % 2, writes[k], k < 2 ? WRITE_DELAY : 0);
        end

        // Read STATUS a number of edges after the last write of the group
        done = 0;
        fork
          begin
            while (accepts.size() < CELLS_READ) begin
              step();
            end
            step(offset);
            register_read(STATUS_ADDRESS, value, ar_cycle, valid_cycle);
            done = 1;
          end
          begin
            while (!done) begin
              step();
              settled[cycle] = model.stored == 0 && model.drained();
              for (int lane = 0; lane < 2; lane++) begin
                if (wr_fire[lane] && int'(wr_addr[lane][1:0]) == group) begin
                  accepts.push_back(cycle);
                end
              end
            end
          end
        join
        wait_quiet();

        // Find the earliest edge at which the group can have stored its last write
        last_store = -1;
        foreach (accepts[k]) begin
          last_store = accepts[k] + FIRST_STORE > last_store + 1 ? accepts[k] + FIRST_STORE : last_store + 1;
        end

        // Judge the read, and count it when STORED was 0 and nothing else was outstanding
        held = ar_cycle >= 0 && valid_cycle >= 0 && valid_cycle <= last_store;
        alone = held;
        for (longint edge_cycle = ar_cycle; edge_cycle <= valid_cycle; edge_cycle++) begin
          if (!settled.exists(edge_cycle) || !settled[edge_cycle]) alone = 0;
        end
        if (held && value[0] !== 1'b0) begin
          wrong++;
          reads = {reads, $sformatf(" %0d-%0d (store by %0d)", ar_cycle, valid_cycle, last_store)};
        end
        if (alone) begin
          decisive++;
        end
      end

      // Report each trial once
      $display("busy: trial %0d group %0d bank %0d: %0d STATUS reads with only group writes held, %0d read idle",
               trial, group, bank, decisive, wrong);
      if (wrong > 0) begin
        fail($sformatf("STATUS.idle read 1 while group %0d held writes, in reads%s", group, reads));
      end
      if (decisive == 0) begin
        fail($sformatf("trial %0d had no STATUS read with STORED at 0 and only group writes held", trial));
      end
    end
  endtask

  // Start-up

  function automatic void idle_pins();
    for (int lane = 0; lane < 2; lane++) begin
      wr_valid[lane] = 0;
      wr_data[lane] = '0;
      wr_tag[lane] = '0;
      wr_addr[lane] = '0;
      rd_valid[lane] = 0;
      rd_addr[lane] = '0;
      eg_ready[lane] = 1;
      wr_fire[lane] = 0;
      rd_fire[lane] = 0;
      eg_fire[lane] = 0;
      fr_fire[lane] = 0;
      read_plain[lane] = 0;
    end
    arvalid = 0;
    araddr = '0;
    rready = 0;
    axi_edge = 0;
    ar_fire = 0;
    r_fire = 0;
    for (int group = 0; group < GROUPS; group++) begin
      next_row[group] = '{0, 0};
    end
    cycle = 0;
    release_cycle = -1;
    errors = 0;
    running = 0;
    scan_en = 0;
    idle_edges_seen = 0;
    last_transfer = 0;
    quiet_cycles = 0;
  endfunction

  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    step(6);
    running = 1;
    pb_macro_clock_state::armed = 1;
    rst_n = 1;
    axi_rst_n = 1;
    release_cycle = cycle;
    step(OPEN_EDGE);
    release_cycle = -1;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "banks";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new();
    rng = new(longint'(seed) * 7919 + 17);
    free_pool = new();
    full_pool = new();
    idle_pins();
    forget_traffic();
    $display("gate: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();

    case (test_name)
      "banks": begin
        isolated_accesses();
        alternating_accesses();
        read_beside_write();
      end
      "buffers": begin
        held_returns();
        idle_bursts(12);
        isolated_accesses();
      end
      "reset": begin
        reset_during_traffic(9, 2);
        isolated_accesses();
        reset_during_traffic(30, 3);
        idle_bursts(3);
        reset_during_traffic(54, 2);
        isolated_accesses();
      end
      "busy": begin
        idle_while_group_drains(8);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and finish
    random_traffic(0, 0, 100);
    wait_quiet();
    step(IDLE_CYCLES);
    if (!model.drained()) begin
      fail("cells outstanding at the end");
    end
    finish_bench();
  end

endmodule
