// ============================================================================
// power_vcd.sv -- dump of the ports of one level in the locked workload
// ============================================================================
//
// A second top beside the locked testbench. It writes the ports of the
// level that +power_scope names (one engine, or the detector) to the VCD
// file that +power_vcd names, from time 0 to the end of the run, for the
// power estimates before routing (specification, section 17.2). The
// testbench itself is unchanged.

module power_vcd;
  string file;
  string scope;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      if ($value$plusargs("power_scope=%s", scope) && scope == "detector")
        $dumpvars(1, detector_tb.dut);
      else
        $dumpvars(1, detector_tb.dut.g_engine[0].u_engine);
    end
  end
endmodule
