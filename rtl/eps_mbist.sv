// Memory BIST controller

module eps_mbist
  import eps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // TAP side, asynchronous
  input  logic             tap_rst_n,
  input  logic             run_toggle,

  // engine
  input  logic             stopped,
  input  logic             kernel_busy,
  output logic             bist_active,
  output logic             bist_stop,

  // partitions
  output logic             bist_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [7:0]       bist_addr,
  output logic [1:0]       bist_data,
  output logic             bist_invert,
  output logic             bist_clear,
  input  logic [LANES-1:0] bist_fail,

  // result
  output logic             done,
  output logic             pass,
  output logic [LANES-1:0] fail
);

  typedef enum logic [2:0] {
    BIST_IDLE  = 3'd0,
    BIST_STOP  = 3'd1,
    BIST_ENTER = 3'd2,
    BIST_MARCH = 3'd3,
    BIST_DRAIN = 3'd4,
    BIST_LEAVE = 3'd5
  } bist_state_t;

  // The engine reports stopped two cycles before its last SRAM read, and a kernel write
  // reaches the SRAM three cycles after the bus, so wait eight quiet cycles before the
  // BIST enable rises.
  localparam logic [3:0] QUIET_CYCLES = 4'd8;
  localparam logic [3:0] IDLE_CYCLES = 4'd2;
  // Cover the partition input register, the collar, the SRAM read and the sticky flag
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        toggle_sync;
  logic        toggle_late;
  logic        toggle_seen;
  logic        tap_up_sync;
  logic [1:0]  tap_up_history;
  logic        tap_alive;
  logic        request;

  bist_state_t state;
  logic [3:0]  wait_count;
  logic [1:0]  background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;

  logic        element_two_ops;
  logic        op_write;
  logic        op_value;
  logic        element_down;
  logic        element_end;
  logic        march_end;

  // run request toggle and TAP reset from the tck domain
  eps_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_toggle),
    .q     (toggle_sync)
  );

  eps_sync u_tap_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_rst_n),
    .q     (tap_up_sync)
  );

  // The TAP reset clears the toggle, so the toggle is taken one cycle later than the reset
  // indication and the reference follows it until the TAP has been out of reset for two
  // cycles. Neither a TAP reset nor a core reset then looks like a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_late <= 1'b0;
      tap_up_history <= '0;
    end else begin
      toggle_late <= toggle_sync;
      tap_up_history <= {tap_up_history[0], tap_up_sync};
    end
  end

  assign tap_alive = tap_up_sync && tap_up_history[0] && tap_up_history[1];
  assign request = tap_alive && toggle_late != toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_late;
    end
  end

  // March C- element table
  assign element_two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign op_write = element == 3'd0 || (element_two_ops && second_op);
  assign op_value = element_two_ops && (second_op ^ !element[0]);
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_end = address == 8'hFF && (second_op || !element_two_ops);
  assign march_end = element_end && element == LAST_ELEMENT && background == 2'd3;

  assign bist_stop = state == BIST_STOP;

  // run sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      bist_active <= 1'b0;
      wait_count <= '0;
      background <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_enable <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (request) begin
            bist_active <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
            wait_count <= '0;
            state <= BIST_STOP;
          end
        end
        BIST_STOP: begin
          if (!stopped || kernel_busy) begin
            wait_count <= '0;
          end else if (wait_count == QUIET_CYCLES - 4'd1) begin
            wait_count <= '0;
            bist_enable <= 1'b1;
            bist_clear <= 1'b1;
            state <= BIST_ENTER;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        BIST_ENTER: begin
          if (wait_count == IDLE_CYCLES - 4'd1) begin
            wait_count <= '0;
            background <= '0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            state <= BIST_MARCH;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        BIST_MARCH: begin
          if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= address + 8'd1;
            if (element_end) begin
              element <= element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
              if (element == LAST_ELEMENT) begin
                background <= background + 2'd1;
              end
            end
          end
          if (march_end) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            wait_count <= '0;
            fail <= bist_fail;
            pass <= ~|bist_fail;
            bist_enable <= 1'b0;
            state <= BIST_LEAVE;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        BIST_LEAVE: begin
          if (wait_count == IDLE_CYCLES - 4'd1) begin
            wait_count <= '0;
            bist_active <= 1'b0;
            done <= 1'b1;
            state <= BIST_IDLE;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        default: begin
          bist_active <= 1'b0;
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // register the BIST operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= '0;
      bist_invert <= 1'b0;
    end else begin
      bist_write <= state == BIST_MARCH && op_write;
      bist_read <= state == BIST_MARCH && !op_write;
      bist_addr <= element_down ? ~address : address;
      bist_data <= background;
      bist_invert <= op_value;
    end
  end

endmodule
