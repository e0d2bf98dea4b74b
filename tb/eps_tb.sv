// Riomar-EPS top-level testbench

`timescale 1ns / 1ps

module eps_tb;

  import eps_tb_pkg::*;

  eps_tb_if bus ();

  riomar_eps dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .start(bus.start),
    .dac_data(bus.dac_data),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(bus.ring_rst_n),
    .ring_in_data(bus.ring_in_data),
    .ring_in_valid(bus.ring_in_valid),
    .ring_out_data(bus.ring_out_data),
    .ring_out_valid(bus.ring_out_valid),
    .tck(bus.tck),
    .trst_n(bus.trst_n),
    .tms(bus.tms),
    .tdi(bus.tdi),
    .tdo(bus.tdo),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // clocks with unrelated phases
  real period_ns = 7.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.37;
    forever begin
      bus.clk = 1'b1;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #1.93;
    forever begin
      bus.ring_clk = 1'b1;
      #20.0;
      bus.ring_clk = 1'b0;
      #20.0;
    end
  end

  initial begin
    #3.11;
    forever begin
      bus.tck = 1'b1;
      #25.0;
      bus.tck = 1'b0;
      #25.0;
    end
  end

  initial begin
    eps_bench bench;
    bench = new(bus);
    bench.main();
  end

endmodule
