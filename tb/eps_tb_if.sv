// Testbench signal bundle

interface eps_tb_if;

  logic clk = 1'b0;
  logic clk_held = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [eps_pkg::LANES*eps_pkg::SAMPLE_BITS-1:0] dac_data;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

endinterface
