// Partition reset testbench

`timescale 1ns / 1ps
`include "netlist_dut.svh"

module reset_part_tb;

  import eps_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic clock_on = 1'b0;
  logic [1:0] scan_out;

  `EPS_PART_DUT(rst_n, 1'b0, 1'b0, 2'b00)

  `include "clock.svh"
  `include "reset_watch.svh"

  initial begin
    wait (clock_on);
    run_clock(clk, 3.75, 3.75);
  end

  task automatic judge_outputs(string when);
    judge("scan_out", 256'(scan_out), $bits(scan_out), when);
    judge("spill_out", 256'(spill_out), $bits(spill_out), when);
    judge("sample_out", 256'(sample_out), $bits(sample_out), when);
    judge("bist_fail", 256'(bist_fail), $bits(bist_fail), when);
  endtask

  initial begin
    read_cycle_counts();

    // Assert the reset on an unknown state, with the clock stopped
    #5.0;
    rst_n = 1'b0;
    #1.0;
    $display("reset: rst_n asserted from an unknown state");
    judge_outputs("in reset before any clock edge");

    // Clock the partition in reset, then release
    clock_on = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    judge_outputs($sformatf("after %0d cycles in reset", reset_cycles));
    rst_n = 1'b1;

    watch_outputs("cycles", "the release");
  end

endmodule
