// Register ring node

module eps_ring_node
  import eps_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_valid,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_valid,

  output logic                      request_valid,
  output logic [1:0]                request_kind,
  output logic [TIME_BITS-1:0]      request_period,
  output logic [TIME_BITS-1:0]      request_delay,
  output logic [TIME_BITS-1:0]      request_width,
  output logic [LEVEL_BITS-1:0]     request_level,
  output logic [AMPLITUDE_BITS-1:0] request_amplitude,
  output logic [3:0]                request_shape,
  output logic [7:0]                request_seq,
  output logic [7:0]                request_kernel_addr,
  output logic [63:0]               request_kernel_data,
  output logic [1:0]                request_control,
  input  logic                      request_busy,
  input  logic                      request_done,
  input  logic                      request_refused,

  input  logic                      core_in_reset,
  input  logic                      ready,
  input  logic                      ready_event,
  input  logic [7:0]                ready_seq,
  input  logic                      running,
  input  logic                      stopping,
  input  logic                      kernel_valid,
  input  logic                      bist_active,
  input  logic                      start_ignored_event
);

  localparam int FRAME_BYTES = 6;
  localparam logic [2:0] LAST_BYTE = 3'(FRAME_BYTES - 1);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;

  localparam logic [TIME_BITS-1:0] MIN_PERIOD = TIME_BITS'(2) << FRACTION_BITS;
  localparam logic [TIME_BITS-1:0] MIN_WIDTH = TIME_BITS'(1) << FRACTION_BITS;
  localparam logic [TIME_BITS:0] MIN_GAP = (TIME_BITS+1)'(1) << FRACTION_BITS;

  // align frames after reset
  // A frame that began while the node was in reset is dropped whole, so its
  // tail is never taken for a header. The previous valid bit has no reset
  // because it must remember the cycles before the reset ended.
  logic input_was_valid;
  logic skip_fragment;
  logic byte_taken;

  always_ff @(posedge ring_clk) begin
    input_was_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      skip_fragment <= 1'b1;
    end else begin
      skip_fragment <= skip_fragment & ring_in_valid & input_was_valid;
    end
  end

  assign byte_taken = ring_in_valid & !(skip_fragment & input_was_valid);

  // count frame bytes
  logic [2:0] byte_index;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
    end else if (!byte_taken || byte_index == LAST_BYTE) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // capture header and address
  logic frame_mine;
  logic frame_write;
  logic [7:0] frame_address;
  logic [31:0] read_value;
  logic [31:0] register_value;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_mine <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= '0;
      read_value <= '0;
    end else if (byte_taken && byte_index == 3'd0) begin
      frame_mine <= ring_in_data[7:4] == RING_NODE && !ring_in_data[2];
      frame_write <= ring_in_data[3];
    end else if (byte_taken && byte_index == 3'd1) begin
      frame_address <= ring_in_data;
      read_value <= register_value;
    end
  end

  // decode the last byte
  logic [7:0] stage_data [FRAME_BYTES];
  logic [FRAME_BYTES-1:0] stage_valid;
  logic frame_done;
  logic write_done;
  logic read_done;
  logic [31:0] write_data;

  assign frame_done = byte_taken && byte_index == LAST_BYTE && frame_mine;
  assign write_done = frame_done & frame_write;
  assign read_done = frame_done & !frame_write;
  assign write_data = {ring_in_data, stage_data[0], stage_data[1], stage_data[2]};

  // write shadow registers
  logic [TIME_BITS-1:0] shadow_period;
  logic [TIME_BITS-1:0] shadow_delay;
  logic [TIME_BITS-1:0] shadow_width;
  logic [LEVEL_BITS-1:0] shadow_level;
  logic [AMPLITUDE_BITS-1:0] shadow_amplitude;
  logic [3:0] shadow_shape;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_period <= RESET_PERIOD;
      shadow_delay <= RESET_DELAY;
      shadow_width <= RESET_WIDTH;
      shadow_level <= RESET_LEVEL;
      shadow_amplitude <= RESET_AMPLITUDE;
      shadow_shape <= '0;
    end else if (write_done) begin
      case (frame_address)
        REG_PERIOD_LOW: shadow_period[31:0] <= write_data;
        REG_PERIOD_HIGH: shadow_period[TIME_BITS-1:32] <= write_data[TIME_BITS-33:0];
        REG_DELAY_LOW: shadow_delay[31:0] <= write_data;
        REG_DELAY_HIGH: shadow_delay[TIME_BITS-1:32] <= write_data[TIME_BITS-33:0];
        REG_WIDTH_LOW: shadow_width[31:0] <= write_data;
        REG_WIDTH_HIGH: shadow_width[TIME_BITS-1:32] <= write_data[TIME_BITS-33:0];
        REG_LEVEL: shadow_level <= write_data[LEVEL_BITS-1:0];
        REG_AMPLITUDE: shadow_amplitude <= write_data[AMPLITUDE_BITS-1:0];
        REG_SHAPE: shadow_shape <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // check the setting
  logic setting_legal;

  assign setting_legal = shadow_period >= MIN_PERIOD
                      && shadow_width >= MIN_WIDTH
                      && {1'b0, shadow_period} >= {1'b0, shadow_width} + MIN_GAP
                      && shadow_delay < shadow_period;

  // accept or refuse requests
  logic commit_write;
  logic control_write;
  logic kernel_write;
  logic request_blocked;
  logic illegal_commit;
  logic blocked_write;
  logic frame_refused;
  logic commit_sent;
  logic control_sent;
  logic kernel_sent;

  assign commit_write = write_done && frame_address == REG_COMMIT;
  assign control_write = write_done && frame_address == REG_CONTROL && write_data[1:0] != 2'b00;
  assign kernel_write = write_done && frame_address == REG_KERNEL_HIGH;
  assign request_blocked = request_busy | core_in_reset | request_valid;
  assign illegal_commit = commit_write & !setting_legal;
  assign blocked_write = (commit_write | control_write | kernel_write) & request_blocked;
  assign frame_refused = illegal_commit | blocked_write;
  assign commit_sent = commit_write & setting_legal & !request_blocked;
  assign control_sent = control_write & !request_blocked;
  assign kernel_sent = kernel_write & !request_blocked;

  // pulse the request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= commit_sent | control_sent | kernel_sent;
    end
  end

  // track commits and busy
  logic [7:0] commit_seq;
  logic [7:0] next_commit_seq;
  logic [7:0] last_ready_seq;
  logic busy;

  // Skip 0, which is the ready number after a core reset
  assign next_commit_seq = (commit_seq == 8'hFF) ? 8'd1 : commit_seq + 8'd1;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_seq <= '0;
    end else if (commit_sent) begin
      commit_seq <= next_commit_seq;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_ready_seq <= '0;
    end else if (ready_event) begin
      last_ready_seq <= ready_seq;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
    end else if (core_in_reset) begin
      busy <= 1'b0;
    end else if (commit_sent) begin
      busy <= 1'b1;
    end else if (ready_event && ready_seq == commit_seq) begin
      busy <= 1'b0;
    end
  end

  // stage kernel words
  logic [7:0] kernel_addr;
  logic [31:0] kernel_low;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      kernel_addr <= '0;
    end else if (kernel_sent) begin
      kernel_addr <= kernel_addr + 8'd1;
    end else if (write_done && frame_address == REG_KERNEL_ADDR) begin
      kernel_addr <= write_data[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      kernel_low <= '0;
    end else if (write_done && frame_address == REG_KERNEL_LOW) begin
      kernel_low <= write_data;
    end
  end

  // copy the request payload
  // These flops have no reset. A ring reset can race a request that the core
  // is about to sample, and the payload must still be the one that was sent.
  always_ff @(posedge ring_clk) begin
    if (commit_sent) begin
      request_kind <= KIND_COMMIT;
      request_period <= shadow_period;
      request_delay <= shadow_delay;
      request_width <= shadow_width;
      request_level <= shadow_level;
      request_amplitude <= shadow_amplitude;
      request_shape <= shadow_shape;
      request_seq <= next_commit_seq;
    end

    if (control_sent) begin
      request_kind <= KIND_CONTROL;
      request_control <= write_data[1:0];
    end

    if (kernel_sent) begin
      request_kind <= KIND_KERNEL;
      request_kernel_addr <= kernel_addr;
      request_kernel_data <= {write_data, kernel_low};
    end
  end

  // count ignored starts
  // A clear that meets a new event keeps that event.
  logic [15:0] start_ignored_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start_ignored_count <= '0;
    end else if (write_done && frame_address == REG_START_IGNORED) begin
      start_ignored_count <= {15'd0, start_ignored_event};
    end else if (start_ignored_event && start_ignored_count != 16'hFFFF) begin
      start_ignored_count <= start_ignored_count + 16'd1;
    end
  end

  // keep error flags
  // A flag set in the same cycle as its clear stays set.
  logic [2:0] error_flags;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set = {blocked_write, request_done & request_refused, illegal_commit};
  assign error_clear = write_done && frame_address == REG_ERROR ? write_data[2:0] : 3'b000;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // read registers
  logic [31:0] status;

  assign status = {8'd0, last_ready_seq, commit_seq, request_busy, core_in_reset, bist_active,
                   kernel_valid, stopping, running | stopping, ready, busy};

  always_comb begin
    case (ring_in_data)
      REG_ID: register_value = RING_ID;
      REG_PERIOD_LOW: register_value = shadow_period[31:0];
      REG_PERIOD_HIGH: register_value = 32'(shadow_period[TIME_BITS-1:32]);
      REG_DELAY_LOW: register_value = shadow_delay[31:0];
      REG_DELAY_HIGH: register_value = 32'(shadow_delay[TIME_BITS-1:32]);
      REG_WIDTH_LOW: register_value = shadow_width[31:0];
      REG_WIDTH_HIGH: register_value = 32'(shadow_width[TIME_BITS-1:32]);
      REG_LEVEL: register_value = 32'(shadow_level);
      REG_AMPLITUDE: register_value = 32'(shadow_amplitude);
      REG_SHAPE: register_value = 32'(shadow_shape);
      REG_STATUS: register_value = status;
      REG_START_IGNORED: register_value = 32'(start_ignored_count);
      REG_KERNEL_ADDR: register_value = 32'(kernel_addr);
      REG_KERNEL_LOW: register_value = kernel_low;
      REG_ERROR: register_value = 32'(error_flags);
      default: register_value = '0;
    endcase
  end

  // delay bytes by one frame
  // Every byte is held for one frame, so the header of a served frame can
  // carry the served and refused bits that its last byte decides.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
      for (int i = 0; i < FRAME_BYTES; i++) begin
        stage_data[i] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[FRAME_BYTES-2:0], byte_taken};
      stage_data[0] <= read_done ? read_value[31:24] : byte_taken ? ring_in_data : 8'd0;
      stage_data[1] <= read_done ? read_value[23:16] : stage_data[0];
      stage_data[2] <= read_done ? read_value[15:8] : stage_data[1];
      stage_data[3] <= read_done ? read_value[7:0] : stage_data[2];
      stage_data[4] <= stage_data[3];
      stage_data[5] <= frame_done ? {stage_data[4][7:3], 1'b1, frame_refused, stage_data[4][0]}
                                  : stage_data[4];
    end
  end

  assign ring_out_data = stage_data[FRAME_BYTES-1];
  assign ring_out_valid = stage_valid[FRAME_BYTES-1];

endmodule
