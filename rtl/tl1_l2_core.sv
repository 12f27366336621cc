// L2 link, core clock half

module tl1_l2_core #(
  parameter int REQ_DEPTH  = tl1_pkg::REQ_DEPTH,
  parameter int FILL_DEPTH = tl1_pkg::FILL_DEPTH,
  parameter int INV_DEPTH  = tl1_pkg::INV_DEPTH,
  parameter int LINK_HOLD  = tl1_pkg::LINK_HOLD
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Link state
  output logic                          core_link_up,
  output logic                          l2_up,
  output logic                          l2_drop,

  // Line requests toward L2
  input  logic                          l2q_push,
  input  logic [32:0]                   l2q_line,
  input  logic [3:0]                    l2q_mask,
  output logic                          l2q_full,

  // Fill lines
  output logic                          fill_valid,
  output logic [1023:0]                 fill_line,
  input  logic                          fill_pop,
  output logic [1023:0]                 fill_prev_line,

  // Invalidations
  output logic                          inv_valid,
  output logic [32:0]                   inv_line,
  input  logic                          inv_pop,

  // Crossing from the L2 half
  input  logic                          l2_link_up,
  input  logic [$clog2(REQ_DEPTH):0]    req_rptr_gray,
  input  logic [$clog2(FILL_DEPTH):0]   fill_wptr_gray,
  input  logic [FILL_DEPTH*1024-1:0]    fill_slots,
  input  logic [$clog2(INV_DEPTH):0]    inv_wptr_gray,
  input  logic [INV_DEPTH*33-1:0]       inv_slots,

  // Crossing to the L2 half
  output logic [$clog2(REQ_DEPTH):0]    req_wptr_gray,
  output logic [REQ_DEPTH*37-1:0]       req_slots,
  output logic [$clog2(FILL_DEPTH):0]   fill_rptr_gray,
  output logic [$clog2(INV_DEPTH):0]    inv_rptr_gray
);

  localparam int HOLD_W         = $clog2(LINK_HOLD + 1);
  localparam int REQ_AW         = $clog2(REQ_DEPTH);
  localparam int FILL_AW        = $clog2(FILL_DEPTH);
  localparam int INV_AW         = $clog2(INV_DEPTH);
  localparam int POINTER_STAGES = 3;

  logic [HOLD_W-1:0]  hold_count;
  logic               l2_seen_up;
  logic               l2_up_last;
  logic               cross_reset;

  logic [REQ_AW:0]    req_wbin;
  logic [REQ_AW:0]    req_wbin_next;
  logic [REQ_AW:0]    req_rptr_seen;
  logic [REQ_AW:0]    req_rbin_seen;
  logic               req_take;

  logic [FILL_AW:0]   fill_rbin;
  logic [FILL_AW:0]   fill_rbin_next;
  logic [FILL_AW:0]   fill_wptr_seen;
  logic [FILL_AW-1:0] fill_prev_slot;
  logic               fill_take;
  logic [1023:0]      fill_slot [FILL_DEPTH];

  logic [INV_AW:0]    inv_rbin;
  logic [INV_AW:0]    inv_rbin_next;
  logic [INV_AW:0]    inv_wptr_seen;
  logic               inv_take;
  logic [32:0]        inv_slot [INV_DEPTH];

  // Hold the core link down after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      core_link_up <= 1'b0;
    end
    else if (hold_count != HOLD_W'(LINK_HOLD)) begin
      hold_count <= hold_count + 1'b1;
      core_link_up <= hold_count == HOLD_W'(LINK_HOLD - 1);
    end
  end

  // Follow the L2 link state
  // The L2 half zeroes its pointers no earlier than l2_link_up falls. The
  // link state crosses in two flops and the pointers in three, so l2_up is
  // low by the cycle in which any bit of a pointer jump shows here, and every
  // use of a synchronized pointer below is gated with it in that cycle.
  tl1_sync #(
    .WIDTH (1)
  ) u_l2_link_sync (
    .clk (clk),
    .rst (rst),
    .d   (l2_link_up),
    .q   (l2_seen_up)
  );

  // Gate with the core link state, because after a core reset the L2 half
  // needs a few cycles to drop its link, well inside the LINK_HOLD core cycles
  // for which core_link_up stays low.
  assign l2_up = core_link_up && l2_seen_up;

  // Hold this half in reset while L2 is seen down
  // The L2 half stays down for at least LINK_HOLD L2 cycles, far longer than
  // this half takes to see the drop and reset plus a pointer synchronizer, so
  // both halves hold zero pointers when the link returns.
  assign cross_reset = rst || !l2_up;

  // Flag the fall of the L2 link
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_up_last <= 1'b0;
    end
    else begin
      l2_up_last <= l2_up;
    end
  end

  assign l2_drop = l2_up_last && !l2_up;

  // Write the request queue
  tl1_sync #(
    .WIDTH  (REQ_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_req_rptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_rptr_gray),
    .q   (req_rptr_seen)
  );

  always_comb begin
    for (int i = 0; i <= REQ_AW; i++) begin
      req_rbin_seen[i] = ^(req_rptr_seen >> i);
    end
  end

  assign l2q_full = !l2_up || req_wbin - req_rbin_seen == (REQ_AW + 1)'(REQ_DEPTH);
  assign req_take = l2q_push && !l2q_full;
  assign req_wbin_next = req_wbin + 1'b1;

  always_ff @(posedge clk) begin
    if (cross_reset) begin
      req_wbin <= '0;
      req_wptr_gray <= '0;
    end
    else if (req_take) begin
      req_wbin <= req_wbin_next;
      req_wptr_gray <= req_wbin_next ^ (req_wbin_next >> 1);
    end
  end

  // Clock each request slot only when it is written
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req_slot
    logic        slot_clk;
    logic [36:0] req_word;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_take && req_wbin[REQ_AW-1:0] == i),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      req_word <= {l2q_line, l2q_mask};
    end

    assign req_slots[37*i +: 37] = req_word;
  end

  // Read the fill queue
  tl1_sync #(
    .WIDTH  (FILL_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_fill_wptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (fill_wptr_gray),
    .q   (fill_wptr_seen)
  );

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill_slot
    assign fill_slot[i] = fill_slots[1024*i +: 1024];
  end

  assign fill_valid = l2_up && fill_rptr_gray != fill_wptr_seen;
  assign fill_take = fill_pop && fill_valid;
  assign fill_rbin_next = fill_rbin + 1'b1;
  assign fill_line = fill_slot[fill_rbin[FILL_AW-1:0]];

  // Read the popped line back from its slot
  // The slot stays untouched after the pop until its credit has crossed to
  // the L2 half and the L2 has sent a new line, many cycles later.
  assign fill_prev_slot = fill_rbin[FILL_AW-1:0] - 1'b1;
  assign fill_prev_line = fill_slot[fill_prev_slot];

  always_ff @(posedge clk) begin
    if (cross_reset) begin
      fill_rbin <= '0;
      fill_rptr_gray <= '0;
    end
    else if (fill_take) begin
      fill_rbin <= fill_rbin_next;
      fill_rptr_gray <= fill_rbin_next ^ (fill_rbin_next >> 1);
    end
  end

  // Read the invalidation queue
  tl1_sync #(
    .WIDTH  (INV_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_inv_wptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (inv_wptr_gray),
    .q   (inv_wptr_seen)
  );

  for (genvar i = 0; i < INV_DEPTH; i++) begin : g_inv_slot
    assign inv_slot[i] = inv_slots[33*i +: 33];
  end

  assign inv_valid = l2_up && inv_rptr_gray != inv_wptr_seen;
  assign inv_take = inv_pop && inv_valid;
  assign inv_rbin_next = inv_rbin + 1'b1;
  assign inv_line = inv_slot[inv_rbin[INV_AW-1:0]];

  always_ff @(posedge clk) begin
    if (cross_reset) begin
      inv_rbin <= '0;
      inv_rptr_gray <= '0;
    end
    else if (inv_take) begin
      inv_rbin <= inv_rbin_next;
      inv_rptr_gray <= inv_rbin_next ^ (inv_rbin_next >> 1);
    end
  end

endmodule
