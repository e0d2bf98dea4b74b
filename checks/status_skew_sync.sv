// Two-flop synchronizer with a late input bit

`timescale 1ns / 1ps

package status_skew_pkg;

  // Bit of the engine state crossing that arrives late, and by how much
  int lag_bit = -1;
  realtime lag_ns = 0.0;

  // Instances found, and ring edges that took the late bit before it arrived
  int crossings = 0;
  int late_edges = 0;

endpackage

module eps_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam string CROSSING = "u_cfg_xfer.u_core_state_sync";

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] seen;
  bit crossing;

  // find the engine state crossing
  initial begin
    string path;
    path = $sformatf("%m");
    if (path.len() >= CROSSING.len() && path.substr(path.len() - CROSSING.len(), path.len() - 1) == CROSSING) begin
      crossing = 1'b1;
      status_skew_pkg::crossings++;
    end
  end

  // delay the chosen bit
  // The delay is a transport delay: every change is scheduled on its own, so
  // a pulse shorter than the lag still arrives whole.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    initial begin
      late[index] = d[index];
      forever begin
        @(d[index]);
        if (crossing && index == status_skew_pkg::lag_bit) begin
          late[index] <= #(status_skew_pkg::lag_ns) d[index];
        end else begin
          late[index] = d[index];
        end
      end
    end
  end

  // Every other instance samples its input as the RTL does
  assign seen = crossing ? late : d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= seen;
      q <= meta;
    end
  end

  // count edges that take the late bit in flight
  always @(posedge clk) begin
    if (crossing && status_skew_pkg::lag_bit >= 0 && status_skew_pkg::lag_bit < WIDTH) begin
      if (late[status_skew_pkg::lag_bit] !== d[status_skew_pkg::lag_bit]) status_skew_pkg::late_edges++;
    end
  end

endmodule
