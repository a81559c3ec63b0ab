// Write issue and bank stages

module pb_write_stage (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 issue_load,
  input  logic [1:0]                           stage_load,
  input  logic [1:0]                           write_go,
  input  logic [pb_pkg::DATA_W-1:0]            pop_data,
  input  logic [pb_pkg::TAG_W-1:0]             pop_tag,
  input  logic                                 pop_bank,
  input  logic [pb_pkg::ROW_W-1:0]             pop_row,
  input  logic                                 pop_inject,
  input  logic [pb_pkg::CODE_INDEX_W-1:0]      inj_pos0,
  input  logic [pb_pkg::CODE_INDEX_W-1:0]      inj_pos1,
  input  logic                                 inj_double,
  output logic                                 issue_valid,
  output logic                                 issue_bank,
  output logic [pb_pkg::ROW_W-1:0]             issue_row,
  output logic [1:0]                           stage_valid,
  output logic [1:0][pb_pkg::ROW_W-1:0]        stage_row,
  output logic [1:0][pb_pkg::CODE_W-1:0]       stage_word
);

  localparam int CODE_W = pb_pkg::CODE_W;
  localparam int LOW_W = 5;
  localparam int HIGH_COUNT = (CODE_W + 2 ** LOW_W - 1) / 2 ** LOW_W;

  logic [pb_pkg::DATA_W-1:0]       issue_data;
  logic [pb_pkg::TAG_W-1:0]        issue_tag;
  logic                            issue_inject;
  logic [pb_pkg::CHECK_W-1:0]      check;
  logic [pb_pkg::CODE_INDEX_W-1:0] position0;
  logic [pb_pkg::CODE_INDEX_W-1:0] position1;
  logic                            double_flip;
  logic [2 ** LOW_W-1:0]           low0;
  logic [2 ** LOW_W-1:0]           low1;
  logic [HIGH_COUNT-1:0]           high0;
  logic [HIGH_COUNT-1:0]           high1;
  logic [CODE_W-1:0]               flip;
  logic [CODE_W-1:0]               codeword;

  // Hold the write that left the FIFO
  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_data <= pop_data;
      issue_tag <= pop_tag;
      issue_bank <= pop_bank;
      issue_row <= pop_row;
      issue_inject <= pop_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_load || (issue_valid && !(|stage_load));
    end
  end

  // Encode data and tag
  pb_secded_encoder u_encoder (
    .message ({issue_tag, issue_data}),
    .check   (check)
  );

  // Register the injection settings
  // They change only when an injection is armed, at least three cycles before the injected write reaches the encoder.
  always_ff @(posedge clk) begin
    position0 <= inj_pos0;
    position1 <= inj_pos1;
    double_flip <= inj_double;
  end

  // Decode the injection positions
  always_comb begin
    for (int k = 0; k < 2 ** LOW_W; k++) begin
      low0[k] = position0[LOW_W-1:0] == LOW_W'(k);
      low1[k] = position1[LOW_W-1:0] == LOW_W'(k);
    end
    for (int k = 0; k < HIGH_COUNT; k++) begin
      high0[k] = position0[pb_pkg::CODE_INDEX_W-1:LOW_W] == (pb_pkg::CODE_INDEX_W - LOW_W)'(k);
      high1[k] = position1[pb_pkg::CODE_INDEX_W-1:LOW_W] == (pb_pkg::CODE_INDEX_W - LOW_W)'(k);
    end
    for (int k = 0; k < CODE_W; k++) begin
      flip[k] = issue_inject && ((high0[k / 2 ** LOW_W] && low0[k % 2 ** LOW_W])
                              || (double_flip && high1[k / 2 ** LOW_W] && low1[k % 2 ** LOW_W]));
    end
  end

  assign codeword = {check, issue_tag, issue_data} ^ flip;

  // Stage one write per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (stage_load[b]) begin
        stage_word[b] <= codeword;
        stage_row[b] <= issue_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= (stage_valid & ~write_go) | stage_load;
    end
  end

endmodule
