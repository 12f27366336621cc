// Reverse map

module tl1_rmap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rm_valid,
  input  logic [5:0]  rm_set,
  input  logic [1:0]  rm_way,
  input  logic [24:0] rm_pa_tag,
  input  logic [1:0]  rm_index_hi,
  output logic        rm_done,
  input  logic        inv_valid,
  input  logic [32:0] inv_line,
  output logic        inv_pop,
  output logic [5:0]  link_rd_a_set,
  output logic [1:0]  link_rd_a_way,
  input  logic [3:0]  link_rd_a,
  output logic [5:0]  link_rd_b_set,
  output logic [1:0]  link_rd_b_way,
  input  logic [3:0]  link_rd_b,
  output logic [3:0]  kill_ways,
  output logic [5:0]  kill_set,
  output logic        link_set_valid,
  output logic [1:0]  link_set_way,
  output logic        link_set_macro,
  output logic [1:0]  link_set_va1413,
  output logic [63:0] rmap_set_select
);

  // Lookup arbitration
  logic        prefer_inv;
  logic        write_cycle;
  logic        take_miss;
  logic        take_inv;
  logic        lookup;
  logic [7:0]  lookup_index;

  // Compare stage, loaded by the lookup
  logic        compare_valid;
  logic        compare_miss;
  logic [5:0]  compare_set;
  logic [1:0]  compare_way;
  logic [1:0]  compare_index_hi;
  logic [24:0] compare_tag;
  logic [63:0] compare_select;
  logic        select_load;
  logic        select_clk;

  // Macro pins
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata [2];

  // Entry decode
  logic        entry_valid [2];
  logic [1:0]  entry_way [2];
  logic        match [2];
  logic        linked [2];
  logic        owned [2];
  logic [3:0]  owned_way [2];
  logic [3:0]  other_way;
  logic        target;

  // Alternate between a waiting miss and a waiting invalidation
  assign write_cycle = compare_valid && compare_miss;
  assign take_miss = rm_valid && !write_cycle && (!inv_valid || !prefer_inv);
  assign take_inv = inv_valid && !write_cycle && (!rm_valid || prefer_inv);
  assign lookup = take_miss || take_inv;
  assign lookup_index = take_miss ? {rm_index_hi, rm_set} : inv_line[7:0];
  assign inv_pop = take_inv;
  assign rm_done = write_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_inv <= 1'b0;
      compare_valid <= 1'b0;
      compare_miss <= 1'b0;
    end else begin
      if (take_miss) begin
        prefer_inv <= 1'b1;
      end
      if (take_inv) begin
        prefer_inv <= 1'b0;
      end
      compare_valid <= lookup;
      compare_miss <= take_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (take_miss) begin
      compare_set <= rm_set;
      compare_way <= rm_way;
      compare_index_hi <= rm_index_hi;
      compare_tag <= rm_pa_tag;
    end else if (take_inv) begin
      compare_set <= inv_line[5:0];
      compare_way <= 2'd0;
      compare_index_hi <= inv_line[7:6];
      compare_tag <= inv_line[32:8];
    end
  end

  // Hold a one-hot copy of the compare set
  // The tag probe reads the compare set's links and decodes its kills and link sets from this
  // copy, so that no 6-to-64 decode lies behind the macro compare. The copy is zero while no
  // compare is in progress, so it is loaded at each lookup and cleared after each compare.
  assign select_load = rst || lookup || compare_valid;

  tl1_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      compare_select <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        compare_select[s] <= lookup && lookup_index[5:0] == s[5:0];
      end
    end
  end

  assign rmap_set_select = compare_select;

  // Read both macros in the lookup cycle, write one in the next
  assign ram_addr = write_cycle ? {compare_index_hi, compare_set} : lookup_index;
  assign ram_wdata = {4'b0, 1'b1, compare_tag, compare_way};
  assign ram_ce[0] = lookup || (write_cycle && !target);
  assign ram_we[0] = write_cycle && !target;
  assign ram_ce[1] = lookup || (write_cycle && target);
  assign ram_we[1] = write_cycle && target;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tl1_sram_rmap u_sram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );

    // Decode the entry
    assign entry_valid[m] = ram_rdata[m][27];
    assign entry_way[m] = ram_rdata[m][1:0];
    assign match[m] = entry_valid[m] && ram_rdata[m][26:2] == compare_tag;
  end

  // Read the links of the lines the entries name
  assign link_rd_a_set = compare_set;
  assign link_rd_a_way = entry_way[0];
  assign link_rd_b_set = compare_set;
  assign link_rd_b_way = entry_way[1];
  assign linked[0] = link_rd_a == {1'b1, 1'b0, compare_index_hi};
  assign linked[1] = link_rd_b == {1'b1, 1'b1, compare_index_hi};
  assign owned[0] = entry_valid[0] && linked[0];
  assign owned[1] = entry_valid[1] && linked[1];

  // Choose the macro to write: match, else invalid, else stale, else macro 0
  always_comb begin
    if (match[0]) begin
      target = 1'b0;
    end else if (match[1]) begin
      target = 1'b1;
    end else if (!entry_valid[0]) begin
      target = 1'b0;
    end else if (!entry_valid[1]) begin
      target = 1'b1;
    end else if (!linked[0]) begin
      target = 1'b0;
    end else begin
      target = !linked[1];
    end
  end

  // Clear a synonym, an evicted line or an invalidated line
  // A miss clears the line that its matching entry owns unless that is the missing way, or macro
  // 0's line when it matches neither entry and both own their lines. An invalidation clears the
  // line of the entry that matches and owns it, macro 0 first. Each way is decided on its own, with
  // the tag matches outermost, because they settle after the links.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      owned_way[0][w] = owned[0] && entry_way[0] == w[1:0];
      owned_way[1][w] = owned[1] && entry_way[1] == w[1:0];
      other_way[w] = !compare_miss || compare_way != w[1:0];
      if (!compare_valid) begin
        kill_ways[w] = 1'b0;
      end else if (match[0] && (compare_miss || owned[0])) begin
        kill_ways[w] = owned_way[0][w] && other_way[w];
      end else if (match[1]) begin
        kill_ways[w] = owned_way[1][w] && other_way[w];
      end else begin
        kill_ways[w] = compare_miss && owned_way[0][w] && owned[1];
      end
    end
  end

  assign kill_set = compare_set;

  // Link the missing line to the entry written
  assign link_set_valid = write_cycle;
  assign link_set_way = compare_way;
  assign link_set_macro = target;
  assign link_set_va1413 = compare_index_hi;

endmodule
