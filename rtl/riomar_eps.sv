// Riomar-EPS top level

module riomar_eps
  import eps_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic [LANES*SAMPLE_BITS-1:0] dac_data,

  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_valid,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_valid,

  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  // synchronized resets
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic tap_rst_n;

  eps_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  eps_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  eps_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // ring requests
  logic                      request_valid;
  logic [1:0]                request_kind;
  logic [TIME_BITS-1:0]      request_period;
  logic [TIME_BITS-1:0]      request_delay;
  logic [TIME_BITS-1:0]      request_width;
  logic [LEVEL_BITS-1:0]     request_level;
  logic [AMPLITUDE_BITS-1:0] request_amplitude;
  logic [3:0]                request_shape;
  logic [7:0]                request_seq;
  logic [7:0]                request_kernel_addr;
  logic [63:0]               request_kernel_data;
  logic [1:0]                request_control;
  logic                      request_busy;
  logic                      request_done;
  logic                      request_refused;

  // core status in the ring domain
  logic                      ring_core_in_reset;
  logic                      ring_ready;
  logic                      ring_ready_event;
  logic [7:0]                ring_ready_seq;
  logic                      ring_running;
  logic                      ring_stopping;
  logic                      ring_kernel_valid;
  logic                      ring_bist_active;
  logic                      ring_start_ignored_event;

  eps_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_sync_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .request_valid       (request_valid),
    .request_kind        (request_kind),
    .request_period      (request_period),
    .request_delay       (request_delay),
    .request_width       (request_width),
    .request_level       (request_level),
    .request_amplitude   (request_amplitude),
    .request_shape       (request_shape),
    .request_seq         (request_seq),
    .request_kernel_addr (request_kernel_addr),
    .request_kernel_data (request_kernel_data),
    .request_control     (request_control),
    .request_busy        (request_busy),
    .request_done        (request_done),
    .request_refused     (request_refused),
    .core_in_reset       (ring_core_in_reset),
    .ready               (ring_ready),
    .ready_event         (ring_ready_event),
    .ready_seq           (ring_ready_seq),
    .running             (ring_running),
    .stopping            (ring_stopping),
    .kernel_valid        (ring_kernel_valid),
    .bist_active         (ring_bist_active),
    .start_ignored_event (ring_start_ignored_event)
  );

  // core requests
  logic                      commit_valid;
  logic [7:0]                commit_seq;
  logic [TIME_BITS-1:0]      commit_period;
  logic [TIME_BITS-1:0]      commit_delay;
  logic [TIME_BITS-1:0]      commit_width;
  logic [LEVEL_BITS-1:0]     commit_level;
  logic [AMPLITUDE_BITS-1:0] commit_amplitude;
  logic [3:0]                commit_shape;
  logic                      kernel_write_valid;
  logic                      kernel_write_ready;
  logic                      kernel_write_allowed;
  logic                      kernel_write_issued;
  logic                      kernel_busy;
  logic [7:0]                kernel_addr;
  logic [63:0]               kernel_data;
  logic                      stop_request;
  logic                      kernel_valid_set;

  // core status
  logic                      ready;
  logic                      ready_event;
  logic [7:0]                ready_seq;
  logic [TIME_BITS-1:0]      pending_width;
  logic                      running;
  logic                      stopping;
  logic                      stopped;
  logic                      kernel_valid;
  logic                      start_ignored;
  logic                      bist_active;
  logic                      bist_stop;

  eps_cfg_xfer u_cfg_xfer (
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_sync_rst_n),
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .request_valid            (request_valid),
    .request_kind             (request_kind),
    .request_period           (request_period),
    .request_delay            (request_delay),
    .request_width            (request_width),
    .request_level            (request_level),
    .request_amplitude        (request_amplitude),
    .request_shape            (request_shape),
    .request_seq              (request_seq),
    .request_kernel_addr      (request_kernel_addr),
    .request_kernel_data      (request_kernel_data),
    .request_control          (request_control),
    .request_busy             (request_busy),
    .request_done             (request_done),
    .request_refused          (request_refused),
    .ring_core_in_reset       (ring_core_in_reset),
    .ring_ready               (ring_ready),
    .ring_ready_event         (ring_ready_event),
    .ring_ready_seq           (ring_ready_seq),
    .ring_running             (ring_running),
    .ring_stopping            (ring_stopping),
    .ring_kernel_valid        (ring_kernel_valid),
    .ring_bist_active         (ring_bist_active),
    .ring_start_ignored_event (ring_start_ignored_event),
    .commit_valid             (commit_valid),
    .commit_seq               (commit_seq),
    .commit_period            (commit_period),
    .commit_delay             (commit_delay),
    .commit_width             (commit_width),
    .commit_level             (commit_level),
    .commit_amplitude         (commit_amplitude),
    .commit_shape             (commit_shape),
    .kernel_write_valid       (kernel_write_valid),
    .kernel_addr              (kernel_addr),
    .kernel_data              (kernel_data),
    .kernel_write_ready       (kernel_write_ready),
    .kernel_write_allowed     (kernel_write_allowed),
    .stop_request             (stop_request),
    .kernel_valid_set         (kernel_valid_set),
    .ready                    (ready),
    .ready_event              (ready_event),
    .ready_seq                (ready_seq),
    .running                  (running),
    .stopping                 (stopping),
    .kernel_valid             (kernel_valid),
    .bist_active              (bist_active),
    .start_ignored            (start_ignored)
  );

  // start and phase set-up
  logic                      start_go;
  logic                      start_stop;
  logic [PARTS-1:0]          cfg_write;
  logic [3:0]                cfg_addr;
  logic [TIME_BITS-1:0]      cfg_data;

  eps_start u_start (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .start                (start),
    .ready                (ready),
    .pending_width        (pending_width),
    .stop_request         (stop_request),
    .kernel_write_issued  (kernel_write_issued),
    .kernel_valid_set     (kernel_valid_set),
    .bist_active          (bist_active),
    .bist_stop            (bist_stop),
    .start_go             (start_go),
    .start_stop           (start_stop),
    .running              (running),
    .stopping             (stopping),
    .stopped              (stopped),
    .kernel_valid         (kernel_valid),
    .kernel_write_allowed (kernel_write_allowed),
    .start_ignored        (start_ignored)
  );

  eps_phase_init u_phase_init (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .commit_valid         (commit_valid),
    .commit_seq           (commit_seq),
    .commit_period        (commit_period),
    .commit_delay         (commit_delay),
    .commit_width         (commit_width),
    .commit_level         (commit_level),
    .commit_amplitude     (commit_amplitude),
    .commit_shape         (commit_shape),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_addr          (kernel_addr),
    .kernel_data          (kernel_data),
    .kernel_write_allowed (kernel_write_allowed),
    .kernel_write_ready   (kernel_write_ready),
    .kernel_write_issued  (kernel_write_issued),
    .kernel_busy          (kernel_busy),
    .ready                (ready),
    .ready_event          (ready_event),
    .ready_seq            (ready_seq),
    .pending_width        (pending_width),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data)
  );

  // memory BIST and TAP
  logic                      run_toggle;
  logic                      bist_enable;
  logic                      bist_write;
  logic                      bist_read;
  logic [7:0]                bist_addr;
  logic [1:0]                bist_data;
  logic                      bist_invert;
  logic                      bist_clear;
  logic [LANES-1:0]          bist_fail;
  logic                      bist_done;
  logic                      bist_pass;
  logic [LANES-1:0]          bist_result;

  eps_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_rst_n   (tap_rst_n),
    .run_toggle  (run_toggle),
    .stopped     (stopped),
    .kernel_busy (kernel_busy),
    .bist_active (bist_active),
    .bist_stop   (bist_stop),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_result)
  );

  eps_tap u_tap (
    .tck        (tck),
    .rst_n      (tap_rst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .core_rst_n (core_rst_n),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_result),
    .run_toggle (run_toggle)
  );

  // partitions
  logic [PARTS-1:0][SPILL_SUMS*SPILL_OUT_BITS-1:0] spill_out;
  logic [PARTS-1:0][PART_LANES*SPILL_IN_BITS-1:0]  spill_in;
  logic [PARTS-1:0][PART_LANES*SAMPLE_BITS-1:0]    samples;
  logic [PARTS-1:0][PART_LANES-1:0]                part_fail;

  eps_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .cfg_part    (2'd0),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .start_go    (start_go),
    .start_stop  (start_stop),
    .spill_out   (spill_out[0]),
    .spill_in    (spill_in[0]),
    .sample_out  (samples[0]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (part_fail[0])
  );

  eps_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .cfg_part    (2'd1),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .start_go    (start_go),
    .start_stop  (start_stop),
    .spill_out   (spill_out[1]),
    .spill_in    (spill_in[1]),
    .sample_out  (samples[1]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (part_fail[1])
  );

  eps_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .cfg_part    (2'd2),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .start_go    (start_go),
    .start_stop  (start_stop),
    .spill_out   (spill_out[2]),
    .spill_in    (spill_in[2]),
    .sample_out  (samples[2]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (part_fail[2])
  );

  eps_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .cfg_part    (2'd3),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .start_go    (start_go),
    .start_stop  (start_stop),
    .spill_out   (spill_out[3]),
    .spill_in    (spill_in[3]),
    .sample_out  (samples[3]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (part_fail[3])
  );

  assign bist_fail = part_fail;

  // crossbar and DAC register
  eps_overlap u_overlap (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .spill_out (spill_out),
    .spill_in  (spill_in)
  );

  eps_dac_out u_dac_out (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .samples  (samples),
    .dac_data (dac_data)
  );

endmodule
