// Residual partial sums

module eps_residual
  import eps_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [PART_LANES-1:0]                      edge_valid,
  input  logic [PART_LANES-1:0]                      edge_rise,
  input  logic [PART_LANES-1:0][63:0]                words,
  output logic [PART_LANES-1:0][SPILL_OUT_BITS-1:0]  own_sum,
  output logic [SPILL_SUMS*SPILL_OUT_BITS-1:0]       spill_out
);

  localparam int POSITIONS = PART_LANES + SPILL_SUMS;

  // Delay the edge flags to the SRAM word
  logic [PART_LANES-1:0] valid_sampled;
  logic [PART_LANES-1:0] rise_sampled;
  logic [PART_LANES-1:0] valid_registered;
  logic [PART_LANES-1:0] rise_registered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sampled <= '0;
      rise_sampled <= '0;
      valid_registered <= '0;
      rise_registered <= '0;
    end else begin
      valid_sampled <= edge_valid;
      rise_sampled <= edge_rise;
      valid_registered <= valid_sampled;
      rise_registered <= rise_sampled;
    end
  end

  // Sign the taps by edge polarity
  logic [PART_LANES-1:0][KERNEL_TAPS-1:0][RESIDUAL_BITS:0] terms;

  always_comb begin
    for (int lane = 0; lane < PART_LANES; lane++) begin
      for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
        logic signed [RESIDUAL_BITS:0] value;
        value = {words[lane][RESIDUAL_BITS*tap+RESIDUAL_BITS-1], words[lane][RESIDUAL_BITS*tap +: RESIDUAL_BITS]};
        if (!valid_registered[lane]) begin
          terms[lane][tap] = '0;
        end else if (rise_registered[lane]) begin
          terms[lane][tap] = value;
        end else begin
          terms[lane][tap] = -value;
        end
      end
    end
  end

  // Add the taps that land on each position
  logic [POSITIONS-1:0][SPILL_OUT_BITS-1:0] sums;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      sums[position] = '0;
      for (int lane = 0; lane < PART_LANES; lane++) begin
        if (position - lane >= 0 && position - lane < KERNEL_TAPS) begin
          sums[position] = sums[position] + SPILL_OUT_BITS'(signed'(terms[lane][position-lane]));
        end
      end
    end
  end

  // Register own and spill sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_sum <= '0;
      spill_out <= '0;
    end else begin
      for (int lane = 0; lane < PART_LANES; lane++) begin
        own_sum[lane] <= sums[lane];
      end
      for (int position = PART_LANES; position < POSITIONS; position++) begin
        spill_out[(position-PART_LANES)*SPILL_OUT_BITS +: SPILL_OUT_BITS] <= sums[position];
      end
    end
  end

endmodule
