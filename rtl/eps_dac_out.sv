// DAC output register bank

module eps_dac_out
  import eps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES*SAMPLE_BITS-1:0] samples,
  output logic [LANES*SAMPLE_BITS-1:0] dac_data
);

  // E12 output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= samples;
    end
  end

endmodule
