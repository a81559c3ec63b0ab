// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int PATTERN = 96;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int               length [PORTS];
  bit               inversion [PORTS];
  logic [PORTS-1:0] sent [MAX_CYCLES];
  logic [PORTS-1:0] seen [MAX_CYCLES];
  int               cycles;
  int               failures = 0;

  `LEVEL dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Read the chain list
  // Each line names a scan port, its chain's length in flops and whether
  // the chain inverts. Lines starting with # are comments.
  task automatic read_chains();
    string path;
    string line;
    int file;
    int port;
    int chain_length;
    int chain_inversion;
    bit listed [PORTS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", port, chain_length, chain_inversion) != 3)
        $fatal(1, "scan: unreadable line in %s: %s", path, line);
      if (port < 0 || port >= PORTS || listed[port])
        $fatal(1, "scan: chain list names port %0d wrongly", port);
      listed[port] = 1'b1;
      length[port] = chain_length;
      inversion[port] = chain_inversion[0];
    end
    $fclose(file);
    foreach (listed[port])
      if (!listed[port])
        $fatal(1, "scan: port %0d is not in the chain list", port);
  endtask

  // Find the delay and polarity at which a port repeats its pattern
  function automatic string diagnose(int port);
    for (int delay = 0; delay + PATTERN <= cycles; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched;
        matched = 1'b1;
        for (int t = 0; t + delay < cycles; t++)
          if (seen[t + delay][port] !== (sent[t][port] ^ polarity[0])) begin
            matched = 1'b0;
            break;
          end
        if (matched)
          return $sformatf("the pattern arrives after %0d cycles%s", delay, polarity ? ", inverted" : "");
      end
    return "the pattern never arrives";
  endfunction

  initial begin
    int longest;
    read_chains();
    longest = 0;
    foreach (length[port])
      longest = length[port] > longest ? length[port] : longest;
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: chains of %0d flops exceed the test's %0d cycles", longest, MAX_CYCLES);
    $display("scan: shifting %0d cycles through %0d chains with scan_en held high", cycles, PORTS);

    // Shift a random pattern into every chain at once
    // Inputs change at the falling edge, and outputs are sampled just
    // before the rising edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      foreach (scan_in[port])
        scan_in[port] = 1'($urandom);
      sent[t] = scan_in;
      #(PERIOD / 2 - 0.5);
      seen[t] = scan_out;
      if (t % 500 == 0)
        $display("scan: cycle %0d", t);
    end

    // Compare each output with its input delayed by the chain's length
    foreach (length[port]) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int t = 0; t + length[port] < cycles; t++)
        if (seen[t + length[port]][port] !== (sent[t][port] ^ inversion[port])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t + length[port];
        end
      if (wrong == 0)
        $display("scan: port %0d passes, %0d flops%s", port, length[port], inversion[port] ? ", inverting" : "");
      else begin
        failures++;
        $display("scan: port %0d FAILS, %0d of %0d bits wrong from cycle %0d; expected %0d flops%s, but %s", port, wrong,
                 cycles - length[port], first_wrong, length[port], inversion[port] ? " inverting" : "", diagnose(port));
      end
    end

    if (failures)
      $error("scan: %0d of %0d chains fail", failures, PORTS);
    else
      $display("scan: all %0d chains pass", PORTS);
    $finish;
  end

endmodule
