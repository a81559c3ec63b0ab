// Control outputs after reset

`timescale 1ns/1ps

module reset_unknowns_tb;

  import pb_pkg::*;

  localparam real PERIOD = 0.889;
  localparam int WRITES = 4;
  localparam int WATCHDOG = 400;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 axi_rst_n = 1'b0;
  logic [1:0]           wr_valid = '0;
  logic [1:0]           wr_ready;
  logic [DATA_W-1:0]    wr_data [2];
  logic [TAG_W-1:0]     wr_tag [2];
  logic [ADDR_W-1:0]    wr_addr [2];
  logic [1:0]           rd_valid = '0;
  logic [1:0]           rd_ready;
  logic [ADDR_W-1:0]    rd_addr [2];
  logic [1:0]           fr_valid;
  logic [ADDR_W-1:0]    fr_addr [2];
  logic [1:0]           eg_valid;
  logic [1:0]           eg_ready = 2'b11;
  logic [DATA_W-1:0]    eg_data [2];
  logic [TAG_W-1:0]     eg_tag [2];
  logic [1:0]           eg_err;
  logic                 awvalid = 1'b0;
  logic                 awready;
  logic                 wvalid = 1'b0;
  logic                 wready;
  logic                 bvalid;
  logic [1:0]           bresp;
  logic                 arvalid = 1'b0;
  logic                 arready;
  logic [7:0]           araddr = 'x;
  logic                 rvalid;
  logic [31:0]          rdata;
  logic [1:0]           rresp;
  logic                 axi_phase;
  logic [SCAN_CHAINS-1:0] scan_out;

  int                   cycle = 0;
  int                   unknowns = 0;
  int                   returned = 0;
  bit                   checking = 1'b0;
  bit                   hung = 1'b0;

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
    .s_axi_awaddr('x),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata('x),
    .s_axi_wstrb('x),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .axi_phase(axi_phase),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Check the control outputs in the middle of every cycle
  int first_unknown [string];
  int last_unknown [string];
  int unknown_cycles [string];

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name)) begin
        first_unknown[name] = cycle;
        unknown_cycles[name] = 0;
        $display("reset: cycle %0d: %s is unknown", cycle, name);
      end
      last_unknown[name] = cycle;
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int lane = 0; lane < 2; lane++) begin
        check($sformatf("wr%0d_ready", lane), wr_ready[lane]);
        check($sformatf("rd%0d_ready", lane), rd_ready[lane]);
        check($sformatf("fr%0d_valid", lane), fr_valid[lane]);
        check($sformatf("eg%0d_valid", lane), eg_valid[lane]);
        check($sformatf("eg%0d_err", lane), eg_err[lane]);
      end
      check("axi_phase", axi_phase);
      check("s_axi_awready", awready);
      check("s_axi_wready", wready);
      check("s_axi_bvalid", bvalid);
      check("s_axi_arready", arready);
      check("s_axi_rvalid", rvalid);
      check("s_axi_bresp", ^bresp);
      check("s_axi_rresp", ^rresp);
    end
  end

  // Summarize the unknown outputs
  function automatic void report_unknowns();
    foreach (unknown_cycles[name])
      $display("reset: %s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name],
               first_unknown[name], last_unknown[name]);
  endfunction

  // Count returned cells
  always @(negedge clk)
    for (int lane = 0; lane < 2; lane++)
      if (eg_valid[lane] === 1'b1 && eg_ready[lane])
        returned++;

  // Wait for a handshake, and give up on a hung slice
  task automatic wait_for(string name, int handshake);
    for (int waited = 0; !hung; waited++) begin
      @(negedge clk);
      if (taken[handshake] === 1'b1)
        return;
      if (waited == WATCHDOG) begin
        hung = 1'b1;
        $display("reset: no handshake on %s in %0d cycles", name, WATCHDOG);
      end
    end
  endtask

  // Offer a transfer and wait for the edge that takes it
  // Inputs change at the falling edge. Data inputs are unknown whenever
  // their valid is low.
  task automatic write_cell(int lane, logic [ADDR_W-1:0] address);
    wr_addr[lane] = address;
    wr_data[lane] = {DATA_W / 32{32'(address) ^ 32'h5a5a_0000}};
    wr_tag[lane] = TAG_W'(address) | TAG_W'(3);
    wr_valid[lane] = 1'b1;
    wait_for($sformatf("wr%0d", lane), lane);
    wr_valid[lane] = 1'b0;
    wr_addr[lane] = 'x;
    wr_data[lane] = 'x;
    wr_tag[lane] = 'x;
  endtask

  task automatic read_cell(int lane, logic [ADDR_W-1:0] address);
    rd_addr[lane] = address;
    rd_valid[lane] = 1'b1;
    wait_for($sformatf("rd%0d", lane), 2 + lane);
    rd_valid[lane] = 1'b0;
    rd_addr[lane] = 'x;
  endtask

  // Record the handshakes of each rising edge
  // They are sampled 50 ps ahead of the edge, where inputs and registered
  // outputs are both settled. Entries 0 and 1 are the write lanes, 2 and
  // 3 the read lanes and 4 the AXI read address, which is taken only at an
  // axi_clk edge.
  logic taken [5];
  always begin
    @(negedge clk);
    #(PERIOD / 2 - 0.05);
    for (int lane = 0; lane < 2; lane++) begin
      taken[lane] = wr_valid[lane] & wr_ready[lane];
      taken[2 + lane] = rd_valid[lane] & rd_ready[lane];
    end
    taken[4] = arvalid & arready & axi_phase;
  end

  initial begin
    wr_data = '{default: 'x};
    wr_tag = '{default: 'x};
    wr_addr = '{default: 'x};
    rd_addr = '{default: 'x};

    // Hold both resets for the minimum joint length
    // The joint reset must cover two rising clk edges, and every register
    // starts unknown.
    $display("reset: both resets low from an unknown state");
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset: released at cycle %0d, checking the control outputs every cycle", cycle);

    // Wait with every valid low
    repeat (20) @(negedge clk);

    // Read one register
    $display("reset: register read at cycle %0d", cycle);
    araddr = 8'h00;
    arvalid = 1'b1;
    wait_for("the AXI read address", 4);
    arvalid = 1'b0;
    araddr = 'x;

    // Write cells on both lanes and read them back
    $display("reset: %0d writes on each lane at cycle %0d", WRITES, cycle);
    fork
      for (int i = 0; i < WRITES; i++)
        write_cell(0, ADDR_W'(i));
      for (int i = 0; i < WRITES; i++)
        write_cell(1, ADDR_W'(64 + i));
    join
    repeat (30) @(negedge clk);
    $display("reset: %0d reads on each lane at cycle %0d", WRITES, cycle);
    fork
      for (int i = 0; i < WRITES; i++)
        read_cell(0, ADDR_W'(i));
      for (int i = 0; i < WRITES; i++)
        read_cell(1, ADDR_W'(64 + i));
    join
    for (int wait_cycles = 0; wait_cycles < WATCHDOG && returned < 2 * WRITES; wait_cycles++)
      @(negedge clk);
    repeat (20) @(negedge clk);

    $display("reset: %0d of %0d cells returned by cycle %0d", returned, 2 * WRITES, cycle);
    report_unknowns();
    if (unknowns)
      $error("reset: %0d unknown control outputs after reset", unknowns);
    else
      $display("reset: pass, no control output unknown in %0d cycles after reset", cycle);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 8 * WATCHDOG);
    report_unknowns();
    $error("reset: watchdog at cycle %0d, with %0d unknown control outputs", cycle, unknowns);
    $finish;
  end

endmodule
