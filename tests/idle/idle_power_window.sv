// ============================================================================
// idle_power_window.sv   Dump of the idle testbench's idle window
// ============================================================================

module idle_power_window;

  timeunit 1ns;
  timeprecision 1ps;

  genzano_dve_idle_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump;

  // Without +dump the testbench runs to its end. With it, the design is
  // dumped only between the two times, so that the dump holds the idle
  // window's activity and no hop's.
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $fatal(1, "idle_power_window: a dump needs +from_ns and +to_ns, from_ns before to_ns");
      end
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("IDLE WINDOW DUMPED %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
