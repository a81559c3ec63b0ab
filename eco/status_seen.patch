diff --git a/rtl/top/pb_register_block.sv b/rtl/top/pb_register_block.sv
index fbd956b..37f207d 100644
--- a/rtl/top/pb_register_block.sv
+++ b/rtl/top/pb_register_block.sv
@@ -71,6 +71,8 @@ module pb_register_block
   logic                                sticky_refused_busy;
   logic                                sticky_singular;
   logic                                sticky_committed;
+  logic                                ecc_corrected_seen;
+  logic                                ecc_uncorrectable_seen;
   logic [GROUPS-1:0]                   corrected_q;
   logic [GROUPS-1:0]                   uncorrectable_q;
   logic [GROUPS-1:0][COUNTER_W-1:0]    corrected_count;
@@ -124,12 +126,14 @@ module pb_register_block
     end
   end
 
-  // Keep the commit results until software clears them
+  // Keep the commit results and ECC events until software clears them
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       sticky_refused_busy <= 1'b0;
       sticky_singular <= 1'b0;
       sticky_committed <= 1'b0;
+      ecc_corrected_seen <= 1'b0;
+      ecc_uncorrectable_seen <= 1'b0;
     end else begin
       if (refused_busy)
         sticky_refused_busy <= 1'b1;
@@ -143,6 +147,14 @@ module pb_register_block
         sticky_committed <= 1'b1;
       else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[4])
         sticky_committed <= 1'b0;
+      if (|corrected_q)
+        ecc_corrected_seen <= 1'b1;
+      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[5])
+        ecc_corrected_seen <= 1'b0;
+      if (|uncorrectable_q)
+        ecc_uncorrectable_seen <= 1'b1;
+      else if (register_write && write_word == STATUS_WORD && write_strobe[0] && write_data[6])
+        ecc_uncorrectable_seen <= 1'b0;
     end
   end
 
@@ -250,8 +262,8 @@ module pb_register_block
   always_comb begin
     read_value = '0;
     if (read_word == STATUS_WORD)
-      read_value = {27'b0, sticky_committed, sticky_singular, sticky_refused_busy, commit_busy,
-                    pipeline_empty & stored_empty};
+      read_value = {25'b0, ecc_uncorrectable_seen, ecc_corrected_seen, sticky_committed, sticky_singular,
+                    sticky_refused_busy, commit_busy, pipeline_empty & stored_empty};
     if (read_word == HASH_KEY_WORD)
       read_value = 32'(shadow_key);
     if (read_word == ACTIVE_KEY_WORD)
diff --git a/tb/pb_ref_model.sv b/tb/pb_ref_model.sv
index ba61c2c..bd7342d 100644
--- a/tb/pb_ref_model.sv
+++ b/tb/pb_ref_model.sv
@@ -235,6 +235,8 @@ package pb_ref_model;
     int reads_accepted;
     int cells_delivered;
     int uncorrectable_seen[GROUPS];
+    bit status_corrected;
+    bit status_uncorrectable;
     string message;
 
     function new();
@@ -267,6 +269,8 @@ package pb_ref_model;
       for (int g = 0; g < GROUPS; g++) begin
         uncorrectable_seen[g] = 0;
       end
+      status_corrected = 0;
+      status_uncorrectable = 0;
     endfunction
 
     function int outstanding(int lane);
@@ -398,6 +402,39 @@ package pb_ref_model;
       stored_lowered = 0;
     endfunction
 
