// Activity harness around the testbench

`timescale 1ns / 1ps

module power_harness;

  hsr_tb bench ();

  // Record activity over one window, then end the run
  // The window comes from the FIGURE lines of an earlier run of the same
  // build, so the run stops before the bench reaches its own end.
  initial begin
    longint from_ns;
    longint to_ns;
    string path;
    if ($value$plusargs("power_from_ns=%d", from_ns) && $value$plusargs("power_to_ns=%d", to_ns)
        && $value$plusargs("power_file=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      $display("power harness: recording from %0d ns", from_ns);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power harness: recorded to %0d ns", to_ns);
      $finish;
    end
  end

endmodule
