// Kernel SRAM fault controls

package eps_sram_fault;

  // faulty SRAMs by lane, and the cell they share
  logic [15:0] lanes = '0;
  logic [7:0] address = '0;
  int position = 0;
  logic stuck = 1'b0;

  // lanes whose SRAM returned a word that the fault changed
  logic [15:0] seen = '0;

endpackage
