// Netlist instances of the checks

`ifndef CHECKS_NETLIST_DUT_SVH
`define CHECKS_NETLIST_DUT_SVH

// A testbench that expands these imports eps_pkg and declares clk and
// scan_out, because every check drives and reads those by name.

// Partition with its configuration, start, spill and BIST inputs idle
`define EPS_PART_DUT(RST_N, SCAN_EN, TEST_MODE, SCAN_IN) \
  logic [SPILL_SUMS*SPILL_OUT_BITS-1:0] spill_out; \
  logic [PART_LANES*SAMPLE_BITS-1:0] sample_out; \
  logic [PART_LANES-1:0] bist_fail; \
  eps_part dut ( \
    .clk(clk), \
    .rst_n(RST_N), \
    .scan_en(SCAN_EN), \
    .test_mode(TEST_MODE), \
    .scan_in(SCAN_IN), \
    .scan_out(scan_out), \
    .cfg_part(2'd0), \
    .cfg_write(1'b0), \
    .cfg_addr(4'd0), \
    .cfg_data('0), \
    .start_go(1'b0), \
    .start_stop(1'b0), \
    .spill_out(spill_out), \
    .spill_in('0), \
    .sample_out(sample_out), \
    .bist_enable(1'b0), \
    .bist_write(1'b0), \
    .bist_read(1'b0), \
    .bist_addr(8'd0), \
    .bist_data(2'd0), \
    .bist_invert(1'b0), \
    .bist_clear(1'b0), \
    .bist_fail(bist_fail) \
  );

// Top with its start, ring input and TAP data inputs idle
`define RIOMAR_EPS_DUT(RST_N, RING_CLK, RING_RST_N, TCK, TRST_N, SCAN_EN, TEST_MODE, SCAN_IN) \
  logic [LANES*SAMPLE_BITS-1:0] dac_data; \
  logic [7:0] ring_out_data; \
  logic ring_out_valid; \
  logic tdo; \
  riomar_eps dut ( \
    .clk(clk), \
    .rst_n(RST_N), \
    .start(1'b0), \
    .dac_data(dac_data), \
    .ring_clk(RING_CLK), \
    .ring_rst_n(RING_RST_N), \
    .ring_in_data(8'h00), \
    .ring_in_valid(1'b0), \
    .ring_out_data(ring_out_data), \
    .ring_out_valid(ring_out_valid), \
    .tck(TCK), \
    .trst_n(TRST_N), \
    .tms(1'b1), \
    .tdi(1'b0), \
    .tdo(tdo), \
    .scan_en(SCAN_EN), \
    .test_mode(TEST_MODE), \
    .scan_in(SCAN_IN), \
    .scan_out(scan_out) \
  );

`endif
