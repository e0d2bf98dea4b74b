// Test access port

module eps_tap
  import eps_pkg::*;
(
  input  logic             tck,
  input  logic             rst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,

  // core side, asynchronous
  input  logic             core_rst_n,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [LANES-1:0] bist_fail,
  output logic             run_toggle
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [IR_BITS-1:0] IR_CAPTURE = 4'b0101;
  localparam int STATUS_BITS = LANES + 2;

  tap_state_t             state;
  tap_state_t             next_state;
  logic [IR_BITS-1:0]     instruction;
  logic [IR_BITS-1:0]     instruction_offset;
  logic [IR_BITS-1:0]     ir_shift;
  logic [31:0]            dr_shift;
  logic                   core_up;
  logic                   done_sync;
  logic                   result_valid;
  logic                   result_pass;
  logic [LANES-1:0]       result_fail;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  // Store the instruction relative to IDCODE, so that the register resets to 0 like every other
  // register and keeps its polarity through synthesis.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction_offset <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction_offset <= '0;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
        UPDATE_IR:        instruction_offset <= ir_shift ^ IR_IDCODE;
        default:          ;
      endcase
    end
  end

  assign instruction = instruction_offset ^ IR_IDCODE;

  // core reset and BIST done from the clk domain
  eps_sync u_core_up_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  eps_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // Copy the result once done is seen, since the fail bits are only stable while done is high
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= '0;
    end else if (!done_sync) begin
      result_valid <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= '0;
    end else if (!result_valid) begin
      result_valid <= 1'b1;
      result_pass <= bist_pass;
      result_fail <= bist_fail;
    end
  end

  // data registers share one shift register, entered at the top bit of each length
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_STATUS: dr_shift <= 32'({result_fail, result_pass, result_valid});
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // Flip the run toggle on Update-DR with 1, unless the core is in reset
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      run_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_RUN && dr_shift[0] && core_up) begin
      run_toggle <= !run_toggle;
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
