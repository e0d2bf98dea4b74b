// Partition scan shift testbench

`timescale 1ns / 1ps
`include "netlist_dut.svh"

module scan_part_tb;

  import eps_pkg::*;

  localparam int SCAN_CHAINS = 2;

  `include "scan_harness.svh"

  `EPS_PART_DUT(1'b1, scan_en, test_mode, scan_in)

endmodule
