// Phase set-up and configuration bus

module eps_phase_init
  import eps_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // commit
  input  logic                      commit_valid,
  input  logic [7:0]                commit_seq,
  input  logic [TIME_BITS-1:0]      commit_period,
  input  logic [TIME_BITS-1:0]      commit_delay,
  input  logic [TIME_BITS-1:0]      commit_width,
  input  logic [LEVEL_BITS-1:0]     commit_level,
  input  logic [AMPLITUDE_BITS-1:0] commit_amplitude,
  input  logic [3:0]                commit_shape,

  // kernel write
  input  logic                      kernel_write_valid,
  input  logic [7:0]                kernel_addr,
  input  logic [63:0]               kernel_data,
  input  logic                      kernel_write_allowed,
  output logic                      kernel_write_ready,
  output logic                      kernel_write_issued,
  output logic                      kernel_busy,

  // pending set status
  output logic                      ready,
  output logic                      ready_event,
  output logic [7:0]                ready_seq,
  output logic [TIME_BITS-1:0]      pending_width,

  // configuration bus
  output logic [PARTS-1:0]          cfg_write,
  output logic [3:0]                cfg_addr,
  output logic [TIME_BITS-1:0]      cfg_data
);

  typedef enum logic [2:0] {
    PREPARE_LOAD   = 3'd0,
    PREPARE_REDUCE = 3'd1,
    PREPARE_WRITE  = 3'd2,
    PREPARE_FINISH = 3'd3,
    PREPARE_IDLE   = 3'd4
  } prepare_state_t;

  typedef enum logic [1:0] {
    KERNEL_IDLE      = 2'd0,
    KERNEL_ADDR_SENT = 2'd1,
    KERNEL_LOW_SENT  = 2'd2
  } kernel_state_t;

  localparam logic [TIME_BITS-1:0] ONE_SAMPLE = TIME_BITS'(1) << FRACTION_BITS;
  localparam logic [TIME_BITS-1:0] SIXTEEN_SAMPLES = TIME_BITS'(16) << FRACTION_BITS;
  localparam logic [4:0] LAST_WRITE = 5'd21;

  prepare_state_t            state;
  kernel_state_t             kernel_state;
  logic [TIME_BITS-1:0]      step;
  logic [TIME_BITS:0]        fall;
  logic [TIME_BITS-1:0]      period_less_one;
  logic [TIME_BITS-1:0]      lane_phase;
  logic [4:0]                write_index;

  logic [TIME_BITS:0]        step_reduced;
  logic [TIME_BITS:0]        fall_reduced;
  logic [TIME_BITS:0]        phase_wrapped;
  logic                      step_done;
  logic                      fall_done;
  logic                      kernel_start;
  logic                      setup_write;
  logic [TIME_BITS-1:0]      setup_data;
  logic [3:0]                setup_addr;
  logic [PARTS-1:0]          setup_parts;

  // reduce modulo the period
  assign step_reduced = {1'b0, step} - {1'b0, commit_period};
  assign fall_reduced = fall - {1'b0, commit_period};
  assign phase_wrapped = {1'b0, lane_phase} - {1'b0, period_less_one};
  assign step_done = step_reduced[TIME_BITS];
  assign fall_done = fall_reduced[TIME_BITS];

  // arbitrate the bus
  // A kernel write waits for the phase set-up to finish. While writes are not allowed, the
  // handshake is answered at once, so a held write ends refused instead of waiting for a stop.
  assign kernel_start = kernel_write_valid && kernel_state == KERNEL_IDLE && state == PREPARE_IDLE;
  assign kernel_write_ready = kernel_state == KERNEL_LOW_SENT || (kernel_state == KERNEL_IDLE && !kernel_write_allowed);
  assign kernel_write_issued = kernel_state == KERNEL_LOW_SENT && kernel_write_valid && kernel_write_allowed;
  assign kernel_busy = kernel_state != KERNEL_IDLE;
  assign setup_write = state == PREPARE_WRITE && kernel_state == KERNEL_IDLE;

  // prepare the pending set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PREPARE_LOAD;
      step <= '0;
      fall <= '0;
      period_less_one <= '0;
      lane_phase <= '0;
      write_index <= '0;
    end else if (commit_valid) begin
      state <= PREPARE_LOAD;
    end else begin
      case (state)
        PREPARE_LOAD: begin
          step <= SIXTEEN_SAMPLES;
          fall <= {1'b0, commit_delay} + {1'b0, commit_width};
          period_less_one <= commit_period - ONE_SAMPLE;
          lane_phase <= '0;
          write_index <= '0;
          state <= PREPARE_REDUCE;
        end
        PREPARE_REDUCE: begin
          if (!step_done) begin
            step <= step_reduced[TIME_BITS-1:0];
          end
          if (!fall_done) begin
            fall <= fall_reduced;
          end
          if (step_done && fall_done) begin
            state <= PREPARE_WRITE;
          end
        end
        PREPARE_WRITE: begin
          if (setup_write) begin
            write_index <= write_index + 5'd1;
            if (!write_index[4]) begin
              lane_phase <= phase_wrapped[TIME_BITS] ? lane_phase + ONE_SAMPLE : phase_wrapped[TIME_BITS-1:0];
            end
            if (write_index == LAST_WRITE) begin
              state <= PREPARE_FINISH;
            end
          end
        end
        PREPARE_FINISH: begin
          state <= PREPARE_IDLE;
        end
        default: begin
          state <= PREPARE_IDLE;
        end
      endcase
    end
  end

  // Raise ready one edge after the last write, so a start never swaps in a set that is still arriving
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_event <= 1'b0;
      ready_seq <= '0;
    end else begin
      ready_event <= 1'b0;
      if (commit_valid) begin
        ready <= 1'b0;
      end else if (state == PREPARE_FINISH) begin
        ready <= 1'b1;
        ready_event <= 1'b1;
        ready_seq <= commit_seq;
      end
    end
  end

  // Keep the prepared width, because the held commit already shows the next commit in the cycle in which a start still takes the prepared set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= '0;
    end else if (state == PREPARE_FINISH && !commit_valid) begin
      pending_width <= commit_width;
    end
  end

  // Write the 16 start phases first, one partition at a time, then the common registers
  always_comb begin
    setup_parts = '1;
    setup_addr = CFG_PERIOD;
    setup_data = lane_phase;
    if (!write_index[4]) begin
      setup_parts = PARTS'(1) << write_index[3:2];
      setup_addr = CFG_PHASE0 + {2'b00, write_index[1:0]};
    end else begin
      case (write_index[2:0])
        3'd0: begin
          setup_addr = CFG_PERIOD;
          setup_data = commit_period;
        end
        3'd1: begin
          setup_addr = CFG_STEP;
          setup_data = step;
        end
        3'd2: begin
          setup_addr = CFG_DELAY;
          setup_data = commit_delay;
        end
        3'd3: begin
          setup_addr = CFG_FALL;
          setup_data = fall[TIME_BITS-1:0];
        end
        3'd4: begin
          setup_addr = CFG_WIDTH;
          setup_data = commit_width;
        end
        default: begin
          setup_addr = CFG_OUTPUT;
          setup_data = TIME_BITS'({commit_shape, commit_amplitude, commit_level});
        end
      endcase
    end
  end

  // send a kernel word as three writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_state <= KERNEL_IDLE;
    end else begin
      case (kernel_state)
        KERNEL_IDLE: begin
          if (kernel_start) begin
            kernel_state <= KERNEL_ADDR_SENT;
          end
        end
        KERNEL_ADDR_SENT: begin
          kernel_state <= KERNEL_LOW_SENT;
        end
        default: begin
          kernel_state <= KERNEL_IDLE;
        end
      endcase
    end
  end

  // register the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_write <= '0;
      if (kernel_start) begin
        cfg_write <= '1;
        cfg_addr <= CFG_KERNEL_ADDR;
        cfg_data <= TIME_BITS'(kernel_addr);
      end else if (kernel_state == KERNEL_ADDR_SENT) begin
        cfg_write <= '1;
        cfg_addr <= CFG_KERNEL_LOW;
        cfg_data <= TIME_BITS'(kernel_data[31:0]);
      end else if (kernel_write_issued) begin
        cfg_write <= '1;
        cfg_addr <= CFG_KERNEL_HIGH;
        cfg_data <= TIME_BITS'(kernel_data[63:32]);
      end else if (setup_write) begin
        cfg_write <= setup_parts;
        cfg_addr <= setup_addr;
        cfg_data <= setup_data;
      end
    end
  end

endmodule
