// Power workload dump

`timescale 1ns/1ps

module mte_power_tb;

  mte_tb bench ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // Dump the netlist over the power window only
  // The window comes from the FIGURE lines of an earlier run of the same test and seed.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "power dump: dump_from_ns, dump_to_ns and vcd must be given");
    end
    #(from_ns);
    $display("power dump: from %0.1f ns to %0.1f ns into %s", from_ns, to_ns, vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power dump: done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
