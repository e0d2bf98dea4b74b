// Activity window of the workload

`timescale 1ns / 1ps

module power_window;

  real from_ns;
  real to_ns;
  string file;
  int cycles = 0;
  int unknown = 0;

  // Dump the window that the workload run reported as steady, then stop
  initial begin
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("from_ns=%f", from_ns) ||
        !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "power: +vcd, +from_ns and +to_ns are needed, in that order of time");
    #(from_ns);
    $display("power: dumping %0.1f to %0.1f ns into %s", from_ns, to_ns, file);
    $dumpfile(file);
    $dumpvars(0, eps_tb.dut);
    while ($realtime < to_ns) begin
      @(negedge eps_tb.bus.clk);
      cycles++;
      if ($isunknown(eps_tb.bus.dac_data)) unknown++;
    end
    if (unknown != 0) $fatal(1, "power: dac_data unknown in %0d of %0d cycles of the window", unknown, cycles);
    $display("power: PASS %0d cycles dumped", cycles);
    $finish;
  end

endmodule
