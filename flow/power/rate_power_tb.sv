// The locked top-level testbench, with a trace of its netlist over a window for power.
module rate_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  mfec_tb bench ();

  // TRACE WINDOW
  // The trace holds the settled values at the end of each time step, so the changes at
  // power_from_ns are its initial values and those at power_to_ns its last. window changes
  // at both ends, so that both times appear in the trace.
  string   trace_file;
  realtime from_ns;
  realtime to_ns;
  logic    window = 1'b0;

  initial begin
    if ($value$plusargs("power_vcd=%s", trace_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER TRACE FAIL: +power_vcd needs +power_from_ns and +power_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      window = 1'b1;
      $display("POWER TRACE from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      window = 1'b0;
      $dumpflush;
      $display("POWER TRACE to %0.3f ns", $realtime);
    end
  end

endmodule
