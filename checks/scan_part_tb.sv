// Partition scan shift testbench

`timescale 1ns / 1ps

module scan_part_tb;

  import eps_pkg::*;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [SPILL_SUMS*SPILL_OUT_BITS-1:0] spill_out;
  logic [PART_LANES*SAMPLE_BITS-1:0] sample_out;
  logic [PART_LANES-1:0] bist_fail;

  scan_flush #(.CHAINS(2)) flush (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  eps_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_part(2'd0),
    .cfg_write(1'b0),
    .cfg_addr(4'd0),
    .cfg_data('0),
    .start_go(1'b0),
    .start_stop(1'b0),
    .spill_out(spill_out),
    .spill_in('0),
    .sample_out(sample_out),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(8'd0),
    .bist_data(2'd0),
    .bist_invert(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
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