+    // Step STATUS[6:5] over one clk edge
+    // An ECC event at the edge of a clearing write keeps its bit set, so that no event is lost.
+    function logic [1:0] summary_next(logic [1:0] bits, bit corrected, bit uncorrectable, bit write,
+                                      logic [31:0] data, logic [3:0] strobe);
+      logic [1:0] next;
+      next = bits;
+      if (corrected) begin
+        next[0] = 1;
+      end
+      else if (write && strobe[0] && data[5]) begin
+        next[0] = 0;
+      end
+      if (uncorrectable) begin
+        next[1] = 1;
+      end
+      else if (write && strobe[0] && data[6]) begin
+        next[1] = 0;
+      end
+      return next;
+    endfunction
+
+    function void status_edge(bit corrected, bit uncorrectable, bit write, logic [31:0] data = '0,
+                              logic [3:0] strobe = '0);
+      logic [1:0] bits;
+      bits = summary_next({status_uncorrectable, status_corrected}, corrected, uncorrectable, write, data, strobe);
+      status_corrected = bits[0];
+      status_uncorrectable = bits[1];
+    endfunction
+
+    function logic [31:0] status_summary();
+      return {25'b0, status_uncorrectable, status_corrected, 5'b0};
+    endfunction
+
     // Give the acceptance cycle of a head cell shown for the first time, else -1
     function longint newly_shown(int lane);
       if (shown_count[lane] == egress_count[lane] && egress_queue[lane].size() > 0) begin
diff --git a/tb/pb_tb.sv b/tb/pb_tb.sv
index 4f5e2fa..1086b0e 100644
--- a/tb/pb_tb.sv
+++ b/tb/pb_tb.sv
@@ -1337,6 +1337,7 @@ module pb_tb;
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("status_ecc")) test_status_ecc();
 
     // Drain and compare at rest
     stop_traffic();
@@ -1348,6 +1349,7 @@ module pb_tb;
     if (!model.drained()) fail("cells outstanding at the end");
     check_rest_registers();
     check_ecc_counters();
+    check_status_summary();
     finish_bench();
   end
 
@@ -3423,4 +3425,305 @@ module pb_tb;
     check_ecc_counters();
   endtask
 
