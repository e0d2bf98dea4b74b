// Top-level reset testbench

`timescale 1ns / 1ps
`include "netlist_dut.svh"

module reset_top_tb;

  import eps_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic trst_n = 1'bx;
  logic clocks_on = 1'b0;
  logic [7:0] scan_out;

  `RIOMAR_EPS_DUT(rst_n, ring_clk, ring_rst_n, tck, trst_n, 1'b0, 1'b0, 8'h00)

  `include "clock.svh"
  `include "reset_watch.svh"

  // Run the clocks at their nominal periods with unrelated phases
  initial begin
    wait (clocks_on);
    fork
      run_clock(clk, 4.12, 3.75);
      run_clock(ring_clk, 21.93, 20.0);
      run_clock(tck, 28.11, 25.0);
    join
  end

  task automatic judge_outputs(string when);
    judge("ring_out_valid", 256'(ring_out_valid), $bits(ring_out_valid), when);
    judge("ring_out_data", 256'(ring_out_data), $bits(ring_out_data), when);
    judge("tdo", 256'(tdo), $bits(tdo), when);
    judge("dac_data", 256'(dac_data), $bits(dac_data), when);
    judge("scan_out", 256'(scan_out), $bits(scan_out), when);
  endtask

  initial begin
    read_cycle_counts();

    // Assert the three resets on an unknown state, with the clocks stopped
    #5.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    $display("reset: three resets asserted from an unknown state");
    judge_outputs("in reset before any clock edge");

    // Clock the design in reset
    clocks_on = 1'b1;
    repeat (reset_cycles) @(negedge tck);
    judge_outputs($sformatf("after %0d TCK cycles in reset", reset_cycles));

    // Release each reset on a falling edge of its own clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    watch_outputs("core cycles", "the last release");
  end

endmodule
