// Bank group

module pb_group #(
  parameter int FIFO_DEPTH = pb_pkg::COLLISION_FIFO_DEPTH
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              wr_valid,
  input  logic [1:0]                              wr_inject,
  input  logic [pb_pkg::DATA_W-1:0]               wr0_data,
  input  logic [pb_pkg::DATA_W-1:0]               wr1_data,
  input  logic [pb_pkg::TAG_W-1:0]                wr0_tag,
  input  logic [pb_pkg::TAG_W-1:0]                wr1_tag,
  input  logic                                    wr0_bank,
  input  logic                                    wr1_bank,
  input  logic [pb_pkg::ROW_W-1:0]                wr0_row,
  input  logic [pb_pkg::ROW_W-1:0]                wr1_row,
  input  logic [pb_pkg::CODE_INDEX_W-1:0]         inj_pos0,
  input  logic [pb_pkg::CODE_INDEX_W-1:0]         inj_pos1,
  input  logic                                    inj_double,
  output logic                                    wr_credit,
  input  logic                                    rq_valid,
  input  logic                                    rq_bank,
  input  logic [pb_pkg::ROW_W-1:0]                rq_row,
  input  logic [pb_pkg::ADDR_W-1:0]               rq_addr,
  input  logic [pb_pkg::SLOT_W-1:0]               rq_slot,
  output logic                                    rq_credit,
  output logic                                    rt_valid,
  output logic [pb_pkg::SLOT_W-1:0]               rt_slot,
  output logic [pb_pkg::DATA_W-1:0]               rt_data,
  output logic [pb_pkg::TAG_W-1:0]                rt_tag,
  output logic                                    rt_corrected,
  output logic                                    rt_uncorrectable,
  output logic [pb_pkg::ADDR_W-1:0]               rt_addr,
  output logic                                    ecc_corrected,
  output logic                                    ecc_uncorrectable,
  output logic [2:0]                              fifo_level,
  output logic                                    busy,
  input  logic                                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [pb_pkg::GROUP_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [pb_pkg::GROUP_SCAN_CHAINS-1:0]    scan_out
);

  logic                                   reset_n_stage;
  logic                                   reset;
  logic [FIFO_DEPTH-1:0]                  fifo_valid;
  logic [FIFO_DEPTH-1:0]                  fifo_written;
  logic [FIFO_DEPTH-1:0][FIFO_DEPTH-1:0]  fifo_older;
  logic [FIFO_DEPTH-1:0]                  fifo_bank;
  logic [FIFO_DEPTH-1:0][pb_pkg::ROW_W-1:0] fifo_row;
  logic [FIFO_DEPTH-1:0]                  pop;
  logic [pb_pkg::DATA_W-1:0]              pop_data;
  logic [pb_pkg::TAG_W-1:0]               pop_tag;
  logic                                   pop_bank;
  logic [pb_pkg::ROW_W-1:0]               pop_row;
  logic                                   pop_inject;
  logic                                   issue_load;
  logic                                   issue_valid;
  logic                                   issue_bank;
  logic [pb_pkg::ROW_W-1:0]               issue_row;
  logic [1:0]                             stage_load;
  logic [1:0]                             stage_valid;
  logic [1:0][pb_pkg::ROW_W-1:0]          stage_row;
  logic [1:0][pb_pkg::CODE_W-1:0]         stage_word;
  logic [1:0]                             write_go;
  logic                                   read_go;
  logic                                   head_valid;
  logic                                   head_bank;
  logic [pb_pkg::ROW_W-1:0]               head_row;
  logic [pb_pkg::ADDR_W-1:0]              head_addr;
  logic [pb_pkg::SLOT_W-1:0]              head_slot;
  logic                                   queue_occupied;
  logic [1:0][pb_pkg::CODE_W-1:0]         bank_word;
  logic                                   read_issued;
  logic                                   return_pending;

  // Register the distributed reset
  always_ff @(posedge clk) begin
    reset_n_stage <= rst_n;
  end

  assign reset = !reset_n_stage;

  // Queue writes from the spine register
  pb_collision_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (wr_valid),
    .write_inject (wr_inject),
    .write_data   ({wr1_data, wr0_data}),
    .write_tag    ({wr1_tag, wr0_tag}),
    .write_bank   ({wr1_bank, wr0_bank}),
    .write_row    ({wr1_row, wr0_row}),
    .pop          (pop),
    .valid        (fifo_valid),
    .written      (fifo_written),
    .older        (fifo_older),
    .bank         (fifo_bank),
    .row          (fifo_row),
    .level        (fifo_level),
    .pop_data     (pop_data),
    .pop_tag      (pop_tag),
    .pop_bank     (pop_bank),
    .pop_row      (pop_row),
    .pop_inject   (pop_inject)
  );

  // Schedule one read and one write
  pb_group_scheduler #(
    .DEPTH (FIFO_DEPTH)
  ) u_scheduler (
    .clk          (clk),
    .reset        (reset),
    .fifo_valid   (fifo_valid),
    .fifo_written (fifo_written),
    .fifo_older   (fifo_older),
    .fifo_bank    (fifo_bank),
    .fifo_row     (fifo_row),
    .fifo_level   (fifo_level),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .stage_valid  (stage_valid),
    .stage_row    (stage_row),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_row     (head_row),
    .read_go      (read_go),
    .write_go     (write_go),
    .pop          (pop),
    .issue_load   (issue_load),
    .stage_load   (stage_load)
  );

  // Encode and stage writes
  pb_write_stage u_write_stage (
    .clk          (clk),
    .reset        (reset),
    .issue_load   (issue_load),
    .stage_load   (stage_load),
    .write_go     (write_go),
    .pop_data     (pop_data),
    .pop_tag      (pop_tag),
    .pop_bank     (pop_bank),
    .pop_row      (pop_row),
    .pop_inject   (pop_inject),
    .inj_pos0     (inj_pos0),
    .inj_pos1     (inj_pos1),
    .inj_double   (inj_double),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .stage_valid  (stage_valid),
    .stage_row    (stage_row),
    .stage_word   (stage_word)
  );

  // Queue read requests
  pb_read_queue u_read_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (rq_valid),
    .push_bank  (rq_bank),
    .push_row   (rq_row),
    .push_addr  (rq_addr),
    .push_slot  (rq_slot),
    .pop        (read_go),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_row   (head_row),
    .head_addr  (head_addr),
    .head_slot  (head_slot),
    .occupied   (queue_occupied)
  );

  // Bank 0
  pb_bank u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_go && !head_bank),
    .write_enable (write_go[0]),
    .read_row     (head_row),
    .write_row    (stage_row[0]),
    .write_word   (stage_word[0]),
    .read_word    (bank_word[0])
  );

  // Bank 1
  pb_bank u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_go && head_bank),
    .write_enable (write_go[1]),
    .read_row     (head_row),
    .write_row    (stage_row[1]),
    .write_word   (stage_word[1]),
    .read_word    (bank_word[1])
  );

  // Check and correct read data
  pb_read_return u_read_return (
    .clk               (clk),
    .reset             (reset),
    .issue             (read_go),
    .issue_bank        (head_bank),
    .issue_addr        (head_addr),
    .issue_slot        (head_slot),
    .bank_word         (bank_word),
    .issued            (read_issued),
    .pending           (return_pending),
    .rt_valid          (rt_valid),
    .rt_slot           (rt_slot),
    .rt_data           (rt_data),
    .rt_tag            (rt_tag),
    .rt_corrected      (rt_corrected),
    .rt_uncorrectable  (rt_uncorrectable),
    .rt_addr           (rt_addr),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Return a write credit per FIFO pop
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= |pop;
    end
  end

  // Return a read credit per issued read
  // The valid bit of the macro stage is that register already.
  assign rq_credit = read_issued;

  // Report activity
  // Incoming requests count at once, so busy never drops while a request crosses the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |wr_valid || rq_valid || |fifo_valid || issue_valid || |stage_valid
           || queue_occupied || return_pending;
    end
  end

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
