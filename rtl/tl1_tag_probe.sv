// Tag probe pipeline

module tl1_tag_probe
  import tl1_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [1:0]  head_op,
  input  logic [40:0] head_line,
  input  logic [7:0]  head_asid,
  input  logic [3:0]  head_mask,
  output logic        probe_pop,
  input  logic        cfg_busy,
  input  logic        alloc_enable,
  input  logic        rq_space,
  input  logic        mq_space,
  output logic        rq_push,
  output logic [13:0] rq_entry,
  output logic        mq_push,
  output logic [56:0] mq_word,
  input  logic [3:0]  kill_ways,
  input  logic [5:0]  kill_set,
  input  logic        link_set_valid,
  input  logic [1:0]  link_set_way,
  input  logic        link_set_macro,
  input  logic [1:0]  link_set_va1413,
  input  logic [63:0] rmap_set_select,
  input  logic        rt_kill_valid,
  input  logic [5:0]  rt_kill_set,
  input  logic [1:0]  rt_kill_way,
  input  logic [5:0]  link_rd_a_set,
  input  logic [1:0]  link_rd_a_way,
  output logic [3:0]  link_rd_a,
  input  logic [5:0]  link_rd_b_set,
  input  logic [1:0]  link_rd_b_way,
  output logic [3:0]  link_rd_b,
  input  logic        flush_all,
  input  logic        asid_flush,
  input  logic [7:0]  flush_asid,
  output logic        walk_done,
  input  logic        l2_drop,
  output logic        probe_idle
);

  // Per-line state
  logic [63:0][3:0][3:0] sector_valid;
  logic [63:0][3:0][3:0] line_link;
  logic [63:0][2:0]      lru;
  logic [63:0][3:0][3:0] sector_valid_next;
  logic [63:0][3:0][3:0] line_link_next;

  // Tag macro
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_rdata;
  logic         tag_read;

  // Bypass rows
  logic         newest_valid;
  logic [5:0]   newest_set;
  logic [255:0] newest_row;
  logic [255:0] written_row;

  // P0
  logic [5:0]      head_set;
  logic            head_read;
  logic            macro_free;
  logic            walk_busy;
  logic [3:0]      head_pending;
  logic [3:0]      head_clear;
  logic [3:0][3:0] head_state;
  logic [2:0]      head_lru;

  // P1
  logic            p1_valid;
  logic [40:0]     p1_line;
  logic [7:0]      p1_asid;
  logic [3:0]      p1_mask;
  logic            p1_alloc;
  logic            p1_skip;
  logic            p1_follows;
  logic [3:0][3:0] p1_state;
  logic [2:0]      p1_lru;
  logic [5:0]      p1_set;
  logic [34:0]     p1_tag;
  logic [3:0][3:0] set_valid;
  logic [2:0]      set_lru;
  logic [3:0]      line_valid;
  logic [3:0]      line_ok;
  logic [3:0]      sector_ok;
  logic [1:0]      victim;
  logic [1:0]      victim_alloc;
  logic            use_newest;
  logic            use_written;
  logic            use_macro;
  logic [255:0]    row;
  logic [42:0]     new_slot;
  logic [255:0]    new_row;
  logic [3:0]      newest_equal;
  logic [3:0]      written_equal;
  logic [3:0]      macro_equal;
  logic [3:0]      match;
  logic            present;
  logic            hit;
  logic            probe_alloc;
  logic            new_line;
  logic            sector_fill;
  logic [1:0]      way;

  // P2
  logic        p2_valid;
  logic        p2_mq_valid;
  logic        p2_new_line;
  logic        p2_sector_fill;
  logic        p2_miss;
  logic        p2_alloc;
  logic [1:0]  p2_way;
  logic [3:0]  p2_mask;
  logic [40:0] p2_line;
  logic [7:0]  p2_asid;
  logic [2:0]  p2_set_lru;
  logic [2:0]  p2_lru;
  logic [5:0]  p2_set;

  // Per-ASID walk
  logic       walk_read;
  logic [5:0] walk_read_set;
  logic       walk_compare;
  logic [5:0] walk_compare_set;
  logic [7:0] walk_asid;
  logic [3:0] walk_match;
  logic       walk_clear;
  logic [5:0] walk_clear_set;
  logic [3:0] walk_clear_ways;

  // Read ports
  logic [3:0][3:0] link_rd_a_row;
  logic [3:0][3:0] link_rd_b_row;

  // Apply a probe's update to the valid bits of one line
  function automatic logic [3:0] probed_valid(
    input logic [3:0] current,
    input logic       is_new,
    input logic       is_sector,
    input logic [3:0] mask
  );
    if (is_new) begin
      return mask;
    end
    if (is_sector) begin
      return current | mask;
    end
    return current;
  endfunction

  // Decide the P0 advance
  // A read may go ahead during a tag write only to the set being written,
  // and then takes its row from the bypass registers instead of the macro.
  assign head_set = head_line[5:0];
  assign head_read = head_valid && head_op == OP_READ && !cfg_busy;
  assign walk_busy = walk_read || walk_compare || walk_clear;
  assign macro_free = !alloc_enable || !newest_valid || newest_set == head_set;
  assign probe_pop = head_read && rq_space && mq_space && !walk_busy && macro_free;
  assign tag_read = probe_pop && alloc_enable && !newest_valid;

  // Drive the tag macro
  assign tag_ce = newest_valid || walk_read || tag_read;
  assign tag_we = newest_valid;

  always_comb begin
    if (newest_valid) begin
      tag_addr = newest_set;
    end
    else if (walk_read) begin
      tag_addr = walk_read_set;
    end
    else begin
      tag_addr = head_set;
    end
  end

  tl1_sram_tag u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (newest_row),
    .rdata (tag_rdata)
  );

  // Read the head set's line state as it will be after this edge
  // The set is read in P0 so that P1 starts from registers. The update of
  // the probe in P2 and the clears of this cycle are applied here as they
  // are to the state flops. The walk has no term because no read advances
  // while it runs.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      head_pending[w] = p2_set == head_set && p2_way == w[1:0];
      head_clear[w] = flush_all || l2_drop || (kill_ways[w] && kill_set == head_set) || (rt_kill_valid && rt_kill_set == head_set && rt_kill_way == w[1:0]);
      head_state[w] = probed_valid(sector_valid[head_set][w], p2_new_line && head_pending[w], p2_sector_fill && head_pending[w], p2_mask);
      if (head_clear[w]) begin
        head_state[w] = 4'b0000;
      end
    end
  end

  always_comb begin
    if (p2_valid && p2_alloc && p2_set == head_set) begin
      head_lru = p2_lru;
    end
    else begin
      head_lru = lru[head_set];
    end
  end

  // Load P1
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end
    else begin
      p1_valid <= probe_pop;
    end
  end

  always_ff @(posedge clk) begin
    p1_line <= head_line;
    p1_asid <= head_asid;
    p1_mask <= head_mask;
    p1_alloc <= alloc_enable;
    p1_skip <= newest_valid;
    p1_follows <= p1_valid && p1_set == head_set;
    p1_state <= head_state;
    p1_lru <= head_lru;
  end

  assign p1_set = p1_line[5:0];
  assign p1_tag = p1_line[40:6];

  // Forward the update of the probe now in P2
  // That probe was in P1 when this one left P0, so its update is neither in
  // the state flops nor in the P1 copy when both are in the same set.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      set_valid[w] = probed_valid(p1_state[w], p1_follows && p2_way == w[1:0] && p2_new_line, p1_follows && p2_way == w[1:0] && p2_sector_fill, p2_mask);
    end
  end

  always_comb begin
    if (p1_follows && p2_alloc) begin
      set_lru = p2_lru;
    end
    else begin
      set_lru = p1_lru;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      line_valid[w] = |set_valid[w];
      line_ok[w] = p1_alloc && line_valid[w];
      sector_ok[w] = (set_valid[w] & p1_mask) == p1_mask;
    end
  end

  // Choose the victim, lowest invalid way first
  always_comb begin
    if (!line_valid[0]) begin
      victim = 2'd0;
    end
    else if (!line_valid[1]) begin
      victim = 2'd1;
    end
    else if (!line_valid[2]) begin
      victim = 2'd2;
    end
    else if (!line_valid[3]) begin
      victim = 2'd3;
    end
    else if (set_lru[0]) begin
      victim = {1'b1, set_lru[2]};
    end
    else begin
      victim = {1'b0, set_lru[1]};
    end
  end

  assign victim_alloc = p1_alloc ? victim : 2'd0;

  // Select the tag row source
  // The newest bypass row is written at the next edge, so it is newer than
  // both the macro output and the row written at the last edge.
  assign use_newest = p1_follows && newest_valid;
  assign use_written = !use_newest && p1_skip;
  assign use_macro = !use_newest && !p1_skip;
  assign new_slot = {p1_asid, p1_tag};

  // Compare the four ways against every source
  // Each source has its own comparators and the source is chosen after the
  // compare, so only the macro compare is on the late path.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      newest_equal[w] = newest_row[64 * w +: 43] == new_slot;
      written_equal[w] = written_row[64 * w +: 43] == new_slot;
      macro_equal[w] = tag_rdata[64 * w +: 43] == new_slot;
      match[w] = line_ok[w] && ((use_newest && newest_equal[w]) || (use_written && written_equal[w]) || (use_macro && macro_equal[w]));
    end
  end

  // Resolve hit, sector fill or new line
  // For a read without allocation every match is zero, so it resolves as a
  // miss in way 0.
  assign probe_alloc = p1_valid && p1_alloc;
  assign present = |match;
  assign hit = |(match & sector_ok);
  assign new_line = probe_alloc && !present;
  assign sector_fill = p1_valid && present && !hit;
  assign way[0] = match[1] || match[3] || (victim_alloc[0] && !present);
  assign way[1] = match[2] || match[3] || (victim_alloc[1] && !present);

  // Build the new tag row
  // Spare bits are written as zero, so they need no bypass flops.
  always_comb begin
    if (use_newest) begin
      row = newest_row;
    end
    else if (p1_skip) begin
      row = written_row;
    end
    else begin
      row = tag_rdata;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (victim == w[1:0]) begin
        new_row[64 * w +: 64] = {21'd0, new_slot};
      end
      else begin
        new_row[64 * w +: 64] = {21'd0, row[64 * w +: 43]};
      end
    end
  end

  // Load P2
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_mq_valid <= 1'b0;
      p2_new_line <= 1'b0;
      p2_sector_fill <= 1'b0;
    end
    else begin
      p2_valid <= p1_valid;
      p2_mq_valid <= p1_valid && !hit;
      p2_new_line <= new_line;
      p2_sector_fill <= sector_fill;
    end
  end

  always_ff @(posedge clk) begin
    p2_miss <= !hit;
    p2_alloc <= p1_alloc;
    p2_way <= way;
    p2_mask <= p1_mask;
    p2_line <= p1_line;
    p2_asid <= p1_asid;
    p2_set_lru <= set_lru;
  end

  assign p2_set = p2_line[5:0];

  // Point the LRU tree away from the way used
  always_comb begin
    p2_lru = p2_set_lru;
    p2_lru[0] = !p2_way[1];
    if (p2_way[1]) begin
      p2_lru[2] = !p2_way[0];
    end
    else begin
      p2_lru[1] = !p2_way[0];
    end
  end

  assign rq_push = p2_valid;
  assign rq_entry = {p2_alloc, p2_miss, p2_mask, p2_way, p2_set};
  assign mq_push = p2_mq_valid;
  assign mq_word = {p2_new_line, p2_alloc, p2_mask, p2_way, p2_asid, p2_line};
  assign probe_idle = !p1_valid && !p2_valid && !newest_valid;

  // Hold the bypass rows
  // The newest row is the new line in P2, written to the macro in this cycle.
  assign newest_valid = p2_new_line;
  assign newest_set = p2_set;

  // Gate each 32-bit slice of the bypass rows on its own
  // A gate drives no more registers than a leaf of the clock tree, so its enable is captured only one
  // gate delay ahead of the registers.
  for (genvar slice = 0; slice < 8; slice++) begin : g_row_slice
    logic        newest_clk;
    logic        written_clk;
    logic [31:0] newest_word;
    logic [31:0] written_word;

    tl1_clock_gate u_newest_gate (
      .clk       (clk),
      .enable    (probe_alloc),
      .scan_en   (scan_en),
      .gated_clk (newest_clk)
    );

    tl1_clock_gate u_written_gate (
      .clk       (clk),
      .enable    (newest_valid),
      .scan_en   (scan_en),
      .gated_clk (written_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_word <= new_row[32 * slice +: 32];
    end

    always_ff @(posedge written_clk) begin
      written_word <= newest_word;
    end

    assign newest_row[32 * slice +: 32] = newest_word;
    assign written_row[32 * slice +: 32] = written_word;
  end

  // Walk the sets for a per-ASID flush
  // Each set is read, compared one cycle later and cleared one cycle after
  // that, so the compare result reaches the state flops from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_read <= 1'b0;
      walk_compare <= 1'b0;
      walk_clear <= 1'b0;
      walk_done <= 1'b0;
    end
    else begin
      if (asid_flush) begin
        walk_read <= 1'b1;
      end
      else if (walk_read_set == 6'd63) begin
        walk_read <= 1'b0;
      end
      walk_compare <= walk_read;
      walk_clear <= walk_compare;
      walk_done <= walk_compare && walk_compare_set == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (asid_flush) begin
      walk_read_set <= 6'd0;
      walk_asid <= flush_asid;
    end
    else if (walk_read) begin
      walk_read_set <= walk_read_set + 6'd1;
    end
    walk_compare_set <= walk_read_set;
    walk_clear_set <= walk_compare_set;
    walk_clear_ways <= walk_match;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_match[w] = tag_rdata[64 * w + 35 +: 8] == walk_asid;
    end
  end

  // Update the valid and link bits
  // A probe's own update is applied one edge late, from P2, and ahead of the
  // clears and link sets of that edge. This keeps the compare result away
  // from the 2,048 state flops. Updates that arrived in the probe's own cycle
  // were applied at the edge before, so the probe's update still wins over
  // them, and later ones still win over the probe. A new line writes all
  // eight bits. A sector fill only sets its mask bits, so an invalidation in
  // the same cycle still removes the sectors that were valid before.
  for (genvar s = 0; s < 64; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic       pending_here;
      logic       pending_new;
      logic       pending_sector;
      logic       kill_here;
      logic       rt_kill_here;
      logic       walk_here;
      logic       link_load;
      logic       valid_clear;
      logic       link_clear;
      logic [3:0] valid_kept;
      logic [3:0] link_kept;

      assign pending_here = p2_set == s && p2_way == w;
      assign pending_new = p2_new_line && pending_here;
      assign pending_sector = p2_sector_fill && pending_here;
      assign kill_here = kill_ways[w] && rmap_set_select[s];
      assign rt_kill_here = rt_kill_valid && rt_kill_set == s && rt_kill_way == w;
      assign walk_here = walk_clear && walk_clear_ways[w] && walk_clear_set == s;
      assign link_load = link_set_valid && rmap_set_select[s] && link_set_way == w;
      assign valid_clear = flush_all || l2_drop || rt_kill_here || walk_here;
      assign link_clear = flush_all || walk_here || pending_new;

      // Apply the reverse map's kill last, because it settles last
      assign valid_kept = valid_clear ? 4'b0000 : probed_valid(sector_valid[s][w], pending_new, pending_sector, p2_mask);
      assign link_kept = link_clear ? 4'b0000 : line_link[s][w];
      assign sector_valid_next[s][w] = kill_here ? 4'b0000 : valid_kept;

      always_comb begin
        if (link_load) begin
          line_link_next[s][w] = {1'b1, link_set_macro, link_set_va1413};
        end
        else if (kill_here) begin
          line_link_next[s][w] = 4'b0000;
        end
        else begin
          line_link_next[s][w] = link_kept;
        end
      end
    end
  end

  // Clock each set's state only when an update can reach it
  // The valid bits and the LRU of a set share one gate, and its link bits take another. Each enable
  // covers every case in which the next state of a way differs from the present one, and reset.
  // A reverse-map compare opens both gates of its set whether or not it kills or links, so that no
  // enable waits for the macro compare.
  for (genvar s = 0; s < 64; s++) begin : g_set_state
    logic            valid_enable;
    logic            link_enable;
    logic            lru_load;
    logic            valid_clk;
    logic            link_clk;
    logic [3:0][3:0] valid_bits;
    logic [3:0][3:0] link_bits;
    logic [2:0]      lru_bits;

    assign lru_load = p2_valid && p2_alloc && p2_set == s;
    assign valid_enable = rst || flush_all || l2_drop || lru_load
                       || rmap_set_select[s] || (rt_kill_valid && rt_kill_set == s)
                       || (walk_clear && walk_clear_set == s) || ((p2_new_line || p2_sector_fill) && p2_set == s);
    assign link_enable = rst || flush_all || rmap_set_select[s] || (walk_clear && walk_clear_set == s)
                      || (p2_new_line && p2_set == s);

    tl1_clock_gate u_valid_gate (
      .clk       (clk),
      .enable    (valid_enable),
      .scan_en   (scan_en),
      .gated_clk (valid_clk)
    );

    tl1_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_enable),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid_bits <= '0;
        lru_bits <= '0;
      end
      else begin
        valid_bits <= sector_valid_next[s];
        if (lru_load) begin
          lru_bits <= p2_lru;
        end
      end
    end

    always_ff @(posedge link_clk) begin
      if (rst) begin
        link_bits <= '0;
      end
      else begin
        link_bits <= line_link_next[s];
      end
    end

    assign sector_valid[s] = valid_bits;
    assign line_link[s] = link_bits;
    assign lru[s] = lru_bits;
  end

  // Serve the reverse-map read ports
  // Both ports read the compare set, which rmap_set_select names one-hot,
  // and select the way last, because it comes from a reverse-map macro
  // output late in the cycle. Their binary sets only serve the bypass. A new
  // line in P2 has already lost its link, so the read shows zero.
  always_comb begin
    link_rd_a_row = '0;
    for (int s = 0; s < 64; s++) begin
      link_rd_a_row = link_rd_a_row | (line_link[s] & {16{rmap_set_select[s]}});
    end
  end

  assign link_rd_b_row = link_rd_a_row;

  always_comb begin
    link_rd_a = link_rd_a_row[link_rd_a_way];
    if (newest_valid && p2_set == link_rd_a_set && p2_way == link_rd_a_way) begin
      link_rd_a = 4'b0000;
    end
  end

  always_comb begin
    link_rd_b = link_rd_b_row[link_rd_b_way];
    if (newest_valid && p2_set == link_rd_b_set && p2_way == link_rd_b_way) begin
      link_rd_b = 4'b0000;
    end
  end

endmodule
