// Kernel SRAM model with a stuck cell

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] stored_word;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(stored_word),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // find the lane in the instance path
  // Every SRAM of the design takes this model, so the partition and memory
  // indices of the path tell which lane it serves.
  function automatic int index_after(string path, string name);
    int position;
    position = -1;
    for (int index = 0; index + name.len() < path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        position = index + name.len();
        while (position < path.len() && (path[position] == "[" || path[position] == "\\" || path[position] == "_"))
          position++;
        if (position < path.len() && path[position] >= "0" && path[position] <= "9") return path[position] - "0";
      end
    end
    return -1;
  endfunction

  int lane = -1;
  int part;
  int local_lane;

  initial begin
    part = index_after($sformatf("%m"), "u_part");
    local_lane = index_after($sformatf("%m"), "g_ram");
    if (part >= 0 && local_lane >= 0) lane = 4 * part + local_lane;
  end

  // select the port as the core does
  logic       port_clock;
  logic       port_enable;
  logic       port_write;
  logic       port_read;
  logic [7:0] port_address;

  assign port_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign port_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign port_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign port_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign port_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // mark a read of the faulty cell
  // A write with read enable returns the written word without reading the
  // array, so only a plain read shows the stuck cell.
  logic faulty = 1'b0;

  always @(posedge port_clock) begin
    if (port_enable && port_read) begin
      faulty <= !port_write && lane >= 0 && eps_sram_fault::lanes[lane] && port_address == eps_sram_fault::address;
    end
  end

  always_comb begin
    A_DOUT = stored_word;
    if (faulty) A_DOUT[eps_sram_fault::position] = eps_sram_fault::stuck;
  end

  // report a read that the fault changed
  always @(negedge port_clock) begin
    if (faulty && stored_word[eps_sram_fault::position] != eps_sram_fault::stuck) eps_sram_fault::seen[lane] = 1'b1;
  end

endmodule
