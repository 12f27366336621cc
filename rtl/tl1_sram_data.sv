// Data macro wrapper
// Release 2.0 builds each bank from two 128-bit macros, one wrapper each. The wide-bank derivative
// (TL1_WIDE_BANKS) builds a bank from one 256-bit macro, in one wrapper.

module tl1_sram_data (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
`ifdef TL1_WIDE_BANKS
  input  logic [255:0] wdata,
  output logic [255:0] rdata
`else
  input  logic [127:0] wdata,
  output logic [127:0] rdata
`endif
);

`ifdef TL1_WIDE_BANKS
  fakeram7_256x256 u_ram (
`else
  fakeram_256x128 u_ram (
`endif
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
