// Ring to core transfer

module eps_cfg_xfer
  import eps_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      clk,
  input  logic                      rst_n,

  // ring side
  input  logic                      request_valid,
  input  logic [1:0]                request_kind,
  input  logic [TIME_BITS-1:0]      request_period,
  input  logic [TIME_BITS-1:0]      request_delay,
  input  logic [TIME_BITS-1:0]      request_width,
  input  logic [LEVEL_BITS-1:0]     request_level,
  input  logic [AMPLITUDE_BITS-1:0] request_amplitude,
  input  logic [3:0]                request_shape,
  input  logic [7:0]                request_seq,
  input  logic [7:0]                request_kernel_addr,
  input  logic [63:0]               request_kernel_data,
  input  logic [1:0]                request_control,
  output logic                      request_busy,
  output logic                      request_done,
  output logic                      request_refused,
  output logic                      ring_core_in_reset,
  output logic                      ring_ready,
  output logic                      ring_ready_event,
  output logic [7:0]                ring_ready_seq,
  output logic                      ring_running,
  output logic                      ring_stopping,
  output logic                      ring_kernel_valid,
  output logic                      ring_bist_active,
  output logic                      ring_start_ignored_event,

  // core side
  output logic                      commit_valid,
  output logic [7:0]                commit_seq,
  output logic [TIME_BITS-1:0]      commit_period,
  output logic [TIME_BITS-1:0]      commit_delay,
  output logic [TIME_BITS-1:0]      commit_width,
  output logic [LEVEL_BITS-1:0]     commit_level,
  output logic [AMPLITUDE_BITS-1:0] commit_amplitude,
  output logic [3:0]                commit_shape,
  output logic                      kernel_write_valid,
  output logic [7:0]                kernel_addr,
  output logic [63:0]               kernel_data,
  input  logic                      kernel_write_ready,
  input  logic                      kernel_write_allowed,
  output logic                      stop_request,
  output logic                      kernel_valid_set,
  input  logic                      ready,
  input  logic                      ready_event,
  input  logic [7:0]                ready_seq,
  input  logic                      running,
  input  logic                      stopping,
  input  logic                      kernel_valid,
  input  logic                      bist_active,
  input  logic                      start_ignored
);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;

  // Every toggle is read through its synchronizer plus one more flop, while
  // the partner's reset state is read through the synchronizer alone. A reset
  // that clears a toggle is therefore always seen first, and the toggle's
  // return to 0 is never taken for an event.

  // handshake flops of both domains
  logic core_up;
  logic ring_saw_core_down;
  logic request_toggle;
  logic acknowledge_toggle;
  logic ready_toggle;
  logic ready_acknowledge;
  logic ignored_toggle;
  logic ignored_acknowledge;
  logic result_refused;
  logic [7:0] ready_sent_seq;

  // synchronize ring state
  logic ring_alive;
  logic ring_echo;
  logic [2:0] ring_toggles_sync;
  logic request_seen;
  logic ready_acknowledge_seen;
  logic ignored_acknowledge_seen;

  eps_sync #(.WIDTH(2)) u_ring_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({ring_rst_n, ring_saw_core_down}),
    .q({ring_alive, ring_echo})
  );

  eps_sync #(.WIDTH(3)) u_ring_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({request_toggle, ready_acknowledge, ignored_acknowledge}),
    .q(ring_toggles_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      ready_acknowledge_seen <= 1'b0;
      ignored_acknowledge_seen <= 1'b0;
    end else begin
      {request_seen, ready_acknowledge_seen, ignored_acknowledge_seen} <= ring_toggles_sync;
    end
  end

  // bring the core link up
  // The core stays down after its reset until the ring has seen it down and
  // cleared its own toggles, so even a short core reset reaches the ring. The
  // link follows one cycle later, when the cleared toggles have passed the
  // request synchronizer.
  logic core_linked_hold;
  logic core_linked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      core_linked_hold <= 1'b0;
    end else begin
      core_up <= core_up | ring_echo;
      core_linked_hold <= core_up & ring_alive;
    end
  end

  assign core_linked = core_linked_hold & ring_alive;

  // take requests
  logic request_new;
  logic kernel_write_held;
  logic kernel_write_end;

  assign request_new = core_linked && request_seen != acknowledge_toggle && !kernel_write_held;
  assign kernel_write_end = kernel_write_held & kernel_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      kernel_write_held <= 1'b0;
      commit_valid <= 1'b0;
      stop_request <= 1'b0;
      kernel_valid_set <= 1'b0;
    end else if (!core_linked) begin
      acknowledge_toggle <= 1'b0;
      kernel_write_held <= 1'b0;
      commit_valid <= 1'b0;
      stop_request <= 1'b0;
      kernel_valid_set <= 1'b0;
    end else begin
      commit_valid <= request_new && request_kind == KIND_COMMIT;
      stop_request <= request_new && request_kind == KIND_CONTROL && request_control[0];
      kernel_valid_set <= request_new && request_kind == KIND_CONTROL && request_control[1];

      if (request_new && request_kind == KIND_KERNEL && kernel_write_allowed) begin
        kernel_write_held <= 1'b1;
      end else if (request_new) begin
        acknowledge_toggle <= request_seen;
      end else if (kernel_write_end) begin
        kernel_write_held <= 1'b0;
        acknowledge_toggle <= request_seen;
      end
    end
  end

  assign kernel_write_valid = kernel_write_held & kernel_write_allowed;

  // return the result
  // The result and the sent sequence number have no reset, so that a core
  // reset racing their toggle cannot change what the ring samples.
  always_ff @(posedge clk) begin
    if (request_new) begin
      result_refused <= request_kind == KIND_KERNEL && !kernel_write_allowed;
    end else if (kernel_write_end) begin
      result_refused <= !kernel_write_allowed;
    end
  end

  // hold the committed setting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seq <= '0;
      commit_period <= RESET_PERIOD;
      commit_delay <= RESET_DELAY;
      commit_width <= RESET_WIDTH;
      commit_level <= RESET_LEVEL;
      commit_amplitude <= RESET_AMPLITUDE;
      commit_shape <= '0;
    end else if (request_new && request_kind == KIND_COMMIT) begin
      commit_seq <= request_seq;
      commit_period <= request_period;
      commit_delay <= request_delay;
      commit_width <= request_width;
      commit_level <= request_level;
      commit_amplitude <= request_amplitude;
      commit_shape <= request_shape;
    end
  end

  // hold the kernel word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_addr <= '0;
      kernel_data <= '0;
    end else if (request_new && request_kind == KIND_KERNEL) begin
      kernel_addr <= request_kernel_addr;
      kernel_data <= request_kernel_data;
    end
  end

  // send ready events
  // Only the newest ready event matters to the ring, so one that arrives while
  // another is in flight replaces any event still waiting.
  logic ready_pending;
  logic [7:0] ready_pending_seq;
  logic ready_free;
  logic ready_send;

  assign ready_free = ready_acknowledge_seen == ready_toggle;
  assign ready_send = core_linked & ready_free & (ready_event | ready_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_toggle <= 1'b0;
      ready_pending <= 1'b0;
      ready_pending_seq <= '0;
    end else if (!ring_alive) begin
      ready_toggle <= 1'b0;
      ready_pending <= 1'b0;
    end else if (!core_linked) begin
      ready_toggle <= 1'b0;
      if (ready_event) begin
        ready_pending <= 1'b1;
        ready_pending_seq <= ready_seq;
      end
    end else if (ready_send) begin
      ready_toggle <= !ready_toggle;
      ready_pending <= 1'b0;
    end else if (ready_event) begin
      ready_pending <= 1'b1;
      ready_pending_seq <= ready_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_send) begin
      ready_sent_seq <= ready_event ? ready_seq : ready_pending_seq;
    end
  end

  // send ignored starts
  // Starts can be ignored every cycle, faster than any handshake, so they are
  // counted here and each handshake carries the count gathered so far.
  logic [15:0] ignored_pending;
  logic [15:0] ignored_total;
  logic [15:0] ignored_batch;
  logic ignored_free;
  logic ignored_send;

  assign ignored_total = ignored_pending == 16'hFFFF ? ignored_pending
                                                     : ignored_pending + 16'(start_ignored);
  assign ignored_free = ignored_acknowledge_seen == ignored_toggle;
  assign ignored_send = core_linked & ignored_free & (ignored_total != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_toggle <= 1'b0;
      ignored_pending <= '0;
    end else if (!ring_alive) begin
      ignored_toggle <= 1'b0;
      ignored_pending <= '0;
    end else if (!core_linked) begin
      ignored_toggle <= 1'b0;
      ignored_pending <= ignored_total;
    end else if (ignored_send) begin
      ignored_toggle <= !ignored_toggle;
      ignored_pending <= '0;
    end else begin
      ignored_pending <= ignored_total;
    end
  end

  always_ff @(posedge clk) begin
    if (ignored_send) begin
      ignored_batch <= ignored_total;
    end
  end

  // register core status
  logic [4:0] core_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status <= '0;
    end else begin
      core_status <= {ready, running, stopping, kernel_valid, bist_active};
    end
  end

  // synchronize core state
  // These synchronizers are kept out of the ring reset, so STATUS is right in
  // the first frame after a ring reset.
  logic core_up_seen;

  eps_sync #(.WIDTH(6)) u_core_state_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d({core_up, core_status}),
    .q({core_up_seen, ring_ready, ring_running, ring_stopping, ring_kernel_valid, ring_bist_active})
  );

  // link the ring side
  // The ring links one cycle after it sees the core up. A second core reset
  // that is too short for the ring to see can then only meet a ring whose
  // toggles are still clear.
  logic core_up_held;
  logic ring_linked;

  always_ff @(posedge ring_clk) begin
    core_up_held <= core_up_seen;
  end

  assign ring_linked = core_up_seen & core_up_held;
  assign ring_core_in_reset = !ring_linked;

  // synchronize core toggles
  logic [2:0] core_toggles_sync;
  logic acknowledge_seen;
  logic ready_seen;
  logic ignored_seen;

  eps_sync #(.WIDTH(3)) u_core_toggle_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d({acknowledge_toggle, ready_toggle, ignored_toggle}),
    .q(core_toggles_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_seen <= 1'b0;
      ready_seen <= 1'b0;
      ignored_seen <= 1'b0;
    end else begin
      {acknowledge_seen, ready_seen, ignored_seen} <= core_toggles_sync;
    end
  end

  // echo the core reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_saw_core_down <= 1'b0;
    end else begin
      ring_saw_core_down <= !core_up_seen;
    end
  end

  // send requests
  logic request_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
      request_done <= 1'b0;
      request_refused <= 1'b0;
    end else if (!ring_linked) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
      request_done <= 1'b0;
      request_refused <= 1'b0;
    end else if (request_valid && !request_pending) begin
      request_toggle <= !request_toggle;
      request_pending <= 1'b1;
      request_done <= 1'b0;
      request_refused <= 1'b0;
    end else if (request_pending && acknowledge_seen == request_toggle) begin
      request_pending <= 1'b0;
      request_done <= 1'b1;
      request_refused <= result_refused;
    end else begin
      request_done <= 1'b0;
      request_refused <= 1'b0;
    end
  end

  assign request_busy = request_pending;

  // take ready events
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready_acknowledge <= 1'b0;
      ring_ready_event <= 1'b0;
      ring_ready_seq <= '0;
    end else if (!ring_linked) begin
      ready_acknowledge <= 1'b0;
      ring_ready_event <= 1'b0;
    end else begin
      ring_ready_event <= ready_seen != ready_acknowledge;
      if (ready_seen != ready_acknowledge) begin
        ready_acknowledge <= ready_seen;
        ring_ready_seq <= ready_sent_seq;
      end
    end
  end

  // take ignored starts
  // Each batch joins a backlog that leaves as one event per ring cycle.
  logic ignored_arrival;
  logic [15:0] ignored_backlog;
  logic [15:0] ignored_remaining;
  logic [16:0] ignored_sum;

  assign ignored_arrival = ring_linked && ignored_seen != ignored_acknowledge;
  assign ignored_remaining = ignored_backlog - 16'(ignored_backlog != 16'd0);
  assign ignored_sum = {1'b0, ignored_remaining} + (ignored_arrival ? {1'b0, ignored_batch} : 17'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ignored_acknowledge <= 1'b0;
      ignored_backlog <= '0;
      ring_start_ignored_event <= 1'b0;
    end else begin
      ignored_acknowledge <= ring_linked & ignored_seen;
      ignored_backlog <= ignored_sum[16] ? 16'hFFFF : ignored_sum[15:0];
      ring_start_ignored_event <= ignored_backlog != 16'd0;
    end
  end

endmodule
