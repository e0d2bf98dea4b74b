// Partition reset testbench

`timescale 1ns / 1ps

module reset_part_tb;

  import eps_pkg::*;

  localparam int SPILL_WIDTH = SPILL_SUMS * SPILL_OUT_BITS;
  localparam int SAMPLE_WIDTH = PART_LANES * SAMPLE_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic clock_on = 1'b0;
  logic [1:0] scan_out;
  logic [SPILL_WIDTH-1:0] spill_out;
  logic [SAMPLE_WIDTH-1:0] sample_out;
  logic [PART_LANES-1:0] bist_fail;

  int reset_cycles = 4;
  int run_cycles = 64;
  int failures = 0;

  eps_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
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

  initial begin
    wait (clock_on);
    forever #3.75 clk = ~clk;
  end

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

  task automatic judge_outputs(string when);
    judge("scan_out", 256'(scan_out), 2, when);
    judge("spill_out", 256'(spill_out), SPILL_WIDTH, when);
    judge("sample_out", 256'(sample_out), SAMPLE_WIDTH, when);
    judge("bist_fail", 256'(bist_fail), PART_LANES, when);
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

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

    // Watch every output in every cycle after the release
    $display("reset: released, watching the outputs for %0d cycles", run_cycles);
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      judge_outputs($sformatf("%0d cycles after the release", cycle + 1));
    end
    if (failures != 0) $fatal(1, "reset: %0d unknown output bits", failures);
    $display("reset: PASS no output bit unknown in %0d cycles after reset", run_cycles);
    $finish;
  end

endmodule
