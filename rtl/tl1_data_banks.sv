// Data banks and sector crossbar

module tl1_data_banks
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic [3:0]           bank_ce,
  input  logic                 bank_we,
  input  logic [7:0]           bank_row,
  input  logic [LINE_BITS-1:0] bank_wdata,
  output logic [LINE_BITS-1:0] bank_rdata
);

  logic [3:0]               access_rotation;
  logic [3:0]               read_rotation;
  logic [3:0]               macro_ce;
  logic [3:0][SECTOR_W-1:0] line_wdata;
  logic [3:0][SECTOR_W-1:0] line_rdata;
  logic [3:0][SECTOR_W-1:0] macro_wdata;
  logic [3:0][SECTOR_W-1:0] macro_rdata;

  // Decode the rotation of this access
  // Sector k of a line in set s sits in bank (k + s) mod 4, and bank_row[3:2] is s[1:0].
  assign access_rotation = 4'b0001 << bank_row[3:2];

  // Rotate enables and write data into bank order
  assign line_wdata = bank_wdata;

  always_comb begin
    macro_ce = '0;
    macro_wdata = '0;
    for (int sector = 0; sector < 4; sector++) begin
      for (int shift = 0; shift < 4; shift++) begin
        macro_ce[(sector + shift) % 4] |= access_rotation[shift] & bank_ce[sector];
        macro_wdata[(sector + shift) % 4] |= {SECTOR_W{access_rotation[shift]}} & line_wdata[sector];
      end
    end
  end

  // Keep the rotation of the last read
  // The macro outputs hold between reads, so this register holds with them.
  always_ff @(posedge clk) begin
    if (|bank_ce && !bank_we) begin
      read_rotation <= access_rotation;
    end
  end

  // Rotate read data back into line order
  always_comb begin
    line_rdata = '0;
    for (int sector = 0; sector < 4; sector++) begin
      for (int shift = 0; shift < 4; shift++) begin
        line_rdata[sector] |= {SECTOR_W{read_rotation[shift]}} & macro_rdata[(sector + shift) % 4];
      end
    end
  end

  assign bank_rdata = line_rdata;

  // Place one 256-bit macro a bank in the wide-bank derivative, and two 128-bit macros in release 2.0
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
`ifdef TL1_WIDE_BANKS
    tl1_sram_data u_wide (
      .clk   (clk),
      .ce    (macro_ce[bank]),
      .we    (bank_we),
      .addr  (bank_row),
      .wdata (macro_wdata[bank]),
      .rdata (macro_rdata[bank])
    );
`else
    tl1_sram_data u_low (
      .clk   (clk),
      .ce    (macro_ce[bank]),
      .we    (bank_we),
      .addr  (bank_row),
      .wdata (macro_wdata[bank][127:0]),
      .rdata (macro_rdata[bank][127:0])
    );

    tl1_sram_data u_high (
      .clk   (clk),
      .ce    (macro_ce[bank]),
      .we    (bank_we),
      .addr  (bank_row),
      .wdata (macro_wdata[bank][255:128]),
      .rdata (macro_rdata[bank][255:128])
    );
`endif
  end

endmodule
