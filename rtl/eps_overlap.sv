// Overlap crossbar

module eps_overlap
  import eps_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PARTS-1:0][SPILL_SUMS*SPILL_OUT_BITS-1:0] spill_out,
  output logic [PARTS-1:0][PART_LANES*SPILL_IN_BITS-1:0]  spill_in
);

  // Spill position m of partition p belongs to global lane 4p + 4 + m
  localparam int FIRST_LANE = PART_LANES;

  logic [PARTS-1:0][SPILL_SUMS-1:0][SPILL_OUT_BITS-1:0] spill_held;
  logic [LANES-1:0][SPILL_IN_BITS-1:0]                    lane_sum;

  // hold the spill past lane 15 for the next cycle
  for (genvar p = 0; p < PARTS; p++) begin : g_hold_part
    for (genvar m = 0; m < SPILL_SUMS; m++) begin : g_hold_position
      if (PART_LANES * p + FIRST_LANE + m >= LANES) begin : g_wrapped
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            spill_held[p][m] <= '0;
          end else begin
            spill_held[p][m] <= spill_out[p][SPILL_OUT_BITS*m +: SPILL_OUT_BITS];
          end
        end
      end else begin : g_direct
        assign spill_held[p][m] = '0;
      end
    end
  end

  // add the spill that each lane owns
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int m = 0; m < SPILL_SUMS; m++) begin
          if (PART_LANES * p + FIRST_LANE + m == lane) begin
            lane_sum[lane] = lane_sum[lane] + SPILL_IN_BITS'($signed(spill_out[p][SPILL_OUT_BITS*m +: SPILL_OUT_BITS]));
          end
          if (PART_LANES * p + FIRST_LANE + m == lane + LANES) begin
            lane_sum[lane] = lane_sum[lane] + SPILL_IN_BITS'($signed(spill_held[p][m]));
          end
        end
      end
    end
  end

  // E7 crossbar register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_in <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        spill_in[lane / PART_LANES][SPILL_IN_BITS*(lane % PART_LANES) +: SPILL_IN_BITS] <= lane_sum[lane];
      end
    end
  end

endmodule
