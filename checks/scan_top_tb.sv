// Top-level scan shift testbench

`timescale 1ns / 1ps
`include "netlist_dut.svh"

module scan_top_tb;

  import eps_pkg::*;

  localparam int SCAN_CHAINS = 8;

  `include "scan_harness.svh"

  // Every clock pin takes the shift clock, with the resets released
  `RIOMAR_EPS_DUT(1'b1, clk, 1'b1, clk, 1'b1, scan_en, test_mode, scan_in)

endmodule
