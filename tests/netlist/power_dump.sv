// ============================================================================
//  power_dump.sv   activity dump of the netlist over one window
// ============================================================================

module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  // The window comes from a first run of the same test, whose FIGURE lines
  // give it. The flat netlist holds every net at its top, so one level is
  // dumped and the cell models' insides are left out.
  initial begin
    real   start_ns;
    real   end_ns;
    string file;

    if ($value$plusargs("power_start_ns=%f", start_ns) &&
        $value$plusargs("power_end_ns=%f", end_ns) &&
        $value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      #(start_ns);
      $dumpvars(1, uhuru_sme_tb.dut);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
