// Start strobe and engine state

module eps_start
  import eps_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 start,

  // pending set
  input  logic                 ready,
  input  logic [TIME_BITS-1:0] pending_width,

  // requests
  input  logic                 stop_request,
  input  logic                 kernel_write_issued,
  input  logic                 kernel_valid_set,
  input  logic                 bist_active,
  input  logic                 bist_stop,

  // partitions
  output logic                 start_go,
  output logic                 start_stop,

  // status
  output logic                 running,
  output logic                 stopping,
  output logic                 stopped,
  output logic                 kernel_valid,
  output logic                 kernel_write_allowed,
  output logic                 start_ignored
);

  // The status bits cross to the ring domain, so each one is a register bit of its own
  typedef enum logic [1:0] {
    ENGINE_STOPPED  = 2'b00,
    ENGINE_RUNNING  = 2'b01,
    ENGINE_STOPPING = 2'b11
  } engine_state_t;

  // count up to ceil(W / 16) cycles
  localparam int COUNT_BITS = TIME_BITS - FRACTION_BITS - 4 + 1;

  logic                  start_captured;
  engine_state_t         state;
  logic [COUNT_BITS-1:0] flush_cycles;
  logic [COUNT_BITS-1:0] flush_remaining;
  logic                  flush_last;

  // capture start at E0
  // The pin arrives 4.1 ns into the cycle, so no logic stands before this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_captured <= 1'b0;
    end else begin
      start_captured <= start;
    end
  end

  // accept rule
  assign running = state[0];
  assign stopping = state[1];
  assign stopped = !state[0];
  assign start_go = start_captured && stopped && ready && kernel_valid && !bist_active;
  assign start_ignored = start_captured && !start_go;

  // A start wins over a kernel write decided in the same cycle, so the write is refused
  assign kernel_write_allowed = stopped && !bist_active && !start_go;

  // stop only a running engine
  assign start_stop = (stop_request || bist_stop) && state == ENGINE_RUNNING;

  // round the active width up to whole cycles
  assign flush_cycles = COUNT_BITS'(pending_width[TIME_BITS-1:FRACTION_BITS+4]) + COUNT_BITS'(|pending_width[FRACTION_BITS+3:0]);
  assign flush_last = flush_remaining == COUNT_BITS'(1);

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ENGINE_STOPPED;
    end else begin
      case (state)
        ENGINE_STOPPED: begin
          if (start_go) begin
            state <= ENGINE_RUNNING;
          end
        end
        ENGINE_RUNNING: begin
          if (start_stop) begin
            state <= ENGINE_STOPPING;
          end
        end
        ENGINE_STOPPING: begin
          if (flush_last) begin
            state <= ENGINE_STOPPED;
          end
        end
        default: begin
          state <= ENGINE_STOPPED;
        end
      endcase
    end
  end

  // The partitions stop the lane times loaded two edges after start_stop. Counting ceil(W / 16)
  // cycles from the edge after start_stop makes the engine stopped exactly when a new
  // start would load its lanes in the cycle after the idle one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_remaining <= '0;
    end else if (start_go) begin
      flush_remaining <= flush_cycles;
    end else if (state == ENGINE_STOPPING) begin
      flush_remaining <= flush_remaining - COUNT_BITS'(1);
    end
  end

  // kernel valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
    end else if (test_mode || bist_active || kernel_write_issued) begin
      kernel_valid <= 1'b0;
    end else if (kernel_valid_set) begin
      kernel_valid <= 1'b1;
    end
  end

endmodule
