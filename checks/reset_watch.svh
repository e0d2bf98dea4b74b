// Reset output watch

// The testbench gives RESET_CYCLES, RUN_CYCLES and clk, and a
// judge_outputs task of its own.
int reset_cycles = RESET_CYCLES;
int run_cycles = RUN_CYCLES;
int failures = 0;

function automatic void read_cycle_counts();
  void'($value$plusargs("reset_cycles=%d", reset_cycles));
  void'($value$plusargs("run_cycles=%d", run_cycles));
endfunction

// Name the unknown bits of one output
task automatic judge(string name, logic [255:0] value, int width, string when);
  for (int bit_index = 0; bit_index < width; bit_index++) begin
    if ($isunknown(value[bit_index])) begin
      if (failures < 20 && width == 1) $display("reset: FAIL %s is %b %s", name, value[bit_index], when);
      else if (failures < 20) $display("reset: FAIL %s[%0d] is %b %s", name, bit_index, value[bit_index], when);
      failures++;
    end
  end
endtask

// Watch every output on every falling clock edge after the release
task automatic watch_outputs(string unit, string release_name);
  $display("reset: released, watching the outputs for %0d %s", run_cycles, unit);
  for (int cycle = 0; cycle < run_cycles; cycle++) begin
    @(negedge clk);
    judge_outputs($sformatf("%0d %s after %s", cycle + 1, unit, release_name));
  end
  if (failures != 0) $fatal(1, "reset: %0d unknown output bits", failures);
  $display("reset: PASS no output bit unknown in %0d %s after reset", run_cycles, unit);
  $finish;
endtask
