// Scan shift harness

// The testbench gives SCAN_CHAINS and names its netlist instance dut.
logic clk;
logic scan_en;
logic test_mode;
logic [SCAN_CHAINS-1:0] scan_in;
logic [SCAN_CHAINS-1:0] scan_out;

scan_flush #(.CHAINS(SCAN_CHAINS)) flush (
  .clk(clk),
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
