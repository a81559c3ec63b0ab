// AXI4-Lite slave

module pb_axi_slave (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        register_reset_n,
  input  logic        register_reset_early_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        write_request,
  output logic [5:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_request,
  output logic [5:0]  read_word,
  input  logic [31:0] read_data
);

  logic port_open_q;
  logic port_open;
  logic address_held;
  logic data_held;
  logic response_valid;
  logic read_held;
  logic read_valid;
  logic address_accept;
  logic data_accept;
  logic response_accept;
  logic read_accept;
  logic read_data_accept;

  // Sample the clk domain's reset on AXI edges, so that the master and the
  // slave see the port close and open at the same edge. The early term falls
  // as rst_n falls, which closes the port at the first AXI edge after it,
  // before the register block is reset; the late term keeps the port closed
  // until the register block has left reset.
  always_ff @(posedge axi_clk) begin
    port_open_q <= register_reset_early_n & register_reset_n;
  end

  // The AXI reset forces the handshakes low at once. The clk domain's reset
  // closes the readies only, so that a response already offered is held
  // until it is taken.
  assign port_open = reset_n & port_open_q;

  assign s_axi_awready = ~address_held & port_open;
  assign s_axi_wready = ~data_held & port_open;
  assign s_axi_bvalid = response_valid & reset_n;
  assign s_axi_arready = ~read_held & port_open;
  assign s_axi_rvalid = read_valid & reset_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign response_accept = s_axi_bvalid & s_axi_bready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign read_data_accept = s_axi_rvalid & s_axi_rready;

  // Collect address and data, then issue one write request
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (address_accept)
        address_held <= 1'b1;
      else if (response_accept)
        address_held <= 1'b0;
      if (data_accept)
        data_held <= 1'b1;
      else if (response_accept)
        data_held <= 1'b0;
      write_request <= (address_held | address_accept) & (data_held | data_accept)
                     & ~write_request & ~response_valid;
      if (write_request)
        response_valid <= 1'b1;
      else if (response_accept)
        response_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_accept)
      write_word <= s_axi_awaddr[7:2];
  end

  always_ff @(posedge axi_clk) begin
    if (data_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Issue one read request, then return the value the register block holds
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_held <= 1'b0;
      read_request <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_accept)
        read_held <= 1'b1;
      else if (read_data_accept)
        read_held <= 1'b0;
      read_request <= read_accept;
      if (read_request)
        read_valid <= 1'b1;
      else if (read_data_accept)
        read_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept)
      read_word <= s_axi_araddr[7:2];
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n)
      s_axi_rdata <= '0;
    else if (read_request)
      s_axi_rdata <= read_data;
  end

endmodule
