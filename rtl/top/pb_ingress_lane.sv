// Write ingress lane

module pb_ingress_lane
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_open,
  input  logic                          ports_closed,
  input  logic                          wr_valid,
  output logic                          wr_ready,
  input  logic [DATA_W-1:0]             wr_data,
  input  logic [TAG_W-1:0]              wr_tag,
  input  logic [ADDR_W-1:0]             wr_addr,
  input  logic [ADDR_W-1:0][ADDR_W-1:0] hash_matrix,
  input  logic [ADDR_W-1:0]             hash_key,
  input  logic                          dequeue,
  output logic                          accept,
  output logic [1:0]                    entry_valid,
  output logic [1:0][1:0]               entry_group,
  output logic [WRITE_W-1:0]            head_write
);

  localparam int ENTRY_W = WRITE_W + 2;

  logic                    ready_q;
  logic [ADDR_W-1:0]       hash;
  logic [ENTRY_W-1:0]      incoming;
  logic [1:0][ENTRY_W-1:0] slot;
  logic [1:0]              slot_valid;
  logic                    read_pointer;
  logic                    write_pointer;
  logic [1:0]              valid_next;

  // Hash the address as the write is accepted
  pb_hash u_hash (
    .matrix(hash_matrix),
    .key(hash_key),
    .address(wr_addr),
    .hash(hash)
  );

  // Pack group, bank, row, tag and data
  assign incoming = {hash[1:0], hash[2], hash[10:3], wr_tag, wr_data};

  // Accept only what the port shows as ready
  assign wr_ready = ready_q & port_open;
  assign accept = wr_valid & wr_ready;

  // Load the free slot under the write pointer every cycle, so that a grant never reaches the data bits.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (write_pointer == 1'(i) && !slot_valid[i])
        slot[i] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept && write_pointer == 1'(i))
          slot_valid[i] <= 1'b1;
        else if (dequeue && read_pointer == 1'(i))
          slot_valid[i] <= 1'b0;
      end
      if (dequeue)
        read_pointer <= ~read_pointer;
      if (accept)
        write_pointer <= ~write_pointer;
    end
  end

  assign head_write = slot[read_pointer][WRITE_W-1:0];

  // Keep valid and group in age order beside the slots, so that the arbiter reads them straight from registers.
  assign valid_next[0] = entry_valid[1] | (entry_valid[0] & ~dequeue) | accept;
  assign valid_next[1] = ~dequeue & (entry_valid[1] | (entry_valid[0] & accept));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      ready_q <= ~valid_next[1] & ~ports_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue)
      entry_group[0] <= entry_valid[1] ? entry_group[1] : hash[1:0];
    else if (!entry_valid[0])
      entry_group[0] <= hash[1:0];
  end

  always_ff @(posedge clk) begin
    if (dequeue || !entry_valid[1])
      entry_group[1] <= hash[1:0];
  end

endmodule
