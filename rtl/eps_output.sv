// Output scaling and saturation

module eps_output
  import eps_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [PART_LANES-1:0]                     naive,
  input  logic [PART_LANES-1:0][SPILL_OUT_BITS-1:0] own_sum,
  input  logic [PART_LANES*SPILL_IN_BITS-1:0]       spill_in,
  input  logic                                      swap,
  input  logic [LEVEL_BITS-1:0]                     swap_level,
  input  logic [AMPLITUDE_BITS-1:0]                 swap_amplitude,
  output logic [PART_LANES*SAMPLE_BITS-1:0]         sample_out
);

  localparam int NAIVE_DELAY = 5;
  localparam int SWAP_DELAY = 7;
  localparam int PRODUCT_BITS = TOTAL_BITS + AMPLITUDE_BITS;
  localparam int SCALED_BITS = PRODUCT_BITS - (RESIDUAL_BITS - 1);

  // Delay own sums and naive levels to the returned sums
  logic [PART_LANES-1:0][SPILL_OUT_BITS-1:0] own_crossing;
  logic [PART_LANES-1:0][SPILL_OUT_BITS-1:0] own_returned;
  logic [PART_LANES-1:0][SPILL_IN_BITS-1:0]  foreign;
  logic [NAIVE_DELAY-1:0][PART_LANES-1:0]    naive_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_crossing <= '0;
      own_returned <= '0;
      foreign <= '0;
      naive_delay <= '0;
    end else begin
      own_crossing <= own_sum;
      own_returned <= own_crossing;
      foreign <= spill_in;
      naive_delay <= {naive_delay[NAIVE_DELAY-2:0], naive};
    end
  end

  // Carry the new level and amplitude with sample 0
  // A second start can follow a short run before the first swap lands, so the
  // values travel with the strobe instead of being read from the active set.
  logic [SWAP_DELAY-1:0]                     swap_delay;
  logic [SWAP_DELAY-1:0][LEVEL_BITS-1:0]     level_delay;
  logic [SWAP_DELAY-2:0][AMPLITUDE_BITS-1:0] amplitude_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_delay <= '0;
      level_delay <= '0;
      amplitude_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[SWAP_DELAY-2:0], swap};
      level_delay <= {level_delay[SWAP_DELAY-2:0], swap_level};
      amplitude_delay <= {amplitude_delay[SWAP_DELAY-3:0], swap_amplitude};
    end
  end

  // Swap amplitude and level
  logic [AMPLITUDE_BITS-1:0] amplitude;
  logic [LEVEL_BITS-1:0]     level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= RESET_AMPLITUDE;
      level <= RESET_LEVEL;
    end else begin
      if (swap_delay[SWAP_DELAY-2]) begin
        amplitude <= amplitude_delay[SWAP_DELAY-2];
      end
      if (swap_delay[SWAP_DELAY-1]) begin
        level <= level_delay[SWAP_DELAY-1];
      end
    end
  end

  // Add naive level, own and foreign sums
  logic [PART_LANES-1:0][TOTAL_BITS-1:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      for (int lane = 0; lane < PART_LANES; lane++) begin
        total[lane] <= TOTAL_BITS'({naive_delay[NAIVE_DELAY-1][lane], {(RESIDUAL_BITS-1){1'b0}}})
          + TOTAL_BITS'(signed'(own_returned[lane]))
          + TOTAL_BITS'(signed'(foreign[lane]));
      end
    end
  end

  // Scale by the amplitude
  logic [PART_LANES-1:0][PRODUCT_BITS-1:0] product;
  logic [PART_LANES-1:0][SCALED_BITS-1:0]  scaled;

  always_comb begin
    for (int lane = 0; lane < PART_LANES; lane++) begin
      product[lane] = PRODUCT_BITS'(signed'(total[lane]) * signed'(amplitude));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      for (int lane = 0; lane < PART_LANES; lane++) begin
        scaled[lane] <= product[lane][PRODUCT_BITS-1 -: SCALED_BITS];
      end
    end
  end

  // Add the level and saturate
  logic [PART_LANES-1:0][SCALED_BITS:0]    sum;
  logic [PART_LANES-1:0][SAMPLE_BITS-1:0]  clipped;

  always_comb begin
    for (int lane = 0; lane < PART_LANES; lane++) begin
      sum[lane] = (SCALED_BITS+1)'(signed'({1'b0, level})) + (SCALED_BITS+1)'(signed'(scaled[lane]));
      if (sum[lane][SCALED_BITS]) begin
        clipped[lane] = '0;
      end else if (sum[lane][SCALED_BITS-1:SAMPLE_BITS] != '0) begin
        clipped[lane] = '1;
      end else begin
        clipped[lane] = sum[lane][SAMPLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
    end else begin
      sample_out <= clipped;
    end
  end

endmodule
