// Hash commit controller

module pb_commit_control
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          commit_request,
  input  logic                          pipeline_empty,
  input  logic                          stored_empty,
  input  logic [ADDR_W-1:0][ADDR_W-1:0] shadow_matrix,
  input  logic [ADDR_W-1:0]             shadow_key,
  output logic                          busy,
  output logic                          ports_closed,
  output logic [ADDR_W-1:0][ADDR_W-1:0] active_matrix,
  output logic [ADDR_W-1:0]             active_key,
  output logic                          hash_load,
  output logic [ADDR_W-1:0]             hash_row,
  output logic                          hash_key,
  output logic                          refused_busy,
  output logic                          refused_singular,
  output logic                          committed
);

  localparam int WINDOW_W = 8;
  localparam int QUIET_W = 3;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CHECK,
    LOAD,
    FINISH
  } state_t;

  state_t               state;
  logic [WINDOW_W-1:0]  window;
  logic [QUIET_W-1:0]   quiet;
  logic [ADDR_W-1:0]    load_select;
  logic [ADDR_W-1:0]    selected_row;
  logic                 drained;
  logic                 check_start;
  logic                 check_done;
  logic                 check_singular;
  logic                 drain_refused;
  logic [ADDR_W-1:0][ADDR_W-1:0] checked_matrix;
  logic [ADDR_W-1:0]    checked_key;

  // Require the slice to stay empty for eight cycles, so that a cell moving between registered busy flags is seen.
  assign drained = pipeline_empty & (&quiet);
  assign check_start = (state == DRAIN) & drained & stored_empty;

  // Check the shadow matrix
  pb_gauss_jordan u_gauss_jordan (
    .clk(clk),
    .reset_n(reset_n),
    .start(check_start),
    .matrix(shadow_matrix),
    .done(check_done),
    .singular(check_singular)
  );

  // Keep the matrix and key that the check starts from, so that the commit applies what was checked while the
  // shadow registers take new writes.
  always_ff @(posedge clk) begin
    if (check_start) begin
      checked_matrix <= shadow_matrix;
      checked_key <= shadow_key;
    end
  end

  // Give each outcome in the cycle that ends the commit, so that its sticky bit is set at the edge at which busy
  // falls. A slice that has not drained within 256 cycles of closing its ports refuses the commit.
  assign drain_refused = (state == DRAIN) & ~check_start & (drained | (&window));
  assign refused_busy = drain_refused;
  assign refused_singular = (state == CHECK) & check_done & check_singular;
  assign committed = state == FINISH;

  // Step the commit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ports_closed <= 1'b0;
      window <= '0;
      quiet <= '0;
      load_select <= ADDR_W'(1);
    end else begin
      case (state)
        IDLE: begin
          window <= '0;
          quiet <= '0;
          if (commit_request) begin
            state <= DRAIN;
            ports_closed <= 1'b1;
          end
        end
        DRAIN: begin
          window <= window + WINDOW_W'(1);
          quiet <= pipeline_empty ? quiet + QUIET_W'(1) : '0;
          if (check_start) begin
            state <= CHECK;
          end else if (drain_refused) begin
            state <= IDLE;
            ports_closed <= 1'b0;
          end
        end
        CHECK: begin
          load_select <= ADDR_W'(1);
          if (refused_singular) begin
            state <= IDLE;
            ports_closed <= 1'b0;
          end else if (check_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          load_select <= load_select << 1;
          if (load_select[ADDR_W-1])
            state <= FINISH;
        end
        default: begin
          state <= IDLE;
          ports_closed <= 1'b0;
        end
      endcase
    end
  end

  // Apply the new mapping once it is known to be invertible
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < ADDR_W; i++) begin
        active_matrix[i] <= ADDR_W'(1) << i;
      end
      active_key <= '0;
    end else if (state == CHECK && check_done && !check_singular) begin
      active_matrix <= checked_matrix;
      active_key <= checked_key;
    end
  end

  // Send one row per cycle to the read hash, row 0 first
  always_comb begin
    selected_row = '0;
    for (int i = 0; i < ADDR_W; i++) begin
      selected_row = selected_row | (load_select[i] ? active_matrix[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_load <= 1'b0;
      hash_row <= '0;
      hash_key <= 1'b0;
    end else begin
      hash_load <= state == LOAD;
      hash_row <= selected_row;
      hash_key <= |(active_key & load_select);
    end
  end

  assign busy = state != IDLE;

endmodule
