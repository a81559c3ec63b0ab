// Bank macro clock check

package pb_macro_clock_state;
  bit armed;
  bit slice_quiet;
  int macros;
  int edges;
  int idle_edges;
endpackage

module pb_macro_clock_check (
  input logic clk,
  input logic ce_in,
  input logic scan_en
);

  initial begin
    pb_macro_clock_state::macros++;
  end

  // Count every edge once reset has acted, and those that come without an access
  // An edge while the bench holds the slice quiet counts even with ce_in high, so that an enable held high is seen.
  // A rise to an unknown clock before the first reset is no edge.
  always @(posedge clk) begin
    if (pb_macro_clock_state::armed && clk === 1'b1) begin
      pb_macro_clock_state::edges++;
    end
    if (pb_macro_clock_state::armed && clk === 1'b1 && scan_en !== 1'b1
        && (ce_in !== 1'b1 || pb_macro_clock_state::slice_quiet)) begin
      pb_macro_clock_state::idle_edges++;
      $error("macro clock edge without access at %0t%s", $time,
             pb_macro_clock_state::slice_quiet ? " in a quiet slice" : "");
    end
  end

endmodule

// Bind to the macros rather than to pb_bank, because the mutant check simulates pb_group flattened, and only the
// macro instances keep their module names there and in a netlist.
bind fakeram_256x128 pb_macro_clock_check u_clock_check (.clk(clk), .ce_in(ce_in), .scan_en(pb_gate_tb.scan_en));
bind fakeram7_256x32 pb_macro_clock_check u_clock_check (.clk(clk), .ce_in(ce_in), .scan_en(pb_gate_tb.scan_en));
