// Integration wrapper of the partition

module eps_part_wrapper (
  input         clk,
  input         rst_n,
  input         cfg_write,
  input  [1:0]  cfg_part,
  input  [3:0]  cfg_addr,
  input  [35:0] cfg_data,
  input         start_go,
  input         start_stop,
  input  [51:0] spill_in,
  output [59:0] spill_out,
  output [55:0] sample_out,
  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_addr,
  input  [1:0]  bist_data,
  input         bist_invert,
  input         bist_clear,
  output [3:0]  bist_fail,
  input         scan_en,
  input         test_mode,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  eps_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_write(cfg_write),
    .cfg_part(cfg_part),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .start_go(start_go),
    .start_stop(start_stop),
    .spill_in(spill_in),
    .spill_out(spill_out),
    .sample_out(sample_out),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
