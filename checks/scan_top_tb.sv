// Top-level scan shift testbench

`timescale 1ns / 1ps

module scan_top_tb;

  import eps_pkg::*;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [LANES*SAMPLE_BITS-1:0] dac_data;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic tdo;

  scan_flush #(.CHAINS(8)) flush (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Every clock pin takes the shift clock, with the resets released
  riomar_eps dut (
    .clk(clk),
    .rst_n(1'b1),
    .start(1'b0),
    .dac_data(dac_data),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'h00),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .tck(clk),
    .trst_n(1'b1),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Dump the last cycles of a random shift for power
  initial begin
    string file;
    if ($value$plusargs("vcd=%s", file)) begin
      wait (flush.window);
      $dumpfile(file);
      $dumpvars(0, dut);
    end
  end

endmodule
