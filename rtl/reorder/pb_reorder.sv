// Read dispatch and reorder partition

module pb_reorder
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rd0_valid,
  output logic                          rd0_ready,
  input  logic [ADDR_W-1:0]             rd0_addr,
  input  logic                          rd1_valid,
  output logic                          rd1_ready,
  input  logic [ADDR_W-1:0]             rd1_addr,
  input  logic                          rd_hold,
  input  logic [GROUPS-1:0]             late_write,
  input  logic                          hash_load,
  input  logic [ADDR_W-1:0]             hash_row,
  input  logic                          hash_key,
  output logic                          g0_rq_valid,
  output logic                          g0_rq_bank,
  output logic [ROW_W-1:0]              g0_rq_row,
  output logic [ADDR_W-1:0]             g0_rq_addr,
  output logic [SLOT_W-1:0]             g0_rq_slot,
  input  logic                          g0_rq_credit,
  input  logic                          g0_rt_valid,
  input  logic [SLOT_W-1:0]             g0_rt_slot,
  input  logic [DATA_W-1:0]             g0_rt_data,
  input  logic [TAG_W-1:0]              g0_rt_tag,
  input  logic                          g0_rt_corrected,
  input  logic                          g0_rt_uncorrectable,
  input  logic [ADDR_W-1:0]             g0_rt_addr,
  output logic                          g1_rq_valid,
  output logic                          g1_rq_bank,
  output logic [ROW_W-1:0]              g1_rq_row,
  output logic [ADDR_W-1:0]             g1_rq_addr,
  output logic [SLOT_W-1:0]             g1_rq_slot,
  input  logic                          g1_rq_credit,
  input  logic                          g1_rt_valid,
  input  logic [SLOT_W-1:0]             g1_rt_slot,
  input  logic [DATA_W-1:0]             g1_rt_data,
  input  logic [TAG_W-1:0]              g1_rt_tag,
  input  logic                          g1_rt_corrected,
  input  logic                          g1_rt_uncorrectable,
  input  logic [ADDR_W-1:0]             g1_rt_addr,
  output logic                          g2_rq_valid,
  output logic                          g2_rq_bank,
  output logic [ROW_W-1:0]              g2_rq_row,
  output logic [ADDR_W-1:0]             g2_rq_addr,
  output logic [SLOT_W-1:0]             g2_rq_slot,
  input  logic                          g2_rq_credit,
  input  logic                          g2_rt_valid,
  input  logic [SLOT_W-1:0]             g2_rt_slot,
  input  logic [DATA_W-1:0]             g2_rt_data,
  input  logic [TAG_W-1:0]              g2_rt_tag,
  input  logic                          g2_rt_corrected,
  input  logic                          g2_rt_uncorrectable,
  input  logic [ADDR_W-1:0]             g2_rt_addr,
  output logic                          g3_rq_valid,
  output logic                          g3_rq_bank,
  output logic [ROW_W-1:0]              g3_rq_row,
  output logic [ADDR_W-1:0]             g3_rq_addr,
  output logic [SLOT_W-1:0]             g3_rq_slot,
  input  logic                          g3_rq_credit,
  input  logic                          g3_rt_valid,
  input  logic [SLOT_W-1:0]             g3_rt_slot,
  input  logic [DATA_W-1:0]             g3_rt_data,
  input  logic [TAG_W-1:0]              g3_rt_tag,
  input  logic                          g3_rt_corrected,
  input  logic                          g3_rt_uncorrectable,
  input  logic [ADDR_W-1:0]             g3_rt_addr,
  output logic                          eg0_valid,
  input  logic                          eg0_ready,
  output logic [DATA_W-1:0]             eg0_data,
  output logic [TAG_W-1:0]              eg0_tag,
  output logic                          eg0_err,
  output logic                          eg1_valid,
  input  logic                          eg1_ready,
  output logic [DATA_W-1:0]             eg1_data,
  output logic [TAG_W-1:0]              eg1_tag,
  output logic                          eg1_err,
  output logic                          fr0_valid,
  output logic [ADDR_W-1:0]             fr0_addr,
  output logic                          fr1_valid,
  output logic [ADDR_W-1:0]             fr1_addr,
  output logic [LEVEL_W-1:0]            retbuf_level0,
  output logic [LEVEL_W-1:0]            retbuf_level1,
  output logic [LEVEL_W-1:0]            retbuf_level2,
  output logic [LEVEL_W-1:0]            retbuf_level3,
  output logic [LEVEL_W-1:0]            tracker_level0,
  output logic [LEVEL_W-1:0]            tracker_level1,
  output logic                          busy,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REORDER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REORDER_SCAN_CHAINS-1:0] scan_out
);

  logic                          reset_n_q;
  logic                          reset;
  logic [LANES-1:0]              rd_valid;
  logic [LANES-1:0]              rd_ready;
  logic [LANES-1:0][ADDR_W-1:0]  rd_addr;
  logic [LANES-1:0]              intake_valid;
  logic [LANES-1:0][ADDR_W-1:0]  intake_addr;
  logic [LANES-1:0]              intake_ready;
  logic [LANES-1:0]              hashed_valid;
  logic [LANES-1:0][ADDR_W-1:0]  hashed_addr;
  logic [LANES-1:0][ADDR_W-1:0]  hashed_index;
  logic [LANES-1:0]              hashed_ready;
  logic [LANES-1:0]              candidate_valid;
  logic [GROUPS-1:0]             rq_valid;
  logic [GROUPS-1:0]             rq_bank;
  logic [GROUPS-1:0][ROW_W-1:0]  rq_row;
  logic [GROUPS-1:0][ADDR_W-1:0] rq_addr;
  logic [GROUPS-1:0][SLOT_W-1:0] rq_slot;
  logic [GROUPS-1:0]             rq_credit;
  logic [GROUPS-1:0][LANES-1:0]  lane_open;
  logic [GROUPS-1:0][SLOT_W-1:0] free_slot;
  logic [GROUPS-1:0]             allocate;
  logic [GROUPS-1:0]             allocate_lane;
  logic [LANES-1:0]              push;
  logic [LANES-1:0][1:0]         push_group;
  logic [LANES-1:0][SLOT_W-1:0]  push_slot;
  logic [LANES-1:0]              tracker_open;
  logic [LANES-1:0][LEVEL_W-1:0] tracker_level;
  logic [GROUPS-1:0][LEVEL_W-1:0] retbuf_level;
  logic [GROUPS-1:0]             rt_valid;
  logic [GROUPS-1:0][SLOT_W-1:0] rt_slot;
  logic [GROUPS-1:0][DATA_W-1:0] rt_data;
  logic [GROUPS-1:0][TAG_W-1:0]  rt_tag;
  logic [GROUPS-1:0]             rt_corrected;
  logic [GROUPS-1:0]             rt_uncorrectable;
  logic [GROUPS-1:0][ADDR_W-1:0] rt_addr;
  logic [GROUPS-1:0][RETURN_SLOTS-1:0] slot_valid;
  logic [GROUPS-1:0][DATA_W-1:0] read_data;
  logic [GROUPS-1:0][TAG_W-1:0]  read_tag;
  logic [GROUPS-1:0]             read_uncorrectable;
  logic [GROUPS-1:0][ADDR_W-1:0] read_addr;
  logic [GROUPS-1:0]             read_enable;
  logic [GROUPS-1:0][SLOT_W-1:0] read_slot;
  logic [GROUPS-1:0]             release_valid;
  logic [GROUPS-1:0][SLOT_W-1:0] release_slot;
  logic [GROUPS-1:0]             release_lane;
  logic [LANES-1:0]              head_ready;
  logic [LANES-1:0][1:0]         head_group;
  logic [LANES-1:0][1:0]         head_group_next;
  logic [LANES-1:0][SLOT_W-1:0]  head_slot;
  logic [LANES-1:0]              pop;
  logic [LANES-1:0]              room;
  logic [LANES-1:0]              eg_ready;
  logic [LANES-1:0]              eg_valid;
  logic [LANES-1:0][DATA_W-1:0]  eg_data;
  logic [LANES-1:0][TAG_W-1:0]   eg_tag;
  logic [LANES-1:0]              eg_err;
  logic [LANES-1:0]              arrival;
  logic [LANES-1:0][ADDR_W-1:0]  arrival_addr;
  logic [LANES-1:0]              egress_holding;
  logic [LANES-1:0]              fr_valid;
  logic [LANES-1:0][ADDR_W-1:0]  fr_addr;
  logic [LANES-1:0]              freed_pending;

  // Register the distributed reset once more
  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  assign reset = ~reset_n_q;

  // Gather lane ports
  assign rd_valid = {rd1_valid, rd0_valid};
  assign rd_addr = {rd1_addr, rd0_addr};
  assign eg_ready = {eg1_ready, eg0_ready};
  assign rd0_ready = rd_ready[0];
  assign rd1_ready = rd_ready[1];
  assign eg0_valid = eg_valid[0];
  assign eg0_data = eg_data[0];
  assign eg0_tag = eg_tag[0];
  assign eg0_err = eg_err[0];
  assign eg1_valid = eg_valid[1];
  assign eg1_data = eg_data[1];
  assign eg1_tag = eg_tag[1];
  assign eg1_err = eg_err[1];
  assign fr0_valid = fr_valid[0];
  assign fr0_addr = fr_addr[0];
  assign fr1_valid = fr_valid[1];
  assign fr1_addr = fr_addr[1];
  assign tracker_level0 = tracker_level[0];
  assign tracker_level1 = tracker_level[1];

  // Gather group ports
  assign rq_credit = {g3_rq_credit, g2_rq_credit, g1_rq_credit, g0_rq_credit};
  assign rt_valid = {g3_rt_valid, g2_rt_valid, g1_rt_valid, g0_rt_valid};
  assign rt_slot = {g3_rt_slot, g2_rt_slot, g1_rt_slot, g0_rt_slot};
  assign rt_data = {g3_rt_data, g2_rt_data, g1_rt_data, g0_rt_data};
  assign rt_tag = {g3_rt_tag, g2_rt_tag, g1_rt_tag, g0_rt_tag};
  assign rt_corrected = {g3_rt_corrected, g2_rt_corrected, g1_rt_corrected, g0_rt_corrected};
  assign rt_uncorrectable = {g3_rt_uncorrectable, g2_rt_uncorrectable, g1_rt_uncorrectable, g0_rt_uncorrectable};
  assign rt_addr = {g3_rt_addr, g2_rt_addr, g1_rt_addr, g0_rt_addr};
  assign g0_rq_valid = rq_valid[0];
  assign g0_rq_bank = rq_bank[0];
  assign g0_rq_row = rq_row[0];
  assign g0_rq_addr = rq_addr[0];
  assign g0_rq_slot = rq_slot[0];
  assign g1_rq_valid = rq_valid[1];
  assign g1_rq_bank = rq_bank[1];
  assign g1_rq_row = rq_row[1];
  assign g1_rq_addr = rq_addr[1];
  assign g1_rq_slot = rq_slot[1];
  assign g2_rq_valid = rq_valid[2];
  assign g2_rq_bank = rq_bank[2];
  assign g2_rq_row = rq_row[2];
  assign g2_rq_addr = rq_addr[2];
  assign g2_rq_slot = rq_slot[2];
  assign g3_rq_valid = rq_valid[3];
  assign g3_rq_bank = rq_bank[3];
  assign g3_rq_row = rq_row[3];
  assign g3_rq_addr = rq_addr[3];
  assign g3_rq_slot = rq_slot[3];
  assign retbuf_level0 = retbuf_level[0];
  assign retbuf_level1 = retbuf_level[1];
  assign retbuf_level2 = retbuf_level[2];
  assign retbuf_level3 = retbuf_level[3];

  // Accept requests
  for (genvar l = 0; l < LANES; l++) begin : g_intake
    pb_reorder_intake u_intake (
      .clk           (clk),
      .reset         (reset),
      .rd_valid      (rd_valid[l]),
      .rd_ready      (rd_ready[l]),
      .rd_addr       (rd_addr[l]),
      .rd_hold       (rd_hold),
      .advance       (intake_ready[l]),
      .request_valid (intake_valid[l]),
      .request_addr  (intake_addr[l])
    );
  end

  // Hash both lanes
  pb_reorder_hash u_hash (
    .clk           (clk),
    .reset         (reset),
    .hash_load     (hash_load),
    .hash_row      (hash_row),
    .hash_key      (hash_key),
    .request_valid (intake_valid),
    .request_addr  (intake_addr),
    .request_ready (intake_ready),
    .hashed_ready  (hashed_ready),
    .hashed_valid  (hashed_valid),
    .hashed_addr   (hashed_addr),
    .hashed_index  (hashed_index)
  );

  // Dispatch to the groups
  pb_reorder_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .late_write      (late_write),
    .hashed_valid    (hashed_valid),
    .hashed_addr     (hashed_addr),
    .hashed_index    (hashed_index),
    .hashed_ready    (hashed_ready),
    .rq_credit       (rq_credit),
    .lane_open       (lane_open),
    .free_slot       (free_slot),
    .tracker_open    (tracker_open),
    .rq_valid        (rq_valid),
    .rq_bank         (rq_bank),
    .rq_row          (rq_row),
    .rq_addr         (rq_addr),
    .rq_slot         (rq_slot),
    .push            (push),
    .push_group      (push_group),
    .push_slot       (push_slot),
    .allocate        (allocate),
    .allocate_lane   (allocate_lane),
    .candidate_valid (candidate_valid)
  );

  // Allocate and buffer per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pb_reorder_slots u_slots (
      .clk           (clk),
      .reset         (reset),
      .allocate      (allocate[g]),
      .allocate_lane (allocate_lane[g]),
      .release_valid (release_valid[g]),
      .release_lane  (release_lane[g]),
      .release_slot  (release_slot[g]),
      .free_slot     (free_slot[g]),
      .lane_open     (lane_open[g]),
      .level         (retbuf_level[g])
    );

    pb_reorder_return_buffer u_return_buffer (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .rt_valid           (rt_valid[g]),
      .rt_slot            (rt_slot[g]),
      .rt_data            (rt_data[g]),
      .rt_tag             (rt_tag[g]),
      .rt_corrected       (rt_corrected[g]),
      .rt_uncorrectable   (rt_uncorrectable[g]),
      .rt_addr            (rt_addr[g]),
      .read_enable        (read_enable[g]),
      .read_slot          (read_slot[g]),
      .release_valid      (release_valid[g]),
      .release_slot       (release_slot[g]),
      .slot_valid         (slot_valid[g]),
      .read_data          (read_data[g]),
      .read_tag           (read_tag[g]),
      .read_uncorrectable (read_uncorrectable[g]),
      .read_addr          (read_addr[g])
    );
  end

  // Track order per lane
  for (genvar l = 0; l < LANES; l++) begin : g_tracker
    pb_reorder_tracker u_tracker (
      .clk             (clk),
      .reset           (reset),
      .push            (push[l]),
      .push_group      (push_group[l]),
      .push_slot       (push_slot[l]),
      .pop             (pop[l]),
      .slot_valid      (slot_valid),
      .rt_valid        (rt_valid),
      .rt_slot         (rt_slot),
      .head_ready      (head_ready[l]),
      .head_group      (head_group[l]),
      .head_group_next (head_group_next[l]),
      .head_slot       (head_slot[l]),
      .open            (tracker_open[l]),
      .level           (tracker_level[l])
    );
  end

  // Pop the heads
  pb_reorder_head_select u_head_select (
    .clk             (clk),
    .reset           (reset),
    .head_ready      (head_ready),
    .head_group_next (head_group_next),
    .head_slot       (head_slot),
    .room            (room),
    .pop             (pop),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_lane    (release_lane)
  );

  // Buffer egress and return freed addresses
  for (genvar l = 0; l < LANES; l++) begin : g_egress
    pb_reorder_egress u_egress (
      .clk                (clk),
      .reset              (reset),
      .pop                (pop[l]),
      .pop_group          (head_group[l]),
      .read_data          (read_data),
      .read_tag           (read_tag),
      .read_uncorrectable (read_uncorrectable),
      .read_addr          (read_addr),
      .eg_ready           (eg_ready[l]),
      .eg_valid           (eg_valid[l]),
      .eg_data            (eg_data[l]),
      .eg_tag             (eg_tag[l]),
      .eg_err             (eg_err[l]),
      .room               (room[l]),
      .arrival            (arrival[l]),
      .arrival_addr       (arrival_addr[l]),
      .holding            (egress_holding[l])
    );

    pb_reorder_freed u_freed (
      .clk          (clk),
      .reset        (reset),
      .arrival      (arrival[l]),
      .arrival_addr (arrival_addr[l]),
      .fr_valid     (fr_valid[l]),
      .fr_addr      (fr_addr[l]),
      .pending      (freed_pending[l])
    );
  end

  // Report occupancy
  pb_reorder_levels u_levels (
    .clk             (clk),
    .reset           (reset),
    .intake_valid    (intake_valid),
    .hashed_valid    (hashed_valid),
    .candidate_valid (candidate_valid),
    .tracker_level   (tracker_level),
    .retbuf_level    (retbuf_level),
    .egress_holding  (egress_holding),
    .freed_pending   (freed_pending),
    .fr_valid        (fr_valid),
    .busy            (busy)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
