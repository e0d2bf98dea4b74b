// Top netlist on the testbench interface

`ifndef CHECKS_BENCH_DUT_SVH
`define CHECKS_BENCH_DUT_SVH

// A testbench that expands this declares the interface bus. The inputs are
// copies of the interface's drives, as in the top-level testbench, because
// logic fed through a virtual interface is not always woken in the
// simulator.
`define RIOMAR_EPS_BENCH_DUT \
  logic rst_n; \
  logic start; \
  logic ring_rst_n; \
  logic [7:0] ring_in_data; \
  logic ring_in_valid; \
  logic trst_n; \
  logic tms; \
  logic tdi; \
  logic scan_en; \
  logic test_mode; \
  logic [7:0] scan_in; \
  initial forever begin \
    rst_n <= bus.rst_n; \
    start <= bus.start; \
    ring_rst_n <= bus.ring_rst_n; \
    ring_in_data <= bus.ring_in_data; \
    ring_in_valid <= bus.ring_in_valid; \
    trst_n <= bus.trst_n; \
    tms <= bus.tms; \
    tdi <= bus.tdi; \
    scan_en <= bus.scan_en; \
    test_mode <= bus.test_mode; \
    scan_in <= bus.scan_in; \
    @(bus.rst_n or bus.start or bus.ring_rst_n or bus.ring_in_data or bus.ring_in_valid or bus.trst_n or bus.tms or \
      bus.tdi or bus.scan_en or bus.test_mode or bus.scan_in); \
  end \
  riomar_eps dut ( \
    .clk(bus.clk), \
    .rst_n(rst_n), \
    .start(start), \
    .dac_data(bus.dac_data), \
    .ring_clk(bus.ring_clk), \
    .ring_rst_n(ring_rst_n), \
    .ring_in_data(ring_in_data), \
    .ring_in_valid(ring_in_valid), \
    .ring_out_data(bus.ring_out_data), \
    .ring_out_valid(bus.ring_out_valid), \
    .tck(bus.tck), \
    .trst_n(trst_n), \
    .tms(tms), \
    .tdi(tdi), \
    .tdo(bus.tdo), \
    .scan_en(scan_en), \
    .test_mode(test_mode), \
    .scan_in(scan_in), \
    .scan_out(bus.scan_out) \
  );

`endif
