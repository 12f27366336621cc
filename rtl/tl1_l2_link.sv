// L2 link, L2 clock half

module tl1_l2_link #(
  parameter int REQ_DEPTH      = tl1_pkg::REQ_DEPTH,
  parameter int FILL_DEPTH     = tl1_pkg::FILL_DEPTH,
  parameter int INV_DEPTH      = tl1_pkg::INV_DEPTH,
  parameter int L2_REQ_CREDITS = tl1_pkg::L2_REQ_CREDITS,
  parameter int LINK_HOLD      = tl1_pkg::LINK_HOLD
) (
  input  logic                          l2_clk,
  input  logic                          l2_rst,
  input  logic                          scan_en,

  // L2 port
  output logic                          l2_link_up,
  output logic                          l2_req_valid,
  output logic [32:0]                   l2_req_line,
  output logic [3:0]                    l2_req_mask,
  input  logic                          l2_req_credit,
  input  logic                          l2_fill_valid,
  input  logic [255:0]                  l2_fill_data,
  output logic                          l2_fill_credit,
  input  logic                          l2_inv_valid,
  input  logic [32:0]                   l2_inv_line,
  output logic                          l2_inv_credit,

  // Crossing from the core half
  input  logic                          core_link_up,
  input  logic [$clog2(REQ_DEPTH):0]    req_wptr_gray,
  input  logic [REQ_DEPTH*37-1:0]       req_slots,
  input  logic [$clog2(FILL_DEPTH):0]   fill_rptr_gray,
  input  logic [$clog2(INV_DEPTH):0]    inv_rptr_gray,

  // Crossing to the core half
  output logic [$clog2(REQ_DEPTH):0]    req_rptr_gray,
  output logic [$clog2(FILL_DEPTH):0]   fill_wptr_gray,
  output logic [FILL_DEPTH*1024-1:0]    fill_slots,
  output logic [$clog2(INV_DEPTH):0]    inv_wptr_gray,
  output logic [INV_DEPTH*33-1:0]       inv_slots
);

  localparam int HOLD_W         = $clog2(LINK_HOLD + 1);
  localparam int CREDIT_W       = $clog2(L2_REQ_CREDITS + 1);
  localparam int REQ_AW         = $clog2(REQ_DEPTH);
  localparam int FILL_AW        = $clog2(FILL_DEPTH);
  localparam int INV_AW         = $clog2(INV_DEPTH);
  localparam int BEATS          = FILL_DEPTH * 4;
  localparam int POINTER_STAGES = 3;

  logic                 req_credit_in;
  logic                 fill_valid_in;
  logic [255:0]         fill_data_in;
  logic                 inv_valid_in;
  logic [32:0]          inv_line_in;

  logic                 core_seen_up;
  logic [HOLD_W-1:0]    hold_count;
  logic                 link_was_up;
  logic                 live;
  logic                 cross_reset;
  logic                 accept;

  logic [REQ_AW:0]      req_rbin;
  logic [REQ_AW:0]      req_rbin_next;
  logic [REQ_AW:0]      req_wptr_seen;
  logic [36:0]          req_slot [REQ_DEPTH];
  logic [36:0]          req_entry;
  logic [CREDIT_W-1:0]  req_credits;
  logic                 req_send;

  logic [FILL_AW:0]     fill_wbin;
  logic [FILL_AW:0]     fill_wbin_next;
  logic [1:0]           fill_beat;
  logic                 fill_take;
  logic                 fill_last;
  logic [BEATS-1:0]     beat_write;
  logic [FILL_AW:0]     fill_rptr_seen;
  logic [FILL_AW:0]     fill_freed;
  logic                 fill_free;

  logic [INV_AW:0]      inv_wbin;
  logic [INV_AW:0]      inv_wbin_next;
  logic                 inv_take;
  logic [INV_AW:0]      inv_rptr_seen;
  logic [INV_AW:0]      inv_freed;
  logic                 inv_free;

  // Capture the port inputs
  always_ff @(posedge l2_clk) begin
    if (l2_rst) begin
      req_credit_in <= 1'b0;
      fill_valid_in <= 1'b0;
      inv_valid_in <= 1'b0;
    end
    else begin
      req_credit_in <= l2_req_credit;
      fill_valid_in <= l2_fill_valid;
      inv_valid_in <= l2_inv_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    fill_data_in <= l2_fill_data;
    inv_line_in <= l2_inv_line;
  end

  // Follow the core link state
  // Reset to up, so that the hold count after an L2 reset starts at once.
  // A core that is really down shows within two cycles and restarts it.
  tl1_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_link_sync (
    .clk (l2_clk),
    .rst (l2_rst),
    .d   (core_link_up),
    .q   (core_seen_up)
  );

  // Hold the L2 link down after either reset
  always_ff @(posedge l2_clk) begin
    if (l2_rst || !core_seen_up) begin
      hold_count <= '0;
      l2_link_up <= 1'b0;
    end
    else if (hold_count != HOLD_W'(LINK_HOLD)) begin
      hold_count <= hold_count + 1'b1;
      l2_link_up <= hold_count == HOLD_W'(LINK_HOLD - 1);
    end
  end

  // Remember the link state at the pins
  always_ff @(posedge l2_clk) begin
    if (l2_rst) begin
      link_was_up <= 1'b0;
    end
    else begin
      link_was_up <= l2_link_up;
    end
  end

  // Gate the crossings with both link states
  // The core half zeroes its pointers as core_link_up falls, or while this
  // half is already down. core_link_up crosses in two flops and the pointers
  // in three, so live is low by the cycle in which any bit of a pointer jump
  // shows here, and every use of a synchronized pointer is gated with it.
  assign live = l2_link_up && core_seen_up;

  // Hold this half in reset while either side is down
  // The core half sees the pointers of this half jump while it is in reset or
  // sees this link down, and stays so until l2_link_up rises, at least
  // LINK_HOLD cycles later.
  assign cross_reset = l2_rst || !live;

  // Accept traffic sent with the link up
  assign accept = live && link_was_up;

  // Read the request queue
  tl1_sync #(
    .WIDTH  (REQ_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_req_wptr_sync (
    .clk (l2_clk),
    .rst (l2_rst),
    .d   (req_wptr_gray),
    .q   (req_wptr_seen)
  );

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req_slot
    assign req_slot[i] = req_slots[37*i +: 37];
  end

  assign req_entry = req_slot[req_rbin[REQ_AW-1:0]];
  assign req_send = live && req_rptr_gray != req_wptr_seen && req_credits != '0;
  assign req_rbin_next = req_rbin + 1'b1;

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      req_rbin <= '0;
      req_rptr_gray <= '0;
    end
    else if (req_send) begin
      req_rbin <= req_rbin_next;
      req_rptr_gray <= req_rbin_next ^ (req_rbin_next >> 1);
    end
  end

  // Drive the request port
  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      l2_req_valid <= 1'b0;
    end
    else begin
      l2_req_valid <= req_send;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (req_send) begin
      l2_req_line <= req_entry[36:4];
      l2_req_mask <= req_entry[3:0];
    end
  end

  // Count request credits
  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      req_credits <= CREDIT_W'(L2_REQ_CREDITS);
    end
    else begin
      req_credits <= req_credits + CREDIT_W'(accept && req_credit_in) - CREDIT_W'(req_send);
    end
  end

  // Assemble fill lines
  // A partly received line is dropped with the rest of this half when the
  // link goes down.
  assign fill_take = accept && fill_valid_in;
  assign fill_last = fill_take && fill_beat == 2'd3;
  assign fill_wbin_next = fill_wbin + 1'b1;

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      fill_beat <= '0;
    end
    else if (fill_take) begin
      fill_beat <= fill_beat + 1'b1;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      fill_wbin <= '0;
      fill_wptr_gray <= '0;
    end
    else if (fill_last) begin
      fill_wbin <= fill_wbin_next;
      fill_wptr_gray <= fill_wbin_next ^ (fill_wbin_next >> 1);
    end
  end

  // Store each beat behind its own clock gate
  assign beat_write = BEATS'(fill_take) << {fill_wbin[FILL_AW-1:0], fill_beat};

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    logic         beat_clk;
    logic [255:0] beat_data;

    tl1_clock_gate u_gate (
      .clk       (l2_clk),
      .enable    (beat_write[i]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= fill_data_in;
    end

    assign fill_slots[256*i +: 256] = beat_data;
  end

  // Return line credits
  tl1_sync #(
    .WIDTH  (FILL_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_fill_rptr_sync (
    .clk (l2_clk),
    .rst (l2_rst),
    .d   (fill_rptr_gray),
    .q   (fill_rptr_seen)
  );

  assign fill_free = live && (fill_freed ^ (fill_freed >> 1)) != fill_rptr_seen;

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      fill_freed <= '0;
      l2_fill_credit <= 1'b0;
    end
    else begin
      fill_freed <= fill_freed + (FILL_AW + 1)'(fill_free);
      l2_fill_credit <= fill_free;
    end
  end

  // Write the invalidation queue
  assign inv_take = accept && inv_valid_in;
  assign inv_wbin_next = inv_wbin + 1'b1;

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      inv_wbin <= '0;
      inv_wptr_gray <= '0;
    end
    else if (inv_take) begin
      inv_wbin <= inv_wbin_next;
      inv_wptr_gray <= inv_wbin_next ^ (inv_wbin_next >> 1);
    end
  end

  // Clock each invalidation slot only when it is written
  for (genvar i = 0; i < INV_DEPTH; i++) begin : g_inv_slot
    logic        slot_clk;
    logic [32:0] inv_word;

    tl1_clock_gate u_gate (
      .clk       (l2_clk),
      .enable    (inv_take && inv_wbin[INV_AW-1:0] == i),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      inv_word <= inv_line_in;
    end

    assign inv_slots[33*i +: 33] = inv_word;
  end

  // Return invalidation credits
  tl1_sync #(
    .WIDTH  (INV_AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_inv_rptr_sync (
    .clk (l2_clk),
    .rst (l2_rst),
    .d   (inv_rptr_gray),
    .q   (inv_rptr_seen)
  );

  assign inv_free = live && (inv_freed ^ (inv_freed >> 1)) != inv_rptr_seen;

  always_ff @(posedge l2_clk) begin
    if (cross_reset) begin
      inv_freed <= '0;
      l2_inv_credit <= 1'b0;
    end
    else begin
      inv_freed <= inv_freed + (INV_AW + 1)'(inv_free);
      l2_inv_credit <= inv_free;
    end
  end

endmodule
