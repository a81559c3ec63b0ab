// Group return buffer

module pb_reorder_return_buffer
  import pb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    rt_valid,
  input  logic [SLOT_W-1:0]       rt_slot,
  input  logic [DATA_W-1:0]       rt_data,
  input  logic [TAG_W-1:0]        rt_tag,
  input  logic                    rt_corrected,
  input  logic                    rt_uncorrectable,
  input  logic [ADDR_W-1:0]       rt_addr,
  input  logic                    read_enable,
  input  logic [SLOT_W-1:0]       read_slot,
  input  logic                    release_valid,
  input  logic [SLOT_W-1:0]       release_slot,
  output logic [RETURN_SLOTS-1:0] slot_valid,
  output logic [DATA_W-1:0]       read_data,
  output logic [TAG_W-1:0]        read_tag,
  output logic                    read_uncorrectable,
  output logic [ADDR_W-1:0]       read_addr
);

  localparam int WORDS = 5;
  localparam int LINE_W = 64 * WORDS;

  logic [LINE_W-1:0] write_line;
  logic              write_clk;
  logic              read_clk;

  // The corrected flag and the padding are stored but never read back, because the egress
  // lane carries only the uncorrectable flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_W-1:0] read_line;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pack the returned cell
  assign write_line = {
    (LINE_W - RETURN_W)'(0),
    rt_addr,
    rt_uncorrectable,
    rt_corrected,
    rt_tag,
    rt_data
  };

  // Clock each regfile port only in cycles that use it
  // Read data holds while the read clock is stopped, as it does on a clock
  // edge without a read enable, so the egress sees the same word.
  pb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rt_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  pb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Store in five regfiles
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    pb_rf_64x64 u_rf (
      .write_clk     (write_clk),
      .read_clk      (read_clk),
      .write_enable  (rt_valid),
      .write_address (rt_slot),
      .write_data    (write_line[64*w +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_line[64*w +: 64])
    );
  end

  // Unpack the cell read at head selection
  assign read_data = read_line[DATA_W-1:0];
  assign read_tag = read_line[DATA_W +: TAG_W];
  assign read_uncorrectable = read_line[DATA_W + TAG_W + 1];
  assign read_addr = read_line[DATA_W + TAG_W + 2 +: ADDR_W];

  // Set on return, clear after the read
  always_ff @(posedge clk) begin
    for (int s = 0; s < RETURN_SLOTS; s++) begin
      if (reset)
        slot_valid[s] <= 1'b0;
      else if (rt_valid && rt_slot == SLOT_W'(s))
        slot_valid[s] <= 1'b1;
      else if (release_valid && release_slot == SLOT_W'(s))
        slot_valid[s] <= 1'b0;
    end
  end

endmodule
