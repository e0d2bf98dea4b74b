// Lane timing and edge detect

module eps_lane
  import eps_pkg::*;
(
  input  logic                 clk,
  input  logic                 lane_clk,
  input  logic                 rst_n,
  input  logic [3:0]           lane_index,
  input  logic                 load,
  input  logic [TIME_BITS-1:0] start_phase,
  input  logic [TIME_BITS-1:0] start_period,
  input  logic [TIME_BITS-1:0] start_delay,
  input  logic [TIME_BITS-1:0] step,
  input  logic [TIME_BITS:0]   step_minus_period,
  input  logic [TIME_BITS-1:0] width,
  input  logic                 delay_small,
  input  logic [1:0]           rise_shape,
  input  logic [1:0]           fall_shape,
  input  logic                 running,
  input  logic                 stopping,
  input  logic [20:0]          stop_count,
  output logic                 edge_valid,
  output logic                 edge_rise,
  output logic [7:0]           edge_address,
  output logic                 naive
);

  localparam int INTEGER_BITS = TIME_BITS - FRACTION_BITS;

  logic [TIME_BITS-1:0] rise_time;
  logic                 armed;

  // Start values
  logic [TIME_BITS:0]   start_difference;
  logic [TIME_BITS-1:0] start_wrapped;
  logic [TIME_BITS-1:0] start_rise_time;
  logic                 start_armed;

  assign start_difference = {1'b0, start_phase} - {1'b0, start_delay};
  assign start_wrapped = start_phase + start_period - start_delay;
  assign start_rise_time = start_difference[TIME_BITS] ? start_wrapped : start_difference[TIME_BITS-1:0];
  assign start_armed = {{(INTEGER_BITS-4){1'b0}}, lane_index, {FRACTION_BITS{1'b0}}} >= start_delay;

  // Step by 16 samples modulo the period
  logic [TIME_BITS-1:0] stepped;
  logic [TIME_BITS:0]   stepped_wrapped;
  logic                 wrap;

  assign stepped = rise_time + step;
  assign stepped_wrapped = {1'b0, rise_time} + step_minus_period;
  assign wrap = !stepped_wrapped[TIME_BITS];

  // Arming follows the sample number, which first reaches the delay when the rise time wraps
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_time <= '0;
      armed <= 1'b0;
    end else if (load) begin
      rise_time <= start_rise_time;
      armed <= start_armed;
    end else begin
      rise_time <= wrap ? stepped_wrapped[TIME_BITS-1:0] : stepped;
      armed <= armed || wrap || delay_small;
    end
  end

  // Compare against width and stop window
  // The time since the fall is the rise time minus the width. Because P - W is
  // at least 1.0, that difference lies in [0, 1) exactly when (t - F) mod P does.
  logic [TIME_BITS:0] fall_time;
  logic               rise_hit;
  logic               fall_hit;
  logic               high;
  logic               kept;
  logic               active;

  assign fall_time = {1'b0, rise_time} - {1'b0, width};
  assign rise_hit = rise_time[TIME_BITS-1:FRACTION_BITS] == '0;
  assign fall_hit = fall_time[TIME_BITS:FRACTION_BITS] == '0;
  assign high = fall_time[TIME_BITS];
  assign kept = !stopping || ({1'b0, rise_time[TIME_BITS-1:FRACTION_BITS]} > {stop_count, lane_index});
  assign active = running && armed && kept;

  // Register the edge and naive level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_rise <= 1'b0;
      edge_address <= '0;
      naive <= 1'b0;
    end else begin
      edge_valid <= active && (rise_hit || fall_hit);
      edge_rise <= rise_hit;
      edge_address <= rise_hit ? {rise_shape, rise_time[FRACTION_BITS-1 -: PHASE_BITS]} : {fall_shape, fall_time[FRACTION_BITS-1 -: PHASE_BITS]};
      naive <= active && high;
    end
  end

endmodule
