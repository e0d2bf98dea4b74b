// Top-level reset testbench

`timescale 1ns / 1ps

module reset_top_tb;

  import eps_pkg::*;

  localparam int DAC_WIDTH = LANES * SAMPLE_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic trst_n = 1'bx;
  logic clocks_on = 1'b0;
  logic [DAC_WIDTH-1:0] dac_data;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic tdo;
  logic [7:0] scan_out;

  int reset_cycles = 8;
  int run_cycles = 256;
  int failures = 0;

  riomar_eps dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(1'b0),
    .dac_data(dac_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'h00),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run the clocks at their nominal periods with unrelated phases
  initial begin
    wait (clocks_on);
    #0.37;
    forever #3.75 clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #1.93;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    wait (clocks_on);
    #3.11;
    forever #25.0 tck = ~tck;
  end

  // Name the unknown bits of one output
  task automatic judge(string name, logic [DAC_WIDTH-1:0] value, int width, string when);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (failures < 20 && width == 1) $display("reset: FAIL %s is %b %s", name, value[bit_index], when);
        else if (failures < 20) $display("reset: FAIL %s[%0d] is %b %s", name, bit_index, value[bit_index], when);
        failures++;
      end
    end
  endtask

  task automatic judge_outputs(string when);
    judge("ring_out_valid", DAC_WIDTH'(ring_out_valid), 1, when);
    judge("ring_out_data", DAC_WIDTH'(ring_out_data), 8, when);
    judge("tdo", DAC_WIDTH'(tdo), 1, when);
    judge("dac_data", dac_data, DAC_WIDTH, when);
    judge("scan_out", DAC_WIDTH'(scan_out), 8, when);
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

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
    $display("reset: released, watching the outputs for %0d core cycles", run_cycles);

    // Watch every output in every core cycle
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      judge_outputs($sformatf("%0d core cycles after the last release", cycle + 1));
    end
    if (failures != 0) $fatal(1, "reset: %0d unknown output bits", failures);
    $display("reset: PASS no output bit unknown in %0d core cycles after reset", run_cycles);
    $finish;
  end

endmodule
