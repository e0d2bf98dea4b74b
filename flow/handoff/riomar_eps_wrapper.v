// Integration wrapper of the top

module riomar_eps_wrapper (
  input          clk,
  input          rst_n,
  input          start,
  output [223:0] dac_data,
  input          ring_clk,
  input          ring_rst_n,
  input  [7:0]   ring_in_data,
  input          ring_in_valid,
  output [7:0]   ring_out_data,
  output         ring_out_valid,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  riomar_eps u_core (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .dac_data(dac_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
