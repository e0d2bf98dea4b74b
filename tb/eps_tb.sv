// Riomar-EPS top-level testbench

`timescale 1ns / 1ps

module eps_tb;

  import eps_tb_pkg::*;

  eps_tb_if bus ();

  // copy the bench's drives to the inputs
  // The simulator does not always wake logic that it derives from a signal
  // written through a virtual interface, so every input is a copy here.
  logic rst_n;
  logic start;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic trst_n;
  logic tms;
  logic tdi;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;

  initial forever begin
    rst_n <= bus.rst_n;
    start <= bus.start;
    ring_rst_n <= bus.ring_rst_n;
    ring_in_data <= bus.ring_in_data;
    ring_in_valid <= bus.ring_in_valid;
    trst_n <= bus.trst_n;
    tms <= bus.tms;
    tdi <= bus.tdi;
    scan_en <= bus.scan_en;
    test_mode <= bus.test_mode;
    scan_in <= bus.scan_in;
    @(bus.rst_n or bus.start or bus.ring_rst_n or bus.ring_in_data or bus.ring_in_valid or bus.trst_n or bus.tms or
      bus.tdi or bus.scan_en or bus.test_mode or bus.scan_in);
  end

  riomar_eps dut (
    .clk(bus.clk),
    .rst_n(rst_n),
    .start(start),
    .dac_data(bus.dac_data),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(bus.ring_out_data),
    .ring_out_valid(bus.ring_out_valid),
    .tck(bus.tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(bus.tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // clocks with unrelated phases
  // The core period comes from +period_ns, and ring_clk and tck keep the
  // periods that the bench counts its bounds against.
  real period_ns;

  initial begin
    period_ns = core_period_ns();
    #0.37;
    forever begin
      bus.clk = 1'b1;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
      #(period_ns / 2.0);
      while (bus.clk_held) #(period_ns);
    end
  end

  // ring clock at the period of the bench's ring bounds
  initial begin
    #1.93;
    forever begin
      bus.ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      bus.ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // TAP clock at the period of the bench's TAP bounds
  initial begin
    #3.11;
    forever begin
      bus.tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      bus.tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    eps_bench bench;
    bench = new(bus);
    bench.main();
  end

endmodule
