// Serial Gauss-Jordan rank check

module pb_gauss_jordan
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          start,
  input  logic [ADDR_W-1:0][ADDR_W-1:0] matrix,
  output logic                          done,
  output logic                          singular
);

  localparam int COLUMN_W = 4;
  localparam logic [COLUMN_W-1:0] LAST_COLUMN = COLUMN_W'(ADDR_W - 1);

  logic [ADDR_W-1:0][ADDR_W-1:0] rows;
  logic [ADDR_W-1:0][ADDR_W-1:0] rows_next;
  logic [ADDR_W-1:0]             used;
  logic [ADDR_W-1:0]             candidate;
  logic [ADDR_W-1:0]             pivot;
  logic [ADDR_W-1:0]             pivot_q;
  logic                          found_q;
  logic [ADDR_W-1:0]             pivot_row;
  logic [COLUMN_W-1:0]           column;
  logic                          running;
  logic                          eliminate;

  // Find the first unused row with a one in bit 0
  for (genvar i = 0; i < ADDR_W; i++) begin : g_candidate
    assign candidate[i] = rows[i][0] & ~used[i];
  end

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int i = 0; i < ADDR_W; i++) begin
      pivot[i] = candidate[i] & ~earlier;
      earlier = earlier | candidate[i];
    end
  end

  // Clear the column in every other row, then rotate the next column into bit 0
  always_comb begin
    pivot_row = '0;
    for (int i = 0; i < ADDR_W; i++) begin
      pivot_row = pivot_row | (pivot_q[i] ? rows[i] : '0);
    end
  end

  always_comb begin
    for (int i = 0; i < ADDR_W; i++) begin
      logic [ADDR_W-1:0] reduced;
      reduced = (rows[i][0] && !pivot_q[i]) ? rows[i] ^ pivot_row : rows[i];
      rows_next[i] = {reduced[0], reduced[ADDR_W-1:1]};
    end
  end

  // Take two cycles per column, the pivot search and the elimination, to keep each within the clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      eliminate <= 1'b0;
      done <= 1'b0;
      singular <= 1'b0;
      column <= '0;
      used <= '0;
      pivot_q <= '0;
      found_q <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      eliminate <= 1'b0;
      done <= 1'b0;
      singular <= 1'b0;
      column <= '0;
      used <= '0;
    end else if (running && !eliminate) begin
      eliminate <= 1'b1;
      pivot_q <= pivot;
      found_q <= |candidate;
    end else if (running) begin
      eliminate <= 1'b0;
      running <= column != LAST_COLUMN;
      done <= column == LAST_COLUMN;
      singular <= singular | ~found_q;
      column <= column + COLUMN_W'(1);
      used <= used | pivot_q;
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      rows <= matrix;
    else if (running && eliminate)
      rows <= rows_next;
  end

endmodule