+  // ECC summary bits of STATUS
+
+  localparam logic [31:0] STATUS_CORRECTED = 32'h20;
+  localparam logic [31:0] STATUS_UNCORRECTABLE = 32'h40;
+  localparam logic [31:0] STATUS_SUMMARY = 32'h60;
+
+  int followed_corrected [GROUPS];
+  int followed_uncorrectable [GROUPS];
+
+  // Pass every rise of an expected ECC count to the model as an event
+  // A test raises its expected count once the cell has left egress, so the model sets the bit a few cycles after
+  // the slice does. Both agree again at rest.
+  always @(negedge clk) begin : ecc_follower
+    bit corrected;
+    bit uncorrectable;
+    corrected = 0;
+    uncorrectable = 0;
+    for (int g = 0; g < GROUPS; g++) begin
+      if (expected_corrected[g] > followed_corrected[g]) corrected = 1;
+      if (expected_uncorrectable[g] > followed_uncorrectable[g]) uncorrectable = 1;
+      followed_corrected[g] = expected_corrected[g];
+      followed_uncorrectable[g] = expected_uncorrectable[g];
+    end
+    if (bench_ready && model != null) begin
+      model.status_edge(corrected, uncorrectable, 0);
+    end
+  end
+
+  // Compare the summary bits with the model at rest
+  task automatic check_status_summary();
+    logic [31:0] value;
+    logic [31:0] expected;
+    reg_read(REG_STATUS, value);
+    expected = model.status_summary();
+    if ((value & STATUS_SUMMARY) !== expected) begin
+      fail($sformatf("STATUS %h at rest, expected bits 6:5 to read %b", value, expected[6:5]));
+    end
+  endtask
+
+  // Check the summary bits against a stated value, in the slice and in the model
+  task automatic expect_summary(logic [31:0] expected, string situation);
+    logic [31:0] value;
+    reg_read(REG_STATUS, value);
+    if ((value & STATUS_SUMMARY) !== expected) begin
+      fail($sformatf("STATUS %h %s, expected bits 6:5 to read %b", value, situation, expected[6:5]));
+    end
+    value = model.status_summary();
+    if (value !== expected) begin
+      fail($sformatf("model gives STATUS bits 6:5 %b %s, expected %b", value[6:5], situation, expected[6:5]));
+    end
+  endtask
+
+  task automatic status_write(logic [31:0] value, logic [3:0] strobe = 4'hF);
+    reg_write(REG_STATUS, value, strobe);
+    model.status_edge(0, 0, 1, value, strobe);
+  endtask
+
+  // Pick a free address of a group and keep it for the caller
+  function automatic address_t reserved_address(int group);
+    address_t address;
+    do begin
+      address = address_in_group(group);
+    end while (!free_pool.contains(address));
+    free_pool.remove(address);
+    return address;
+  endfunction
+
+  // Store one cell that carries an injected error, without reading it
+  task automatic store_injected(int group, int position0, int position1, bit double_error, output address_t address);
+    address = reserved_address(group);
+    arm_injection(group, position0, position1, double_error);
+    suspect_group = group;
+    suspect_kind = double_error ? INJECT_DOUBLE : INJECT_SINGLE;
+    queue_write(0, address);
+    wait_quiet();
+    suspect_group = -1;
+    expect_disarmed();
+  endtask
+
+  // Read a stored cell once and count its error
+  // The cell keeps its error, so every read is one more event. Its freed address is taken back from the pool.
+  task automatic read_injected(int group, address_t address, bit double_error, int lane = 0);
+    queue_read(lane, address);
+    wait_quiet();
+    free_pool.remove(address);
+    if (double_error) expected_uncorrectable[group]++;
+    else expected_corrected[group]++;
+  endtask
+
+  // Read a stored cell while a register write is started lead cycles later
+  // The read waits lead % 2 cycles more, because AXI handshakes fall on every second edge. Returns the edges of the
+  // read handshake and of the write data handshake.
+  task automatic read_beside_write(address_t address, int lead, logic [7:0] target, logic [31:0] value,
+                                   output longint read_cycle, output longint write_cycle);
+    fork
+      begin
+        queue_read(0, address, lead % 2);
+        wait_read_accepted(0, address, read_cycle);
+      end
+      begin
+        step(lead / 2);
+        reg_write(target, value);
+        write_cycle = w_cycle;
+      end
+    join
+    wait_quiet();
+    free_pool.remove(address);
+  endtask
+
+  // Sweep a read of an injected cell across a CTRL clear of the counters, then across a W1C of its STATUS bit
+  // The counter tells from the ports which sweep step put the error on the clearing edge. The counter clear acts one
+  // edge after the register write and the W1C at the write, so the STATUS sweep has its same-edge step one later.
+  task automatic summary_against_clears(int group, address_t address, bit double_error);
+    localparam int LEADS = 28;
+    logic [31:0] bit_mask;
+    logic [7:0] counter;
+    string kind;
+    int counted [int];
+    int same_edge;
+    int last_counted;
+    int first_cleared;
+    logic [31:0] value;
+    bit_mask = double_error ? STATUS_UNCORRECTABLE : STATUS_CORRECTED;
+    counter = double_error ? REG_ECC_UNCORR + 8'(4 * group) : REG_ECC_CORR + 8'(4 * group);
+    kind = double_error ? "uncorrectable" : "corrected";
+
+    $display("status_ecc: %s error of group %0d swept across a CTRL counter clear", kind, group);
+    for (int lead = 0; lead < LEADS; lead++) begin
+      longint read_cycle;
+      longint write_cycle;
+      int distance;
+      status_write(STATUS_SUMMARY);
+      read_beside_write(address, lead, REG_CTRL, 32'h2, read_cycle, write_cycle);
+      distance = int'(write_cycle - read_cycle);
+      reg_read(counter, value);
+      if (value > 1) fail($sformatf("counter %h reads %0d after a clear and one error", counter, value));
+      counted[distance] = int'(value);
+      for (int g = 0; g < GROUPS; g++) begin
+        expected_corrected[g] = 0;
+        expected_uncorrectable[g] = 0;
+      end
+      if (double_error) expected_uncorrectable[group] = int'(value);
+      else expected_corrected[group] = int'(value);
+      model.status_edge(!double_error, double_error, 0);
+      expect_summary(bit_mask, $sformatf("after a %s error met a CTRL clear %0d cycles after its read", kind, distance));
+    end
+
+    // Find the last distance that still counted and the first that did not
+    last_counted = -1000;
+    first_cleared = 1000;
+    foreach (counted[distance]) begin
+      if (counted[distance] == 1 && distance > last_counted) last_counted = distance;
+      if (counted[distance] == 0 && distance < first_cleared) first_cleared = distance;
+    end
+    $display("status_ecc: the %s counter kept its error for distances up to %0d and lost it from %0d on", kind,
+             last_counted, first_cleared);
+    if (first_cleared != last_counted + 1) begin
+      fail($sformatf("no clean step between counted and cleared %s errors (%0d, %0d)", kind, last_counted,
+                     first_cleared));
+    end
+    same_edge = first_cleared + 1;
+    if (!counted.exists(same_edge - 1) || !counted.exists(same_edge) || !counted.exists(same_edge + 1)) begin
+      fail($sformatf("the %s sweep missed the steps around the STATUS same-edge distance %0d", kind, same_edge));
+    end
+    check_ecc_counters();
+
+    $display("status_ecc: %s error of group %0d swept across a W1C of its bit, same edge at distance %0d", kind, group,
+             same_edge);
+    for (int lead = 0; lead < LEADS; lead++) begin
+      longint read_cycle;
+      longint write_cycle;
+      int distance;
+      logic [1:0] bits;
+      read_beside_write(address, lead, REG_STATUS, bit_mask, read_cycle, write_cycle);
+      distance = int'(write_cycle - read_cycle);
+      if (double_error) expected_uncorrectable[group]++;
+      else expected_corrected[group]++;
+
+      // Order the error and the clear as the distance gives
+      bits = 2'b11;
+      if (distance > same_edge) begin
+        bits = model.summary_next(bits, !double_error, double_error, 0, '0, '0);
+        bits = model.summary_next(bits, 0, 0, 1, bit_mask, 4'h1);
+      end
+      else if (distance == same_edge) begin
+        bits = model.summary_next(bits, !double_error, double_error, 1, bit_mask, 4'h1);
+      end
+      else begin
+        bits = model.summary_next(bits, 0, 0, 1, bit_mask, 4'h1);
+        bits = model.summary_next(bits, !double_error, double_error, 0, '0, '0);
+      end
+      reg_read(REG_STATUS, value);
+      if ((value & bit_mask) !== ({25'b0, bits, 5'b0} & bit_mask)) begin
+        fail($sformatf("STATUS %h after a %s error and a W1C of it %0d cycles after the read, same edge at %0d", value,
+                       kind, distance, same_edge));
+      end
+    end
+
+    // Bring the slice and the model to a known state
+    step(2);
+    status_write(STATUS_SUMMARY);
+    expect_summary(0, "after the sweeps");
+    check_ecc_counters();
+  endtask
+
+  task automatic test_status_ecc();
+    address_t single_cells [GROUPS];
+    address_t double_cells [GROUPS];
+    logic [31:0] value;
+    int group;
+
+    $display("status_ecc: summary bits against the model after the cases before");
+    check_status_summary();
+
+    $display("status_ecc: clk reset clears both bits and STATUS reads 0x0000_0001");
+    pulse_clk_reset();
+    wait_ports_open();
+    step(4);
+    reg_expect(REG_STATUS, 32'h1);
+    expect_summary(0, "after the clk reset");
+
+    $display("status_ecc: one single and one double error stored in each group");
+    for (int g = 0; g < GROUPS; g++) begin
+      store_injected(g, 40 + 60 * g, 0, 0, single_cells[g]);
+      store_injected(g, 3 + 70 * g, 250 - 9 * g, 1, double_cells[g]);
+    end
+    expect_summary(0, "with errors stored but not read");
+
+    $display("status_ecc: a read of each error sets its own bit in every group");
+    for (int g = 0; g < GROUPS; g++) begin
+      read_injected(g, single_cells[g], 0, g % 2);
+      expect_summary(STATUS_CORRECTED, $sformatf("after a single error in group %0d", g));
+      status_write(STATUS_CORRECTED);
+      expect_summary(0, $sformatf("after clearing the single error of group %0d", g));
+      read_injected(g, double_cells[g], 1, (g + 1) % 2);
+      expect_summary(STATUS_UNCORRECTABLE, $sformatf("after a double error in group %0d", g));
+      status_write(STATUS_UNCORRECTABLE);
+      expect_summary(0, $sformatf("after clearing the double error of group %0d", g));
+    end
+    check_ecc_counters();
+
+    $display("status_ecc: W1C of each bit alone and of both together");
+    read_injected(0, single_cells[0], 0);
+    read_injected(1, double_cells[1], 1);
+    expect_summary(STATUS_SUMMARY, "with both errors seen");
+    status_write(STATUS_CORRECTED);
+    expect_summary(STATUS_UNCORRECTABLE, "after a W1C of bit 5 alone");
+    read_injected(2, single_cells[2], 0);
+    expect_summary(STATUS_SUMMARY, "after a single error that followed the W1C");
+    status_write(STATUS_UNCORRECTABLE);
+    expect_summary(STATUS_CORRECTED, "after a W1C of bit 6 alone");
+    read_injected(3, double_cells[3], 1);
+    expect_summary(STATUS_SUMMARY, "after a double error that followed the W1C");
+    status_write(STATUS_SUMMARY);
+    expect_summary(0, "after a W1C of both bits");
+
+    $display("status_ecc: writes that leave both bits set");
+    read_injected(1, single_cells[1], 0);
+    read_injected(2, double_cells[2], 1);
+    expect_summary(STATUS_SUMMARY, "with both errors seen");
+    status_write(32'h0);
+    expect_summary(STATUS_SUMMARY, "after a write of 0");
+    status_write(STATUS_SUMMARY, 4'hE);
+    expect_summary(STATUS_SUMMARY, "after a write of 1s with byte 0 unstrobed");
+    status_write(~STATUS_SUMMARY);
+    expect_summary(STATUS_SUMMARY, "after a write of 1 to every other bit");
+    reg_write(REG_HASH_KEY, STATUS_SUMMARY);
+    reg_write(REG_HASH_KEY, 32'h0);
+    reg_write(8'hFC, STATUS_SUMMARY);
+    expect_summary(STATUS_SUMMARY, "after writes of bits 5 and 6 to other offsets");
+
+    $display("status_ecc: CTRL clear empties the counters and leaves both bits");
+    reg_write(REG_CTRL, 32'h2);
+    for (int g = 0; g < GROUPS; g++) begin
+      expected_corrected[g] = 0;
+      expected_uncorrectable[g] = 0;
+    end
+    check_ecc_counters();
+    expect_summary(STATUS_SUMMARY, "after a CTRL clear");
+    reg_write(REG_CTRL, STATUS_SUMMARY | 32'h2);
+    expect_summary(STATUS_SUMMARY, "after a CTRL clear with bits 5 and 6 written");
+    check_ecc_counters();
+    status_write(STATUS_SUMMARY);
+
+    group = rng.below(GROUPS);
+    summary_against_clears(group, single_cells[group], 0);
+    group = rng.below(GROUPS);
+    summary_against_clears(group, double_cells[group], 1);
+
+    $display("status_ecc: clk reset clears both bits after traffic");
+    read_injected(0, single_cells[0], 0);
+    read_injected(3, double_cells[3], 1);
+    expect_summary(STATUS_SUMMARY, "before the clk reset");
+    pulse_clk_reset();
+    wait_ports_open();
+    step(4);
+    reg_read(REG_STATUS, value);
+    if (value !== 32'h1) fail($sformatf("STATUS %h after a clk reset, expected 0000_0001", value));
+    expect_summary(0, "after the clk reset");
+  endtask
+
 endmodule
