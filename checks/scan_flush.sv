// Scan chain flush

`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  real period_ns = 40.0;
  int max_length = 4096;
  int scan_flops = -1;
  int pattern_bits = 256;
  int random_cycles = 0;
  int window_cycles = 200;
  int seed = 1;

  int length [CHAINS];
  int checked [CHAINS];
  logic sent [CHAINS][$];
  int failures = 0;
  int total;
  string lengths;
  bit window = 1'b0;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
  end

  // Shift one bit into every chain
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] out);
    scan_in = bits;
    #(period_ns / 2.0);
    clk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
    out = scan_out;
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $urandom_range(0, 1);
    return bits;
  endfunction

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] out;
    int cycle;
    bit done;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(period_ns);

    // Shift random data for power
    if (random_cycles > 0) begin
      $display("scan: %0d cycles of random data at %0.1f ns", random_cycles, period_ns);
      for (cycle = 0; cycle < random_cycles; cycle++) begin
        if (cycle == random_cycles - window_cycles) window = 1'b1;
        shift(random_bits(), out);
      end
      $display("scan: random shift done");
      $finish;
    end

    // Clear every chain
    $display("scan: shifting %0d zeros into %0d chains at %0.1f ns", max_length, CHAINS, period_ns);
    for (cycle = 0; cycle < max_length; cycle++) shift('0, out);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out[chain] !== 1'b0) begin
        $display("scan: FAIL chain %0d returns %b after %0d zeros", chain, out[chain], max_length);
        failures++;
      end
    end

    // Time a marker bit through each chain, and compare the pattern behind it
    $display("scan: shifting the pattern");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
    end
    bits = '1;
    done = 1'b0;
    for (cycle = 0; cycle < max_length + pattern_bits && !done; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) sent[chain].push_back(bits[chain]);
      shift(bits, out);
      bits = cycle + 1 < pattern_bits ? random_bits() : '0;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (out[chain] === 1'b1) length[chain] = cycle + 1;
          else if (out[chain] !== 1'b0) length[chain] = -2;
        end
        if (length[chain] > 0) begin
          if (out[chain] !== sent[chain][cycle + 1 - length[chain]]) length[chain] = -3;
          else checked[chain]++;
        end
        if (length[chain] > -2 && checked[chain] < pattern_bits) done = 1'b0;
      end
    end

    // Judge each chain
    total = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (length[chain])
        -1: $display("scan: FAIL chain %0d returned no marker within %0d cycles", chain, max_length + pattern_bits);
        -2: $display("scan: FAIL chain %0d returned an unknown bit", chain);
        -3: $display("scan: FAIL chain %0d returned the marker but not the pattern behind it", chain);
        default: begin
          $display("scan: chain %0d length %0d, %0d bits compared", chain, length[chain], checked[chain]);
          total += length[chain];
          lengths = {lengths, lengths == "" ? "" : ", ", $sformatf("%0d", length[chain])};
        end
      endcase
      if (length[chain] < 0) failures++;
    end
    if (failures == 0 && scan_flops >= 0 && total != scan_flops) begin
      $display("scan: FAIL the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures != 0) $fatal(1, "scan: %0d failures", failures);
    $display("scan: PASS %0d chains of %s flops, %0d in all", CHAINS, lengths, total);
    $finish;
  end

endmodule
