// Egress buffer

module pb_reorder_egress
  import pb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          pop,
  input  logic [1:0]                    pop_group,
  input  logic [GROUPS-1:0][DATA_W-1:0] read_data,
  input  logic [GROUPS-1:0][TAG_W-1:0]  read_tag,
  input  logic [GROUPS-1:0]             read_uncorrectable,
  input  logic [GROUPS-1:0][ADDR_W-1:0] read_addr,
  input  logic                          eg_ready,
  output logic                          eg_valid,
  output logic [DATA_W-1:0]             eg_data,
  output logic [TAG_W-1:0]              eg_tag,
  output logic                          eg_err,
  output logic                          room,
  output logic                          arrival,
  output logic [ADDR_W-1:0]             arrival_addr,
  output logic                          holding
);

  // The output register and two ring entries cover the cell on the lane, the one in flight and
  // the one being popped, so a lane with eg_ready high takes one cell per cycle.
  localparam int RING = 2;
  localparam int DEPTH = RING + 1;
  localparam int CELL_W = DATA_W + TAG_W + 1;

  logic [1:0]                  source;
  logic [CELL_W-1:0]           incoming;
  logic [RING-1:0][CELL_W-1:0] ring;
  logic [RING-1:0]             write_select;
  logic [RING-1:0]             read_select;
  logic [1:0]                  ring_count;
  logic [1:0]                  ring_count_d;
  logic                        ring_empty;
  logic [CELL_W-1:0]           ring_head;
  logic [CELL_W-1:0]           refill;
  logic [CELL_W-2:0]           outgoing;
  logic                        outgoing_err;
  logic                        load_output;
  logic                        to_ring;
  logic                        from_ring;
  logic                        eg_valid_d;
  logic [2:0]                  held;
  logic                        dequeue;
  logic                        room_after_hold;
  logic                        room_after_dequeue;

  // Remember the cell in flight
  always_ff @(posedge clk) begin
    if (reset)
      arrival <= 1'b0;
    else
      arrival <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop)
      source <= pop_group;
  end

  // Select the regfile output of its group
  assign incoming = {read_uncorrectable[source], read_tag[source], read_data[source]};
  assign arrival_addr = read_addr[source];

  // Write every arriving cell into the free ring entry
  // The entry counts only if the output register did not take the cell, so eg_ready reaches
  // the pointers but never the ring's write enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (arrival && write_select[i])
        ring[i] <= incoming;
    end
  end

  // Reload the output register on handshake or when empty
  assign ring_empty = ring_count == '0;
  assign load_output = ~eg_valid | eg_ready;
  assign from_ring = load_output & ~ring_empty;
  assign to_ring = arrival & ~(load_output & ring_empty);
  assign eg_valid_d = ~load_output | ~ring_empty | arrival;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++)
      ring_head = ring_head | (ring[i] & {CELL_W{read_select[i]}});
  end

  assign refill = ring_empty ? incoming : ring_head;

  always_ff @(posedge clk) begin
    if (load_output)
      outgoing <= refill[CELL_W-2:0];
  end

  // Load the error flag with the cell only
  // eg_err is reset and stays low while no cell is held, so that it is never
  // unknown at the port, while the wide word stays without reset.
  always_ff @(posedge clk) begin
    if (reset)
      outgoing_err <= 1'b0;
    else if (load_output)
      outgoing_err <= eg_valid_d & refill[CELL_W-1];
  end

  // Count room for both outcomes of eg_ready
  assign held = {1'b0, ring_count} + 3'(eg_valid) + 3'(arrival) + 3'(pop);
  assign dequeue = eg_valid & eg_ready;
  assign room_after_hold = held < 3'(DEPTH);
  assign room_after_dequeue = held <= 3'(DEPTH);

  // Step the ring pointers and counts
  // The count after a reload is formed beside the count after a hold, so eg_ready only
  // selects between them.
  assign ring_count_d = load_output ? ring_count + 2'(arrival && !ring_empty) - 2'(!ring_empty)
                                    : ring_count + 2'(arrival);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= RING'(1);
      read_select <= RING'(1);
      ring_count <= '0;
      eg_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      if (to_ring)
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      if (from_ring)
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      ring_count <= ring_count_d;
      eg_valid <= eg_valid_d;
      room <= dequeue ? room_after_dequeue : room_after_hold;
    end
  end

  assign {eg_tag, eg_data} = outgoing;
  assign eg_err = outgoing_err;
  assign holding = arrival | eg_valid;

endmodule
