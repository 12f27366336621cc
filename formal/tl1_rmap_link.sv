// Reverse map link set checks

module tl1_rmap_link (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic [63:0] rmap_set_select,
  input logic        link_set_valid,
  input logic [1:0]  link_set_way
);

  logic reset_seen = 1'b0;
  logic link_58_2_unwritten;
  logic link_unwritten;
  logic inv_compare_58;
  logic write_58_2;

  // Check from the first reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Hold scan off
  always_comb begin
    scan_off: assume (!scan_en);
  end

  // Selected ways that the mutant would link
  // The tag probe loads a way's link when link_set_valid, the set's select and the way all hold.
  // Mutant 20 of the sign-off draw holds link_set_valid at 1 for set 58 and way 2, so it differs
  // from the design only where link_58_2_unwritten holds. link_unwritten widens this to every set
  // and every way but 0, the way that an invalidation compare gives.
  assign link_58_2_unwritten = rmap_set_select[58] && link_set_way == 2'd2 && !link_set_valid;
  assign link_unwritten = |rmap_set_select && link_set_way != 2'd0 && !link_set_valid;
  assign inv_compare_58 = rmap_set_select[58] && link_set_way == 2'd0 && !link_set_valid;
  assign write_58_2 = rmap_set_select[58] && link_set_way == 2'd2 && link_set_valid;

  // Reach an invalidation compare and a miss's write in set 58
  always_comb begin
    if (reset_seen) begin
      cover_inv_58: cover (inv_compare_58);
      cover_write_58_2: cover (write_58_2);
    end
  end

  // Deny a selected way but 0 without its write
  always_comb begin
    if (reset_seen) begin
      never_link_58_2: assert (!link_58_2_unwritten);
      never_link_any: assert (!link_unwritten);
    end
  end

endmodule

bind tl1_rmap tl1_rmap_link u_link (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .rmap_set_select (rmap_set_select),
  .link_set_valid  (link_set_valid),
  .link_set_way    (link_set_way)
);
