// Reverse map macro with free read data

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [31:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  // Let the read data take any value in any step
  // No property of the proof depends on the entries, so the array is left out and its words are
  // free, which keeps the model small and covers every content.
  (* anyseq *) logic [31:0] free_data;

  assign rd_out = free_data;

endmodule
