// Memory BIST testbench of the final netlist

`timescale 1ns / 1ps

module mbist_tb;

  import eps_pkg::*;
  import eps_tb_pkg::*;

  eps_tb_if bus ();

  // Instance the top on the interface
  `include "bench_dut.svh"
  `RIOMAR_EPS_BENCH_DUT

  `include "clock.svh"

  // Run the clocks at their nominal periods with unrelated phases, the core
  // clock at the release's period (+period_ns)
  real period_ns = 7.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("mbist: core clock at %0.3f ns", period_ns);
    run_clock(bus.clk, 0.37, period_ns / 2.0);
  end
  initial run_clock(bus.ring_clk, 1.93, 20.0);
  initial run_clock(bus.tck, 3.11, 25.0);

  // Give up well after the 10,240 cycles of the March test
  initial begin
    #2_000_000.0;
    $fatal(1, "mbist: no result after 2 ms");
  end

  initial begin
    eps_bench bench;
    logic [63:0] out;
    logic [17:0] status;
    int polls;

    bench = new(bus);
    fork
      bench.count_cycles();
      bench.count_ring_cycles();
      bench.monitor_ring();
    join_none

    // Reset every domain and wait for the core to be ready
    bench.reset_all();
    $display("mbist: reset done at %0.0f ns", $realtime);

    // Request the run through the TAP
    bench.tap_reset_state();
    bench.tap_instruction(IR_MBIST_RUN);
    bench.tap_dr(1, 64'h1, out);
    $display("mbist: MBIST_RUN shifted at %0.0f ns", $realtime);

    // Poll the status until done
    status = '0;
    polls = 0;
    while (status[0] !== 1'b1) begin
      bench.run_for(1000);
      bench.read_bist_status(status);
      polls++;
      if ($isunknown(status)) $fatal(1, "mbist: MBIST_STATUS reads %b", status);
      if (polls % 4 == 0) $display("mbist: poll %0d at %0.0f ns, not done", polls, $realtime);
    end
    $display("mbist: done after %0d polls at %0.0f ns, pass %b, fail %04h", polls, $realtime, status[1], status[17:2]);
    for (int sram = 0; sram < LANES; sram++)
      if (status[2 + sram]) $display("mbist: FAIL SRAM of lane %0d (u_part%0d, local lane %0d)", sram, sram / 4, sram % 4);
    if (status !== {16'h0000, 2'b11}) $fatal(1, "mbist: MBIST_STATUS %05h, expected pass with no fail", status);
    $display("mbist: PASS all %0d SRAMs", LANES);
    $finish;
  end

endmodule
