// Packet buffer slice top

module pb_top
  import pb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,
  input  logic                     wr0_valid,
  output logic                     wr0_ready,
  input  logic [DATA_W-1:0]        wr0_data,
  input  logic [TAG_W-1:0]         wr0_tag,
  input  logic [ADDR_W-1:0]        wr0_addr,
  input  logic                     wr1_valid,
  output logic                     wr1_ready,
  input  logic [DATA_W-1:0]        wr1_data,
  input  logic [TAG_W-1:0]         wr1_tag,
  input  logic [ADDR_W-1:0]        wr1_addr,
  input  logic                     rd0_valid,
  output logic                     rd0_ready,
  input  logic [ADDR_W-1:0]        rd0_addr,
  input  logic                     rd1_valid,
  output logic                     rd1_ready,
  input  logic [ADDR_W-1:0]        rd1_addr,
  output logic                     fr0_valid,
  output logic [ADDR_W-1:0]        fr0_addr,
  output logic                     fr1_valid,
  output logic [ADDR_W-1:0]        fr1_addr,
  output logic                     eg0_valid,
  input  logic                     eg0_ready,
  output logic [DATA_W-1:0]        eg0_data,
  output logic [TAG_W-1:0]         eg0_tag,
  output logic                     eg0_err,
  output logic                     eg1_valid,
  input  logic                     eg1_ready,
  output logic [DATA_W-1:0]        eg1_data,
  output logic [TAG_W-1:0]         eg1_tag,
  output logic                     eg1_err,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [7:0]               s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [7:0]               s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     axi_phase,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                                 clk_reset_sync_n;
  logic                                 egress_reset_sync_n;
  logic                                 axi_reset_sync_n;
  logic                                 partition_reset_n;
  logic                                 core_reset_n;
  logic                                 divider_stop;
  logic                                 axi_clk;

  logic                                 ports_closed;
  logic [LANES-1:0]                     read_accepted;
  logic                                 commit_busy;
  logic                                 commit_request;
  logic                                 refused_busy;
  logic                                 refused_singular;
  logic                                 committed;
  logic [ADDR_W-1:0][ADDR_W-1:0]        shadow_matrix;
  logic [ADDR_W-1:0]                    shadow_key;
  logic [ADDR_W-1:0][ADDR_W-1:0]        active_matrix;
  logic [ADDR_W-1:0]                    active_key;
  logic                                 hash_load;
  logic [ADDR_W-1:0]                    hash_row;
  logic                                 hash_key;
  logic                                 pipeline_empty;
  logic                                 stored_empty;
  logic                                 write_path_busy;

  logic                                 write_request;
  logic [5:0]                           write_word;
  logic [31:0]                          write_data;
  logic [3:0]                           write_strobe;
  logic                                 read_request;
  logic [5:0]                           read_word;
  logic [31:0]                          read_data;

  logic                                 inject_armed;
  logic                                 inject_taken;
  logic [CODE_INDEX_W-1:0]              inject_pos0;
  logic [CODE_INDEX_W-1:0]              inject_pos1;
  logic                                 inject_double;
  logic [1:0]                           inject_group;

  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0]                     lane_ready;
  logic [LANES-1:0][DATA_W-1:0]         lane_data;
  logic [LANES-1:0][TAG_W-1:0]          lane_tag;
  logic [LANES-1:0][ADDR_W-1:0]         lane_addr;
  logic [LANES-1:0]                     accept;
  logic [LANES-1:0]                     grant;
  logic [LANES-1:0][1:0]                entry_valid;
  logic [LANES-1:0][1:0][1:0]           entry_group;
  logic [LANES-1:0][WRITE_W-1:0]        head_write;
  logic [GROUPS-1:0][LANES-1:0]         load_enable;
  logic [GROUPS-1:0][LANES-1:0]         load_valid;
  logic [GROUPS-1:0][LANES-1:0]         load_inject;
  logic [GROUPS-1:0]                    late_write;

  logic [GROUPS-1:0][LANES-1:0]         spine_valid;
  logic [GROUPS-1:0][LANES-1:0]         spine_inject;
  logic [GROUPS-1:0][DATA_W-1:0]        spine_data0;
  logic [GROUPS-1:0][DATA_W-1:0]        spine_data1;
  logic [GROUPS-1:0][TAG_W-1:0]         spine_tag0;
  logic [GROUPS-1:0][TAG_W-1:0]         spine_tag1;
  logic [GROUPS-1:0]                    spine_bank0;
  logic [GROUPS-1:0]                    spine_bank1;
  logic [GROUPS-1:0][ROW_W-1:0]         spine_row0;
  logic [GROUPS-1:0][ROW_W-1:0]         spine_row1;

  logic [GROUPS-1:0]                    wr_credit;
  logic [GROUPS-1:0]                    rq_valid;
  logic [GROUPS-1:0]                    rq_bank;
  logic [GROUPS-1:0][ROW_W-1:0]         rq_row;
  logic [GROUPS-1:0][ADDR_W-1:0]        rq_addr;
  logic [GROUPS-1:0][SLOT_W-1:0]        rq_slot;
  logic [GROUPS-1:0]                    rq_credit;
  logic [GROUPS-1:0]                    rt_valid;
  logic [GROUPS-1:0][SLOT_W-1:0]        rt_slot;
  logic [GROUPS-1:0][DATA_W-1:0]        rt_data;
  logic [GROUPS-1:0][TAG_W-1:0]         rt_tag;
  logic [GROUPS-1:0]                    rt_corrected;
  logic [GROUPS-1:0]                    rt_uncorrectable;
  logic [GROUPS-1:0][ADDR_W-1:0]        rt_addr;
  logic [GROUPS-1:0]                    ecc_corrected;
  logic [GROUPS-1:0]                    ecc_uncorrectable;
  logic [GROUPS-1:0][2:0]               fifo_level;
  logic [GROUPS-1:0]                    group_busy;
  logic [GROUPS-1:0][GROUP_SCAN_CHAINS-1:0] group_scan_out;

  logic [LANES-1:0]                     reorder_rd_ready;
  logic [LANES-1:0]                     reorder_eg_valid;
  logic [LANES-1:0]                     reorder_eg_err;
  logic [LANES-1:0]                     reorder_fr_valid;
  logic [GROUPS-1:0][LEVEL_W-1:0]       retbuf_level;
  logic [LANES-1:0][LEVEL_W-1:0]        tracker_level;
  logic                                 reorder_busy;
  logic [REORDER_SCAN_CHAINS-1:0]       reorder_scan_out;

  // Synchronize each reset in its own domain
  pb_reset_sync u_reset_sync_clk (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(clk_reset_sync_n)
  );

  pb_reset_sync u_reset_sync_axi (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .reset_out_n(axi_reset_sync_n)
  );

  // Synchronize rst_n again beside the read and egress ports, because one register can't reach every edge in time.
  pb_reset_sync u_reset_sync_egress (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(egress_reset_sync_n)
  );

  // Distribute the clk reset through one register to the partitions
  always_ff @(posedge clk) begin
    partition_reset_n <= clk_reset_sync_n;
  end

  // Delay the top's own reset by the partitions' internal stage
  always_ff @(posedge clk) begin
    core_reset_n <= partition_reset_n;
  end

  // Stop the AXI clock only while both resets are asserted
  assign divider_stop = ~clk_reset_sync_n & ~axi_reset_sync_n;

  pb_clock_divider u_clock_divider (
    .clk(clk),
    .stop(divider_stop),
    .scan_en(scan_en),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase)
  );

  // Gather the write lanes
  assign lane_valid = {wr1_valid, wr0_valid};
  assign lane_data = {wr1_data, wr0_data};
  assign lane_tag = {wr1_tag, wr0_tag};
  assign lane_addr = {wr1_addr, wr0_addr};
  assign wr0_ready = lane_ready[0];
  assign wr1_ready = lane_ready[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pb_ingress_lane u_lane (
      .clk(clk),
      .reset_n(core_reset_n),
      .port_open(clk_reset_sync_n),
      .ports_closed(ports_closed),
      .wr_valid(lane_valid[lane]),
      .wr_ready(lane_ready[lane]),
      .wr_data(lane_data[lane]),
      .wr_tag(lane_tag[lane]),
      .wr_addr(lane_addr[lane]),
      .hash_matrix(active_matrix),
      .hash_key(active_key),
      .dequeue(grant[lane]),
      .accept(accept[lane]),
      .entry_valid(entry_valid[lane]),
      .entry_group(entry_group[lane]),
      .head_write(head_write[lane])
    );
  end

  // Arbitrate group credits
  pb_credit_arbiter u_credit_arbiter (
    .clk(clk),
    .reset_n(core_reset_n),
    .entry_valid(entry_valid),
    .entry_group(entry_group),
    .accept(accept),
    .wr_credit(wr_credit),
    .inject_armed(inject_armed),
    .inject_group(inject_group),
    .grant(grant),
    .load_valid(load_valid),
    .load_inject(load_inject),
    .inject_taken(inject_taken),
    .late_write(late_write)
  );

  // Register both lanes beside each group's write pins
  for (genvar g = 0; g < GROUPS; g++) begin : g_spine
    assign load_enable[g][0] = entry_valid[0][0] & (entry_group[0][0] == 2'(g));
    assign load_enable[g][1] = entry_valid[1][0] & (entry_group[1][0] == 2'(g));

    pb_spine_register u_spine (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .load_enable(load_enable[g]),
      .load_valid(load_valid[g]),
      .load_inject(load_inject[g]),
      .lane0_write(head_write[0]),
      .lane1_write(head_write[1]),
      .wr_valid(spine_valid[g]),
      .wr_inject(spine_inject[g]),
      .wr0_data(spine_data0[g]),
      .wr1_data(spine_data1[g]),
      .wr0_tag(spine_tag0[g]),
      .wr1_tag(spine_tag1[g]),
      .wr0_bank(spine_bank0[g]),
      .wr1_bank(spine_bank1[g]),
      .wr0_row(spine_row0[g]),
      .wr1_row(spine_row1[g])
    );
  end

  assign write_path_busy = (|entry_valid) | (|spine_valid);

  // Bank groups
  pb_group u_group0 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .wr_valid(spine_valid[0]),
    .wr_inject(spine_inject[0]),
    .wr0_data(spine_data0[0]),
    .wr1_data(spine_data1[0]),
    .wr0_tag(spine_tag0[0]),
    .wr1_tag(spine_tag1[0]),
    .wr0_bank(spine_bank0[0]),
    .wr1_bank(spine_bank1[0]),
    .wr0_row(spine_row0[0]),
    .wr1_row(spine_row1[0]),
    .inj_pos0(inject_pos0),
    .inj_pos1(inject_pos1),
    .inj_double(inject_double),
    .wr_credit(wr_credit[0]),
    .rq_valid(rq_valid[0]),
    .rq_bank(rq_bank[0]),
    .rq_row(rq_row[0]),
    .rq_addr(rq_addr[0]),
    .rq_slot(rq_slot[0]),
    .rq_credit(rq_credit[0]),
    .rt_valid(rt_valid[0]),
    .rt_slot(rt_slot[0]),
    .rt_data(rt_data[0]),
    .rt_tag(rt_tag[0]),
    .rt_corrected(rt_corrected[0]),
    .rt_uncorrectable(rt_uncorrectable[0]),
    .rt_addr(rt_addr[0]),
    .ecc_corrected(ecc_corrected[0]),
    .ecc_uncorrectable(ecc_uncorrectable[0]),
    .fifo_level(fifo_level[0]),
    .busy(group_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0+:GROUP_SCAN_CHAINS]),
    .scan_out(group_scan_out[0])
  );

  pb_group u_group1 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .wr_valid(spine_valid[1]),
    .wr_inject(spine_inject[1]),
    .wr0_data(spine_data0[1]),
    .wr1_data(spine_data1[1]),
    .wr0_tag(spine_tag0[1]),
    .wr1_tag(spine_tag1[1]),
    .wr0_bank(spine_bank0[1]),
    .wr1_bank(spine_bank1[1]),
    .wr0_row(spine_row0[1]),
    .wr1_row(spine_row1[1]),
    .inj_pos0(inject_pos0),
    .inj_pos1(inject_pos1),
    .inj_double(inject_double),
    .wr_credit(wr_credit[1]),
    .rq_valid(rq_valid[1]),
    .rq_bank(rq_bank[1]),
    .rq_row(rq_row[1]),
    .rq_addr(rq_addr[1]),
    .rq_slot(rq_slot[1]),
    .rq_credit(rq_credit[1]),
    .rt_valid(rt_valid[1]),
    .rt_slot(rt_slot[1]),
    .rt_data(rt_data[1]),
    .rt_tag(rt_tag[1]),
    .rt_corrected(rt_corrected[1]),
    .rt_uncorrectable(rt_uncorrectable[1]),
    .rt_addr(rt_addr[1]),
    .ecc_corrected(ecc_corrected[1]),
    .ecc_uncorrectable(ecc_uncorrectable[1]),
    .fifo_level(fifo_level[1]),
    .busy(group_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[4+:GROUP_SCAN_CHAINS]),
    .scan_out(group_scan_out[1])
  );

  pb_group u_group2 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .wr_valid(spine_valid[2]),
    .wr_inject(spine_inject[2]),
    .wr0_data(spine_data0[2]),
    .wr1_data(spine_data1[2]),
    .wr0_tag(spine_tag0[2]),
    .wr1_tag(spine_tag1[2]),
    .wr0_bank(spine_bank0[2]),
    .wr1_bank(spine_bank1[2]),
    .wr0_row(spine_row0[2]),
    .wr1_row(spine_row1[2]),
    .inj_pos0(inject_pos0),
    .inj_pos1(inject_pos1),
    .inj_double(inject_double),
    .wr_credit(wr_credit[2]),
    .rq_valid(rq_valid[2]),
    .rq_bank(rq_bank[2]),
    .rq_row(rq_row[2]),
    .rq_addr(rq_addr[2]),
    .rq_slot(rq_slot[2]),
    .rq_credit(rq_credit[2]),
    .rt_valid(rt_valid[2]),
    .rt_slot(rt_slot[2]),
    .rt_data(rt_data[2]),
    .rt_tag(rt_tag[2]),
    .rt_corrected(rt_corrected[2]),
    .rt_uncorrectable(rt_uncorrectable[2]),
    .rt_addr(rt_addr[2]),
    .ecc_corrected(ecc_corrected[2]),
    .ecc_uncorrectable(ecc_uncorrectable[2]),
    .fifo_level(fifo_level[2]),
    .busy(group_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+:GROUP_SCAN_CHAINS]),
    .scan_out(group_scan_out[2])
  );

  pb_group u_group3 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .wr_valid(spine_valid[3]),
    .wr_inject(spine_inject[3]),
    .wr0_data(spine_data0[3]),
    .wr1_data(spine_data1[3]),
    .wr0_tag(spine_tag0[3]),
    .wr1_tag(spine_tag1[3]),
    .wr0_bank(spine_bank0[3]),
    .wr1_bank(spine_bank1[3]),
    .wr0_row(spine_row0[3]),
    .wr1_row(spine_row1[3]),
    .inj_pos0(inject_pos0),
    .inj_pos1(inject_pos1),
    .inj_double(inject_double),
    .wr_credit(wr_credit[3]),
    .rq_valid(rq_valid[3]),
    .rq_bank(rq_bank[3]),
    .rq_row(rq_row[3]),
    .rq_addr(rq_addr[3]),
    .rq_slot(rq_slot[3]),
    .rq_credit(rq_credit[3]),
    .rt_valid(rt_valid[3]),
    .rt_slot(rt_slot[3]),
    .rt_data(rt_data[3]),
    .rt_tag(rt_tag[3]),
    .rt_corrected(rt_corrected[3]),
    .rt_uncorrectable(rt_uncorrectable[3]),
    .rt_addr(rt_addr[3]),
    .ecc_corrected(ecc_corrected[3]),
    .ecc_uncorrectable(ecc_uncorrectable[3]),
    .fifo_level(fifo_level[3]),
    .busy(group_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[12+:GROUP_SCAN_CHAINS]),
    .scan_out(group_scan_out[3])
  );

  // Read dispatch and reorder
  pb_reorder u_reorder (
    .clk(clk),
    .rst_n(partition_reset_n),
    .rd0_valid(rd0_valid),
    .rd0_ready(reorder_rd_ready[0]),
    .rd0_addr(rd0_addr),
    .rd1_valid(rd1_valid),
    .rd1_ready(reorder_rd_ready[1]),
    .rd1_addr(rd1_addr),
    .rd_hold(ports_closed),
    .late_write(late_write),
    .hash_load(hash_load),
    .hash_row(hash_row),
    .hash_key(hash_key),
    .g0_rq_valid(rq_valid[0]),
    .g0_rq_bank(rq_bank[0]),
    .g0_rq_row(rq_row[0]),
    .g0_rq_addr(rq_addr[0]),
    .g0_rq_slot(rq_slot[0]),
    .g0_rq_credit(rq_credit[0]),
    .g0_rt_valid(rt_valid[0]),
    .g0_rt_slot(rt_slot[0]),
    .g0_rt_data(rt_data[0]),
    .g0_rt_tag(rt_tag[0]),
    .g0_rt_corrected(rt_corrected[0]),
    .g0_rt_uncorrectable(rt_uncorrectable[0]),
    .g0_rt_addr(rt_addr[0]),
    .g1_rq_valid(rq_valid[1]),
    .g1_rq_bank(rq_bank[1]),
    .g1_rq_row(rq_row[1]),
    .g1_rq_addr(rq_addr[1]),
    .g1_rq_slot(rq_slot[1]),
    .g1_rq_credit(rq_credit[1]),
    .g1_rt_valid(rt_valid[1]),
    .g1_rt_slot(rt_slot[1]),
    .g1_rt_data(rt_data[1]),
    .g1_rt_tag(rt_tag[1]),
    .g1_rt_corrected(rt_corrected[1]),
    .g1_rt_uncorrectable(rt_uncorrectable[1]),
    .g1_rt_addr(rt_addr[1]),
    .g2_rq_valid(rq_valid[2]),
    .g2_rq_bank(rq_bank[2]),
    .g2_rq_row(rq_row[2]),
    .g2_rq_addr(rq_addr[2]),
    .g2_rq_slot(rq_slot[2]),
    .g2_rq_credit(rq_credit[2]),
    .g2_rt_valid(rt_valid[2]),
    .g2_rt_slot(rt_slot[2]),
    .g2_rt_data(rt_data[2]),
    .g2_rt_tag(rt_tag[2]),
    .g2_rt_corrected(rt_corrected[2]),
    .g2_rt_uncorrectable(rt_uncorrectable[2]),
    .g2_rt_addr(rt_addr[2]),
    .g3_rq_valid(rq_valid[3]),
    .g3_rq_bank(rq_bank[3]),
    .g3_rq_row(rq_row[3]),
    .g3_rq_addr(rq_addr[3]),
    .g3_rq_slot(rq_slot[3]),
    .g3_rq_credit(rq_credit[3]),
    .g3_rt_valid(rt_valid[3]),
    .g3_rt_slot(rt_slot[3]),
    .g3_rt_data(rt_data[3]),
    .g3_rt_tag(rt_tag[3]),
    .g3_rt_corrected(rt_corrected[3]),
    .g3_rt_uncorrectable(rt_uncorrectable[3]),
    .g3_rt_addr(rt_addr[3]),
    .eg0_valid(reorder_eg_valid[0]),
    .eg0_ready(eg0_ready),
    .eg0_data(eg0_data),
    .eg0_tag(eg0_tag),
    .eg0_err(reorder_eg_err[0]),
    .eg1_valid(reorder_eg_valid[1]),
    .eg1_ready(eg1_ready),
    .eg1_data(eg1_data),
    .eg1_tag(eg1_tag),
    .eg1_err(reorder_eg_err[1]),
    .fr0_valid(reorder_fr_valid[0]),
    .fr0_addr(fr0_addr),
    .fr1_valid(reorder_fr_valid[1]),
    .fr1_addr(fr1_addr),
    .retbuf_level0(retbuf_level[0]),
    .retbuf_level1(retbuf_level[1]),
    .retbuf_level2(retbuf_level[2]),
    .retbuf_level3(retbuf_level[3]),
    .tracker_level0(tracker_level[0]),
    .tracker_level1(tracker_level[1]),
    .busy(reorder_busy),
    .scan_en(scan_en),
    .scan_in(scan_in[GROUPS*GROUP_SCAN_CHAINS +: REORDER_SCAN_CHAINS]),
    .scan_out(reorder_scan_out)
  );

  // Force ready, valid and error flags low while the clk reset is asserted
  assign rd0_ready = reorder_rd_ready[0] & egress_reset_sync_n;
  assign rd1_ready = reorder_rd_ready[1] & egress_reset_sync_n;
  assign eg0_valid = reorder_eg_valid[0] & egress_reset_sync_n;
  assign eg1_valid = reorder_eg_valid[1] & egress_reset_sync_n;
  assign eg0_err = reorder_eg_err[0] & egress_reset_sync_n;
  assign eg1_err = reorder_eg_err[1] & egress_reset_sync_n;
  assign fr0_valid = reorder_fr_valid[0] & egress_reset_sync_n;
  assign fr1_valid = reorder_fr_valid[1] & egress_reset_sync_n;

  // Register the read acceptance beside the read ports for the register block's idle flag
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      read_accepted <= '0;
    else
      read_accepted <= {rd1_valid & rd1_ready, rd0_valid & rd0_ready};
  end

  // Run the hash commit
  pb_commit_control u_commit_control (
    .clk(clk),
    .reset_n(core_reset_n),
    .commit_request(commit_request),
    .pipeline_empty(pipeline_empty),
    .stored_empty(stored_empty),
    .shadow_matrix(shadow_matrix),
    .shadow_key(shadow_key),
    .busy(commit_busy),
    .ports_closed(ports_closed),
    .active_matrix(active_matrix),
    .active_key(active_key),
    .hash_load(hash_load),
    .hash_row(hash_row),
    .hash_key(hash_key),
    .refused_busy(refused_busy),
    .refused_singular(refused_singular),
    .committed(committed)
  );

  // Serve the AXI port on the divided clock
  pb_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .reset_n(axi_reset_sync_n),
    .register_reset_n(core_reset_n),
    .register_reset_early_n(clk_reset_sync_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .write_request(write_request),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_request(read_request),
    .read_word(read_word),
    .read_data(read_data)
  );

  // Keep the registers in the clk domain
  pb_register_block u_register_block (
    .clk(clk),
    .reset_n(core_reset_n),
    .axi_phase(axi_phase),
    .write_request(write_request),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_request(read_request),
    .read_word(read_word),
    .read_data(read_data),
    .commit_request(commit_request),
    .commit_busy(commit_busy),
    .refused_busy(refused_busy),
    .refused_singular(refused_singular),
    .committed(committed),
    .shadow_matrix(shadow_matrix),
    .shadow_key(shadow_key),
    .active_matrix(active_matrix),
    .active_key(active_key),
    .write_path_busy(write_path_busy),
    .group_busy(group_busy),
    .reorder_busy(reorder_busy),
    .pipeline_empty(pipeline_empty),
    .stored_empty(stored_empty),
    .accept(accept),
    .read_accepted(read_accepted),
    .freed(reorder_fr_valid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .fifo_level(fifo_level),
    .retbuf_level(retbuf_level),
    .tracker_level(tracker_level),
    .inject_taken(inject_taken),
    .inject_armed(inject_armed),
    .inject_pos0(inject_pos0),
    .inject_pos1(inject_pos1),
    .inject_double(inject_double),
    .inject_group(inject_group)
  );

  // Join the partition chains. The top's own chains are stitched after placement, so they read 0 here.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, reorder_scan_out, group_scan_out};

endmodule
