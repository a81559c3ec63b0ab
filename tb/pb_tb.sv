// Packet buffer testbench

module pb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_model::*;

  localparam int RESET_CLK_CYCLES = 2;
  localparam int RESET_AXI_CYCLES = 2;
  localparam int SCAN_CHAINS = pb_pkg::SCAN_CHAINS;
  localparam int SLOT_LIMIT = pb_pkg::LANE_SLOT_LIMIT;
  localparam int RETURN_SLOTS = pb_pkg::RETURN_SLOTS;
  localparam int EGRESS_CELLS = 3;
  localparam int WRITE_PACE_GAP = 3;
  localparam int STREAM_READ_LATENCY = 16;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int PLAIN_LATENCY = 11;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_HASH_KEY = 8'h08;
  localparam logic [7:0] REG_ACTIVE_KEY = 8'h0C;
  localparam logic [7:0] REG_HASH_ROW = 8'h10;
  localparam logic [7:0] REG_ACTIVE_ROW = 8'h40;
  localparam logic [7:0] REG_ECC_CORR = 8'h80;
  localparam logic [7:0] REG_ECC_UNCORR = 8'h90;
  localparam logic [7:0] REG_FIFO_LEVEL = 8'hA0;
  localparam logic [7:0] REG_RETBUF_LEVEL = 8'hA4;
  localparam logic [7:0] REG_TRACKER_LEVEL = 8'hA8;
  localparam logic [7:0] REG_STORED = 8'hAC;
  localparam logic [7:0] REG_INJECT = 8'hB0;

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_SINGULAR = 3;
  localparam int STATUS_DONE = 4;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real drive_ns;
  real agent_ns;

  // Clock
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = $floor(period_ns * 125.0) / 1000.0;
    agent_ns = drive_ns + 0.010;
    forever begin
      #(low_ns);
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

  logic awvalid;
  logic awready;
  logic [7:0] awaddr;
  logic wvalid;
  logic wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [7:0] araddr;
  logic rvalid;
  logic rready;
  logic [31:0] rdata;
  logic [1:0] rresp;

  logic axi_phase;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  reference_model model;
  shadow_history shadow_held;
  random_source rng;
  address_pool free_pool;
  address_pool full_pool;

  bit bench_ready;
  bit trace;
  bit checks_on;
  bit joint_window;
  longint cycle;
  int errors;

  matrix_t active_rows;
  address_t active_key;

  int suspect_group;
  inject_t suspect_kind;
  int expected_corrected [GROUPS];
  int expected_uncorrectable [GROUPS];

  // Handshakes of the coming edge, valid until the next falling edge
  bit wr_fire [2];
  bit rd_fire [2];
  bit eg_fire [2];
  bit fr_fire [2];
  bit axi_edge;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  logic [1:0] b_resp_seen;
  logic [1:0] r_resp_seen;
  logic [31:0] r_data_seen;
  logic wr_ready_seen [2];
  logic rd_ready_seen [2];
  logic axi_phase_seen;
  longint last_axi_edge;
  longint aw_cycle;
  longint w_cycle;
  longint ar_cycle;
  longint last_fr_cycle [2];
  longint last_wr_fire_cycle;
  longint closure_mark;
  longint closure_mark_seen;
  longint write_after_mark;
  longint read_after_mark;

  // Transfers of a replayed case
  typedef struct {
    int cycle;
    bit read;
    int lane;
    logic [ADDR_W-1:0] address;
  } transfer_t;

  bit replay_recording;
  transfer_t replay_seen [$];
  int replay_latency [2][$];

  bit axi_write_open;
  bit axi_read_open;
  bit axi_abort;
  bit axi_hold_bready;
  bit axi_hold_rready;

  // AXI port closure and output timing
  bit phase_before_edge;
  bit axi_port_closed;
  int clk_release_edges;
  realtime last_clk_rise;
  realtime last_axi_rise;
  realtime last_axi_reset_fall;
  realtime axi_output_changes [$];

  // Throughput and latency bookkeeping
  bit measuring;
  longint window_cycles;
  longint window_writes;
  longint window_reads;
  longint last_read_cycle [2];
  longint first_valid_cycle [2];
  longint last_write_cycle [2];
  longint write_count [2];
  longint longest_write_gap [2];
  longint axi_reset_data_fires;
  int worst_latency;
  int last_latency [2];
  bit plain_latency [2];

  // Error reporting

  function automatic void finish_bench();
    $display("bench: %0d cycles, %0d writes, %0d reads, %0d cells delivered, %0d errors", cycle,
             model.writes_accepted, model.reads_accepted, model.cells_delivered, errors);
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
      $display("bench: error limit reached");
      finish_bench();
    end
  endfunction

  function automatic int group_now(address_t address);
    return group_of(active_rows, active_key, address);
  endfunction

  // Sample pins before each rising edge
  logic previous_phase;
  logic eg_stalled [2];
  logic [DATA_W-1:0] eg_held_data [2];
  logic [TAG_W-1:0] eg_held_tag [2];
  logic eg_held_err [2];
  bit b_stalled;
  bit r_stalled;
  logic [31:0] r_held_data;

  always @(negedge clk) begin : monitor
    if (bench_ready && model != null) begin
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog expired");
        finish_bench();
      end

      // Sample handshakes
      for (int lane = 0; lane < 2; lane++) begin
        wr_fire[lane] = wr_valid[lane] === 1'b1 && wr_ready[lane] === 1'b1;
        rd_fire[lane] = rd_valid[lane] === 1'b1 && rd_ready[lane] === 1'b1;
        eg_fire[lane] = eg_valid[lane] === 1'b1 && eg_ready[lane] === 1'b1;
        fr_fire[lane] = fr_valid[lane] === 1'b1;
      end
      axi_edge = axi_phase === 1'b1;
      axi_phase_seen = axi_phase;
      if (axi_edge) begin
        last_axi_edge = cycle;
      end
      for (int lane = 0; lane < 2; lane++) begin
        wr_ready_seen[lane] = wr_ready[lane];
        rd_ready_seen[lane] = rd_ready[lane];
      end
      aw_fire = axi_edge && awvalid === 1'b1 && awready === 1'b1;
      w_fire = axi_edge && wvalid === 1'b1 && wready === 1'b1;
      b_fire = axi_edge && bvalid === 1'b1 && bready === 1'b1;
      ar_fire = axi_edge && arvalid === 1'b1 && arready === 1'b1;
      r_fire = axi_edge && rvalid === 1'b1 && rready === 1'b1;
      if (b_fire) begin
        b_resp_seen = bresp;
      end
      if (r_fire) begin
        r_data_seen = rdata;
        r_resp_seen = rresp;
      end

      if (checks_on) begin
        check_pins();
      end
      if (trace) begin
        trace_cycle();
      end

      // Feed the scoreboard
      if (checks_on && rst_n === 1'b1) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (wr_fire[lane]) begin
            int group;
            inject_t kind;
            group = group_now(wr_addr[lane]);
            kind = (group == suspect_group) ? suspect_kind : INJECT_NONE;
            model.write(lane, wr_addr[lane], wr_data[lane], wr_tag[lane], kind, group, cycle);
            full_pool.add(wr_addr[lane]);
            if (write_count[lane] > 0 && cycle - last_write_cycle[lane] > longest_write_gap[lane]) begin
              longest_write_gap[lane] = cycle - last_write_cycle[lane];
            end
            last_write_cycle[lane] = cycle;
            write_count[lane]++;
            last_wr_fire_cycle = cycle;
            if (closure_mark > 0 && cycle > closure_mark && write_after_mark < 0) begin
              write_after_mark = cycle;
            end
            if (measuring) begin
              window_writes++;
            end
            if (axi_rst_n !== 1'b1) begin
              axi_reset_data_fires++;
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (rd_fire[lane]) begin
            model.read(lane, rd_addr[lane], cycle);
            last_read_cycle[lane] = cycle;
            first_valid_cycle[lane] = -1;
            if (closure_mark > 0 && cycle > closure_mark && read_after_mark < 0) begin
              read_after_mark = cycle;
            end
            if (measuring) begin
              window_reads++;
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (eg_valid[lane] === 1'b1) begin
            longint accepted;
            accepted = model.newly_shown(lane);
            if (accepted >= 0) begin
              note_latency(lane, int'(cycle - 1 - accepted));
            end
            model.shown(lane, cycle);
            if (first_valid_cycle[lane] < 0) begin
              first_valid_cycle[lane] = cycle;
            end
          end
          if (eg_fire[lane]) begin
            if (!model.egress(lane, eg_data[lane], eg_tag[lane], eg_err[lane])) begin
              fail(model.message);
            end
          end
          if (fr_fire[lane]) begin
            last_fr_cycle[lane] = cycle;
            if (!model.freed(lane, fr_addr[lane])) begin
              fail(model.message);
            end
            free_pool.add(fr_addr[lane]);
          end
        end
        if (!model.freed_in_time(cycle)) begin
          fail(model.message);
        end
        model.count_cycle();
        if (replay_recording) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (wr_fire[lane]) replay_seen.push_back('{int'(cycle), 1'b0, lane, wr_addr[lane]});
            if (rd_fire[lane]) replay_seen.push_back('{int'(cycle), 1'b1, lane, rd_addr[lane]});
          end
        end
        if (measuring) begin
          window_cycles++;
        end
      end
      previous_phase = axi_phase;
    end
  end

  // Keep the read latency of every cell, and hold it to the plain figure where no contention is allowed
  function automatic void note_latency(int lane, int latency);
    if (latency > worst_latency) worst_latency = latency;
    last_latency[lane] = latency;
    if (replay_recording) replay_latency[lane].push_back(latency);
    if (plain_latency[lane] && latency != PLAIN_LATENCY) begin
      fail($sformatf("lane %0d cell shown %0d cycles after its read, expected %0d without contention", lane, latency,
                     PLAIN_LATENCY));
    end
  endfunction

  // Print every transfer of the coming edge
  function automatic void trace_cycle();
    string line;
    line = "";
    for (int lane = 0; lane < 2; lane++) begin
      if (wr_fire[lane]) line = {line, $sformatf(" wr%0d %0d g%0d tag %h", lane, wr_addr[lane], group_now(wr_addr[lane]), wr_tag[lane])};
      if (rd_fire[lane]) line = {line, $sformatf(" rd%0d %0d", lane, rd_addr[lane])};
      if (eg_fire[lane]) line = {line, $sformatf(" eg%0d tag %h err %b", lane, eg_tag[lane], eg_err[lane])};
      if (fr_fire[lane]) line = {line, $sformatf(" fr%0d %0d", lane, fr_addr[lane])};
      if (eg_valid[lane] === 1'b1 && !eg_fire[lane]) line = {line, $sformatf(" eg%0d held", lane)};
      if (wr_valid[lane] === 1'b1 && !wr_fire[lane]) line = {line, $sformatf(" wr%0d waits", lane)};
      if (rd_valid[lane] === 1'b1 && !rd_fire[lane]) line = {line, $sformatf(" rd%0d waits", lane)};
    end
    if (aw_fire) line = {line, $sformatf(" aw %h", awaddr)};
    if (w_fire) line = {line, $sformatf(" w %h/%h", wdata, wstrb)};
    if (b_fire) line = {line, " b"};
    if (ar_fire) line = {line, $sformatf(" ar %h", araddr)};
    if (r_fire) line = {line, $sformatf(" r %h", rdata)};
    if (rst_n !== 1'b1) line = {line, " rst_n"};
    if (axi_rst_n !== 1'b1) line = {line, " axi_rst_n"};
    if (line != "") $display("trace %0d%s", cycle, line);
  endfunction

  // Follow the clk reset at each clk edge, and the port closure that each axi_clk edge registers
  // Edges are counted as r1, r2 and so on from the release. The port samples the clk reset at every axi_clk edge,
  // and the logic behind it is reset through r4.
  always @(negedge clk) begin : phase_sampler
    phase_before_edge = axi_phase === 1'b1;
  end

  always @(posedge clk) begin : closure_tracker
    last_clk_rise = $realtime;
    if (rst_n !== 1'b1) begin
      clk_release_edges = 0;
    end
    else if (clk_release_edges < 1000) begin
      clk_release_edges++;
    end
    if (phase_before_edge) begin
      last_axi_rise = $realtime;
      axi_port_closed = rst_n !== 1'b1 || (clk_release_edges >= 1 && clk_release_edges <= 4);
    end
  end

  always @(negedge axi_rst_n) begin : axi_reset_watch
    last_axi_reset_fall = $realtime;
  end

  // Note every change of an AXI output, to be judged at the next falling clk edge
  // A master samples the port at rising axi_clk edges only, so an output may change only with such an edge or as
  // axi_rst_n falls. The bench never moves a pin at a rising clk edge, so equal times are exact.
  always @(awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp) begin : axi_output_watch
    axi_output_changes.push_back($realtime);
  end

  always @(negedge clk) begin : axi_output_timing
    if (checks_on) begin
      foreach (axi_output_changes[i]) begin
        realtime moment;
        moment = axi_output_changes[i];
        if (moment != last_axi_rise && moment != last_axi_reset_fall) begin
          fail($sformatf("AXI output changed at %0.3f ns, neither at a rising axi_clk edge (last at %0.3f ns) nor as axi_rst_n fell",
                         moment, last_axi_rise));
        end
      end
    end
    axi_output_changes.delete();
  end

  // Pin rules that hold in every cycle
  function automatic void check_pins();
    bit clk_reset;
    bit axi_reset;
    clk_reset = rst_n !== 1'b1;
    axi_reset = axi_rst_n !== 1'b1;

    if (clk_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (wr_ready[lane] !== 1'b0) fail($sformatf("wr%0d_ready is %b while rst_n is low", lane, wr_ready[lane]));
        if (rd_ready[lane] !== 1'b0) fail($sformatf("rd%0d_ready is %b while rst_n is low", lane, rd_ready[lane]));
        if (eg_valid[lane] !== 1'b0) fail($sformatf("eg%0d_valid is %b while rst_n is low", lane, eg_valid[lane]));
        if (fr_valid[lane] !== 1'b0) fail($sformatf("fr%0d_valid is %b while rst_n is low", lane, fr_valid[lane]));
      end
    end
    else begin
      for (int lane = 0; lane < 2; lane++) begin
        if ($isunknown(wr_ready[lane]) || $isunknown(rd_ready[lane]) || $isunknown(eg_valid[lane])
            || $isunknown(fr_valid[lane])) begin
          fail($sformatf("lane %0d handshake outputs unknown out of reset", lane));
        end
        if (eg_valid[lane] === 1'b1 && ($isunknown(eg_data[lane]) || $isunknown(eg_tag[lane]) || $isunknown(eg_err[lane]))) begin
          fail($sformatf("eg%0d payload unknown while valid", lane));
        end
        if (fr_valid[lane] === 1'b1 && $isunknown(fr_addr[lane])) begin
          fail($sformatf("fr%0d_addr unknown while valid", lane));
        end

        // Hold a refused cell unchanged
        if (eg_stalled[lane]) begin
          if (eg_valid[lane] !== 1'b1) begin
            fail($sformatf("eg%0d_valid dropped before eg%0d_ready", lane, lane));
          end
          else if (eg_data[lane] !== eg_held_data[lane] || eg_tag[lane] !== eg_held_tag[lane]
                   || eg_err[lane] !== eg_held_err[lane]) begin
            fail($sformatf("eg%0d payload changed while waiting for eg%0d_ready", lane, lane));
          end
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      eg_stalled[lane] = !clk_reset && eg_valid[lane] === 1'b1 && eg_ready[lane] !== 1'b1;
      eg_held_data[lane] = eg_data[lane];
      eg_held_tag[lane] = eg_tag[lane];
      eg_held_err[lane] = eg_err[lane];
    end

    // Force every AXI handshake low in the AXI reset, and only the readies in the clk reset
    // The clk reset closes the readies at the first axi_clk edge after rst_n falls and keeps them closed through r4,
    // while a response already offered stays until its handshake.
    if (axi_reset) begin
      if (awready !== 1'b0) fail($sformatf("s_axi_awready is %b in the AXI reset", awready));
      if (wready !== 1'b0) fail($sformatf("s_axi_wready is %b in the AXI reset", wready));
      if (arready !== 1'b0) fail($sformatf("s_axi_arready is %b in the AXI reset", arready));
      if (bvalid !== 1'b0) fail($sformatf("s_axi_bvalid is %b in the AXI reset", bvalid));
      if (rvalid !== 1'b0) fail($sformatf("s_axi_rvalid is %b in the AXI reset", rvalid));
      b_stalled = 0;
      r_stalled = 0;
    end
    else begin
      if (axi_port_closed && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
        fail($sformatf("AXI readies %b%b%b after an axi_clk edge inside the clk reset", awready, wready, arready));
      end
    end
    if (!axi_reset && axi_edge) begin
      if (bvalid === 1'b1 && !axi_write_open) fail("write response with no write outstanding");
      if (rvalid === 1'b1 && !axi_read_open) fail("read response with no read outstanding");
      if (b_stalled && bvalid !== 1'b1) fail("s_axi_bvalid dropped before s_axi_bready");
      if (r_stalled && (rvalid !== 1'b1 || rdata !== r_held_data)) fail("read response changed before s_axi_rready");
      b_stalled = bvalid === 1'b1 && bready !== 1'b1;
      r_stalled = rvalid === 1'b1 && rready !== 1'b1;
      r_held_data = rdata;
    end

    // Expect axi_phase to toggle outside a joint reset
    if (!joint_window && axi_phase === previous_phase) begin
      fail($sformatf("axi_phase did not toggle (%b)", axi_phase));
    end
    if (!joint_window && $isunknown(axi_phase)) begin
      fail("axi_phase unknown");
    end
  endfunction

  // Traffic agents

  typedef struct {
    int delay;
    address_t address;
    data_t data;
    tag_t tag;
  } write_item_t;

  typedef struct {
    int delay;
    address_t address;
  } read_item_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  write_item_t write_queue [2][$];
  read_item_t read_queue [2][$];
  bit write_random [2];
  bit read_random [2];
  int write_percent [2];
  int read_percent [2];
  int random_group [2];
  ready_mode_t ready_mode [2];
  int ready_percent [2];

  always begin : agents
    @(posedge clk);
    #(agent_ns);
    if (bench_ready) begin
      for (int lane = 0; lane < 2; lane++) begin

        // Offer writes
        if (wr_valid[lane] === 1'b1 && wr_fire[lane]) begin
          wr_valid[lane] = 0;
        end
        if (wr_valid[lane] !== 1'b1) begin
          if (write_queue[lane].size() > 0) begin
            if (write_queue[lane][0].delay > 0) begin
              write_queue[lane][0].delay--;
            end
            else begin
              write_item_t item;
              item = write_queue[lane].pop_front();
              wr_valid[lane] = 1;
              wr_addr[lane] = item.address;
              wr_data[lane] = item.data;
              wr_tag[lane] = item.tag;
            end
          end
          else if (write_random[lane] && rng.chance(write_percent[lane])) begin
            address_t address;
            if (pick_free(random_group[lane], address)) begin
              wr_valid[lane] = 1;
              wr_addr[lane] = address;
              wr_data[lane] = rng.cell_data();
              wr_tag[lane] = rng.cell_tag();
            end
          end
        end

        // Offer reads
        if (rd_valid[lane] === 1'b1 && rd_fire[lane]) begin
          rd_valid[lane] = 0;
        end
        if (rd_valid[lane] !== 1'b1) begin
          if (read_queue[lane].size() > 0) begin
            if (read_queue[lane][0].delay > 0) begin
              read_queue[lane][0].delay--;
            end
            else begin
              read_item_t item;
              item = read_queue[lane].pop_front();
              rd_valid[lane] = 1;
              rd_addr[lane] = item.address;
            end
          end
          else if (read_random[lane] && full_pool.size() > 0 && rng.chance(read_percent[lane])) begin
            address_t address;
            address = full_pool.pick(rng);
            full_pool.remove(address);
            rd_valid[lane] = 1;
            rd_addr[lane] = address;
          end
        end

        // Drive egress ready
        case (ready_mode[lane])
          READY_ALWAYS: eg_ready[lane] = 1;
          READY_RANDOM: eg_ready[lane] = rng.chance(ready_percent[lane]);
          default: eg_ready[lane] = 0;
        endcase
      end
    end
  end

  function automatic bit pick_free(int group, output address_t address);
    if (free_pool.size() == 0) begin
      return 0;
    end
    address = free_pool.pick(rng);
    if (group >= 0) begin
      for (int attempt = 0; attempt < 64 && group_now(address) != group; attempt++) begin
        address = free_pool.pick(rng);
      end
      if (group_now(address) != group) begin
        return 0;
      end
    end
    free_pool.remove(address);
    return 1;
  endfunction

  // Queue helpers

  function automatic void queue_write(int lane, address_t address, int delay = 0);
    write_item_t item;
    item.delay = delay;
    item.address = address;
    item.data = rng.cell_data();
    item.tag = rng.cell_tag();
    free_pool.remove(address);
    write_queue[lane].push_back(item);
  endfunction

  function automatic void queue_read(int lane, address_t address, int delay = 0);
    read_item_t item;
    item.delay = delay;
    item.address = address;
    full_pool.remove(address);
    read_queue[lane].push_back(item);
  endfunction

  // Drive a scripted case and check that every transfer was accepted in its cycle
  // Cycle 1 is the first edge after the call. Items of one port and lane must come in cycle order.
  task automatic replay_case(string name, transfer_t script [$]);
    longint start;
    drive_script(script, start);

    // Compare the accepted transfers with the script
    if (replay_seen.size() != script.size()) begin
      fail($sformatf("%s: %0d transfers accepted, %0d scripted", name, replay_seen.size(), script.size()));
    end
    foreach (script[i]) begin
      bit found;
      found = 0;
      foreach (replay_seen[j]) begin
        if (replay_seen[j].read == script[i].read && replay_seen[j].lane == script[i].lane
            && replay_seen[j].address == script[i].address && replay_seen[j].cycle == int'(start) + script[i].cycle) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: %s of %0d on lane %0d not accepted in cycle %0d of the case", name,
                       script[i].read ? "read" : "write", script[i].address, script[i].lane, script[i].cycle));
      end
    end
  endtask

  // Queue a script, record its transfers and cell latencies, and wait until it has drained
  // A transfer refused by its ready goes later, and the items behind it keep their spacing.
  task automatic drive_script(transfer_t script [$], output longint start);
    int previous [2][2];
    previous = '{'{0, 0}, '{0, 0}};
    start = cycle;
    replay_seen.delete();
    replay_latency[0].delete();
    replay_latency[1].delete();
    replay_recording = 1;
    foreach (script[i]) begin
      int delay;
      delay = script[i].cycle - previous[script[i].read][script[i].lane] - 1;
      if (script[i].read) queue_read(script[i].lane, script[i].address, delay);
      else queue_write(script[i].lane, script[i].address, delay);
      previous[script[i].read][script[i].lane] = script[i].cycle;
    end
    wait_quiet();
    replay_recording = 0;
  endtask

  function automatic string number_list(int values [$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(i == 0 ? "%0d" : " %0d", values[i])};
    return text;
  endfunction

  function automatic transfer_t scripted(int cycle_number, bit read, int lane, address_t address);
    transfer_t item;
    item.cycle = cycle_number;
    item.read = read;
    item.lane = lane;
    item.address = address;
    return item;
  endfunction

  function automatic address_t address_in_group(int group, int bank = -1);
    address_t address;
    do begin
      address = address_t'(rng.below(CELLS));
    end while (group_now(address) != group || (bank >= 0 && bank_of(active_rows, active_key, address) != bank));
    return address;
  endfunction

  // Addresses of one group, all different, so that no write hides another
  function automatic void distinct_addresses(int group, int count, ref address_t addresses [$]);
    bit taken [CELLS];
    addresses.delete();
    while (addresses.size() < count) begin
      address_t address;
      address = address_in_group(group);
      if (!taken[address]) begin
        taken[address] = 1;
        addresses.push_back(address);
      end
    end
  endfunction

  function automatic void distinct_in_bank(int group, int bank, int count, ref address_t addresses [$]);
    bit taken [CELLS];
    addresses.delete();
    while (addresses.size() < count) begin
      address_t address;
      address = address_in_group(group, bank);
      if (!taken[address]) begin
        taken[address] = 1;
        addresses.push_back(address);
      end
    end
  endfunction

  function automatic void stop_traffic();
    for (int lane = 0; lane < 2; lane++) begin
      write_random[lane] = 0;
      read_random[lane] = 0;
      random_group[lane] = -1;
      write_queue[lane].delete();
      read_queue[lane].delete();
    end
  endfunction

  function automatic bit agents_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      if (write_queue[lane].size() > 0 || read_queue[lane].size() > 0) return 0;
      if (wr_valid[lane] === 1'b1 || rd_valid[lane] === 1'b1) return 0;
      if (write_random[lane] || read_random[lane]) return 0;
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

  // Wait until every queued transfer is done and every cell delivered
  task automatic wait_quiet(int limit = 3000);
    int waited;
    waited = 0;
    while ((!agents_quiet() || !model.drained()) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d/%0d cells and %0d/%0d addresses outstanding",
                     model.outstanding(0), model.outstanding(1), model.unfreed(0), model.unfreed(1)));
      for (int lane = 0; lane < 2; lane++) begin
        write_queue[lane].delete();
        read_queue[lane].delete();
      end
    end
    step(4);
  endtask

  task automatic wait_write_accepted(int lane, address_t address, output longint accept_cycle);
    int waited;
    waited = 0;
    while (!(wr_fire[lane] && wr_addr[lane] == address) && waited < 2000) begin
      step();
      waited++;
    end
    if (waited >= 2000) fail($sformatf("write of %0d on lane %0d never accepted", address, lane));
    accept_cycle = cycle;
  endtask

  task automatic wait_read_accepted(int lane, address_t address, output longint accept_cycle);
    int waited;
    waited = 0;
    while (!(rd_fire[lane] && rd_addr[lane] == address) && waited < 2000) begin
      step();
      waited++;
    end
    if (waited >= 2000) fail($sformatf("read of %0d on lane %0d never accepted", address, lane));
    accept_cycle = cycle;
  endtask

  // AXI master on clk edges that are axi_clk edges

  task automatic axi_align();
    while (axi_rst_n !== 1'b1 || !axi_edge) begin
      step();
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output bit done);
    bit address_done;
    bit data_done;
    int waited;
    done = 0;
    axi_align();
    axi_abort = 0;
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = value;
    wstrb = strobe;
    bready = 0;
    axi_write_open = 1;
    address_done = 0;
    data_done = 0;
    aw_cycle = -1;
    w_cycle = -1;
    waited = 0;
    forever begin
      step();
      if (axi_abort) begin
        return;
      end
      if (rst_n === 1'b1) begin
        waited++;
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to %h timed out", address));
        awvalid = 0;
        wvalid = 0;
        axi_write_open = 0;
        return;
      end
      if (axi_edge) begin
        if (b_fire) begin
          bready = 0;
          axi_write_open = 0;
          if (b_resp_seen !== 2'b00) fail($sformatf("AXI write to %h gave response %b", address, b_resp_seen));
          done = 1;
          return;
        end
        if (aw_fire) begin
          awvalid = 0;
          address_done = 1;
          aw_cycle = cycle;
        end
        if (w_fire) begin
          wvalid = 0;
          data_done = 1;
          w_cycle = cycle;
        end
        if (address_done && data_done) begin
          bready = !axi_hold_bready;
        end
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] value, output bit done);
    int waited;
    done = 0;
    value = 'x;
    axi_align();
    axi_abort = 0;
    arvalid = 1;
    araddr = address;
    rready = !axi_hold_rready;
    axi_read_open = 1;
    ar_cycle = -1;
    waited = 0;
    forever begin
      step();
      if (axi_abort) begin
        return;
      end
      if (rst_n === 1'b1) begin
        waited++;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %h timed out", address));
        arvalid = 0;
        rready = 0;
        axi_read_open = 0;
        return;
      end
      if (axi_edge) begin
        rready = !axi_hold_rready;
        if (ar_fire) begin
          arvalid = 0;
          ar_cycle = cycle;
        end
        if (r_fire) begin
          rready = 0;
          axi_read_open = 0;
          if (r_resp_seen !== 2'b00) fail($sformatf("AXI read of %h gave response %b", address, r_resp_seen));
          value = r_data_seen;
          done = 1;
          return;
        end
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, value, strobe, done);
    if (!done) fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit done;
    axi_read(address, value, done);
    if (!done) fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // Resets

  function automatic void forget_clk_domain();
    model.clear();
    full_pool.clear();
    free_pool.fill();
    for (int lane = 0; lane < 2; lane++) begin
      if (wr_valid[lane] === 1'b1) free_pool.remove(wr_addr[lane]);
    end
    active_rows = identity_matrix();
    active_key = '0;
    for (int g = 0; g < GROUPS; g++) begin
      expected_corrected[g] = 0;
      expected_uncorrectable[g] = 0;
      model.uncorrectable_seen[g] = 0;
    end
  endfunction

  function automatic void assert_clk_reset();
    rst_n = 0;
    forget_clk_domain();
  endfunction

  function automatic void assert_axi_reset();
    axi_rst_n = 0;
    axi_abort = 1;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    axi_write_open = 0;
    axi_read_open = 0;
  endfunction

  // Check readies and axi_phase over the eight edges after rst_n rises
  task automatic watch_clk_release(bit joint, int axi_release_count);
    for (int count = 1; count <= 8; count++) begin
      step();
      if (count == axi_release_count) begin
        axi_rst_n = 1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (count <= 5 && (wr_ready_seen[lane] !== 1'b0 || rd_ready_seen[lane] !== 1'b0)) begin
          fail($sformatf("lane %0d ready high before r6 (at r%0d)", lane, count));
        end
        if (count == 6 && (wr_ready_seen[lane] !== 1'b1 || rd_ready_seen[lane] !== 1'b1)) begin
          fail($sformatf("lane %0d write or read ready still low at r6", lane));
        end
      end
      if (joint) begin
        if (count <= 3 && axi_phase_seen !== 1'b0) fail($sformatf("axi_phase %b at r%0d after a joint reset", axi_phase_seen, count));
        if (count == 4 && axi_phase_seen !== 1'b1) fail("axi_clk did not restart at r4 after a joint reset");
        if (count == 4) joint_window = 0;
      end
    end
  endtask

  task automatic pulse_clk_reset(int cycles = RESET_CLK_CYCLES);
    assert_clk_reset();
    step(cycles);
    rst_n = 1;
    watch_clk_release(0, 0);
  endtask

  // Release axi_rst_n and give the edge of the first AXI handshake (a3)
  function automatic longint release_axi_reset();
    axi_rst_n = 1;
    return last_axi_edge + 6;
  endfunction

  // First axi_clk edge after a clk cycle, with axi_clk running
  function automatic longint axi_edge_after(longint after);
    longint edge_cycle;
    edge_cycle = last_axi_edge;
    while (edge_cycle <= after) begin
      edge_cycle += 2;
    end
    return edge_cycle;
  endfunction

  // Wait for the ports to open after a reset
  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!(wr_ready[0] === 1'b1 && wr_ready[1] === 1'b1 && rd_ready[0] === 1'b1 && rd_ready[1] === 1'b1)
           && waited < 200) begin
      step();
      waited++;
    end
    if (waited >= 200) fail("write and read ports still closed 200 cycles after reset");
  endtask

  // Hash commit

  typedef enum int {
    COMMIT_DONE,
    COMMIT_REFUSED,
    COMMIT_SINGULAR,
    COMMIT_LOST
  } commit_t;

  task automatic load_shadow(matrix_t rows, address_t key);
    for (int i = 0; i < ADDR_W; i++) begin
      reg_write(REG_HASH_ROW + 8'(4 * i), 32'(rows[i]));
    end
    reg_write(REG_HASH_KEY, 32'(key));
  endtask

  // Note the edge that took the commit response, after which the ports stay closed
  function automatic void mark_closure();
    closure_mark = cycle;
    write_after_mark = -1;
    read_after_mark = -1;
    if (last_wr_fire_cycle == cycle) fail("write accepted at the edge that took the commit response");
  endfunction

  task automatic start_commit();
    reg_write(REG_CTRL, 32'h1);
    mark_closure();
  endtask

  task automatic finish_commit(matrix_t rows, address_t key, output commit_t outcome);
    logic [31:0] status;
    int polls;
    bit reported;
    polls = 0;
    reported = 0;
    outcome = COMMIT_LOST;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[STATUS_BUSY] && status[4:2] == 3'b000 && !reported) begin
        fail($sformatf("STATUS %h after a commit strobe, commit busy 0 with no outcome bit", status));
        reported = 1;
      end
    end while ((status[STATUS_BUSY] || status[4:2] == 3'b000) && polls < 300);
    closure_mark_seen = closure_mark;
    closure_mark = 0;
    if (int'(status[STATUS_DONE]) + int'(status[STATUS_REFUSED]) + int'(status[STATUS_SINGULAR]) != 1) begin
      fail($sformatf("commit ended with status %h", status));
    end
    if (status[STATUS_DONE]) outcome = COMMIT_DONE;
    else if (status[STATUS_REFUSED]) outcome = COMMIT_REFUSED;
    else if (status[STATUS_SINGULAR]) outcome = COMMIT_SINGULAR;
    reg_write(REG_STATUS, 32'h1C);
    reg_expect(REG_STATUS, 32'h0, 32'h1C);
    if (outcome == COMMIT_DONE) begin
      active_rows = rows;
      active_key = key;
    end
    check_active_mapping();
  endtask

  task automatic commit_mapping(matrix_t rows, address_t key, output commit_t outcome);
    load_shadow(rows, key);
    start_commit();
    finish_commit(rows, key, outcome);
  endtask

  task automatic check_active_mapping();
    for (int i = 0; i < ADDR_W; i++) begin
      reg_expect(REG_ACTIVE_ROW + 8'(4 * i), 32'(active_rows[i]));
    end
    reg_expect(REG_ACTIVE_KEY, 32'(active_key));
  endtask

  // Occupancy registers against the model at rest
  task automatic check_rest_registers();
    logic [31:0] stored;
    reg_expect(REG_FIFO_LEVEL, 32'h0, 32'h0000_FFFF);
    reg_expect(REG_RETBUF_LEVEL, 32'h0, 32'h7F7F_7F7F);
    reg_expect(REG_TRACKER_LEVEL, 32'h0, 32'h0000_7F7F);
    reg_read(REG_STORED, stored);
    if (stored[11:0] != 12'(model.stored)) begin
      fail($sformatf("STORED reads %0d, expected %0d", stored[11:0], model.stored));
    end
    reg_expect(REG_STATUS, {31'h0, model.stored == 0}, 32'h1);
  endtask

  task automatic check_ecc_counters();
    for (int g = 0; g < GROUPS; g++) begin
      reg_expect(REG_ECC_CORR + 8'(4 * g), 32'(expected_corrected[g]));
      reg_expect(REG_ECC_UNCORR + 8'(4 * g), 32'(expected_uncorrectable[g]));
    end
  endtask

  // Error injection

  function automatic logic [31:0] inject_word(int group, int position0, int position1, bit double_error, bit arm);
    logic [31:0] word;
    word = '0;
    word[8:0] = 9'(position0);
    word[17:9] = 9'(position1);
    word[18] = double_error;
    word[21:20] = 2'(group);
    word[31] = arm;
    return word;
  endfunction

  task automatic arm_injection(int group, int position0, int position1, bit double_error);
    reg_write(REG_INJECT, inject_word(group, position0, position1, double_error, 1'b1));
  endtask

  task automatic expect_disarmed();
    logic [31:0] value;
    reg_read(REG_INJECT, value);
    if (value[31] !== 1'b0) fail("injection still armed after a write to its group");
  endtask

  // Write one cell with a known injection and read it back
  task automatic injected_cell(int group, int position0, int position1, bit double_error, int lane);
    injected_cell_as(group, position0, position1, double_error, lane, double_error ? INJECT_DOUBLE : INJECT_SINGLE);
  endtask

  task automatic injected_cell_as(int group, int position0, int position1, bit double_error, int lane, inject_t effect);
    address_t address;
    int baseline;
    arm_injection(group, position0, position1, double_error);
    reg_expect(REG_INJECT, inject_word(group, position0, position1, double_error, 1'b1));
    address = address_in_group(group);
    suspect_group = group;
    suspect_kind = effect;
    queue_write(lane, address);
    wait_quiet();
    suspect_group = -1;
    expect_disarmed();
    baseline = model.uncorrectable_seen[group];
    queue_read(lane ^ 1, address);
    wait_quiet();
    if (effect == INJECT_DOUBLE) begin
      if (model.uncorrectable_seen[group] != baseline + 1) begin
        fail($sformatf("double error at %0d,%0d in group %0d not flagged on eg_err", position0, position1, group));
      end
      expected_uncorrectable[group]++;
    end
    else if (effect == INJECT_SINGLE) begin
      expected_corrected[group]++;
    end
    check_ecc_counters();
  endtask

  // Start-up

  // Set every piece of bench state, since gate-level runs start it at random
  function automatic void clear_bench_state();
    bench_ready = 0;
    checks_on = 0;
    joint_window = 0;
    cycle = 0;
    errors = 0;
    measuring = 0;
    window_cycles = 0;
    window_writes = 0;
    window_reads = 0;
    axi_reset_data_fires = 0;
    worst_latency = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    axi_abort = 0;
    axi_hold_bready = 0;
    axi_hold_rready = 0;
    axi_port_closed = 0;
    clk_release_edges = 1000;
    last_clk_rise = 0;
    last_axi_rise = -1;
    last_axi_reset_fall = -1;
    axi_output_changes.delete();
    axi_edge = 0;
    previous_phase = 0;
    last_axi_edge = 0;
    aw_cycle = -1;
    w_cycle = -1;
    ar_cycle = -1;
    last_wr_fire_cycle = -1;
    closure_mark = 0;
    closure_mark_seen = 0;
    replay_recording = 0;
    write_after_mark = -1;
    read_after_mark = -1;
    b_stalled = 0;
    r_stalled = 0;
    for (int lane = 0; lane < 2; lane++) begin
      wr_fire[lane] = 0;
      rd_fire[lane] = 0;
      eg_fire[lane] = 0;
      fr_fire[lane] = 0;
      eg_stalled[lane] = 0;
      plain_latency[lane] = 0;
      write_random[lane] = 0;
      read_random[lane] = 0;
      last_read_cycle[lane] = -1;
      last_write_cycle[lane] = -1;
      last_fr_cycle[lane] = -1;
      write_count[lane] = 0;
      longest_write_gap[lane] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      expected_corrected[g] = 0;
      expected_uncorrectable[g] = 0;
    end
  endfunction

  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    joint_window = 1;
    step(2 * RESET_AXI_CYCLES + 2);
    bench_ready = 1;
    checks_on = 1;
    rst_n = 1;
    axi_rst_n = 1;
    step(6);
    joint_window = 0;
    wait_ports_open();
  endtask

  function automatic void idle_pins();
    rst_n = 1;
    axi_rst_n = 1;
    for (int lane = 0; lane < 2; lane++) begin
      wr_valid[lane] = 0;
      wr_data[lane] = '0;
      wr_tag[lane] = '0;
      wr_addr[lane] = '0;
      rd_valid[lane] = 0;
      rd_addr[lane] = '0;
      eg_ready[lane] = 1;
      ready_mode[lane] = READY_ALWAYS;
      ready_percent[lane] = 100;
      write_percent[lane] = 100;
      read_percent[lane] = 100;
      random_group[lane] = -1;
      first_valid_cycle[lane] = -1;
    end
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    scan_en = 0;
    scan_in = '0;
    suspect_group = -1;
    suspect_kind = INJECT_NONE;
    active_rows = identity_matrix();
    active_key = '0;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    clear_bench_state();
    model = new();
    shadow_held = new();
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
    free_pool = new();
    full_pool = new();
    free_pool.fill();
    idle_pins();
    $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "reset_both") begin
      random_start();
    end
    else begin
      power_up();
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "raw": test_raw();
      "same_group": test_same_group();
      "egress": test_egress();
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "registers": test_registers();
      "commit": test_commit();
      "ecc": test_ecc();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("status_ecc")) test_status_ecc();

    // Drain and compare at rest
    stop_traffic();
    for (int lane = 0; lane < 2; lane++) begin
      ready_mode[lane] = READY_ALWAYS;
    end
    wait_quiet();
    step(40);
    if (!model.drained()) fail("cells outstanding at the end");
    check_rest_registers();
    check_ecc_counters();
    check_status_summary();
    finish_bench();
  end

  // Workload

  task automatic test_workload();
    localparam int PREFILL = 512;
    localparam int WARMUP = 100;
    localparam int WINDOW = 1500;
    real write_rate;
    real read_rate;

    $display("workload: prefill %0d cells", PREFILL);
    write_random[0] = 1;
    write_random[1] = 1;
    while (model.writes_accepted < PREFILL) begin
      step();
    end

    $display("workload: both write and both read lanes offered every cycle");
    read_random[0] = 1;
    read_random[1] = 1;
    step(WARMUP);
    window_cycles = 0;
    window_writes = 0;
    window_reads = 0;
    measuring = 1;
    step(WINDOW);
    measuring = 0;
    write_rate = real'(window_writes) / real'(window_cycles);
    read_rate = real'(window_reads) / real'(window_cycles);
    $display("workload: %0d writes and %0d reads in %0d cycles, %0d cells stored, %0d addresses free",
             window_writes, window_reads, window_cycles, model.stored, free_pool.size());
    $display("FIGURE write_rate %0.3f", write_rate);
    $display("FIGURE read_rate %0.3f", read_rate);
    stop_traffic();
    wait_quiet();
  endtask

  // Read latency without contention

  task automatic test_latency();
    address_t addresses [16];
    int worst;
    int best;
    for (int i = 0; i < 16; i++) begin
      addresses[i] = address_in_group(i % GROUPS, (i / GROUPS) % 2);
      queue_write(i % 2, addresses[i]);
    end
    wait_quiet();
    step(20);
    worst = 0;
    best = 1000;
    for (int i = 0; i < 16; i++) begin
      int lane;
      longint accepted;
      int latency;
      lane = (i / 2) % 2;
      queue_read(lane, addresses[i]);
      wait_read_accepted(lane, addresses[i], accepted);
      wait_quiet();
      latency = int'(first_valid_cycle[lane] - 1 - accepted);
      if (last_fr_cycle[lane] != accepted + 13) begin
        fail($sformatf("address freed %0d cycles after the read, expected between edges 12 and 13",
                       last_fr_cycle[lane] - accepted - 1));
      end
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      step(i % 3);
    end
    $display("latency: %0d to %0d cycles over 16 reads", best, worst);
    if (best != worst) fail($sformatf("read latency varies without contention (%0d to %0d)", best, worst));
    $display("FIGURE read_latency %0d", worst);
    overlapping_reads();
  endtask

  // Reads of different groups in flight together on both lanes
  task automatic overlapping_reads();
    address_t stored [GROUPS][$];
    int reads;
    $display("latency: overlapping reads of different groups on both lanes, each at the plain latency");
    for (int g = 0; g < GROUPS; g++) begin
      address_t picked [$];
      distinct_addresses(g, 40, picked);
      stored[g] = picked;
      foreach (picked[i]) queue_write(i % 2, picked[i]);
    end
    wait_quiet();
    step(20);
    plain_latency = '{1, 1};
    reads = 0;

    // Offer at most one read per group at each edge, so that no two reads meet
    for (int i = 0; i < 160; i++) begin
      int taken;
      taken = -1;
      for (int lane = 0; lane < 2; lane++) begin
        int group;
        group = rng.below(GROUPS);
        if (group == taken) group = (group + 1) % GROUPS;
        if (rng.chance(55) && stored[group].size() > 0) begin
          queue_read(lane, stored[group].pop_front());
          taken = group;
          reads++;
        end
      end
      step();
    end
    wait_quiet();
    plain_latency = '{0, 0};
    $display("latency: %0d overlapping reads, worst %0d cycles", reads, worst_latency);
    for (int g = 0; g < GROUPS; g++) begin
      while (stored[g].size() > 0) queue_read(g % 2, stored[g].pop_front());
    end
    wait_quiet();
  endtask

  // Read after write

  task automatic flood_group(int lane, int group, int count, address_t avoid);
    for (int i = 0; i < count; i++) begin
      address_t address;
      do address = address_in_group(group); while (address == avoid);
      queue_write(lane, address);
    end
  endtask

  task automatic raw_case(string scenario, int distance, inout string summary);
    address_t target;
    int write_lane;
    int read_lane;
    int group;
    longint accepted;
    longint read_cycle;
    write_lane = (distance < 0 ? -distance : distance) % 2;
    read_lane = ((distance < 0 ? -distance : distance) / 2) % 2;
    group = rng.below(GROUPS);
    target = address_in_group(scenario == "behind_late" ? (group + 1) % GROUPS : group);

    // Store an older cell first
    queue_write(read_lane, target);
    wait_quiet();

    if (scenario == "stalled") begin
      flood_group(write_lane ^ 1, group, 40, target);
      flood_group(write_lane, group, 8, target);
    end
    else if (scenario == "behind_late") begin
      flood_group(write_lane ^ 1, group, 40, target);
      flood_group(write_lane, group, 8, target);
    end

    if (distance >= 0) begin
      queue_write(write_lane, target);
      if (scenario == "plain" && distance == 0) begin
        queue_read(read_lane, target);
        wait_write_accepted(write_lane, target, accepted);
      end
      else begin
        wait_write_accepted(write_lane, target, accepted);
        if (distance == 0) begin
          fail("same-edge read needs an unstalled write port");
        end
        else begin
          queue_read(read_lane, target, distance - 1);
        end
      end
    end
    else begin
      queue_read(read_lane, target);
      wait_read_accepted(read_lane, target, read_cycle);
      queue_write(write_lane, target, -distance - 1);
    end
    wait_quiet();
    summary = {summary, $sformatf(" %0d:%0d", distance, first_valid_cycle[read_lane] - 1 - last_read_cycle[read_lane])};
  endtask

  task automatic test_raw();
    string scenarios [3] = '{"plain", "stalled", "behind_late"};
    string summary;
    foreach (scenarios[s]) begin
      $display("raw: %s writes, reads 0 to 8 cycles later", scenarios[s]);
      summary = "";
      for (int distance = (s == 0 ? 0 : 1); distance <= 8; distance++) begin
        raw_case(scenarios[s], distance, summary);
      end
      $display("raw: read latency by distance%s", summary);
    end
    $display("raw: reads accepted before the write (either cell allowed)");
    summary = "";
    for (int distance = -3; distance < 0; distance++) begin
      raw_case("plain", distance, summary);
    end
    same_edge_stalled();
    $display("raw: case A of the protocol models, a write held behind a group 0 write out of credit");
    for (int skew = -1; skew <= 1; skew++) held_write_case(11, skew);
    for (int read_cycle = 12; read_cycle <= 19; read_cycle++) held_write_case(read_cycle, 0);
    for (int group = 0; group < GROUPS; group++) begin
      repeated_address(group);
      for (int bank = 0; bank < 2; bank++) begin
        repeated_address_under_reads(group, bank);
        write_beside_stream(group, bank);
        passed_write_beside_stream(group, bank);
      end
    end
  endtask

  // Several writes to one address queued among writes to both banks of its group
  task automatic repeated_address(int group);
    $display("raw: four writes to one address among twelve others in group %0d, the last one remains", group);
    for (int round = 0; round < 12; round++) begin
      address_t target;
      address_t others [$];
      bit [15:0] chosen;
      target = address_in_group(group);
      distinct_addresses(group, 13, others);
      foreach (others[i]) begin
        if (others[i] == target) begin
          others.delete(i);
          break;
        end
      end

      // Keep the four close, so that they wait in the FIFO together
      chosen = 16'b10_1011 << (2 + rng.below(9));
      for (int i = 0; i < 16; i++) begin
        queue_write(i % 2, chosen[i] ? target : others[i - $countones(chosen & ((16'(1) << i) - 16'(1)))]);
      end
      wait_quiet();
      queue_read(round % 2, target);
      for (int i = 0; i < 12; i++) queue_read(i % 2, others[i]);
      wait_quiet();
    end
  endtask

  // Two writes to one bank beside a stream to the other bank, the second passed in the FIFO
  // A read of their bank holds the first in its bank stage, so the stream's writes are fetched past the
  // second. A read of the streamed bank then holds that stage as the second arrives in its own.
  task automatic passed_write_beside_stream(int group, int bank);
    $display("raw: a write passed in the FIFO by a stream to bank %0d of group %0d still reaches its bank", bank, group);
    for (int round = 0; round < 6; round++) begin
      address_t stream [$];
      address_t lone [$];
      address_t streamed_bank [$];
      longint accepted;
      longint read_cycle;
      int latency;
      distinct_in_bank(group, bank ^ 1, 3, lone);
      distinct_in_bank(group, bank, 62, stream);
      streamed_bank.push_back(stream.pop_back());
      queue_write(1, lone[2]);
      queue_write(1, streamed_bank[0]);
      wait_quiet();
      foreach (stream[i]) queue_write(0, stream[i], i == 0 ? 10 : 0);
      queue_write(1, lone[0], 14);
      queue_write(1, lone[1]);
      queue_read(1, lone[2], 15 + round / 2);
      queue_read(1, streamed_bank[0], round % 2);
      wait_write_accepted(1, lone[1], accepted);
      queue_read(1, lone[1], 1);
      wait_read_accepted(1, lone[1], read_cycle);
      while (model.outstanding(1) > 0) step();
      latency = last_latency[1];
      if (latency > STREAM_READ_LATENCY) begin
        fail($sformatf("passed write to bank %0d of group %0d held %0d cycles behind younger writes to bank %0d",
                       bank ^ 1, group, latency, bank));
      end
      wait_quiet();
      foreach (stream[i]) queue_read(i % 2, stream[i]);
      foreach (lone[i]) queue_read(0, lone[i]);
      queue_read(0, streamed_bank[0]);
      wait_quiet();
    end
  endtask

  // Two writes to one address around a burst that fills the collision FIFO while reads hold their bank
  // Two lead writes wait in the issue and bank stages behind the reads, so the burst queues in the
  // FIFO until it is nearly full. Writes to the other bank come between the two to one address.
  task automatic repeated_address_under_reads(int group, int bank);
    address_t targets [$];
    address_t held [$];
    address_t other [$];
    $display("raw: two writes to one address across a full collision FIFO in bank %0d of group %0d", bank, group);
    distinct_in_bank(group, bank, 20, held);
    distinct_in_bank(group, bank ^ 1, 24, other);
    for (int i = 0; i < 8; i++) begin
      targets.push_back(held.pop_back());
      queue_write(i % 2, targets[i]);
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      address_t target;
      int lead;
      target = held[round];
      lead = 12 + round / 3;
      for (int i = 0; i < 30; i++) queue_read(i % 2, targets[i % targets.size()]);
      queue_write(0, held[6 + 2 * round], lead);
      queue_write(0, held[7 + 2 * round]);
      queue_write(0, target);
      for (int i = 0; i < 3; i++) queue_write(0, other[4 * round + i]);
      queue_write(0, target);
      queue_write(1, other[4 * round + 3], lead + 4 + round % 3);
      wait_quiet();
      queue_read(round % 2, target);
      wait_quiet();
    end
    foreach (targets[i]) queue_read(i % 2, targets[i]);
    wait_quiet();
  endtask

  // A write to one bank reaches it while the other lane streams writes to the other bank
  // A read of the streamed bank holds its write stage as the lone write arrives, so that both
  // stages are full when the read has gone. The FIFO stays below four entries, so reads go first.
  task automatic write_beside_stream(int group, int bank);
    $display("raw: one write to bank %0d of group %0d beside a stream to bank %0d and reads of that bank", bank ^ 1,
             group, bank);
    for (int offset = 0; offset < 8; offset++) begin
      address_t stream [$];
      address_t blockers [$];
      address_t target [$];
      longint accepted;
      longint read_cycle;
      int latency;
      distinct_in_bank(group, bank ^ 1, 1, target);
      distinct_in_bank(group, bank, 64, stream);
      blockers.push_back(stream.pop_back());
      queue_write(1, blockers[0]);
      wait_quiet();
      foreach (stream[i]) queue_write(0, stream[i]);
      queue_write(1, target[0], 20);
      queue_read(1, blockers[0], 16 + offset);
      wait_write_accepted(1, target[0], accepted);
      queue_read(1, target[0], 1);
      wait_read_accepted(1, target[0], read_cycle);
      while (model.outstanding(1) > 0) step();
      latency = last_latency[1];
      if (latency > STREAM_READ_LATENCY) begin
        fail($sformatf("write to bank %0d of group %0d held %0d cycles behind younger writes to bank %0d", bank ^ 1,
                       group, latency, bank));
      end
      wait_quiet();
      foreach (stream[i]) queue_read(i % 2, stream[i]);
      queue_read(0, target[0]);
      wait_quiet();
    end
  endtask

  // Case A of the protocol models, every cycle three later than in its table
  // Lane 1 writes address 1 (W) behind a group 0 write (X) that waits for three credit checks, and rd1 reads
  // address 1 in W's cycle or later. Reads of other rows of group 0 bank 0 take the bank from its writes in
  // the cycles of the case, moved by skew.
  task automatic held_write_case(int read_cycle, int skew);
    localparam int SHIFT = 3;
    address_t target;
    address_t group0 [$];
    address_t written [$];
    address_t other_rows [$];
    transfer_t script [$];
    target = 1;
    if (group_now(target) != 1) fail("case A needs the mapping of reset");
    distinct_in_bank(0, 0, 16, group0);
    for (int i = 0; i < 3; i++) other_rows.push_back(group0.pop_back());
    written = group0;
    foreach (other_rows[i]) queue_write(i % 2, other_rows[i]);
    wait_quiet();

    // Build the script cycle by cycle
    for (int c = 1 - SHIFT; c <= 19; c++) begin
      if (c inside {2, 3, 4, 7, 9, 10}) script.push_back(scripted(c + SHIFT, 0, 0, group0.pop_front()));
      if (c inside {1, 2, 3, 4, 7, 8, 10}) script.push_back(scripted(c + SHIFT, 0, 1, group0.pop_front()));
      if (c == 5 || c == 11) script.push_back(scripted(c + SHIFT, 0, 1, target));
      if (c == 6) script.push_back(scripted(c + SHIFT, 0, 0, target));
      if (c == read_cycle) script.push_back(scripted(c + SHIFT, 1, 1, target));
      if (c == skew - 1 || c == skew + 4 || c == skew + 5) script.push_back(scripted(c + SHIFT, 1, 0, other_rows.pop_front()));
    end
    replay_case($sformatf("case A, read in cycle %0d, bank reads moved by %0d", read_cycle, skew), script);
    $display("raw: case A, read in cycle %0d shown after %s cycles, bank reads moved by %0d after %s", read_cycle,
             number_list(replay_latency[1]), skew, number_list(replay_latency[0]));

    // Read back the group 0 cells and address 1
    foreach (written[i]) queue_read(i % 2, written[i]);
    queue_read(0, target);
    wait_quiet();
  endtask

  // Same-edge read of a write that then waits for credit
  task automatic same_edge_stalled();
    $display("raw: same-edge reads of writes held for credit");
    for (int i = 0; i < 6; i++) begin
      address_t target;
      int group;
      int write_lane;
      int read_lane;
      write_lane = i % 2;
      read_lane = (i / 2) % 2;
      group = rng.below(GROUPS);
      target = address_in_group(i >= 3 ? (group + 1) % GROUPS : group);
      queue_write(read_lane, target);
      wait_quiet();
      flood_group(write_lane ^ 1, group, 40, target);
      flood_group(write_lane, group, 6, target);
      queue_write(write_lane, target);
      while (!(wr_valid[write_lane] === 1'b1 && wr_addr[write_lane] == target)) begin
        step();
      end
      queue_read(read_lane, target);
      wait_quiet();
    end
  endtask

  // Both lanes on one group

  task automatic test_same_group();
    address_t targets [$];
    int group;
    group = rng.below(GROUPS);

    $display("same_group: both lanes stream into group %0d with same-address pairs", group);
    for (int lane = 0; lane < 2; lane++) begin
      write_count[lane] = 0;
      longest_write_gap[lane] = 0;
    end
    for (int i = 0; i < 300; i++) begin
      address_t first;
      address_t second;
      first = address_in_group(group);
      second = (i % 5 == 0) ? first : address_in_group(group);
      queue_write(0, first);
      queue_write(1, second);
      if (i % 5 == 0) targets.push_back(first);
    end
    wait_quiet();
    $display("same_group: lane writes %0d and %0d, longest gaps %0d and %0d cycles", write_count[0],
             write_count[1], longest_write_gap[0], longest_write_gap[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (longest_write_gap[lane] > 24) fail($sformatf("lane %0d starved for %0d cycles", lane, longest_write_gap[lane]));
    end
    foreach (targets[i]) begin
      queue_read(i % 2, targets[i]);
    end
    wait_quiet();

    $display("same_group: same-address pairs in one cycle without stalls");
    targets.delete();
    for (int i = 0; i < 16; i++) begin
      address_t address;
      address = address_in_group(i % GROUPS);
      queue_write(0, address, 6);
      queue_write(1, address, 6);
      targets.push_back(address);
    end
    wait_quiet();
    foreach (targets[i]) begin
      queue_read(i % 2, targets[i]);
    end
    wait_quiet();

    $display("same_group: both lanes read one group at the same edge");
    begin
      address_t pairs [12];
      int late_lane;
      int previous_late;
      previous_late = -1;
      for (int i = 0; i < 12; i++) begin
        pairs[i] = address_in_group(group);
        queue_write(i % 2, pairs[i]);
      end
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        longint accepted [2];
        int latency [2];
        queue_read(0, pairs[2 * i]);
        queue_read(1, pairs[2 * i + 1]);
        fork
          wait_read_accepted(0, pairs[2 * i], accepted[0]);
          wait_read_accepted(1, pairs[2 * i + 1], accepted[1]);
        join
        wait_quiet();
        for (int lane = 0; lane < 2; lane++) begin
          latency[lane] = int'(first_valid_cycle[lane] - 1 - accepted[lane]);
        end
        late_lane = latency[1] > latency[0] ? 1 : 0;
        $display("same_group: pair %0d latencies %0d and %0d", i, latency[0], latency[1]);
        if (accepted[0] != accepted[1]) fail("paired reads not accepted at one edge");
        else if (latency[late_lane] != 12 || latency[late_lane ^ 1] != 11) begin
          fail($sformatf("reads of one group at one edge took %0d and %0d cycles, expected 11 and 12", latency[0], latency[1]));
        end
        else if (late_lane == previous_late) fail("dispatch priority did not alternate between the lanes");
        previous_late = late_lane;
        step(3 + i);
      end
    end

    for (int target_group = 0; target_group < GROUPS; target_group++) begin
      meet_in_group(target_group);
      hold_one_bank(target_group);
      for (int bank = 0; bank < 2; bank++) begin
        reads_beside_writes(target_group, bank);
        writes_beside_reads(target_group, bank);
        for (int round = 0; round < 2; round++) paired_writes_under_reads(target_group, bank);
      end
      for (int trial = 0; trial < 4; trial++) mirrored_banks(target_group, trial);
    end

    $display("same_group: case B of the protocol models, two writes of one address ready together");
    for (int blocked_group = 0; blocked_group < GROUPS; blocked_group++) begin
      pair_grant_case(blocked_group);
    end

    $display("same_group: later write on the other lane while the older one waits for credit");
    for (int i = 0; i < 12; i++) begin
      int stalled_lane;
      int blocked_group;
      int other_group;
      address_t target;
      longint accepted;
      stalled_lane = i % 2;
      blocked_group = rng.below(GROUPS);
      other_group = (blocked_group + 1 + rng.below(GROUPS - 1)) % GROUPS;
      target = address_in_group(other_group);
      flood_group(stalled_lane, blocked_group, 10, target);
      queue_write(stalled_lane, target);
      wait_write_accepted(stalled_lane, target, accepted);
      queue_write(stalled_lane ^ 1, target, (i / 2) % 4);
      wait_quiet();
      queue_read(i % 2, target);
      wait_quiet();
    end
  endtask

  // Case B of the protocol models, with group 0 and address 1 turned by blocked_group
  // Lane 1 writes the target behind a write to the blocked group that waits one credit check, and lane 0
  // writes it a cycle later. Both reads of the target must return lane 0's data.
  task automatic pair_grant_case(int blocked_group);
    address_t target;
    address_t blocked [$];
    transfer_t script [$];
    target = address_t'((blocked_group + 1) % GROUPS);
    if (group_now(target) != (blocked_group + 1) % GROUPS) fail("case B needs the mapping of reset");
    distinct_in_bank(blocked_group, 0, 8, blocked);
    for (int c = 1; c <= 4; c++) begin
      script.push_back(scripted(c, 0, 0, blocked[2 * c - 2]));
      script.push_back(scripted(c, 0, 1, blocked[2 * c - 1]));
    end
    script.push_back(scripted(5, 0, 1, target));
    script.push_back(scripted(6, 0, 0, target));
    script.push_back(scripted(6, 1, 0, target));
    script.push_back(scripted(20, 1, 0, target));
    replay_case($sformatf("case B on group %0d", blocked_group), script);
    $display("same_group: case B on group %0d, both reads of address %0d shown after %s cycles", blocked_group,
             target, number_list(replay_latency[0]));
    foreach (blocked[i]) queue_read(i % 2, blocked[i]);
    wait_quiet();
  endtask

  // Writes and reads of both lanes on six addresses of one group
  task automatic meet_in_group(int group);
    address_t hot [6];
    $display("same_group: writes and reads meet on six addresses of group %0d", group);
    for (int i = 0; i < 6; i++) begin
      do hot[i] = address_in_group(group, i % 2); while (i >= 2 && (hot[i] == hot[i - 2] || (i >= 4 && hot[i] == hot[i - 4])));
      queue_write(i % 2, hot[i]);
    end
    wait_quiet();
    for (int i = 0; i < 400; i++) begin
      queue_write(i % 2, hot[rng.below(6)]);
      queue_read(i % 2, hot[rng.below(6)], rng.chance(20) ? 1 : 0);
    end
    wait_quiet();
    foreach (hot[i]) queue_read(i % 2, hot[i]);
    wait_quiet();
  endtask

  // Same-address pairs on both lanes while reads hold the bank, so that the collision FIFO fills up
  // Reads keep the bank while the FIFO holds fewer than four writes, and gaps between the pairs let credits
  // gather, so that a pair can land in the lowest and the highest slot. Lane 1's cell must remain.
  task automatic paired_writes_under_reads(int group, int bank);
    address_t held [$];
    address_t fresh [$];
    $display("same_group: same-address pairs on both lanes into bank %0d of group %0d behind reads of that bank",
             bank, group);
    distinct_in_bank(group, bank, 48, fresh);
    for (int i = 0; i < 8; i++) begin
      held.push_back(fresh.pop_back());
      queue_write(i % 2, held[i]);
    end
    wait_quiet();
    for (int i = 0; i < 30; i++) queue_read(i % 2, held[i % held.size()]);
    foreach (fresh[i]) begin
      int gap;
      gap = rng.chance(70) ? 1 + rng.below(2) : 0;
      queue_write(0, fresh[i], gap);
      queue_write(1, fresh[i], gap);
    end
    wait_quiet();
    foreach (fresh[i]) queue_read(i % 2, fresh[i]);
    wait_quiet();
  endtask

  // Run one dense stream into a group and again with the banks swapped, and compare the timing
  // The scheduler's rules treat both banks alike, so the swapped stream must be accepted and delivered in
  // exactly the same cycles. A write ordered against the wrong age shows as a read that waits a cycle more.
  task automatic mirrored_banks(int group, int trial);
    localparam int CYCLES = 48;
    transfer_t script [$];
    transfer_t swapped [$];
    transfer_t seen [2][$];
    int latency [2][$];
    int written;
    longint start [2];
    written = 0;
    if (group_now(address_t'(group)) != group) fail("swapped banks need the mapping of reset");

    // Write rows of both banks on both lanes, and read recent ones on lane 0
    for (int c = 1; c <= CYCLES; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rng.chance(90)) begin
          address_t address;
          address = address_t'((rng.below(6) << 3) | (rng.below(2) << 2) | group);
          script.push_back(scripted(c, 0, lane, address));
          written++;
        end
      end
      if (written > 2 && rng.chance(45)) begin
        script.push_back(scripted(c, 1, 0, script[script.size() - 1 - rng.below(3)].address));
      end
    end
    foreach (script[i]) begin
      swapped.push_back(script[i]);
      swapped[i].address = script[i].address ^ address_t'(4);
    end

    for (int run = 0; run < 2; run++) begin
      drive_script(run == 0 ? script : swapped, start[run]);
      foreach (replay_seen[i]) begin
        seen[run].push_back(replay_seen[i]);
        seen[run][i].cycle -= int'(start[run]);
      end
      latency[run] = replay_latency[0];
    end
    $display("same_group: group %0d stream %0d, %0d transfers, lane 0 latencies %s", group, trial, seen[0].size(),
             number_list(latency[0]));
    if (seen[0].size() != seen[1].size() || latency[0] != latency[1]) begin
      fail($sformatf("group %0d stream %0d with banks swapped: lane 0 latencies %s, expected %s", group, trial,
                     number_list(latency[1]), number_list(latency[0])));
    end
    else begin
      foreach (seen[0][i]) begin
        if (seen[0][i].cycle != seen[1][i].cycle || seen[0][i].address != (seen[1][i].address ^ address_t'(4))) begin
          fail($sformatf("group %0d stream %0d with banks swapped: transfer %0d in cycle %0d, expected %0d", group,
                         trial, i, seen[1][i].cycle, seen[0][i].cycle));
          break;
        end
      end
    end

    // Read back every address of the stream once
    for (int address = group; address < 6 << 3; address += GROUPS) queue_read(address % 2, address_t'(address));
    wait_quiet();
  endtask

  // Reads of one bank take it ahead of a write stream that leaves the collision FIFO short of four
  task automatic reads_beside_writes(int group, int bank);
    address_t targets [$];
    address_t fresh [$];
    $display("same_group: reads of bank %0d of group %0d at the plain latency beside writes at 3/4 rate", bank, group);
    distinct_in_bank(group, bank, 110, fresh);
    for (int i = 0; i < 12; i++) begin
      targets.push_back(fresh.pop_back());
      queue_write(i % 2, targets[i]);
    end
    wait_quiet();

    // Write three cycles in four, so that a read taking the bank every eighth cycle leaves room
    foreach (fresh[i]) queue_write(0, fresh[i], i % 3 == 2 ? 1 : 0);
    plain_latency[1] = 1;
    foreach (targets[i]) queue_read(1, targets[i], i == 0 ? 12 : 7);
    while (model.outstanding(1) > 0 || read_queue[1].size() > 0) step();
    plain_latency[1] = 0;
    wait_quiet();
    foreach (fresh[i]) queue_read(i % 2, fresh[i]);
    foreach (targets[i]) queue_read(i % 2, targets[i]);
    wait_quiet();
  endtask

  // Writes of one bank keep their pace while reads of both lanes hold it
  // Once four writes wait, the oldest goes first, so writes at half rate never run out of credit.
  task automatic writes_beside_reads(int group, int bank);
    address_t targets [$];
    address_t fresh [$];
    $display("same_group: writes to bank %0d of group %0d every second cycle under reads of that bank", bank, group);
    distinct_in_bank(group, bank, 56, fresh);
    for (int i = 0; i < 16; i++) begin
      targets.push_back(fresh.pop_back());
      queue_write(i % 2, targets[i]);
    end
    wait_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      write_count[lane] = 0;
      longest_write_gap[lane] = 0;
    end
    for (int i = 0; i < 200; i++) queue_read(i % 2, targets[i % targets.size()]);
    foreach (fresh[i]) queue_write(0, fresh[i], i == 0 ? 20 : 1);
    wait_quiet();
    $display("same_group: %0d writes, longest gap %0d cycles", write_count[0], longest_write_gap[0]);
    if (longest_write_gap[0] > WRITE_PACE_GAP) begin
      fail($sformatf("writes every second cycle held %0d cycles apart by reads of their bank", longest_write_gap[0]));
    end
    foreach (fresh[i]) queue_read(i % 2, fresh[i]);
    foreach (targets[i]) queue_read(i % 2, targets[i]);
    wait_quiet();
  endtask

  // Writes to a bank that reads keep busy
  task automatic hold_one_bank(int group);
    address_t held [$];
    address_t fresh [$];
    $display("same_group: writes keep flowing while reads hold bank 0 of group %0d", group);
    distinct_addresses(group, 136, fresh);
    for (int i = fresh.size() - 1; i >= 0; i--) begin
      if (bank_of(active_rows, active_key, fresh[i]) != 0) fresh.delete(i);
    end
    for (int i = 0; i < 16; i++) begin
      held.push_back(fresh.pop_back());
      queue_write(i % 2, held[i]);
    end
    wait_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      write_count[lane] = 0;
      longest_write_gap[lane] = 0;
    end
    for (int i = 0; i < 240; i++) begin
      queue_read(i % 2, held[i % held.size()]);
    end
    foreach (fresh[i]) begin
      queue_write(i % 2, fresh[i]);
    end
    wait_quiet();
    $display("same_group: %0d and %0d writes to the busy bank, longest gaps %0d and %0d cycles", write_count[0],
             write_count[1], longest_write_gap[0], longest_write_gap[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (longest_write_gap[lane] > 24) fail($sformatf("lane %0d writes held %0d cycles behind reads of one bank", lane, longest_write_gap[lane]));
    end
    foreach (fresh[i]) queue_read(i % 2, fresh[i]);
    wait_quiet();
  endtask

  // Egress back-pressure

  task automatic prefill(int count, int group = -1);
    for (int lane = 0; lane < 2; lane++) begin
      random_group[lane] = group;
      write_random[lane] = 1;
    end
    while (model.writes_accepted < count) begin
      step();
    end
    for (int lane = 0; lane < 2; lane++) begin
      write_random[lane] = 0;
      random_group[lane] = -1;
    end
    wait_quiet();
  endtask

  task automatic test_egress();
    address_t stopped_reads [$];
    address_t running_reads [$];
    int start;
    logic [31:0] value;

    $display("egress: random eg_ready on both lanes");
    prefill(400);
    for (int round = 0; round < 3; round++) begin
      int percents [3] = '{50, 85, 20};

      for (int lane = 0; lane < 2; lane++) begin
        ready_mode[lane] = READY_RANDOM;
        ready_percent[lane] = percents[(round + lane) % 3];
        write_random[lane] = 1;
        write_percent[lane] = 50;
        read_random[lane] = 1;
        read_percent[lane] = 70;
      end
      step(300);
    end
    stop_traffic();
    for (int lane = 0; lane < 2; lane++) begin
      ready_mode[lane] = READY_ALWAYS;
      write_percent[lane] = 100;
      read_percent[lane] = 100;
    end
    wait_quiet();

    // Visit every lane and group twice, so that a slot count left wrong by the first visit shows
    for (int scenario = 0; scenario < 4 * GROUPS; scenario++) begin
      int group;
      int stopped;
      stopped = scenario % 2;
      group = (scenario / 2 + scenario) % GROUPS;
      $display("egress: eg%0d_ready held low, lane %0d reads group %0d only", stopped, stopped, group);
      stopped_reads.delete();
      running_reads.delete();
      full_pool.clear();
      for (int i = 0; i < 70; i++) begin
        stopped_reads.push_back(address_in_group(group));
        queue_write(i % 2, stopped_reads[i]);
      end
      for (int i = 0; i < 60; i++) begin
        running_reads.push_back(address_t'(rng.below(CELLS)));
        if (i % 3 == 0) running_reads[i] = address_in_group(group);
        queue_write(i % 2, running_reads[i]);
      end
      wait_quiet();
      ready_mode[stopped] = READY_LOW;
      foreach (stopped_reads[i]) queue_read(stopped, stopped_reads[i]);
      step(150);
      reg_read(REG_RETBUF_LEVEL, value);
      $display("egress: return buffer levels %0d %0d %0d %0d with lane %0d stopped", value[6:0], value[14:8],
               value[22:16], value[30:24], stopped);
      if (value[8 * group +: 7] > 7'(SLOT_LIMIT)) fail($sformatf("stopped lane holds %0d slots of group %0d", value[8 * group +: 7], group));
      if (value[8 * group +: 7] < 7'(SLOT_LIMIT - 8)) fail($sformatf("stopped lane holds only %0d slots of group %0d", value[8 * group +: 7], group));
      reg_read(REG_TRACKER_LEVEL, value);
      $display("egress: tracker levels %0d %0d", value[6:0], value[14:8]);
      foreach (running_reads[i]) queue_read(stopped ^ 1, running_reads[i]);
      start = int'(cycle);
      while (model.outstanding(stopped ^ 1) > 0 || read_queue[stopped ^ 1].size() > 0) begin
        step();
        if (cycle - start > 1500) begin
          fail($sformatf("lane %0d blocked while eg%0d_ready is low (review case 3)", stopped ^ 1, stopped));
          break;
        end
      end
      $display("egress: lane %0d finished %0d reads in %0d cycles while lane %0d held %0d", stopped ^ 1,
               running_reads.size(), cycle - start, stopped, model.outstanding(stopped));
      if (cycle - start > running_reads.size() + 30) begin
        fail($sformatf("lane %0d slowed to %0d cycles for %0d reads while eg%0d_ready is low", stopped ^ 1,
                       cycle - start, running_reads.size(), stopped));
      end
      ready_mode[stopped] = READY_RANDOM;
      ready_percent[stopped] = 30;
      step(100);
      ready_mode[stopped] = READY_ALWAYS;
      wait_quiet();
    end

    for (int group = 0; group < GROUPS; group++) begin
      for (int held = EGRESS_CELLS; held <= SLOT_LIMIT + EGRESS_CELLS; held += 4) begin
        latency_beside_stopped_lane((held / 4 + group) % 2, group, held);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      fill_return_buffer(group, group % 2);
    end
  endtask

  // Read count cells of one group on a stopped lane, so that it holds all but the three in its egress buffer
  task automatic stop_lane_on_group(int stopped, int group, int count, ref address_t held [$]);
    distinct_addresses(group, count, held);
    foreach (held[i]) queue_write(i % 2, held[i]);
    wait_quiet();
    ready_mode[stopped] = READY_LOW;
    foreach (held[i]) queue_read(stopped, held[i]);
    while (read_queue[stopped].size() > 0 || rd_valid[stopped] === 1'b1) step();
    step(30);
  endtask

  function automatic int slots_held(int count);
    if (count <= EGRESS_CELLS) return 0;
    return (count - EGRESS_CELLS > SLOT_LIMIT) ? SLOT_LIMIT : count - EGRESS_CELLS;
  endfunction

  // Reads of one lane keep the plain latency while the other lane holds slots of the same group
  task automatic latency_beside_stopped_lane(int stopped, int group, int held_count);
    address_t held [$];
    address_t running [$];
    logic [31:0] value;
    int running_lane;
    running_lane = stopped ^ 1;
    $display("egress: lane %0d holds %0d slots of group %0d, lane %0d reads at the plain latency", stopped,
             slots_held(held_count), group, running_lane);
    distinct_addresses(group, 16, running);
    foreach (running[i]) queue_write(i % 2, running[i]);
    stop_lane_on_group(stopped, group, held_count, held);
    reg_read(REG_RETBUF_LEVEL, value);
    if (value[8 * group +: 7] != 7'(slots_held(held_count))) begin
      fail($sformatf("group %0d return buffer holds %0d slots, expected %0d for %0d reads on stopped lane %0d", group,
                     value[8 * group +: 7], slots_held(held_count), held_count, stopped));
    end

    // Space the reads, so that a slot looked up too early shows as a short latency
    plain_latency[running_lane] = 1;
    foreach (running[i]) begin
      queue_read(running_lane, running[i], i == 0 ? 0 : 1 + rng.below(3));
    end
    while (model.outstanding(running_lane) > 0 || read_queue[running_lane].size() > 0) step();
    plain_latency[running_lane] = 0;
    ready_mode[stopped] = READY_ALWAYS;
    wait_quiet();
  endtask

  // Stop both lanes on one group until every slot of its return buffer is taken
  task automatic fill_return_buffer(int group, int first);
    address_t held [$];
    logic [31:0] value;
    $display("egress: both lanes stopped on group %0d, lane %0d up to its limit, lane %0d on the rest", group, first,
             first ^ 1);
    distinct_addresses(group, SLOT_LIMIT + RETURN_SLOTS - SLOT_LIMIT + 2 * EGRESS_CELLS, held);
    foreach (held[i]) queue_write(i % 2, held[i]);
    wait_quiet();
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;

    // Leave a cycle between reads, so that every slot is offered after a cycle without allocation
    foreach (held[i]) begin
      int lane;
      lane = i < SLOT_LIMIT + EGRESS_CELLS ? first : first ^ 1;
      queue_read(lane, held[i], 1);
      if (i == SLOT_LIMIT + EGRESS_CELLS - 1 || i == held.size() - 1) begin
        while (read_queue[lane].size() > 0 || rd_valid[lane] === 1'b1) step();
        step(12);
      end
    end
    step(20);
    reg_read(REG_RETBUF_LEVEL, value);
    if (value[8 * group +: 7] != 7'(RETURN_SLOTS)) begin
      fail($sformatf("group %0d return buffer holds %0d slots with both lanes stopped, expected %0d", group,
                     value[8 * group +: 7], RETURN_SLOTS));
    end
    reg_read(REG_TRACKER_LEVEL, value);
    if (value[8 * first +: 7] != 7'(SLOT_LIMIT) || value[8 * (first ^ 1) +: 7] != 7'(RETURN_SLOTS - SLOT_LIMIT)) begin
      fail($sformatf("tracker levels %0d and %0d, expected %0d on lane %0d and %0d on lane %0d", value[6:0],
                     value[14:8], SLOT_LIMIT, first, RETURN_SLOTS - SLOT_LIMIT, first ^ 1));
    end
    ready_mode[first ^ 1] = READY_ALWAYS;
    step(40);
    ready_mode[first] = READY_ALWAYS;
    wait_quiet();
  endtask


  // Background traffic

  task automatic background_traffic(int write_chance, int read_chance, int ready_chance);
    for (int lane = 0; lane < 2; lane++) begin
      write_random[lane] = 1;
      write_percent[lane] = write_chance;
      read_random[lane] = 1;
      read_percent[lane] = read_chance;
      ready_mode[lane] = ready_chance >= 100 ? READY_ALWAYS : READY_RANDOM;
      ready_percent[lane] = ready_chance;
    end
  endtask

  // Write and read one address right after a reset ends
  task automatic first_cycle_access(int lane);
    address_t target;
    target = address_t'(rng.below(CELLS));
    queue_write(lane, target);
    queue_read(lane ^ 1, target);
  endtask

  // Leave one cell waiting at a stopped egress lane so that the slice stays busy
  task automatic hold_cell_at_egress();
    address_t address;
    address = address_in_group(rng.below(GROUPS));
    queue_write(0, address);
    wait_quiet();
    ready_mode[0] = READY_LOW;
    queue_read(0, address);
    step(30);
  endtask

  // Drop rst_n at one of eight points across an AXI period while handshakes are offered
  // Even trials offer AW, W and AR, odd trials B and R with their readies high. The AXI tasks wait for a response to
  // every handshake that the bench saw, so a handshake seen by one side only hangs them.
  task automatic clk_reset_under_handshakes(int trial);
    logic [31:0] key;
    logic [31:0] row;
    logic [31:0] value;
    int index;
    bit responses;
    bit write_done;
    bit read_done;
    longint closing_edge;
    longint accepted;
    key = 32'(rng.below(1 << ADDR_W) | 1);
    index = trial % ADDR_W;
    responses = trial % 2 == 1;
    axi_hold_bready = responses;
    axi_hold_rready = responses;
    fork
      axi_write(REG_HASH_KEY, key, 4'hF, write_done);
      axi_read(REG_HASH_ROW + 8'(4 * index), row, read_done);
      begin
        if (responses) begin
          while (!(bvalid === 1'b1 && rvalid === 1'b1)) step();
        end
        axi_align();
        if (responses) begin
          axi_hold_bready = 0;
          axi_hold_rready = 0;
          bready = 1;
          rready = 1;
        end
        closing_edge = axi_edge_after(cycle);
        #(period_ns * (0.05 + 0.21 * (trial / 2)));
        assert_clk_reset();
        step(RESET_CLK_CYCLES);
        rst_n = 1;
        watch_clk_release(0, 0);
      end
    join
    axi_hold_bready = 0;
    axi_hold_rready = 0;
    if (!write_done || !read_done) fail("AXI access offered as rst_n fell did not complete");

    // Check what each access did
    accepted = aw_cycle > w_cycle ? aw_cycle : w_cycle;
    if (responses && row != 32'(1) << index) fail($sformatf("HASH_ROW%0d read %h, expected %h", index, row, 32'(1) << index));
    if (!responses && row != 32'(1) << index && row != 0) fail($sformatf("HASH_ROW%0d read %h across rst_n", index, row));
    reg_read(REG_HASH_KEY, value);
    if (value != key && value != 0) fail($sformatf("HASH_KEY reads %h after rst_n, expected %h or 0", value, key));
    if (!responses && accepted > closing_edge && value != key) begin
      fail($sformatf("HASH_KEY reads %h, write of %h accepted after the port reopened was lost", value, key));
    end
    reg_write(REG_HASH_KEY, 0);
  endtask

  // Hold a write response and a read response, then drop rst_n alone at a point of either clk cycle
  task automatic responses_held_across_clk_reset(int trial);
    logic [31:0] row;
    logic [31:0] held_data;
    int index;
    bit write_done;
    bit read_done;
    index = (trial + 3) % ADDR_W;
    axi_hold_bready = 1;
    axi_hold_rready = 1;
    fork
      axi_write(REG_HASH_KEY, 32'h2AA, 4'hF, write_done);
      axi_read(REG_HASH_ROW + 8'(4 * index), row, read_done);
      begin
        while (!(bvalid === 1'b1 && rvalid === 1'b1)) step();
        step(trial % 2);
        held_data = rdata;
        #(period_ns * (0.03 + 0.1 * trial));
        assert_clk_reset();
        step(RESET_CLK_CYCLES);
        rst_n = 1;
        for (int count = 1; count <= 8; count++) begin
          step();
          if (bvalid !== 1'b1 || rvalid !== 1'b1 || rdata !== held_data) begin
            fail($sformatf("held responses at r%0d: s_axi_bvalid %b, s_axi_rvalid %b, s_axi_rdata %h, expected 1, 1, %h",
                           count, bvalid, rvalid, rdata, held_data));
          end
        end
        axi_hold_bready = 0;
        axi_hold_rready = 0;
      end
    join
    if (!write_done || !read_done) fail("AXI access held across rst_n did not complete");
    if (row != 32'(1) << index) fail($sformatf("HASH_ROW%0d read %h across rst_n, expected %h", index, row, 32'(1) << index));
    reg_expect(REG_HASH_KEY, 0);
  endtask

  // Reset of the clk domain alone

  task automatic test_reset_clk();
    logic [31:0] value;

    $display("reset_clk: rst_n at minimum length in each cycle of an AXI write, traffic running");
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] key;
      bit done;
      longint fall;
      longint closing_edge;
      longint first_edge;
      longint accepted;
      key = 32'(rng.below(1 << ADDR_W) | 1);
      background_traffic(60, 60, 80);
      step(20 + offset % 2);
      fork
        begin
          axi_write(REG_HASH_KEY, key, 4'hF, done);
        end
        begin
          step(offset);
          fall = cycle;
          closing_edge = axi_edge_after(fall);
          assert_clk_reset();
          step(RESET_CLK_CYCLES);
          first_cycle_access(offset % 2);
          rst_n = 1;
          first_edge = axi_edge_after(cycle + 4);
          watch_clk_release(0, 0);
        end
      join
      if (!done) fail("AXI write open across rst_n did not complete");
      accepted = aw_cycle > w_cycle ? aw_cycle : w_cycle;
      if (accepted > closing_edge && accepted < first_edge) begin
        fail($sformatf("AXI write handshake %0d cycles before the first axi_clk edge after r4", first_edge - accepted));
      end
      reg_read(REG_HASH_KEY, value);
      if (accepted > closing_edge && value != key) begin
        fail($sformatf("HASH_KEY reads %h, write of %h accepted after the port reopened was lost", value, key));
      end
      if (value != key && value != 0) fail($sformatf("HASH_KEY reads %h after rst_n, expected %h or 0", value, key));
      reg_write(REG_HASH_KEY, key ^ 32'h7FF);
      reg_expect(REG_HASH_KEY, key ^ 32'h7FF);
      reg_expect(REG_HASH_ROW + 8'h0C, 32'h8);
      stop_traffic();
      wait_quiet();
      reg_write(REG_HASH_KEY, 0);
    end

    $display("reset_clk: rst_n in each cycle after a read of a corrected cell is accepted");
    for (int offset = 0; offset < 14; offset++) begin
      address_t target;
      longint accepted;
      int group;
      group = offset % GROUPS;
      target = address_in_group(group);
      arm_injection(group, 3 + offset, 0, 0);
      suspect_group = group;
      suspect_kind = INJECT_SINGLE;
      queue_write(0, target);
      wait_quiet();
      suspect_group = -1;
      queue_read(offset % 2, target);
      wait_read_accepted(offset % 2, target, accepted);
      step(offset);
      assert_clk_reset();
      step(RESET_CLK_CYCLES);
      first_cycle_access(offset % 2);
      rst_n = 1;
      watch_clk_release(0, 0);
      wait_quiet();

      // Expect the read cut by the reset to leave no count behind
      reg_expect(REG_ECC_CORR + 8'(4 * group), 32'h0);
    end

    $display("reset_clk: register access offered at once after rst_n");
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] key;
      longint release_cycle;
      longint first_edge;
      longint handshake;
      key = 32'(rng.below(1 << ADDR_W) | 1);
      reg_write(REG_HASH_KEY, key);
      arm_injection(offset, 5, 9, 1);
      step(offset);
      assert_clk_reset();
      step(RESET_CLK_CYCLES);
      rst_n = 1;
      release_cycle = cycle;
      first_edge = axi_edge_after(release_cycle + 4);
      fork
        watch_clk_release(0, 0);
        begin
          if (offset % 2 == 0) begin
            reg_expect(REG_HASH_KEY, 0);
            handshake = ar_cycle;
          end
          else begin
            reg_write(REG_HASH_KEY, key);
            handshake = aw_cycle > w_cycle ? aw_cycle : w_cycle;
          end
        end
      join
      if (handshake < first_edge || handshake > first_edge + 2) begin
        fail($sformatf("AXI handshake at r%0d, expected the first or second axi_clk edge after r4 (r%0d, r%0d)",
                       handshake - release_cycle, first_edge - release_cycle, first_edge + 2 - release_cycle));
      end
      reg_expect(REG_HASH_KEY, offset % 2 == 0 ? 0 : key);
      reg_expect(REG_INJECT, 0);
      reg_write(REG_HASH_KEY, 0);
      background_traffic(80, 80, 100);
      step(60);
      stop_traffic();
      wait_quiet();
    end

    $display("reset_clk: rst_n at eight points of an AXI period while every channel offers a handshake");
    for (int trial = 0; trial < 16; trial++) begin
      clk_reset_under_handshakes(trial);
    end

    $display("reset_clk: rst_n at eight points of an AXI period with both responses held");
    for (int trial = 0; trial < 8; trial++) begin
      responses_held_across_clk_reset(trial);
    end

    $display("reset_clk: commit in progress abandoned");
    hold_cell_at_egress();
    load_shadow(rng.invertible_matrix(), 11'h5);
    reg_write(REG_CTRL, 32'h1);
    step(40);
    reg_expect(REG_STATUS, 32'h2, 32'h1E);
    pulse_clk_reset();
    ready_mode[0] = READY_ALWAYS;
    reg_expect(REG_STATUS, 32'h1, 32'h1F);
    check_active_mapping();
    step(300);
    reg_expect(REG_STATUS, 32'h1, 32'h1F);
  endtask

  // Complete both handshakes of a write, then drop axi_rst_n at a point of the clk cycle in which the write acts
  // The write acts at the first clk edge after the axi_clk edge of its last handshake.
  task automatic axi_reset_as_write_acts(logic [7:0] address, logic [31:0] value, int point);
    bit address_done;
    bit data_done;
    int waited;
    axi_align();
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = value;
    wstrb = 4'hF;
    bready = 1;
    axi_write_open = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < 400) begin
      step();
      waited++;
      if (axi_edge && aw_fire) begin
        awvalid = 0;
        address_done = 1;
      end
      if (axi_edge && w_fire) begin
        wvalid = 0;
        data_done = 1;
      end
    end
    if (waited >= 400) fail($sformatf("AXI write to %h not accepted", address));
    #(period_ns * (0.02 + 0.1 * point));
    assert_axi_reset();
    step(2 * RESET_AXI_CYCLES);
    void'(release_axi_reset());
  endtask

  // Reset of the AXI domain alone

  task automatic test_reset_axi();
    logic [31:0] key;
    logic [31:0] value;

    $display("reset_axi: counters and a sticky status bit set before the resets");
    for (int g = 0; g < GROUPS; g++) begin
      injected_cell(g, 3 + g, 0, 0, g % 2);
    end
    load_shadow(identity_matrix() ^ matrix_t'(1), '0);
    reg_write(REG_CTRL, 32'h1);
    step(60);
    reg_expect(REG_STATUS, 32'h8, 32'h1E);
    load_shadow(identity_matrix(), '0);
    key = 32'h155;
    reg_write(REG_HASH_KEY, key);

    $display("reset_axi: axi_rst_n at minimum length in each cycle of an AXI write, traffic running");
    background_traffic(70, 70, 90);
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] next_key;
      bit done;
      bit both_accepted;
      longint fall;
      longint third_edge;
      longint data_fires;
      longint handshake;
      next_key = 32'(rng.below(1 << ADDR_W));
      data_fires = axi_reset_data_fires;
      fork
        begin
          axi_write(REG_HASH_KEY, next_key, 4'hF, done);
        end
        begin
          step(offset);
          fall = cycle;
          assert_axi_reset();
          step(2 * RESET_AXI_CYCLES);
          third_edge = release_axi_reset();
        end
      join
      both_accepted = aw_cycle >= 0 && w_cycle >= 0 && aw_cycle <= fall && w_cycle <= fall;
      if (axi_reset_data_fires == data_fires) fail("write ports stopped during axi_rst_n alone");

      // Offer an access at once, which completes its handshakes at a3
      if (offset % 2 == 0) begin
        reg_read(REG_HASH_KEY, value);
        handshake = ar_cycle;
        if (done && value != next_key) fail($sformatf("HASH_KEY reads %h after a completed write of %h", value, next_key));
        if (!both_accepted && value != key) fail($sformatf("HASH_KEY %h changed by a write that was not fully accepted", value));
        if (value != key && value != next_key) fail($sformatf("HASH_KEY reads %h, expected %h or %h", value, key, next_key));
        key = value;
      end
      else begin
        key = 32'(rng.below(1 << ADDR_W));
        reg_write(REG_HASH_KEY, key);
        handshake = aw_cycle > w_cycle ? aw_cycle : w_cycle;
        reg_expect(REG_HASH_KEY, key);
      end
      if (handshake != third_edge) begin
        fail($sformatf("first AXI handshake %0d cycles after axi_rst_n rose, expected %0d (a3)", handshake - fall - 4,
                       third_edge - fall - 4));
      end
      reg_expect(REG_STATUS, 32'h8, 32'h1E);
      reg_expect(REG_INJECT, 32'h0, 32'h8000_0000);
      step(rng.below(3));
    end
    stop_traffic();
    wait_quiet();
    drain_stored();

    $display("reset_axi: axi_rst_n inside the clk cycle in which a completed write acts");
    reg_write(REG_STATUS, 32'h1C);
    for (int point = 0; point < 8; point++) begin
      logic [7:0] target;
      logic [31:0] written;
      target = point % 2 == 0 ? REG_HASH_KEY : REG_HASH_ROW + 8'(4 * point);
      written = 32'(rng.below(1 << ADDR_W));
      axi_reset_as_write_acts(target, written, point);
      reg_expect(target, written);
    end
    load_shadow(identity_matrix(), '0);
    for (int trial = 0; trial < 2; trial++) begin
      address_t address;
      logic [31:0] word;
      int group;
      int baseline;
      group = rng.below(GROUPS);
      word = inject_word(group, 20 + trial, 90 + trial, 1, 1);
      axi_reset_as_write_acts(REG_INJECT, word, 7 - 4 * trial);
      reg_expect(REG_INJECT, word);
      address = address_in_group(group);
      suspect_group = group;
      suspect_kind = INJECT_DOUBLE;
      queue_write(trial, address);
      wait_quiet();
      suspect_group = -1;
      expect_disarmed();
      baseline = model.uncorrectable_seen[group];
      queue_read(trial ^ 1, address);
      wait_quiet();
      if (model.uncorrectable_seen[group] != baseline + 1) begin
        fail($sformatf("INJECT written as axi_rst_n fell did not corrupt the next write to group %0d", group));
      end
      expected_uncorrectable[group]++;
    end
    for (int trial = 0; trial < 2; trial++) begin
      matrix_t rows;
      address_t mapping_key;
      commit_t outcome;
      rows = rng.invertible_matrix();
      mapping_key = address_t'(rng.next());
      load_shadow(rows, mapping_key);
      axi_reset_as_write_acts(REG_CTRL, 32'h1, 6 + trial);
      finish_commit(rows, mapping_key, outcome);
      if (outcome != COMMIT_DONE) fail($sformatf("commit written as axi_rst_n fell ended as %s", outcome.name()));
      background_traffic(80, 80, 100);
      step(100);
      stop_traffic();
      wait_quiet();
      drain_stored();
    end

    $display("reset_axi: commit in progress continues");
    hold_cell_at_egress();
    reg_write(REG_STATUS, 32'h8);
    reg_write(REG_CTRL, 32'h1);
    step(30);
    assert_axi_reset();
    step(2 * RESET_AXI_CYCLES);
    void'(release_axi_reset());
    reg_expect(REG_STATUS, 32'h2, 32'h1E);
    step(300);
    reg_expect(REG_STATUS, 32'h4, 32'h1E);
    reg_write(REG_STATUS, 32'h4);
    ready_mode[0] = READY_ALWAYS;
    wait_quiet();
    check_active_mapping();

    $display("reset_axi: counters survive");
    check_ecc_counters();
    reg_write(REG_HASH_KEY, 0);
  endtask

  // Both resets

  task automatic random_start();
    longint release_cycle;
    logic [31:0] value;
    $display("reset_both: random inputs with no reset, then both resets at their minimum length");
    for (int i = 0; i < 24; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        wr_valid[lane] = rng.chance(50);
        wr_addr[lane] = address_t'(rng.next());
        wr_data[lane] = rng.cell_data();
        rd_valid[lane] = rng.chance(50);
        rd_addr[lane] = address_t'(rng.next());
        eg_ready[lane] = rng.chance(50);
      end
      awvalid = rng.chance(30);
      awaddr = 8'(rng.below(48) * 4);
      wvalid = rng.chance(30);
      wdata = 32'(rng.next());
      wstrb = 4'hF;
      arvalid = rng.chance(30);
      araddr = 8'(rng.below(48) * 4);
      bready = rng.chance(50);
      rready = rng.chance(50);
      step();
    end
    idle_pins();
    joint_window = 1;
    rst_n = 0;
    axi_rst_n = 0;
    bench_ready = 1;
    checks_on = 1;
    step(RESET_CLK_CYCLES);
    rst_n = 1;
    axi_rst_n = 1;
    release_cycle = cycle;
    fork
      watch_clk_release(1, 0);
      begin
        reg_read(REG_STATUS, value);
        if (ar_cycle != release_cycle + 8) fail($sformatf("first AXI handshake at r%0d after the joint reset, expected r8", ar_cycle - release_cycle));
        if (value[4:1] != 4'b0000) fail($sformatf("STATUS %h after the joint reset", value));
      end
    join
  endtask

  // Apply both resets at minimum length, with the pin edges shifted by variant
  task automatic joint_reset(int variant);
    longint release_cycle;
    logic [31:0] value;
    joint_window = 1;
    assert_axi_reset();
    if (variant == 3) begin
      step(1);
    end
    assert_clk_reset();
    step(RESET_CLK_CYCLES);
    if (variant == 2) begin
      axi_rst_n = 1;
      step(1);
    end
    first_cycle_access(variant % 2);
    rst_n = 1;
    release_cycle = cycle;
    if (variant == 0 || variant == 3) begin
      axi_rst_n = 1;
    end
    fork
      watch_clk_release(1, variant == 1 ? 2 : 0);
      begin
        reg_read(REG_STATUS, value);
        if (ar_cycle != release_cycle + 8) fail($sformatf("first AXI handshake at r%0d after the joint reset, expected r8", ar_cycle - release_cycle));
        if (value[4:1] != 4'b0000) fail($sformatf("STATUS %h after a joint reset", value));
      end
    join
  endtask

  task automatic test_reset_both();
    check_reset_values();

    $display("reset_both: joint reset in each clk cycle of an AXI write with its response held");
    for (int offset = 0; offset < 8; offset++) begin
      bit done;
      background_traffic(60, 60, 80);
      load_shadow(active_rows ^ matrix_t'(offset + 1), address_t'(offset));
      axi_hold_bready = 1;
      fork
        begin
          axi_write(offset < 4 ? REG_INJECT : REG_CTRL,
                    offset < 4 ? inject_word(offset, 1, 2, 1, 1) : 32'h1, 4'hF, done);
        end
        begin
          step(offset + 1);
          joint_reset(offset % 4);
        end
      join
      axi_hold_bready = 0;
      reg_expect(REG_STATUS, 32'h0, 32'h1E);
      reg_expect(REG_INJECT, 32'h0);
      reg_expect(REG_HASH_KEY, 32'h0);
      reg_expect(REG_HASH_ROW, 32'h1);
      step(40);
      stop_traffic();
      wait_quiet();
    end

    $display("reset_both: joint reset with a commit in progress");
    hold_cell_at_egress();
    reg_write(REG_CTRL, 32'h1);
    step(20);
    reg_expect(REG_STATUS, 32'h2, 32'h1E);
    joint_reset(0);
    ready_mode[0] = READY_ALWAYS;
    step(300);
    reg_expect(REG_STATUS, 32'h1, 32'h1F);
  endtask

  // Register access

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address >= REG_HASH_ROW && address < REG_HASH_ROW + 8'(4 * ADDR_W)) begin
      return 32'(1) << ((address - REG_HASH_ROW) / 4);
    end
    if (address >= REG_ACTIVE_ROW && address < REG_ACTIVE_ROW + 8'(4 * ADDR_W)) begin
      return 32'(1) << ((address - REG_ACTIVE_ROW) / 4);
    end
    return 32'h0;
  endfunction

  task automatic check_reset_values();
    for (int offset = 0; offset < 256; offset += 4) begin
      if (offset == REG_STATUS) begin
        reg_expect(8'(offset), 32'h1);
      end
      else begin
        reg_expect(8'(offset), reset_value(8'(offset)));
      end
    end
  endtask

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? value[8*i +: 8] : old[8*i +: 8];
    end
    return merged;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    commit_t outcome;
    address_t address;

    $display("registers: reset values of every offset");
    check_reset_values();

    $display("registers: byte strobes on read-write registers");
    for (int i = 0; i < 24; i++) begin
      logic [3:0] strobe;
      logic [31:0] data;
      logic [7:0] target;
      target = (i % 3 == 0) ? REG_HASH_KEY : REG_HASH_ROW + 8'(4 * (i % ADDR_W));
      reg_read(target, value);
      strobe = 4'(rng.below(16));
      data = 32'(rng.next());
      reg_write(target, data, strobe);
      reg_expect(target, merge_bytes(value, data, strobe) & 32'h7FF);
    end
    for (int i = 0; i < 8; i++) begin
      logic [3:0] strobe;
      logic [31:0] data;
      reg_read(REG_INJECT, value);
      strobe = 4'(rng.below(8));
      data = 32'(rng.next()) & 32'h7FFF_FFFF;
      reg_write(REG_INJECT, data, strobe);
      reg_expect(REG_INJECT, merge_bytes(value, data, strobe) & 32'h0037_FFFF);
    end
    reg_write(REG_INJECT, 32'h0);
    load_shadow(identity_matrix(), '0);

    $display("registers: read-only and unmapped offsets ignore writes");
    for (int i = 0; i < 13; i++) begin
      logic [7:0] targets [13] = '{REG_ACTIVE_KEY, REG_ACTIVE_ROW, REG_ACTIVE_ROW + 8'h28, REG_ECC_CORR,
                                  REG_ECC_UNCORR + 8'hC, REG_FIFO_LEVEL, REG_RETBUF_LEVEL, REG_TRACKER_LEVEL,
                                  REG_STORED, 8'h3C, 8'hB4, 8'hFC, 8'h70};
      reg_write(targets[i], 32'hFFFF_FFFF);
      reg_expect(targets[i], reset_value(targets[i]));
    end
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0);

    $display("registers: the two low address bits are ignored");
    reg_write(REG_HASH_ROW + 8'h7, 32'h123);
    reg_expect(REG_HASH_ROW + 8'h4, 32'h123);
    reg_expect(REG_HASH_ROW + 8'h5, 32'h123);
    reg_write(REG_HASH_ROW + 8'h6, 32'h2);
    reg_expect(REG_HASH_ROW + 8'h4, 32'h2);

    $display("registers: sticky status bits and write-one-to-clear");
    address = address_in_group(1);
    queue_write(0, address);
    wait_quiet();
    commit_mapping(identity_matrix(), 11'h1, outcome);
    if (outcome != COMMIT_REFUSED) fail("commit with a stored cell not refused");
    queue_read(0, address);
    wait_quiet();
    status_sticky_cases();

    $display("registers: corrected errors counted in each cycle of the AXI period");
    ecc_events_each_phase();

    $display("registers: counter clear strobe");
    reg_write(REG_CTRL, 32'h2, 4'hE);
    check_ecc_counters();
    reg_write(REG_CTRL, 32'h2, 4'h1);
    for (int g = 0; g < GROUPS; g++) begin
      expected_corrected[g] = 0;
      expected_uncorrectable[g] = 0;
    end
    check_ecc_counters();

    $display("registers: injection consumed in each cycle of the AXI period");
    for (int phase = 0; phase < 2; phase++) begin
      for (int lane = 0; lane < 2; lane++) begin
        address_t target;
        address_t second;
        address_t pair [$];
        int baseline;
        int group;
        group = rng.below(GROUPS);
        arm_injection(group, 17, 200, 1);
        distinct_addresses(group, 2, pair);
        target = pair[0];
        second = pair[1];
        while (axi_phase !== 1'(phase)) step();
        suspect_group = group;
        suspect_kind = INJECT_DOUBLE;
        queue_write(lane, target);
        queue_write(lane, second, 1);
        wait_quiet();
        suspect_group = -1;
        expect_disarmed();
        baseline = model.uncorrectable_seen[group];
        queue_read(0, target);
        wait_quiet();
        if (model.uncorrectable_seen[group] != baseline + 1) fail("armed injection missed the first write");
        queue_read(1, second);
        wait_quiet();
        if (model.uncorrectable_seen[group] != baseline + 1) fail("injection corrupted a second write");
        expected_uncorrectable[group]++;
      end
    end
    check_ecc_counters();

    $display("registers: INJECT low bytes rewritten in each cycle around the taking write");
    for (int offset = 0; offset < 12; offset++) begin
      inject_rewrite_case(offset % GROUPS, offset);
    end
    check_ecc_counters();

    $display("registers: STORED stops at 2048 when writes outnumber the addresses");
    stored_saturation();

    $display("registers: STATUS.idle stays low while a group drains writes after extra frees");
    idle_during_group_drain();

    $display("registers: STATUS.idle low from the second edge after a read is accepted, STORED at 0");
    idle_after_read_accepted();
  endtask

  // Sweep the acceptance of a read against the edge at which a STATUS read samples
  // The register read samples at the first clk edge after its AR handshake. A read accepted at edge t holds idle low
  // from t+2 on, and its cell cannot leave before the plain latency. The cell was written and freed once, so a
  // second read frees it again and STORED stays 0.
  task automatic idle_after_read_accepted();
    address_t address;
    bit seen [int];
    address = address_in_group(rng.below(GROUPS));
    queue_write(0, address);
    wait_quiet();
    queue_read(1, address);
    wait_quiet();
    reg_expect(REG_STORED, 32'h0);
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value;
      longint accepted;
      int offset;
      free_pool.remove(address);
      fork
        begin
          step(delay / 2);
          reg_read(REG_STATUS, value);
        end
        begin
          queue_read(delay % 2, address, delay % 3);
          wait_read_accepted(delay % 2, address, accepted);
        end
      join
      offset = int'(ar_cycle + 1 - accepted);
      seen[offset] = 1;
      if (offset >= 2 && offset < PLAIN_LATENCY && value[0] !== 1'b0) begin
        fail($sformatf("STATUS.idle reads 1 when sampled %0d edges after a read was accepted", offset));
      end
      wait_quiet();
    end
    for (int offset = 1; offset <= 6; offset++) begin
      if (!seen.exists(offset)) fail($sformatf("no STATUS read sampled %0d edges after a read was accepted", offset));
    end
  endtask

  // Rewrite INJECT with byte 3 unstrobed while a stream into its group takes the injection
  // The rewrite carries the armed fields unchanged, so arm must still clear on the taking write.
  task automatic inject_rewrite_case(int group, int offset);
    address_t targets [$];
    logic [31:0] word;
    int baseline;
    word = inject_word(group, 100 + offset, 120 + offset, 1, 1);
    reg_write(REG_INJECT, word);
    distinct_addresses(group, 8, targets);
    baseline = model.uncorrectable_seen[group];
    suspect_group = group;
    suspect_kind = INJECT_DOUBLE;
    fork
      reg_write(REG_INJECT, word, 4'h7);
      begin
        step(offset);
        foreach (targets[i]) queue_write(i % 2, targets[i]);
      end
    join
    wait_quiet();
    suspect_group = -1;
    expect_disarmed();
    foreach (targets[i]) queue_read(i % 2, targets[i]);
    wait_quiet();
    if (model.uncorrectable_seen[group] - baseline != 1) begin
      fail($sformatf("INJECT rewritten %0d cycles before the stream: %0d writes corrupted, expected exactly one", offset,
                     model.uncorrectable_seen[group] - baseline));
    end
    expected_uncorrectable[group]++;
  endtask

  // Write every address once and some twice, so that STORED holds at 2048 and the frees bring it to 0
  task automatic stored_saturation();
    localparam int EXTRA = 8;
    logic [31:0] value;
    for (int address = 0; address < CELLS; address++) begin
      queue_write(address % 2, address_t'(address));
    end
    wait_quiet(4 * CELLS);
    reg_expect(REG_STORED, 32'(CELLS));
    for (int i = 0; i < EXTRA; i++) begin
      queue_write(i % 2, address_t'(rng.below(CELLS)));
    end
    wait_quiet();
    reg_read(REG_STORED, value);
    $display("registers: STORED reads %0d after %0d writes with no address freed", value, CELLS + EXTRA);
    if (value != 32'(CELLS)) fail($sformatf("STORED reads %0d after %0d writes, expected to stop at %0d", value,
                                           CELLS + EXTRA, CELLS));
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    drain_stored();
    reg_expect(REG_STORED, 32'h0);
  endtask

  // Read cells on both lanes while a burst of writes fills one bank of another group
  // The second free of each cell cancels one write in STORED, so STORED reaches 0 while the group still holds
  // writes and only the group's own state keeps STATUS.idle low. A write accepted at edge t enters the collision
  // FIFO at t+2 and reaches its bank at t+3 at the earliest, and the group stores one write per cycle, so the
  // accepted edges give the last edge at which a write is surely still held.
  task automatic idle_during_group_drain();
    localparam int TRIALS = 8;
    localparam int CELLS_READ = 16;
    localparam int WRITE_DELAY = 16;
    localparam int FIRST_STORE = 3;
    localparam int READS_PER_TRIAL = 2;
    int decisive;
    decisive = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      address_t cells [$];
      address_t first_half [$];
      address_t second_half [$];
      address_t writes [$];
      int group;
      longint accepts [$];
      longint last_store;
      longint valid_rise;
      bit valid_seen;
      longint sample_start [$];
      longint sample_end [$];
      bit sample_idle [$];
      bit settled [longint];
      bit done;

      // Store cells in two other groups, alternating so that the lanes' heads never share a return buffer
      group = trial % GROUPS;
      distinct_addresses((group + 1) % GROUPS, CELLS_READ / 2, first_half);
      distinct_addresses((group + 2) % GROUPS, CELLS_READ / 2, second_half);
      for (int i = 0; i < CELLS_READ / 2; i++) begin
        cells.push_back(first_half[i]);
        cells.push_back(second_half[i]);
      end
      foreach (cells[i]) queue_write(i % 2, cells[i]);
      wait_quiet();

      // Read each cell on both lanes, lane 1 one cycle behind, and write as many cells into one bank
      distinct_in_bank(group, (trial / GROUPS) % 2, CELLS_READ, writes);
      foreach (cells[i]) begin
        queue_read(0, cells[i]);
        queue_read(1, cells[i], i == 0 ? 1 : 0);
      end
      foreach (writes[i]) queue_write(i % 2, writes[i], i < 2 ? WRITE_DELAY : 0);

      // Read STATUS at a different offset after the last accepted write in each trial
      done = 0;
      valid_rise = -1;
      valid_seen = 0;
      fork
        begin
          while (accepts.size() < CELLS_READ) step();
          step(trial % 4);
          repeat (READS_PER_TRIAL) begin
            logic [31:0] value;
            reg_read(REG_STATUS, value);
            sample_start.push_back(ar_cycle);
            sample_end.push_back(valid_rise);
            sample_idle.push_back(value[0]);
          end
          done = 1;
        end
        begin
          while (!done) begin
            step();
            settled[cycle] = model.stored == 0 && model.drained();
            if (rvalid === 1'b1 && !valid_seen) valid_rise = cycle;
            valid_seen = rvalid === 1'b1;
            for (int lane = 0; lane < 2; lane++) begin
              if (wr_fire[lane] && group_now(wr_addr[lane]) == group) accepts.push_back(cycle);
            end
          end
        end
      join
      wait_quiet();

      // Find the earliest edge at which the group can have stored its last write
      last_store = -1;
      foreach (accepts[i]) begin
        last_store = (accepts[i] + FIRST_STORE > last_store + 1) ? accepts[i] + FIRST_STORE : last_store + 1;
      end

      // Judge each read, sampled between its address handshake and s_axi_rvalid
      // A sample at the edge that writes the last cell still sees that cell in the group.
      foreach (sample_start[i]) begin
        bit held;
        bit alone;
        held = sample_end[i] <= last_store;
        alone = 1;
        for (longint edge_cycle = sample_start[i]; edge_cycle <= sample_end[i]; edge_cycle++) begin
          if (!settled.exists(edge_cycle) || !settled[edge_cycle]) alone = 0;
        end
        if (held && sample_idle[i]) begin
          fail($sformatf("STATUS.idle read 1 in cycles %0d to %0d, while group %0d holds a write until cycle %0d at least",
                         sample_start[i], sample_end[i], group, last_store));
        end
        if (held && alone) decisive++;
      end
    end
    $display("registers: %0d STATUS reads fell where STORED was 0 and only group writes were held", decisive);
    if (decisive == 0) fail("no STATUS read fell where STORED was 0 and only group writes were held");
    drain_stored();
  endtask

  // Sticky status bits set at varied clk cycles and cleared by strobes
  task automatic status_sticky_cases();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      matrix_t rows;
      rows = rng.invertible_matrix();
      rows[i + 2] = rows[i];
      load_shadow(rows, '0);
      step(i);
      reg_write(REG_CTRL, 32'h1);
      step(60);
      reg_read(REG_STATUS, value);
      if (value[4:1] != 4'b0100) fail($sformatf("STATUS %h after a singular commit", value));
      reg_write(REG_STATUS, 32'h1C, 4'hE);
      reg_expect(REG_STATUS, 32'h8, 32'h1C);
      reg_write(REG_STATUS, 32'h4, 4'h1);
      reg_expect(REG_STATUS, 32'h8, 32'h1C);
      reg_write(REG_STATUS, 32'h8, 4'h1);
      reg_expect(REG_STATUS, 32'h1, 32'h1F);
    end
    check_active_mapping();
    load_shadow(identity_matrix(), '0);
  endtask

  task automatic ecc_events_each_phase();
    address_t targets [$];
    int group;
    logic [31:0] value;
    logic [31:0] previous;
    group = rng.below(GROUPS);
    distinct_addresses(group, 4, targets);
    foreach (targets[i]) begin
      arm_injection(group, rng.below(CODE_BITS), 0, 0);
      queue_write(i % 2, targets[i]);
      wait_quiet();
      expect_disarmed();
    end
    reg_read(REG_ECC_CORR + 8'(4 * group), previous);
    fork
      begin
        foreach (targets[i]) begin
          longint accepted;
          while (axi_phase !== 1'(i % 2)) step();
          queue_read(i % 2, targets[i]);
          wait_read_accepted(i % 2, targets[i], accepted);
          step(1 + i);
        end
      end
      begin
        for (int i = 0; i < 10; i++) begin
          reg_read(REG_ECC_CORR + 8'(4 * group), value);
          if (value < previous || value > previous + 4) fail($sformatf("ECC_CORR%0d moved from %0d to %0d", group, previous, value));
          previous = value;
        end
      end
    join
    wait_quiet();
    expected_corrected[group] += 4;
    check_ecc_counters();
  endtask

  // Commit refusals and new mappings

  task automatic test_commit();
    commit_t polled_outcomes [3] = '{COMMIT_DONE, COMMIT_REFUSED, COMMIT_SINGULAR};
    commit_t outcome;
    address_t address;
    matrix_t rows;
    address_t key;

    $display("commit: refused with a cell stored");
    address = 11'd5;
    queue_write(0, address);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    commit_mapping(identity_matrix(), 11'h1, outcome);
    if (outcome != COMMIT_REFUSED) fail("commit accepted with a cell stored (review case 2)");
    queue_read(1, address);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h1, 32'h1);

    $display("commit: refused while a cell waits at a stopped egress lane");
    address = address_in_group(2);
    queue_write(1, address);
    wait_quiet();
    ready_mode[0] = READY_LOW;
    queue_read(0, address);
    step(30);
    reg_expect(REG_STORED, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    load_shadow(identity_matrix(), 11'h2);
    start_commit();
    queue_write(1, address_in_group(3));
    finish_commit(identity_matrix(), 11'h2, outcome);
    if (outcome != COMMIT_REFUSED) fail("commit accepted with a cell in the egress buffer");
    $display("commit: write port reopened %0d cycles after the commit response", write_after_mark - closure_mark_seen);
    if (write_after_mark - closure_mark_seen < 248 || write_after_mark - closure_mark_seen > 300) begin
      fail($sformatf("refused commit waited %0d cycles for idle, expected 256", write_after_mark - closure_mark_seen));
    end
    ready_mode[0] = READY_ALWAYS;
    wait_quiet();
    drain_stored();

    $display("commit: refused under traffic, ports closed until it ends, second strobe ignored");
    background_traffic(100, 100, 100);
    step(30);
    load_shadow(identity_matrix(), 11'h3);
    start_commit();
    reg_write(REG_CTRL, 32'h1);
    finish_commit(identity_matrix(), 11'h3, outcome);
    if (outcome != COMMIT_REFUSED) fail("commit accepted during traffic");
    $display("commit: ports reopened %0d cycles (writes) and %0d cycles (reads) after the commit response",
             write_after_mark - closure_mark_seen, read_after_mark - closure_mark_seen);
    if (write_after_mark < 0 || write_after_mark - closure_mark_seen > 300) begin
      fail($sformatf("write port closed for %0d cycles by a refused commit", write_after_mark - closure_mark_seen));
    end
    if (read_after_mark < 0 || read_after_mark - closure_mark_seen > 300) begin
      fail($sformatf("read port closed for %0d cycles by a refused commit", read_after_mark - closure_mark_seen));
    end
    stop_traffic();
    wait_quiet();
    step(300);
    reg_expect(REG_STATUS, 32'h0, 32'h1E);
    drain_stored();

    $display("commit: singular matrices refused");
    for (int i = 0; i < 4; i++) begin
      rows = rng.invertible_matrix();
      if (i == 0) rows[4] = '0;
      else if (i == 3) rows = last_column_dependent(rows);
      else rows[i] = rows[i + 5] ^ rows[i + 6];
      commit_mapping(rows, address_t'(rng.next()), outcome);
      if (outcome != COMMIT_SINGULAR) fail("singular matrix not refused");
    end

    for (int round = 0; round < 2; round++) begin
      rows = rng.invertible_matrix();
      key = address_t'(rng.next());
      $display("commit: new mapping %0d accepted while idle, a write offered during the commit", round);
      load_shadow(rows, key);
      start_commit();
      address = address_t'(rng.below(CELLS));
      queue_write(round, address);
      finish_commit(rows, key, outcome);
      if (outcome != COMMIT_DONE) fail($sformatf("commit of an invertible matrix ended as %s", outcome.name()));
      $display("commit: write port reopened %0d cycles after the commit response", write_after_mark - closure_mark_seen);
      if (write_after_mark - closure_mark_seen < 16 || write_after_mark - closure_mark_seen > 300) begin
        fail($sformatf("write accepted %0d cycles after the commit response", write_after_mark - closure_mark_seen));
      end
      reg_expect(REG_STATUS, 32'h0, 32'h1E);
      queue_read(round ^ 1, address);
      wait_quiet();

      // Check that writes and reads use the new mapping
      for (int g = 0; g < GROUPS; g++) begin
        injected_cell(g, 40 + g, 41 + g, 1, g % 2);
      end
      background_traffic(80, 80, 90);
      step(400);
      stop_traffic();
      wait_quiet();
      drain_stored();
    end

    foreach (polled_outcomes[i]) begin
      $display("commit: STATUS read back to back through %s commits, first read at varied delays after the strobe",
               polled_outcomes[i].name());
      if (polled_outcomes[i] == COMMIT_REFUSED) begin
        for (int trial = 0; trial < 12; trial++) begin
          status_through_commit(polled_outcomes[i], (trial / 4) * 2, trial % 4);
        end
      end
      else begin
        for (int delay = 0; delay < 6; delay++) begin
          status_through_commit(polled_outcomes[i], delay, -1);
        end
      end
    end

    $display("commit: HASH_ROW3 and HASH_KEY written while a commit runs");
    begin
      int decisive;
      int late;
      decisive = 0;
      late = 0;
      for (int delay = 0; delay <= 16; delay += 2) begin
        shadow_writes_during_commit(delay, decisive, late);
      end
      $display("commit: %0d of 9 commits were still busy after both writes, %0d had the row written after the drain",
               decisive, late);
      if (decisive == 0) fail("no shadow write fell while commit busy was 1");
      if (late == 0) fail("no shadow write fell after the drain of its commit");
    end
  endtask

  // Poll STATUS from a varied delay after the strobe until the commit ends
  // finish_commit fails on a STATUS value with commit busy 0 and no outcome bit. A refused commit has a stored cell.
  // A second write, queued race cycles after the commit write starts, shifts the end of the drain by single cycles
  // when it is accepted before the ports close, and otherwise waits until the commit has ended.
  task automatic status_through_commit(commit_t expected, int delay, int race);
    matrix_t rows;
    address_t key;
    address_t address;
    address_t racing;
    commit_t outcome;
    rows = rng.invertible_matrix();
    key = address_t'(rng.next());
    if (expected == COMMIT_SINGULAR) rows[delay + 1] = rows[delay + 4];
    if (expected == COMMIT_REFUSED) begin
      address = address_in_group(delay % GROUPS);
      queue_write(0, address);
      wait_quiet();
      do begin
        racing = address_in_group((delay + 1) % GROUPS);
      end while (racing == address);
    end
    load_shadow(rows, key);
    if (race >= 0) queue_write(1, racing, race);
    start_commit();
    step(delay);
    finish_commit(rows, key, outcome);
    if (outcome != expected) fail($sformatf("commit ended as %s, expected %s", outcome.name(), expected.name()));
    if (expected == COMMIT_REFUSED) begin
      wait_quiet();
      queue_read(1, address);
      if (race >= 0) queue_read(0, racing);
      wait_quiet();
    end
  endtask

  // Write HASH_ROW3 and then HASH_KEY a delay after the strobe, read both back after the commit, and hold the
  // applied mapping to one that the shadow registers held between the strobe and the end of the drain
  // The slice is idle, so the drain ends 8 empty cycles after the ports close at c+1. Edge c+10 bounds it with one
  // edge to spare, and a write that acts later cannot be part of the commit.
  task automatic shadow_writes_during_commit(int delay, inout int decisive, inout int late);
    localparam int IDLE_DRAIN_EDGES = 10;
    matrix_t rows;
    matrix_t changed;
    matrix_t applied;
    address_t key;
    address_t new_key;
    address_t applied_key;
    logic [31:0] status;
    logic [31:0] value;
    longint strobe;
    longint last_edge;
    int polls;
    rows = rng.invertible_matrix();
    key = address_t'(rng.next());
    do begin
      changed = rows;
      changed[3] = address_t'(rng.next());
    end while (!is_invertible(changed) || changed[3] == rows[3]);
    do begin
      new_key = address_t'(rng.next());
    end while (new_key == key);

    // Strobe, then write the row and the key
    load_shadow(rows, key);
    shadow_held.start(rows, key, cycle);
    start_commit();
    strobe = w_cycle + 1;
    step(delay);
    reg_write(REG_HASH_ROW + 8'h0C, 32'(changed[3]));
    shadow_held.write_row(3, changed[3], (aw_cycle > w_cycle ? aw_cycle : w_cycle) + 1);
    if ((aw_cycle > w_cycle ? aw_cycle : w_cycle) + 1 > strobe + IDLE_DRAIN_EDGES) late++;
    reg_write(REG_HASH_KEY, 32'(new_key));
    shadow_held.write_key(new_key, (aw_cycle > w_cycle ? aw_cycle : w_cycle) + 1);

    // Wait for the outcome
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls == 1 && status[STATUS_BUSY]) decisive++;
      if (!status[STATUS_BUSY] && status[4:2] == 3'b000) begin
        fail($sformatf("STATUS %h after a commit strobe, commit busy 0 with no outcome bit", status));
      end
    end while (status[STATUS_BUSY] && polls < 300);
    last_edge = strobe + IDLE_DRAIN_EDGES;
    closure_mark = 0;
    if (status[4:1] != 4'b1000) fail($sformatf("commit with shadow writes during busy ended with STATUS %h", status));
    reg_write(REG_STATUS, 32'h1C);

    // Expect both writes in the shadow registers
    reg_expect(REG_HASH_ROW + 8'h0C, 32'(changed[3]));
    reg_expect(REG_HASH_KEY, 32'(new_key));

    // Expect an applied mapping that the shadow registers held whole
    for (int i = 0; i < ADDR_W; i++) begin
      reg_read(REG_ACTIVE_ROW + 8'(4 * i), value);
      applied[i] = value[ADDR_W-1:0];
    end
    reg_read(REG_ACTIVE_KEY, value);
    applied_key = value[ADDR_W-1:0];
    if (!shadow_held.held_between(applied, applied_key, strobe, last_edge)) begin
      fail($sformatf("commit with writes %0d cycles after its strobe applied a mapping (key %h) not held whole by its drain's end",
                     delay, applied_key));
    end
    active_rows = applied;
    active_key = applied_key;
  endtask

  // Replace the last column by a sum of the others, so that only the last pivot is missing
  function automatic matrix_t last_column_dependent(matrix_t rows);
    address_t columns;
    columns = address_t'(rng.below(1 << (ADDR_W - 1)) | 1);
    for (int i = 0; i < ADDR_W; i++) begin
      rows[i][ADDR_W - 1] = ^(rows[i][ADDR_W - 2:0] & columns[ADDR_W - 2:0]);
    end
    return rows;
  endfunction

  // Read every stored cell so that nothing stays behind
  task automatic drain_stored();
    int lane;
    lane = 0;
    while (full_pool.size() > 0) begin
      address_t address;
      address = full_pool.members[0];
      full_pool.remove(address);
      queue_read(lane, address);
      lane ^= 1;
    end
    wait_quiet();
  endtask

  // Injected errors at the ports

  task automatic test_ecc();
    int positions [8] = '{0, 1, 127, 255, 256, 277, 278, 287};

    $display("ecc: single errors corrected at every field boundary");
    foreach (positions[i]) begin
      injected_cell(i % GROUPS, positions[i], 0, 0, i % 2);
    end
    check_ecc_counters();

    $display("ecc: double errors flagged on eg_err");
    for (int i = 0; i < 8; i++) begin
      int first;
      int second;
      first = positions[i];
      second = positions[(i + 3) % 8];
      injected_cell((i + 1) % GROUPS, first, second, 1, i % 2);
    end
    check_ecc_counters();

    $display("ecc: equal positions flip one bit, positions above 287 flip nothing");
    injected_cell_as(0, 77, 77, 1, 0, INJECT_SINGLE);
    injected_cell_as(1, 300, 0, 0, 1, INJECT_NONE);
    injected_cell_as(2, 511, 20, 1, 0, INJECT_SINGLE);
    injected_cell_as(3, 288, 400, 1, 1, INJECT_NONE);

    $display("ecc: injection disarmed by a write of zero");
    arm_injection(2, 10, 11, 1);
    reg_write(REG_INJECT, 32'h0, 4'h8);
    expect_disarmed();
    queue_write(0, address_in_group(2));
    wait_quiet();

    $display("ecc: lane 0 takes the injection when both lanes write the group together");
    for (int i = 0; i < 2; i++) begin
      address_t first;
      address_t second;
      address_t pair [$];
      int baseline;
      int group;
      group = rng.below(GROUPS);
      arm_injection(group, 30, 31, 1);
      distinct_addresses(group, 2, pair);
      first = pair[0];
      second = pair[1];
      queue_write(0, first);
      queue_write(1, second);
      suspect_group = group;
      suspect_kind = INJECT_DOUBLE;
      wait_quiet();
      suspect_group = -1;
      baseline = model.uncorrectable_seen[group];
      queue_read(0, second);
      wait_quiet();
      if (model.uncorrectable_seen[group] != baseline) fail("lane 1 write took the injection");
      queue_read(1, first);
      wait_quiet();
      if (model.uncorrectable_seen[group] != baseline + 1) fail("lane 0 write did not take the injection");
      expected_uncorrectable[group]++;
    end

    $display("ecc: exactly one write corrupted while writes stream into the group");
    for (int i = 0; i < 4; i++) begin
      address_t targets [$];
      int group;
      int baseline;
      group = rng.below(GROUPS);
      baseline = model.uncorrectable_seen[group];
      distinct_addresses(group, 40, targets);
      foreach (targets[j]) begin
        queue_write(0, targets[j], (j == 0) ? i : 0);
      end
      suspect_group = group;
      suspect_kind = INJECT_DOUBLE;
      step(4);
      arm_injection(group, 50 + i, 60 + i, 1);
      wait_quiet();
      suspect_group = -1;
      expect_disarmed();
      foreach (targets[j]) queue_read(j % 2, targets[j]);
      wait_quiet();
      $display("ecc: %0d of %0d streamed cells flagged", model.uncorrectable_seen[group] - baseline, targets.size());
      if (model.uncorrectable_seen[group] - baseline != 1) begin
        fail($sformatf("injection corrupted %0d writes, expected exactly one", model.uncorrectable_seen[group] - baseline));
      end
      expected_uncorrectable[group]++;
    end

    $display("ecc: lane 1 takes the injection while its writes wait in the FIFO behind reads of their bank");
    for (int i = 0; i < 8; i++) begin
      address_t targets [$];
      address_t fresh [$];
      int group;
      int bank;
      int baseline;
      group = i % GROUPS;
      bank = (i / GROUPS) % 2;
      baseline = model.uncorrectable_seen[group];
      distinct_in_bank(group, bank, 36, fresh);
      for (int j = 0; j < 6; j++) begin
        targets.push_back(fresh.pop_back());
        queue_write(1, targets[j]);
      end
      wait_quiet();
      for (int j = 0; j < 60; j++) queue_read(0, targets[j % targets.size()]);
      foreach (fresh[j]) queue_write(1, fresh[j], j == 0 ? 10 : 0);
      suspect_group = group;
      suspect_kind = INJECT_DOUBLE;
      step(16 + i);
      arm_injection(group, 70 + i, 80 + i, 1);
      wait_quiet();
      suspect_group = -1;
      expect_disarmed();
      foreach (fresh[j]) queue_read(j % 2, fresh[j]);
      wait_quiet();
      if (model.uncorrectable_seen[group] - baseline != 1) begin
        fail($sformatf("lane 1 injection corrupted %0d writes, expected exactly one", model.uncorrectable_seen[group] - baseline));
      end
      expected_uncorrectable[group]++;
    end

    $display("ecc: single error corrupts exactly one streamed write");
    for (int i = 0; i < 2; i++) begin
      address_t targets [$];
      int group;
      group = rng.below(GROUPS);
      distinct_addresses(group, 30, targets);
      foreach (targets[j]) begin
        queue_write(i, targets[j]);
      end
      step(3);
      arm_injection(group, 90, 0, 0);
      wait_quiet();
      expect_disarmed();
      foreach (targets[j]) queue_read(j % 2, targets[j]);
      wait_quiet();
      expected_corrected[group]++;
      check_ecc_counters();
    end

    sweep_single_errors();

    $display("ecc: counters cleared");
    reg_write(REG_CTRL, 32'h2);
    for (int g = 0; g < GROUPS; g++) begin
      expected_corrected[g] = 0;
      expected_uncorrectable[g] = 0;
    end
    check_ecc_counters();
  endtask

  // Flip every codeword bit once in every group
  task automatic sweep_single_errors();
    address_t targets [$];
    $display("ecc: single error at each of the %0d codeword positions in every group", CODE_BITS);
    for (int g = 0; g < GROUPS; g++) begin
      distinct_addresses(g, CODE_BITS, targets);
      suspect_group = g;
      suspect_kind = INJECT_SINGLE;
      foreach (targets[p]) begin
        arm_injection(g, p, 0, 0);
        queue_write(p % 2, targets[p]);

        // Let the write leave the FIFO before the positions change
        step(4);
      end
      wait_quiet();
      suspect_group = -1;
      expect_disarmed();
      foreach (targets[p]) begin
        queue_read(p % 2, targets[p]);
      end
      wait_quiet();
      expected_corrected[g] += CODE_BITS;
    end
    check_ecc_counters();
  endtask

  // Mixed random traffic

  task automatic test_random();
    commit_t outcome;
    int armed_group;
    logic [31:0] value;

    $display("random: random invertible mapping");
    commit_mapping(rng.invertible_matrix(), address_t'(rng.next()), outcome);
    if (outcome != COMMIT_DONE) fail("commit of an invertible matrix refused");

    armed_group = -1;
    for (int round = 0; round < 12; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        write_random[lane] = 1;
        write_percent[lane] = 30 + rng.below(71);
        read_random[lane] = 1;
        read_percent[lane] = 30 + rng.below(71);
        random_group[lane] = rng.chance(25) ? int'(rng.below(GROUPS)) : -1;
        ready_mode[lane] = rng.chance(30) ? READY_ALWAYS : READY_RANDOM;
        ready_percent[lane] = 10 + rng.below(91);
      end
      $display("random: round %0d, write %0d%% %0d%%, read %0d%% %0d%%, ready %0d%% %0d%%", round, write_percent[0],
               write_percent[1], read_percent[0], read_percent[1], ready_percent[0], ready_percent[1]);
      for (int access = 0; access < 6; access++) begin
        case (rng.below(6))
          0: begin
            reg_read(REG_FIFO_LEVEL, value);
            for (int g = 0; g < GROUPS; g++) begin
              if (value[4*g +: 4] > 4'(pb_pkg::COLLISION_FIFO_DEPTH)) fail($sformatf("FIFO_LEVEL %h above depth", value));
            end
          end
          1: begin
            reg_read(REG_RETBUF_LEVEL, value);
            for (int g = 0; g < GROUPS; g++) begin
              if (value[8*g +: 7] > 7'(RETURN_SLOTS)) fail($sformatf("RETBUF_LEVEL %h above 64", value));
            end
          end
          2: begin
            reg_read(REG_TRACKER_LEVEL, value);
            if (value[6:0] > 7'd64 || value[14:8] > 7'd64) fail($sformatf("TRACKER_LEVEL %h above 64", value));
          end
          3: begin
            logic [31:0] row;
            int index;
            index = rng.below(ADDR_W);
            row = 32'(rng.next()) & 32'h7FF;
            reg_write(REG_HASH_ROW + 8'(4 * index), row);
            reg_expect(REG_HASH_ROW + 8'(4 * index), row);
          end
          4: begin
            if (armed_group >= 0) begin
              reg_read(REG_INJECT, value);
              if (!value[31]) begin
                expected_corrected[armed_group]++;
                armed_group = -1;
              end
            end
            else begin
              armed_group = rng.below(GROUPS);
              arm_injection(armed_group, rng.below(CODE_BITS), 0, 0);
            end
          end
          default: begin
            reg_read(REG_STORED, value);
            if (value[11:0] > 12'd2048) fail($sformatf("STORED %0d above 2048", value));
          end
        endcase
      end
      step(150 + rng.below(150));
    end
    stop_traffic();
    wait_quiet();
    if (armed_group >= 0) begin
      reg_read(REG_INJECT, value);
      if (!value[31]) begin
        expected_corrected[armed_group]++;
      end
      else begin
        reg_write(REG_INJECT, 32'h0);
      end
    end
    drain_stored();
    check_ecc_counters();
  endtask

  // ECC summary bits of STATUS

  localparam logic [31:0] STATUS_CORRECTED = 32'h20;
  localparam logic [31:0] STATUS_UNCORRECTABLE = 32'h40;
  localparam logic [31:0] STATUS_SUMMARY = 32'h60;

  int followed_corrected [GROUPS];
  int followed_uncorrectable [GROUPS];

  // Pass every rise of an expected ECC count to the model as an event
  // A test raises its expected count once the cell has left egress, so the model sets the bit a few cycles after
  // the slice does. Both agree again at rest.
  always @(negedge clk) begin : ecc_follower
    bit corrected;
    bit uncorrectable;
    corrected = 0;
    uncorrectable = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (expected_corrected[g] > followed_corrected[g]) corrected = 1;
      if (expected_uncorrectable[g] > followed_uncorrectable[g]) uncorrectable = 1;
      followed_corrected[g] = expected_corrected[g];
      followed_uncorrectable[g] = expected_uncorrectable[g];
    end
    if (bench_ready && model != null) begin
      model.status_edge(corrected, uncorrectable, 0);
    end
  end

  // Compare the summary bits with the model at rest
  task automatic check_status_summary();
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(REG_STATUS, value);
    expected = model.status_summary();
    if ((value & STATUS_SUMMARY) !== expected) begin
      fail($sformatf("STATUS %h at rest, expected bits 6:5 to read %b", value, expected[6:5]));
    end
  endtask

  // Check the summary bits against a stated value, in the slice and in the model
  task automatic expect_summary(logic [31:0] expected, string situation);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & STATUS_SUMMARY) !== expected) begin
      fail($sformatf("STATUS %h %s, expected bits 6:5 to read %b", value, situation, expected[6:5]));
    end
    value = model.status_summary();
    if (value !== expected) begin
      fail($sformatf("model gives STATUS bits 6:5 %b %s, expected %b", value[6:5], situation, expected[6:5]));
    end
  endtask

  task automatic status_write(logic [31:0] value, logic [3:0] strobe = 4'hF);
    reg_write(REG_STATUS, value, strobe);
    model.status_edge(0, 0, 1, value, strobe);
  endtask

  // Pick a free address of a group and keep it for the caller
  function automatic address_t reserved_address(int group);
    address_t address;
    do begin
      address = address_in_group(group);
    end while (!free_pool.contains(address));
    free_pool.remove(address);
    return address;
  endfunction

  // Store one cell that carries an injected error, without reading it
  task automatic store_injected(int group, int position0, int position1, bit double_error, output address_t address);
    address = reserved_address(group);
    arm_injection(group, position0, position1, double_error);
    suspect_group = group;
    suspect_kind = double_error ? INJECT_DOUBLE : INJECT_SINGLE;
    queue_write(0, address);
    wait_quiet();
    suspect_group = -1;
    expect_disarmed();
  endtask

  // Read a stored cell once and count its error
  // The cell keeps its error, so every read is one more event. Its freed address is taken back from the pool.
  task automatic read_injected(int group, address_t address, bit double_error, int lane = 0);
    queue_read(lane, address);
    wait_quiet();
    free_pool.remove(address);
    if (double_error) expected_uncorrectable[group]++;
    else expected_corrected[group]++;
  endtask

  // Read a stored cell while a register write is started lead cycles later
  // The read waits lead % 2 cycles more, because AXI handshakes fall on every second edge. Returns the edges of the
  // read handshake and of the write data handshake.
  task automatic read_beside_write(address_t address, int lead, logic [7:0] target, logic [31:0] value,
                                   output longint read_cycle, output longint write_cycle);
    fork
      begin
        queue_read(0, address, lead % 2);
        wait_read_accepted(0, address, read_cycle);
      end
      begin
        step(lead / 2);
        reg_write(target, value);
        write_cycle = w_cycle;
      end
    join
    wait_quiet();
    free_pool.remove(address);
  endtask

  // Sweep a read of an injected cell across a CTRL clear of the counters, then across a W1C of its STATUS bit
  // The counter tells from the ports which sweep step put the error on the clearing edge. The counter clear acts one
  // edge after the register write and the W1C at the write, so the STATUS sweep has its same-edge step one later.
  task automatic summary_against_clears(int group, address_t address, bit double_error);
    localparam int LEADS = 28;
    logic [31:0] bit_mask;
    logic [7:0] counter;
    string kind;
    int counted [int];
    int same_edge;
    int last_counted;
    int first_cleared;
    logic [31:0] value;
    bit_mask = double_error ? STATUS_UNCORRECTABLE : STATUS_CORRECTED;
    counter = double_error ? REG_ECC_UNCORR + 8'(4 * group) : REG_ECC_CORR + 8'(4 * group);
    kind = double_error ? "uncorrectable" : "corrected";

    $display("status_ecc: %s error of group %0d swept across a CTRL counter clear", kind, group);
    for (int lead = 0; lead < LEADS; lead++) begin
      longint read_cycle;
      longint write_cycle;
      int distance;
      status_write(STATUS_SUMMARY);
      read_beside_write(address, lead, REG_CTRL, 32'h2, read_cycle, write_cycle);
      distance = int'(write_cycle - read_cycle);
      reg_read(counter, value);
      if (value > 1) fail($sformatf("counter %h reads %0d after a clear and one error", counter, value));
      counted[distance] = int'(value);
      for (int g = 0; g < GROUPS; g++) begin
        expected_corrected[g] = 0;
        expected_uncorrectable[g] = 0;
      end
      if (double_error) expected_uncorrectable[group] = int'(value);
      else expected_corrected[group] = int'(value);
      model.status_edge(!double_error, double_error, 0);
      expect_summary(bit_mask, $sformatf("after a %s error met a CTRL clear %0d cycles after its read", kind, distance));
    end

    // Find the last distance that still counted and the first that did not
    last_counted = -1000;
    first_cleared = 1000;
    foreach (counted[distance]) begin
      if (counted[distance] == 1 && distance > last_counted) last_counted = distance;
      if (counted[distance] == 0 && distance < first_cleared) first_cleared = distance;
    end
    $display("status_ecc: the %s counter kept its error for distances up to %0d and lost it from %0d on", kind,
             last_counted, first_cleared);
    if (first_cleared != last_counted + 1) begin
      fail($sformatf("no clean step between counted and cleared %s errors (%0d, %0d)", kind, last_counted,
                     first_cleared));
    end
    same_edge = first_cleared + 1;
    if (!counted.exists(same_edge - 1) || !counted.exists(same_edge) || !counted.exists(same_edge + 1)) begin
      fail($sformatf("the %s sweep missed the steps around the STATUS same-edge distance %0d", kind, same_edge));
    end
    check_ecc_counters();

    $display("status_ecc: %s error of group %0d swept across a W1C of its bit, same edge at distance %0d", kind, group,
             same_edge);
    for (int lead = 0; lead < LEADS; lead++) begin
      longint read_cycle;
      longint write_cycle;
      int distance;
      logic [1:0] bits;
      read_beside_write(address, lead, REG_STATUS, bit_mask, read_cycle, write_cycle);
      distance = int'(write_cycle - read_cycle);
      if (double_error) expected_uncorrectable[group]++;
      else expected_corrected[group]++;

      // Order the error and the clear as the distance gives
      bits = 2'b11;
      if (distance > same_edge) begin
        bits = model.summary_next(bits, !double_error, double_error, 0, '0, '0);
        bits = model.summary_next(bits, 0, 0, 1, bit_mask, 4'h1);
      end
      else if (distance == same_edge) begin
        bits = model.summary_next(bits, !double_error, double_error, 1, bit_mask, 4'h1);
      end
      else begin
        bits = model.summary_next(bits, 0, 0, 1, bit_mask, 4'h1);
        bits = model.summary_next(bits, !double_error, double_error, 0, '0, '0);
      end
      reg_read(REG_STATUS, value);
      if ((value & bit_mask) !== ({25'b0, bits, 5'b0} & bit_mask)) begin
        fail($sformatf("STATUS %h after a %s error and a W1C of it %0d cycles after the read, same edge at %0d", value,
                       kind, distance, same_edge));
      end
    end

    // Bring the slice and the model to a known state
    step(2);
    status_write(STATUS_SUMMARY);
    expect_summary(0, "after the sweeps");
    check_ecc_counters();
  endtask

  task automatic test_status_ecc();
    address_t single_cells [GROUPS];
    address_t double_cells [GROUPS];
    logic [31:0] value;
    int group;

    $display("status_ecc: summary bits against the model after the cases before");
    check_status_summary();

    $display("status_ecc: clk reset clears both bits and STATUS reads 0x0000_0001");
    pulse_clk_reset();
    wait_ports_open();
    step(4);
    reg_expect(REG_STATUS, 32'h1);
    expect_summary(0, "after the clk reset");

    $display("status_ecc: one single and one double error stored in each group");
    for (int g = 0; g < GROUPS; g++) begin
      store_injected(g, 40 + 60 * g, 0, 0, single_cells[g]);
      store_injected(g, 3 + 70 * g, 250 - 9 * g, 1, double_cells[g]);
    end
    expect_summary(0, "with errors stored but not read");

    $display("status_ecc: a read of each error sets its own bit in every group");
    for (int g = 0; g < GROUPS; g++) begin
      read_injected(g, single_cells[g], 0, g % 2);
      expect_summary(STATUS_CORRECTED, $sformatf("after a single error in group %0d", g));
      status_write(STATUS_CORRECTED);
      expect_summary(0, $sformatf("after clearing the single error of group %0d", g));
      read_injected(g, double_cells[g], 1, (g + 1) % 2);
      expect_summary(STATUS_UNCORRECTABLE, $sformatf("after a double error in group %0d", g));
      status_write(STATUS_UNCORRECTABLE);
      expect_summary(0, $sformatf("after clearing the double error of group %0d", g));
    end
    check_ecc_counters();

    $display("status_ecc: W1C of each bit alone and of both together");
    read_injected(0, single_cells[0], 0);
    read_injected(1, double_cells[1], 1);
    expect_summary(STATUS_SUMMARY, "with both errors seen");
    status_write(STATUS_CORRECTED);
    expect_summary(STATUS_UNCORRECTABLE, "after a W1C of bit 5 alone");
    read_injected(2, single_cells[2], 0);
    expect_summary(STATUS_SUMMARY, "after a single error that followed the W1C");
    status_write(STATUS_UNCORRECTABLE);
    expect_summary(STATUS_CORRECTED, "after a W1C of bit 6 alone");
    read_injected(3, double_cells[3], 1);
    expect_summary(STATUS_SUMMARY, "after a double error that followed the W1C");
    status_write(STATUS_SUMMARY);
    expect_summary(0, "after a W1C of both bits");

    $display("status_ecc: writes that leave both bits set");
    read_injected(1, single_cells[1], 0);
    read_injected(2, double_cells[2], 1);
    expect_summary(STATUS_SUMMARY, "with both errors seen");
    status_write(32'h0);
    expect_summary(STATUS_SUMMARY, "after a write of 0");
    status_write(STATUS_SUMMARY, 4'hE);
    expect_summary(STATUS_SUMMARY, "after a write of 1s with byte 0 unstrobed");
    status_write(~STATUS_SUMMARY);
    expect_summary(STATUS_SUMMARY, "after a write of 1 to every other bit");
    reg_write(REG_HASH_KEY, STATUS_SUMMARY);
    reg_write(REG_HASH_KEY, 32'h0);
    reg_write(8'hFC, STATUS_SUMMARY);
    expect_summary(STATUS_SUMMARY, "after writes of bits 5 and 6 to other offsets");

    $display("status_ecc: CTRL clear empties the counters and leaves both bits");
    reg_write(REG_CTRL, 32'h2);
    for (int g = 0; g < GROUPS; g++) begin
      expected_corrected[g] = 0;
      expected_uncorrectable[g] = 0;
    end
    check_ecc_counters();
    expect_summary(STATUS_SUMMARY, "after a CTRL clear");
    reg_write(REG_CTRL, STATUS_SUMMARY | 32'h2);
    expect_summary(STATUS_SUMMARY, "after a CTRL clear with bits 5 and 6 written");
    check_ecc_counters();
    status_write(STATUS_SUMMARY);

    group = rng.below(GROUPS);
    summary_against_clears(group, single_cells[group], 0);
    group = rng.below(GROUPS);
    summary_against_clears(group, double_cells[group], 1);

    $display("status_ecc: clk reset clears both bits after traffic");
    read_injected(0, single_cells[0], 0);
    read_injected(3, double_cells[3], 1);
    expect_summary(STATUS_SUMMARY, "before the clk reset");
    pulse_clk_reset();
    wait_ports_open();
    step(4);
    reg_read(REG_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS %h after a clk reset, expected 0000_0001", value));
    expect_summary(0, "after the clk reset");
  endtask

endmodule
