// Full-rate workload with a drifting phase

`timescale 1ns / 1ps

module power_drift_tb;

  import eps_pkg::*;
  import eps_model::*;
  import eps_tb_pkg::*;

  eps_tb_if bus ();

  // Instance the top on the interface
  `include "bench_dut.svh"
  `RIOMAR_EPS_BENCH_DUT

  // Drive the core clock as eps_tb does, with its hold
  real period_ns;

  initial begin
    period_ns = core_period_ns();
    #0.37;
    forever begin
      bus.clk = 1'b1;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
      #(period_ns / 2.0);
      while (bus.clk_held) #(period_ns);
    end
  end

  `include "clock.svh"
  initial run_clock(bus.ring_clk, 1.93, RING_PERIOD_NS / 2.0);
  initial run_clock(bus.tck, 3.11, TCK_PERIOD_NS / 2.0);

  class drift_bench extends eps_bench;

    function new(virtual eps_tb_if vif);
      super.new(vif);
    endfunction

    // Run the drifting pulse at full rate and check every cycle against the model.
    // With +vcd the steady window is dumped and the run ends with it, so the
    // file holds that window alone.
    task drift_run(setting_t setting, int window_cycles, string vcd);
      longint stop_cycle;
      longint steady_first;
      longint steady_last;
      longint edges;
      longint changed;
      longint unknown;
      realtime steady_start_ns;
      realtime steady_end_ns;
      string path;
      int file;

      // load the kernel table of this build
      test_name = "power_drift";
      seed = 1;
      watchdog_ns = 1_500_000;
      path = $sformatf("tests/cases/kernel_taps%0d.memh", KERNEL_TAPS);
      file = $fopen(path, "r");
      if (file == 0) fail($sformatf("kernel table %s not found", path));
      $fclose(file);
      foreach (eps_model::kernel[word]) eps_model::kernel[word] = '0;
      $readmemh(path, eps_model::kernel);

      fork
        count_cycles();
        count_ring_cycles();
        capture();
        diagnose();
        monitor_ring();
        watchdog();
      join_none

      reset_all();
      load_kernel(0, 256);
      configure(setting);
      start_run("drift steady");
      run_for(3 * START_LATENCY);
      steady_first = cycle + 1;
      run_for(1);
      steady_start_ns = $realtime;
      if (vcd != "") begin
        $display("drift: dumping from %0.1f ns into %s", steady_start_ns, vcd);
        $dumpfile(vcd);
        $dumpvars(0, power_drift_tb.dut);
      end
      unknown = 0;
      repeat (window_cycles) begin
        @(negedge vif.clk);
        if ($isunknown(vif.dac_data)) unknown++;
      end
      steady_last = cycle;
      steady_end_ns = $realtime;
      if (unknown != 0) fail($sformatf("dac_data unknown in %0d cycles of the window", unknown));

      // count edges from the model, and cycles whose samples differ from the cycle before
      edges = 0;
      changed = 0;
      for (longint index = steady_first; index <= steady_last; index++) begin
        edges += cycle_edges(run.setting, index - run.origin, -1);
        if (index < captured.size() && captured[index] !== captured[index-1]) changed++;
      end
      $display("FIGURE window_cycles %0d", window_cycles);
      $display("FIGURE edges_per_cycle %0.2f", real'(edges) / real'(steady_last - steady_first + 1));
      $display("FIGURE changed_cycles_pct %0.1f", 100.0 * real'(changed) / real'(steady_last - steady_first + 1));
      $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.1f", steady_end_ns);

      // end a dump run at the window's end, once the cycles before it are checked
      if (vcd != "") begin
        if (mismatch_seen) fail(mismatch_text);
        if (checked < steady_last) fail($sformatf("only %0d cycles checked at the end of the window", checked));
        $display("drift: PASS window dumped, %0d cycles checked", checked);
        $finish;
      end

      run_for(2);
      if (checked <= steady_last) fail("steady window not checked");
      stop_run(stop_cycle);

      // check every captured cycle
      run_for(4);
      ring_drain();
      if (mismatch_seen) begin
        run_for(30);
        fail(mismatch_text);
      end
      if (checked != captured.size()) fail($sformatf("only %0d of %0d cycles checked", checked, captured.size()));
      $display("drift: PASS %0d cycles checked", checked);
      $finish;
    endtask

  endclass

  // take the pulse from the plusargs, in units of 1/4096 sample
  initial begin
    drift_bench bench;
    setting_t setting;
    longint period;
    longint width;
    longint delay;
    int level;
    int amplitude;
    int window_cycles;
    string vcd;
    period = 2 * 4096 + 64;
    width = 4096 + 32;
    delay = 2048;
    level = 2000;
    amplitude = 11000;
    window_cycles = 2000;
    vcd = "";
    void'($value$plusargs("pulse_period=%d", period));
    void'($value$plusargs("pulse_width=%d", width));
    void'($value$plusargs("pulse_delay=%d", delay));
    void'($value$plusargs("level=%d", level));
    void'($value$plusargs("amplitude=%d", amplitude));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd));
    bench = new(bus);
    setting = bench.make_setting(period, delay, width, level, amplitude, 3, 0);
    if (!legal(setting)) bench.fail($sformatf("illegal pulse %s", describe(setting)));
    if ((LANES * 4096) % period == 0) bench.fail($sformatf("period %0d divides a cycle, so the phase cannot drift", period));
    $display("drift: test power_drift, %s, window %0d cycles", describe(setting), window_cycles);
    bench.drift_run(setting, window_cycles, vcd);
  end

endmodule
