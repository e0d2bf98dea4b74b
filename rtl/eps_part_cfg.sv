// Partition configuration

module eps_part_cfg
  import eps_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [1:0]                           part,
  input  logic                                 write,
  input  logic [3:0]                           address,
  input  logic [TIME_BITS-1:0]                 data,
  input  logic                                 load,
  output logic [TIME_BITS-1:0]                 pending_period,
  output logic [TIME_BITS-1:0]                 pending_delay,
  output logic [PART_LANES-1:0][TIME_BITS-1:0] pending_phase,
  output logic [TIME_BITS-1:0]                 step,
  output logic [TIME_BITS:0]                   step_minus_period,
  output logic [TIME_BITS-1:0]                 width,
  output logic                                 delay_small,
  output logic [1:0]                           rise_shape,
  output logic [1:0]                           fall_shape,
  output logic [LEVEL_BITS-1:0]                level,
  output logic [AMPLITUDE_BITS-1:0]            amplitude,
  output logic                                 kernel_write,
  output logic [7:0]                           kernel_address,
  output logic [63:0]                          kernel_data
);

  localparam int OUTPUT_BITS = LEVEL_BITS + AMPLITUDE_BITS + 4;
  localparam logic [TIME_BITS-1:0] RESET_STEP = '0;
  localparam logic [OUTPUT_BITS-1:0] RESET_OUTPUT = {4'b0000, RESET_AMPLITUDE, RESET_LEVEL};

  // Decode pending writes
  // FALL is not stored, because the lanes derive the fall from the rise time and the width.
  logic write_period;
  logic write_step;
  logic write_delay;
  logic write_width;
  logic write_output;
  logic write_kernel_address;
  logic write_kernel_low;
  logic write_kernel_high;
  logic [PART_LANES-1:0] write_phase;

  assign write_period = write && address == CFG_PERIOD;
  assign write_step = write && address == CFG_STEP;
  assign write_delay = write && address == CFG_DELAY;
  assign write_width = write && address == CFG_WIDTH;
  assign write_output = write && address == CFG_OUTPUT;
  assign write_kernel_address = write && address == CFG_KERNEL_ADDR;
  assign write_kernel_low = write && address == CFG_KERNEL_LOW;
  assign write_kernel_high = write && address == CFG_KERNEL_HIGH;
  assign write_phase[0] = write && address == CFG_PHASE0;
  assign write_phase[1] = write && address == CFG_PHASE1;
  assign write_phase[2] = write && address == CFG_PHASE2;
  assign write_phase[3] = write && address == CFG_PHASE3;

  // Gate the pending clocks
  // The gates stay open while rst_n is low. A simulator that starts with
  // rst_n already low sees no falling edge, and the gated registers then
  // take their reset values only from a clock edge.
  logic resetting;

  assign resetting = !rst_n;

  logic clk_period;
  logic clk_step;
  logic clk_delay;
  logic clk_width;
  logic clk_output;
  logic clk_kernel_address;
  logic clk_kernel_low;
  logic clk_kernel_high;
  logic [PART_LANES-1:0] clk_phase;

  eps_clock_gate u_gate_period (.clk(clk), .enable(write_period || resetting), .test_enable(scan_en), .gated_clk(clk_period));
  eps_clock_gate u_gate_step (.clk(clk), .enable(write_step || resetting), .test_enable(scan_en), .gated_clk(clk_step));
  eps_clock_gate u_gate_delay (.clk(clk), .enable(write_delay || resetting), .test_enable(scan_en), .gated_clk(clk_delay));
  eps_clock_gate u_gate_width (.clk(clk), .enable(write_width || resetting), .test_enable(scan_en), .gated_clk(clk_width));
  eps_clock_gate u_gate_output (.clk(clk), .enable(write_output || resetting), .test_enable(scan_en), .gated_clk(clk_output));
  eps_clock_gate u_gate_kernel_address (.clk(clk), .enable(write_kernel_address || resetting), .test_enable(scan_en), .gated_clk(clk_kernel_address));
  eps_clock_gate u_gate_kernel_low (.clk(clk), .enable(write_kernel_low || resetting), .test_enable(scan_en), .gated_clk(clk_kernel_low));
  eps_clock_gate u_gate_kernel_high (.clk(clk), .enable(write_kernel_high || resetting), .test_enable(scan_en), .gated_clk(clk_kernel_high));

  // Pending timing registers
  logic [OUTPUT_BITS-1:0] pending_output;
  logic [TIME_BITS-1:0]   pending_step;
  logic [TIME_BITS-1:0]   pending_width;

  always_ff @(posedge clk_period or negedge rst_n) begin
    if (!rst_n) begin
      pending_period <= RESET_PERIOD;
    end else begin
      pending_period <= data;
    end
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= RESET_STEP;
    end else begin
      pending_step <= data;
    end
  end

  always_ff @(posedge clk_delay or negedge rst_n) begin
    if (!rst_n) begin
      pending_delay <= RESET_DELAY;
    end else begin
      pending_delay <= data;
    end
  end

  always_ff @(posedge clk_width or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= RESET_WIDTH;
    end else begin
      pending_width <= data;
    end
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      pending_output <= RESET_OUTPUT;
    end else begin
      pending_output <= data[OUTPUT_BITS-1:0];
    end
  end

  // Pending start phases
  // The reset phase of a lane is its global index, which depends on the
  // partition input, so the upper index bits follow that input until the
  // phase is first written.
  for (genvar lane = 0; lane < PART_LANES; lane++) begin : g_phase
    localparam logic [TIME_BITS-1:0] RESET_PHASE = TIME_BITS'(lane) << FRACTION_BITS;

    logic [TIME_BITS-1:0] phase;
    logic                 from_reset;

    eps_clock_gate u_gate_phase (.clk(clk), .enable(write_phase[lane] || resetting), .test_enable(scan_en), .gated_clk(clk_phase[lane]));

    always_ff @(posedge clk_phase[lane] or negedge rst_n) begin
      if (!rst_n) begin
        phase <= RESET_PHASE;
        from_reset <= 1'b1;
      end else begin
        phase <= data;
        from_reset <= 1'b0;
      end
    end

    always_comb begin
      pending_phase[lane] = phase;
      if (from_reset) begin
        pending_phase[lane][FRACTION_BITS+3:FRACTION_BITS+2] = part;
      end
    end
  end

  // Load the active set at start
  logic clk_active;

  eps_clock_gate u_gate_active (.clk(clk), .enable(load || resetting), .test_enable(scan_en), .gated_clk(clk_active));

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      step <= RESET_STEP;
      step_minus_period <= {1'b0, RESET_STEP} - {1'b0, RESET_PERIOD};
      width <= RESET_WIDTH;
      delay_small <= RESET_DELAY < (TIME_BITS'(LANES) << FRACTION_BITS);
      level <= RESET_LEVEL;
      amplitude <= RESET_AMPLITUDE;
      rise_shape <= 2'd0;
      fall_shape <= 2'd0;
    end else begin
      step <= pending_step;
      step_minus_period <= {1'b0, pending_step} - {1'b0, pending_period};
      width <= pending_width;
      delay_small <= pending_delay < (TIME_BITS'(LANES) << FRACTION_BITS);
      level <= pending_output[LEVEL_BITS-1:0];
      amplitude <= pending_output[LEVEL_BITS +: AMPLITUDE_BITS];
      rise_shape <= pending_output[LEVEL_BITS+AMPLITUDE_BITS +: 2];
      fall_shape <= pending_output[LEVEL_BITS+AMPLITUDE_BITS+2 +: 2];
    end
  end

  // Stage kernel words
  logic [31:0] kernel_low;
  logic [31:0] kernel_high;

  always_ff @(posedge clk_kernel_address or negedge rst_n) begin
    if (!rst_n) begin
      kernel_address <= '0;
    end else begin
      kernel_address <= data[7:0];
    end
  end

  always_ff @(posedge clk_kernel_low or negedge rst_n) begin
    if (!rst_n) begin
      kernel_low <= '0;
    end else begin
      kernel_low <= data[31:0];
    end
  end

  always_ff @(posedge clk_kernel_high or negedge rst_n) begin
    if (!rst_n) begin
      kernel_high <= '0;
    end else begin
      kernel_high <= data[31:0];
    end
  end

  // Write the staged word once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_write <= 1'b0;
    end else begin
      kernel_write <= write_kernel_high;
    end
  end

  assign kernel_data = {kernel_high, kernel_low};

endmodule
