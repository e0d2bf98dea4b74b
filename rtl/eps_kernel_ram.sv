// Kernel SRAM with BIST collar

module eps_kernel_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Expand the data background
  logic [7:0] background;

  always_comb begin
    case (bist_data)
      2'd0: background = 8'h00;
      2'd1: background = 8'h55;
      2'd2: background = 8'h33;
      default: background = 8'h0F;
    endcase
  end

  // Register the BIST port controls
  logic       port_enable;
  logic       port_write;
  logic       port_read;
  logic [7:0] port_address;
  logic [7:0] port_pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_address <= '0;
      port_pattern <= '0;
    end else begin
      port_enable <= bist_enable && (bist_write || bist_read);
      port_write <= bist_write;
      port_read <= bist_read;
      port_address <= bist_address;
      port_pattern <= background ^ {8{bist_invert}};
    end
  end

  // Hold the BIST select until the enables are clear
  // The select flop has no asynchronous reset. A core reset clears the
  // memory enables at once and the select one clock later, so the SRAM never
  // sees an operation next to a change of A_BIST_EN.
  logic in_reset;
  logic select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    select <= bist_enable && !in_reset;
  end

  // Gate every enable in test mode
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_address;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic [63:0] sram_dout;

  assign sram_men = (read_enable || write_enable) && !test_mode;
  assign sram_wen = write_enable;
  assign sram_ren = read_enable;
  assign sram_address = write_enable ? write_address : read_address;
  assign sram_bist_en = select && !test_mode;
  assign sram_bist_men = port_enable && !test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(sram_men),
    .A_WEN(sram_wen),
    .A_REN(sram_ren),
    .A_ADDR(sram_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(sram_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(sram_bist_en),
    .A_BIST_MEN(sram_bist_men),
    .A_BIST_WEN(port_write),
    .A_BIST_REN(port_read),
    .A_BIST_ADDR(port_address),
    .A_BIST_DIN({8{port_pattern}}),
    .A_BIST_BM({64{1'b1}})
  );

  // Register the read word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

  // Carry the expected word along the read latency
  logic       check_sampled;
  logic       check_registered;
  logic [7:0] expect_sampled;
  logic [7:0] expect_registered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled <= 1'b0;
      check_registered <= 1'b0;
      expect_sampled <= '0;
      expect_registered <= '0;
    end else begin
      check_sampled <= sram_bist_en && sram_bist_men && port_read;
      check_registered <= check_sampled;
      expect_sampled <= port_pattern;
      expect_registered <= expect_sampled;
    end
  end

  // Compare and hold the fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_registered && (read_data != {8{expect_registered}})) begin
      bist_fail <= 1'b1;
    end
  end

  // Check the SRAM's rule around A_BIST_EN
  logic sram_operation;

  assign sram_operation = (sram_men && (sram_wen || sram_ren)) || (sram_bist_men && (port_write || port_read));

  assert property (@(posedge clk) disable iff (!rst_n) $changed(sram_bist_en) |-> !sram_operation && !$past(sram_operation))
    else $error("SRAM operation next to a change of A_BIST_EN");

  assert property (@(posedge clk) disable iff (!rst_n) $past($changed(sram_bist_en)) |-> !sram_operation)
    else $error("SRAM operation in the cycle after a change of A_BIST_EN");

endmodule
