// Texture L1 slice testbench
`timescale 1ns/1fs

module tl1_tb;
  import tl1_tb_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic l2_clk = 0;
  logic core_rst_n = 0;
  logic l2_rst_n = 0;

  // request port
  logic        req_valid = 0;
  logic        req_ready;
  logic [1:0]  req_op = 0;
  logic [47:0] req_addr = 0;
  logic [7:0]  req_asid = 0;
  logic [3:0]  req_mask = 0;

  // response port
  logic          rsp_valid;
  logic          rsp_ready;
  logic [1023:0] rsp_data;
  logic [3:0]    rsp_mask;
  logic          rsp_error;

  // MMU link
  logic        mmu_link_up;
  logic        mmu_req_valid;
  logic [31:0] mmu_req_vpn;
  logic [7:0]  mmu_req_asid;
  logic        mmu_req_credit;
  logic        mmu_rsp_valid;
  logic [23:0] mmu_rsp_ppn;
  logic        mmu_rsp_fault;

  // L2 link
  logic         l2_link_up;
  logic         l2_req_valid;
  logic [32:0]  l2_req_line;
  logic [3:0]   l2_req_mask;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         l2_inv_valid;
  logic [32:0]  l2_inv_line;
  logic         l2_inv_credit;

  // scan
  logic        scan_en = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  tl1_slice dut (
    .core_clk       (core_clk),
    .l2_clk         (l2_clk),
    .core_rst_n     (core_rst_n),
    .l2_rst_n       (l2_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_asid       (req_asid),
    .req_mask       (req_mask),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_mask       (rsp_mask),
    .rsp_error      (rsp_error),
    .mmu_link_up    (mmu_link_up),
    .mmu_req_valid  (mmu_req_valid),
    .mmu_req_vpn    (mmu_req_vpn),
    .mmu_req_asid   (mmu_req_asid),
    .mmu_req_credit (mmu_req_credit),
    .mmu_rsp_valid  (mmu_rsp_valid),
    .mmu_rsp_ppn    (mmu_rsp_ppn),
    .mmu_rsp_fault  (mmu_rsp_fault),
    .l2_link_up     (l2_link_up),
    .l2_req_valid   (l2_req_valid),
    .l2_req_line    (l2_req_line),
    .l2_req_mask    (l2_req_mask),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .l2_inv_valid   (l2_inv_valid),
    .l2_inv_line    (l2_inv_line),
    .l2_inv_credit  (l2_inv_credit)
  );

  tl1_tb_mmu mmu (
    .core_clk       (core_clk),
    .mmu_link_up    (mmu_link_up),
    .mmu_req_valid  (mmu_req_valid),
    .mmu_req_vpn    (mmu_req_vpn),
    .mmu_req_asid   (mmu_req_asid),
    .mmu_req_credit (mmu_req_credit),
    .mmu_rsp_valid  (mmu_rsp_valid),
    .mmu_rsp_ppn    (mmu_rsp_ppn),
    .mmu_rsp_fault  (mmu_rsp_fault)
  );

  tl1_tb_l2 l2 (
    .l2_clk         (l2_clk),
    .l2_link_up     (l2_link_up),
    .l2_req_valid   (l2_req_valid),
    .l2_req_line    (l2_req_line),
    .l2_req_mask    (l2_req_mask),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .l2_inv_valid   (l2_inv_valid),
    .l2_inv_line    (l2_inv_line),
    .l2_inv_credit  (l2_inv_credit)
  );

  tl1_tb_sink sink (
    .core_clk  (core_clk),
    .rsp_ready (rsp_ready)
  );

  tl1_tb_scoreboard scoreboard (
    .core_clk      (core_clk),
    .l2_clk        (l2_clk),
    .core_rst_n    (core_rst_n),
    .l2_rst_n      (l2_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_asid      (req_asid),
    .req_mask      (req_mask),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_mask      (rsp_mask),
    .rsp_error     (rsp_error),
    .mmu_link_up   (mmu_link_up),
    .mmu_req_valid (mmu_req_valid),
    .l2_link_up    (l2_link_up),
    .l2_req_valid  (l2_req_valid)
  );

  // request driver
  op_t             req_q[$];
  bit              presenting;
  int              gap_left = -1;
  longint unsigned accept_digest;
  int              accept_count;

  // fold an accepted request into the digest (FNV-1a over its bytes)
  function automatic void fold_accepted(op_t o);
    logic [103:0] bytes = {6'd0, o.op, o.asid, o.addr, 4'd0, o.mask, 32'(o.gap)};
    for (int i = 0; i < 13; i++) accept_digest = (accept_digest ^ 64'(bytes[8*i +: 8])) * 64'h100000001b3;
    accept_count++;
  endfunction

  function automatic void restart_digest();
    accept_digest = 64'hcbf29ce484222325;
    accept_count  = 0;
  endfunction

  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      fold_accepted(req_q.pop_front());
      presenting = 0;
    end
    if (!presenting && req_q.size() > 0) begin
      if (gap_left < 0) gap_left = req_q[0].gap;
      if (gap_left == 0) begin
        presenting = 1;
        gap_left   = -1;
        drv_meta  <= req_q[0];
        req_valid <= 1;
        req_op    <= req_q[0].op;
        req_addr  <= req_q[0].addr;
        req_asid  <= req_q[0].asid;
        req_mask  <= req_q[0].mask;
      end else begin
        gap_left--;
      end
    end
    if (!presenting) begin
      req_valid <= 0;
      req_op    <= 2'(noise());
      req_addr  <= {noise(), noise()};
      req_asid  <= 8'(noise());
      req_mask  <= 4'(noise());
    end
  end

  // run control
  string test_name;
  int    seed = 1;
  real   watchdog_ns;

  // The watchdog counts cycles of the slower clock, because a run may be paced by either domain
  function automatic void set_watchdog(int n);
    watchdog_ns = n * ((core_period > l2_period) ? core_period : l2_period);
  endfunction

  task automatic push(op_t o);
    req_q.push_back(o);
  endtask

  function automatic op_t read_op(logic [7:0] asid, logic [47:0] va, logic [3:0] mask, int gap = 0);
    op_t o;
    o.op            = OP_READ;
    o.addr          = va;
    o.asid          = asid;
    o.mask          = mask;
    o.gap           = gap;
    o.id            = 0;
    o.must_error    = 0;
    o.must_good     = 0;
    o.exact_version = -1;
    o.same_as       = 0;
    return o;
  endfunction

  task automatic rd(logic [7:0] asid, logic [47:0] va, logic [3:0] mask = 4'hf, int gap = 0);
    push(read_op(asid, va, mask, gap));
  endtask

  task automatic rd_expect(int id, logic [7:0] asid, logic [47:0] va, logic [3:0] mask,
                           bit must_error = 0, bit must_good = 0, int exact_version = -1, int same_as = 0);
    op_t o = read_op(asid, va, mask);
    o.id            = id;
    o.must_error    = must_error;
    o.must_good     = must_good;
    o.exact_version = exact_version;
    o.same_as       = same_as;
    push(o);
  endtask

  // fields a packet ignores carry noise
  task automatic cfg(logic [1:0] op, logic [47:0] addr = 0, logic [7:0] asid = 0, int gap = 0);
    op_t o = read_op(asid, addr, 4'(noise()), gap);
    o.op = op;
    if (op == OP_ENABLE) o.addr = {noise(), 15'(noise()), addr[0]};
    if (op == OP_FLUSH || op == OP_ENABLE) o.asid = 8'(noise());
    if (op == OP_FLUSH || op == OP_FLUSH_ASID) o.addr = {noise(), 16'(noise())};
    push(o);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Wait until every request was accepted and answered. The loops poll at the falling
  // edge, after every process of the rising edge has run.
  task automatic drain(string what, int limit = 100000);
    int n = 0;
    @(negedge core_clk);
    while (req_q.size() > 0 || presenting || pend.size() > 0) begin
      @(negedge core_clk);
      n++;
      if (n > limit)
        fail($sformatf("%s: no progress (%0d requests queued, %0d READs outstanding)", what, req_q.size(), pend.size()));
    end
  endtask

  // drain, then wait for every invalidation to be acknowledged
  task automatic settle(string what);
    int n = 0;
    drain(what);
    while (inv_queue.size() > 0 || inv_sent_total != inv_ack_total + inv_dropped_total || l2_link_up !== 1'b1 || mmu_link_up !== 1'b1) begin
      @(negedge core_clk);
      n++;
      if (n > 20000) fail($sformatf("%s: invalidations or links did not settle", what));
    end
    cycles(4);
  endtask

  task automatic wait_links(string what);
    int n = 0;
    while (l2_link_up !== 1'b1 || mmu_link_up !== 1'b1) begin
      @(negedge core_clk);
      n++;
      if (n > 2000) fail($sformatf("%s: links did not come up", what));
    end
  endtask

  // A read that the core accepts before it has seen the L2 link fall is ordered before the reset,
  // so a case that needs the reset's valid-bit clear waits for the fall first
  task automatic wait_link_drop(string what);
    int n = 0;
    while (l2_link_up === 1'b1) begin
      @(negedge l2_clk);
      n++;
      if (n > 16) fail($sformatf("%s: l2_link_up did not fall after an L2 reset", what));
    end
  endtask

  function automatic int req_count(pline_t p);
    return l2_req_count.exists(p) ? l2_req_count[p] : 0;
  endfunction

  task automatic wait_req(pline_t p, int n, string what);
    int k = 0;
    while (req_count(p) < n) begin
      @(negedge core_clk);
      k++;
      if (k > 20000) fail($sformatf("%s: no L2 request for line %h", what, p));
    end
  endtask

  task automatic wait_lookup(logic [7:0] asid, logic [31:0] vpn, int n, string what);
    int k = 0;
    while (!mmu_log.exists(page_key(asid, vpn)) || mmu_log[page_key(asid, vpn)].size() < n) begin
      @(negedge core_clk);
      k++;
      if (k > 20000) fail($sformatf("%s: no MMU request for asid %0d vpn %h", what, asid, vpn));
    end
  endtask

  // send an invalidation and wait for its credit
  task automatic invalidate(pline_t p, string what);
    int target = inv_ack_total + inv_queue.size() + (inv_sent_total - inv_ack_total - inv_dropped_total) + 1;
    int k = 0;
    void'(l2_change(p));
    while (inv_ack_total < target) begin
      @(negedge core_clk);
      k++;
      if (k > 20000) fail($sformatf("%s: invalidation of %h not acknowledged", what, p));
    end
  endtask

  task automatic expect_requests(pline_t p, int prior, int n, string what);
    if (req_count(p) - prior != n)
      fail($sformatf("%s: %0d L2 requests for line %h, expected %0d", what, req_count(p) - prior, p, n));
  endtask

  // A core reset clears the allocation enable, so SET_ENABLE 1 is queued behind the request
  // presented across the reset and ahead of the rest
  bit enable_after_reset = 1;

  task automatic core_release();
    op_t o;
    core_rst_n = 1;
    if (!enable_after_reset) return;
    o = read_op(8'(noise()), {noise(), 15'(noise()), 1'b1}, 4'(noise()));
    o.op = OP_ENABLE;
    req_q.insert(presenting ? 1 : 0, o);
  endtask

  task automatic core_reset_pulse(int n);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (n) @(negedge core_clk);
    core_release();
  endtask

  task automatic l2_reset_pulse(int n);
    @(negedge l2_clk);
    l2_rst_n = 0;
    repeat (n) @(negedge l2_clk);
    l2_rst_n = 1;
  endtask

  // Queue an invalidation of a line no read uses once l2_link_up has fallen, so that a late model
  // sends it on the last edge of the drop latency. A second one, queued after the model has dropped
  // its traffic, goes out on the first edge after the link returns.
  task automatic invalidate_across_drop(int n, bit late, bit back);
    int k = 0;
    while (l2_link_up === 1'b1) begin
      @(negedge l2_clk);
      k++;
      if (k > 64) fail("l2_link_up did not fall for an invalidation across the drop");
    end
    if (late) void'(l2_change(make_pline(flood_ppn, 7, n)));
    repeat (DROP_LATENCY + 2) @(negedge l2_clk);
    if (!back) return;
    if (l2_link_up === 1'b1) fail("l2_link_up back before the return invalidation was queued");
    void'(l2_change(make_pline(flood_ppn, 6, n)));
  endtask

  task automatic check_no_dups(string what);
    note($sformatf("%s: %0d duplicate L2 requests", what, dup_count));
    if (dup_count != 0) fail($sformatf("%s: %0d L2 requests for lines that should have hit", what, dup_count));
  endtask

  function automatic void set_defaults();
    sink_mode       = 0;
    sink_pct        = 100;
    mmu_lat_min     = 4;
    mmu_lat_max     = 12;
    mmu_credit_min  = 1;
    mmu_credit_max  = 3;
    mmu_react       = -1;
    mmu_hold        = 0;
    mmu_late        = 0;
    l2_gap_pct      = 0;
    l2_credit_delay = 1;
    l2_credit_extra = 0;
    l2_react        = -1;
    l2_hold         = 0;
    l2_late         = 0;
    l2_inv_flood    = 0;
  endfunction

  // sustained hits and hit latency
  task automatic test_workload();
    logic [47:0] lines[$];
    int          base;
    int          lat_max = 0;
    int          a;
    int          b;
    real         gbps;
    real         line_rate = 128.0 / core_period;

    set_watchdog(40000);
    note("workload: warming 128 lines");
    mmu_map(1, 32'h100, 'h2100);
    for (int set = 0; set < 64; set++)
      for (int sub = 0; sub < 2; sub++) lines.push_back(make_va(32'h100, sub, set));
    foreach (lines[i]) rd(1, lines[i]);
    settle("workload warm-up");

    // measure single hits on an idle pipeline
    for (int i = 0; i < 8; i++) begin
      cycles(12);
      rd(1, lines[i * 13]);
      drain("workload latency");
      if (last_latency > lat_max) lat_max = last_latency;
    end

    note("workload: 2000 back-to-back hits");
    base = l2_reqs_total;
    rsp_times.delete();
    keep_rsp_times = 1;
    for (int i = 0; i < 2000; i++) rd(1, lines[(i * 5) % lines.size()]);
    drain("workload hits");
    keep_rsp_times = 0;
    if (l2_reqs_total != base) fail($sformatf("workload: %0d L2 requests during the hit stream", l2_reqs_total - base));

    a = 200;
    b = 1800;
    gbps = (b - a) * 128.0 / (rsp_times[b] - rsp_times[a]);
    $display("FIGURE hit_gbps %0.2f", gbps);
    $display("FIGURE hit_latency_cycles %0d", lat_max);
    if (gbps < line_rate - 1.0e-6) fail($sformatf("hit bandwidth %0.2f bytes/ns is below %0g", gbps, line_rate));
    if (lat_max > 6) fail($sformatf("hit latency %0d cycles is above 6", lat_max));
    check_no_dups("workload");
  endtask

  // every bank every cycle, fills at the full L2 rate
  task automatic test_power_virus();
    int          visit[64];
    int          ops;
    int          groups;
    int          n;
    int          set;
    int          u;
    bit          last_pattern;
    int          next_set;
    logic [47:0] pair[2];
    real         acc;
    real         share;
    real         ratio;
    int          base_rsp;
    int          total;
    int          a;
    int          b;
    longint      beats_a;
    longint      beats_b;
    longint      edge_a;
    longint      edge_b;
    real         t_a;
    real         t_b;
    real         duty;
    real         fill;

    set_watchdog(40000);
    pattern_mode = 1;

    // Miss a little under the L2's line rate, so that its queue never fills and stalls the request
    // port, and hit in the remaining cycles. The share is rounded down to a whole thousandth, which
    // keeps 0.296 and the request sequence of earlier releases at the specification's clocks.
    share = $floor(1000.0 * 0.987 * core_period / (4.0 * l2_period)) / 1000.0;

    // A group needs the two reads behind its miss, so at most one request in three misses. A core
    // clock slow enough for the L2 to deliver more leaves the fill rate short, and its check fails.
    if (share > 0.333) share = 0.333;
    ratio = 1.0 / share;

    for (int k = 0; k < 4; k++) mmu_map(1, 32'h200 + k, 'h3200 + k);

    // warm one line in every set
    note("power_virus: warming one line in every set");
    for (int s = 0; s < 64; s++) begin
      rd(1, make_va(32'h200, 0, s));
      visit[s] = 1;
    end
    settle("power_virus warm-up");
    l2_inv_flood = 1;
    restart_digest();

    // Each group misses one new line of a set and then reads that set's newest two lines in turn.
    // The miss leads its group, so the read two places behind it, which meets its tag write, is of
    // its own set. The next set is the first whose new line has the other data pattern than the
    // last bank operation, so the bank data alternate every cycle.
    acc = 0.0;
    ops = 0;
    groups = 0;
    last_pattern = 0;
    next_set = 0;
    while (ops < 3600) begin
      set = next_set;
      for (int k = 0; k < 64 && visit[set][0] == last_pattern; k++) set = (set + 1) % 64;
      next_set = (set + 1) % 64;
      u   = visit[set];
      n   = int'($floor(acc + ratio)) - int'($floor(acc));
      acc = acc + ratio;
      pair[0] = make_va(32'h200 + u / 8, u % 8, set);
      pair[1] = make_va(32'h200 + (u - 1) / 8, (u - 1) % 8, set);
      for (int i = 0; i < n; i++) rd(1, pair[i % 2]);
      last_pattern = (n % 2 == 1) ? u[0] : !u[0];
      visit[set]++;
      ops += n;
      groups++;
    end
    total    = ops;
    base_rsp = rsp_total;
    a = base_rsp + 500;
    b = base_rsp + total - 500;
    note($sformatf("power_virus: %0d requests in %0d groups", total, groups));

    // measure between two responses, away from the ramps
    while (rsp_total < a) @(negedge core_clk);
    beats_a = l2_beats;
    edge_a  = l2_edge;
    t_a     = $realtime;
    while (rsp_total < b) @(negedge core_clk);
    beats_b = l2_beats;
    edge_b  = l2_edge;
    t_b     = $realtime;
    drain("power_virus");
    l2_inv_flood = 0;
    note($sformatf("power_virus: miss share %0.3f, %0d requests accepted, digest 0x%016h", share, accept_count,
                   accept_digest));

    duty = (b - a) / ((t_b - t_a) / core_period);
    fill = real'(beats_b - beats_a) / real'(edge_b - edge_a);
    $display("FIGURE bank_duty %0.3f", duty);
    $display("FIGURE fill_beats_per_l2_cycle %0.3f", fill);
    note($sformatf("power_virus: window %0.0f core cycles, %0d responses, %0d fill beats, %0d invalidations",
                   (t_b - t_a) / core_period, b - a, beats_b - beats_a, inv_ack_total));
    if ((t_b - t_a) / core_period < 2000.0) fail("power_virus: steady window shorter than 2000 cycles");
    if (rsp_full != rsp_total) fail("power_virus: a response without all four sectors");
    if (duty < 0.95) fail($sformatf("bank duty %0.3f is below 0.95", duty));
    if (fill < 0.95) fail($sformatf("fill rate %0.3f beats per l2 cycle is below 0.95", fill));
    settle("power_virus end");
    check_no_dups("power_virus");
  endtask

  // misses only, measured at the L2 port
  task automatic test_fill_rate();
    int     base_rsp;
    int     a;
    int     b;
    longint beats_a;
    longint beats_b;
    longint edge_a;
    longint edge_b;
    int     reqs_a;
    int     reqs_b;
    real    t_a;
    real    t_b;
    real    fill;
    real    req_rate;

    set_watchdog(40000);
    for (int k = 0; k < 8; k++) mmu_map(1, 32'h300 + k, 'h4300 + k);
    for (int k = 0; k < 8; k++) rd(1, make_va(32'h300 + k, 7, 63));
    settle("fill_rate warm-up");

    note("fill_rate: 1200 misses back to back");
    base_rsp = rsp_total;
    for (int i = 0; i < 1200; i++) rd(1, make_va(32'h300 + i / 448, (i / 64) % 7, i % 64));
    a = base_rsp + 100;
    b = base_rsp + 1100;
    while (rsp_total < a) @(negedge core_clk);
    beats_a = l2_beats;
    edge_a  = l2_edge;
    reqs_a  = l2_reqs_total;
    t_a     = $realtime;
    while (rsp_total < b) @(negedge core_clk);
    beats_b = l2_beats;
    edge_b  = l2_edge;
    reqs_b  = l2_reqs_total;
    t_b     = $realtime;
    drain("fill_rate");

    fill     = real'(beats_b - beats_a) / real'(edge_b - edge_a);
    req_rate = (reqs_b - reqs_a) / (t_b - t_a);
    $display("FIGURE l2_requests_per_ns %0.3f", req_rate);
    $display("FIGURE fill_beats_per_l2_cycle %0.3f", fill);
    if (fill < 0.95) fail($sformatf("fill rate %0.3f beats per l2 cycle is below 0.95", fill));
    check_no_dups("fill_rate");
  endtask

  // mixed traffic over a small pool
  typedef struct {
    logic [7:0]  asid;
    logic [31:0] vpn;
  } page_t;

  page_t       rand_pages[$];
  int          rand_ppns[$];
  int          rand_sets[$];
  int          rand_subs[$];
  bit          background_on;

  function automatic pline_t random_pool_line();
    return make_pline(rand_ppns[rnd() % rand_ppns.size()], rand_subs[rnd() % rand_subs.size()],
                      rand_sets[rnd() % rand_sets.size()]);
  endfunction

  task automatic random_background();
    page_t pg;
    int    r;
    int    step = 0;
    while (background_on) begin
      cycles(rnd_range(10, 60));
      r = rnd_range(0, 99);
      pg = rand_pages[rnd() % rand_pages.size()];
      step++;

      // link resets now and then, and a core reset more rarely
      if (step % 61 == 30) begin
        l2_reset_pulse(rnd_range(1, LINK_HOLD));
        note($sformatf("random: L2 reset, %0d responses", rsp_total));
      end else if (step % 157 == 100) begin
        core_reset_pulse(rnd_range(1, 4));
        note($sformatf("random: core reset, %0d responses", rsp_total));
      end else if (r < 70) begin
        void'(l2_change(random_pool_line()));
      end else if (r < 80) begin
        mmu_map(pg.asid, pg.vpn, rand_ppns[rnd() % rand_ppns.size()]);
      end else if (r < 84) begin
        mmu_unmap(pg.asid, pg.vpn);
      end else if (r < 88) begin
        mmu_unmap(pg.asid, pg.vpn);
        map_after_fault[page_key(pg.asid, pg.vpn)] = rand_ppns[rnd() % rand_ppns.size()];
      end else if (r < 92) begin
        sink_mode = rnd_range(0, 2);
        sink_pct  = rnd_range(30, 100);
      end else if (r < 96) begin
        mmu_lat_min     = rnd_range(1, 10);
        mmu_lat_max     = mmu_lat_min + rnd_range(0, 40);
        mmu_credit_min  = rnd_range(1, 4);
        mmu_credit_max  = mmu_credit_min + rnd_range(0, 20);
      end else begin
        l2_gap_pct      = rnd_range(0, 60);
        l2_credit_extra = rnd_range(0, 20);
      end
    end
  endtask

  task automatic test_random();
    op_t         ops[$];
    page_t       pg;
    page_t       hot_pg[$];
    int          hot_sub[$];
    int          hot_set[$];
    int          enable_off_left;
    int          r;
    int          k;
    int          sub;
    int          set;
    logic [3:0]  mask;

    set_watchdog(150000);
    for (int a = 1; a <= 3; a++)
      for (int v = 0; v < 2; v++) begin
        pg.asid = a;
        pg.vpn  = 32'h40 + v;
        rand_pages.push_back(pg);
      end
    for (int i = 0; i < 5; i++) rand_ppns.push_back('h5000 + i * 3);
    rand_sets = '{9, 10, 41};
    rand_subs = '{0, 1, 2, 5};
    foreach (rand_pages[i]) mmu_map(rand_pages[i].asid, rand_pages[i].vpn, rand_ppns[rnd() % rand_ppns.size()]);
    mmu_unmap(rand_pages[3].asid, rand_pages[3].vpn);
    mmu_lat_max = 30;
    l2_gap_pct  = 20;
    sink_mode   = 1;
    sink_pct    = 70;

    // Calm segments read lines of their own set and pages, which nothing else touches,
    // so a repeated L2 request there is counted as a duplicate.
    mmu_map(1, 32'h48, 'h5100);
    mmu_map(2, 32'h49, 'h5103);

    // the whole stream is drawn before the run starts
    enable_off_left = -1;
    for (int i = 0; i < 3000; i++) begin
      if ((i / 250) % 4 == 3 && enable_off_left < 0) begin
        pg.asid = chance(50) ? 1 : 2;
        pg.vpn  = (pg.asid == 1) ? 32'h48 : 32'h49;
        sub     = rnd_range(0, 3);
        for (int j = 0; j < 6; j++)
          ops.push_back(read_op(pg.asid, make_va(pg.vpn, sub, 12), 4'(rnd()),
                                (j == 0) ? 40 : (chance(70) ? 0 : rnd_range(1, 3))));
        i += 5;
        continue;
      end
      r = rnd_range(0, 999);
      if (enable_off_left == 0) begin
        ops.push_back(read_op(8'(noise()), {noise(), 16'(noise() | 1)}, 4'(noise())));
        ops[$].op = OP_ENABLE;
        enable_off_left = -1;
        continue;
      end
      if (enable_off_left > 0) enable_off_left--;
      if (r < 6 && enable_off_left < 0) begin
        ops.push_back(read_op(8'(noise()), {noise(), 16'(noise() & ~1)}, 4'(noise())));
        ops[$].op = OP_ENABLE;
        enable_off_left = rnd_range(5, 30);
      end else if (r < 12) begin
        ops.push_back(read_op(8'(noise()), {noise(), 16'(noise())}, 4'(noise())));
        ops[$].op = OP_FLUSH;
      end else if (r < 20) begin
        ops.push_back(read_op(rnd_range(1, 3), {noise(), 16'(noise())}, 4'(noise())));
        ops[$].op = OP_FLUSH_ASID;
      end else if (r < 60 && hot_pg.size() > 0) begin
        // a run on one line, most of it hits
        k = rnd() % hot_pg.size();
        for (int j = 0; j < 6; j++)
          ops.push_back(read_op(hot_pg[k].asid, make_va(hot_pg[k].vpn, hot_sub[k], hot_set[k]),
                                (j == 0) ? 4'hf : 4'(rnd()), chance(70) ? 0 : rnd_range(1, 3)));
      end else begin
        if (hot_pg.size() > 0 && chance(55)) begin
          k   = rnd() % hot_pg.size();
          pg  = hot_pg[k];
          sub = hot_sub[k];
          set = hot_set[k];
        end else begin
          pg  = rand_pages[rnd() % rand_pages.size()];
          sub = rand_subs[rnd() % rand_subs.size()];
          set = rand_sets[rnd() % rand_sets.size()];
          hot_pg.push_back(pg);
          hot_sub.push_back(sub);
          hot_set.push_back(set);
          if (hot_pg.size() > 6) begin
            void'(hot_pg.pop_front());
            void'(hot_sub.pop_front());
            void'(hot_set.pop_front());
          end
        end
        mask = 4'(rnd());
        ops.push_back(read_op(pg.asid, {make_va(pg.vpn, sub, set)} | 48'(rnd() % 128), mask,
                              chance(60) ? 0 : rnd_range(1, 6)));
      end
    end
    if (enable_off_left >= 0) begin
      ops.push_back(read_op(0, 48'h1, 0));
      ops[$].op = OP_ENABLE;
    end

    note($sformatf("random: seed %0d, %0d packets", seed, ops.size()));
    background_on = 1;
    fork
      random_background();
    join_none
    foreach (ops[i]) begin
      push(ops[i]);
      if (i % 500 == 499) begin
        while (req_q.size() > 50) @(posedge core_clk);
        note($sformatf("random: %0d packets queued, %0d responses", i + 1, rsp_total));
      end
    end
    drain("random", 400000);
    background_on = 0;
    sink_mode = 0;
    cycles(100);
    note($sformatf("random: %0d faults, %0d invalidations acknowledged", mmu_faults, inv_ack_total));
    check_no_dups("random");
  endtask

  // wait until credits and a partly sent fill are in flight
  task automatic wait_in_flight(bit need_mmu, string what);
    int k = 0;
    while (!(l2_fill_active && l2_credit_pending > 0 && (!need_mmu || mmu_credit_pending > 0))) begin
      @(posedge core_clk);
      k++;
      if (k > 5000) fail($sformatf("%s: never had a fill and a credit in flight", what));
    end
  endtask

  // Fill every way of every set from one page, so that a reset must clear each line
  task automatic fill_every_line(logic [7:0] asid, logic [31:0] vpn, int ppn, ref int prior[256], input string what);
    cfg(OP_FLUSH);
    for (int sub = 0; sub < ways; sub++)
      for (int set = 0; set < set_count; set++) rd(asid, make_va(vpn, sub, set));
    settle(what);
    for (int line = 0; line < 4 * set_count; line++) prior[line] = req_count(make_pline(ppn, line % 4, line / 4));
  endtask

  // every line misses once after the reset
  task automatic reread_every_line(logic [7:0] asid, logic [31:0] vpn, int ppn, int prior[256], string what);
    for (int line = 0; line < 4 * set_count; line++) rd(asid, make_va(vpn, line % 4, line / 4));
    settle(what);
    for (int line = 0; line < 4 * set_count; line++)
      expect_requests(make_pline(ppn, line % 4, line / 4), prior[line], 1,
                      $sformatf("%s, set %0d way %0d", what, line / 4, line % 4));
  endtask

  // A core reset and an L2 reset overlap in mid-traffic. Order 0 releases the core first, order 1
  // the L2. Reads stay presented across the core reset, and one more is queued on the first core
  // edge after the L2 pin rises.
  task automatic overlapped_resets();
    int prior[256];
    int k;

    for (int k = 0; k < 8; k++) mmu_map(1, 32'h180 + k, 'h6800 + k * 16);
    for (int order = 0; order < 2; order++) begin
      if (order == 0) note("core_reset: core and L2 resets overlapped, the core released first");
      else note("core_reset: core and L2 resets overlapped, the L2 released first");
      fill_every_line(1, 32'h180 + order, 'h6800 + order * 16, prior, "core_reset overlap warm-up");
      for (int i = 0; i < 40; i++)
        rd(1, make_va(32'h182 + (i % 4), (i / 4) % 8, (i * 11 + order) % 64), 4'(i + 1), rnd_range(0, 2));
      wait_in_flight(1, "core_reset overlap");
      for (int i = 0; i < 12; i++) rd(1, make_va(32'h186 + (i % 2), 5, (i * 5 + order) % 64), 4'hf);
      foreach (req_q[i]) req_q[i].gap = 0;
      if (!presenting) gap_left = 0;
      @(posedge core_clk);

      if (order == 0) begin
        @(negedge l2_clk);
        l2_rst_n = 0;
        repeat (3) @(negedge l2_clk);
        core_reset_pulse(6);
        if (!presenting || req_valid !== 1'b1) fail("core_reset overlap: no request presented when the core reset ended");
        k = 0;
        while (req_q.size() != 0 || presenting) begin
          @(negedge core_clk);
          k++;
          if (k > 2000) fail("core_reset overlap: reads not taken while the L2 link was down");
        end
        cycles(10);
        if (l2_link_up !== 1'b0) fail("core_reset overlap: l2_link_up high during the L2 reset");
        @(negedge l2_clk);
        l2_rst_n = 1;
        rd(1, make_va(32'h180, 1, 7));
      end else begin
        @(negedge core_clk);
        core_rst_n = 0;
        cycles(3);
        l2_reset_pulse(8);
        rd(1, make_va(32'h181, 2, 9));
        cycles(20);
        @(negedge core_clk);
        core_release();
        if (!presenting || req_valid !== 1'b1) fail("core_reset overlap: no request presented when the core reset ended");
      end
      wait_links("core_reset overlap");
      settle("core_reset overlap");
      reread_every_line(1, 32'h180 + order, 'h6800 + order * 16, prior, "core_reset: line read after overlapped resets");
    end
  endtask

  // Reads after a core reset miss without allocating, a second read of a line included, until
  // SET_ENABLE 1. The first read after it allocates, so the next read of its line hits.
  task automatic no_allocate_until_enable(logic [47:0] va, pline_t pa, string what);
    int base = req_count(pa);
    rd(1, va);
    settle(what);
    rd(1, va);
    settle(what);
    expect_requests(pa, base, 2, $sformatf("%s: line read twice before SET_ENABLE 1", what));
    cfg(OP_ENABLE, 48'h1);
    rd(1, va);
    rd(1, va);
    settle(what);
    expect_requests(pa, base, 3, $sformatf("%s: line read twice after SET_ENABLE 1", what));
  endtask

  // A core reset in mid-traffic clears the enable again. A line allocated before it misses after
  // the following SET_ENABLE 1 and then hits.
  task automatic enable_cleared_by_core_reset();
    logic [47:0] x_va = make_va(32'h189, 1, 22);
    pline_t      x_pa = make_pline('h6900, 1, 22);
    int          base;

    note("core_reset: a core reset in mid-traffic clears the allocation enable");
    mmu_map(1, 32'h189, 'h6900);
    mmu_map(1, 32'h18a, 'h6a00);
    rd(1, x_va);
    settle("core_reset enable warm-up");
    for (int i = 0; i < 30; i++) rd(1, make_va(32'h18a, i % 8, (i * 3) % 64), 4'(i + 1));
    wait_in_flight(0, "core_reset enable");
    enable_after_reset = 0;
    core_reset_pulse(3);
    enable_after_reset = 1;
    cycles(8);
    wait_links("core_reset enable");
    settle("core_reset enable");
    no_allocate_until_enable(make_va(32'h189, 2, 23), make_pline('h6900, 2, 23), "core_reset: after a mid-traffic reset");
    base = req_count(x_pa);
    rd(1, x_va);
    rd(1, x_va);
    settle("core_reset enable re-read");
    expect_requests(x_pa, base, 1, "core_reset: line allocated before the reset, read after SET_ENABLE 1");
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int          pulses[6] = '{1, 2, 3, LINK_HOLD, 1, 2};
    int          prior;
    logic [47:0] last_va;
    pline_t      last_pa;
    int          base;
    int          prior_all[256];

    set_watchdog(60000);
    for (int k = 0; k < 128; k++) mmu_map(1, 32'h100 + k, 'h6000 + k * 5);
    mmu_lat_min     = 6;
    mmu_lat_max     = 20;
    mmu_credit_min  = 60;
    mmu_credit_max  = 120;
    mmu_react       = DROP_LATENCY;
    l2_gap_pct      = 30;
    l2_credit_delay = 6;
    l2_react        = DROP_LATENCY;

    note("core_reset: no allocation after the power-on reset until SET_ENABLE 1");
    mmu_map(1, 32'h189, 'h6900);
    no_allocate_until_enable(make_va(32'h189, 0, 21), make_pline('h6900, 0, 21), "core_reset: after power-on");

    foreach (pulses[p]) begin
      note($sformatf("core_reset: pulse of %0d core cycles", pulses[p]));
      for (int i = 0; i < 40; i++) begin
        rd(1, make_va(32'h100 + p * 16 + (i % 8), (i / 8) % 4, (i * 7 + p) % 64), 4'(i + 1), rnd_range(0, 2));
      end
      wait_in_flight(1, "core_reset");

      // requests stay presented across the reset, so the first cycle after it has one
      for (int i = 0; i < 12; i++) rd(1, make_va(32'h108 + p * 16 + (i % 6), 1, (i * 5 + p) % 64), 4'hf);
      foreach (req_q[i]) req_q[i].gap = 0;
      if (!presenting) gap_left = 0;
      @(posedge core_clk);
      prior = scoreboard.ready_low_in_reset;
      mmu_late = p >= 4;
      l2_late  = p >= 4;
      if (l2_late) begin
        fork
          invalidate_across_drop(p, 1, 0);
        join_none
      end
      core_reset_pulse(pulses[p]);
      if (!presenting || req_valid !== 1'b1) fail("core_reset: no request presented when the reset ended");
      wait_links("core_reset");
      settle("core_reset");
      if (scoreboard.ready_low_in_reset == prior) fail("core_reset: no request was presented during the reset");
    end
    mmu_late = 0;
    l2_late  = 0;
    need_reach("core_reset: MMU drop latency", reach_mmu_drop, DROP_LATENCY);
    need_reach("core_reset: L2 drop latency", reach_l2_drop, DROP_LATENCY);

    // The only line read between two resets misses after the second, with one new L2 request
    for (int len = 2; len <= 4; len += 2) begin
      note($sformatf("core_reset: the only line read between two resets misses after a pulse of %0d", len));
      last_va = make_va(32'h160, 2, 33);
      last_pa = make_pline('h6000 + 'h60 * 5, 2, 33);
      core_reset_pulse(2);
      cycles(8);
      wait_links("core_reset last line");
      rd(1, last_va);
      settle("core_reset last line");
      core_reset_pulse(len);
      cycles(8);
      wait_links("core_reset last line");
      base = req_count(last_pa);
      rd(1, last_va);
      settle("core_reset last line again");
      expect_requests(last_pa, base, 1, "core_reset: only line read between two resets");
    end

    // miss every page in the translation cache with credits returned late
    mmu_credit_min = 30;
    mmu_credit_max = 40;
    for (int i = 0; i < 10; i++) rd(1, make_va(32'h170 + i, 3, i), 4'hf);
    settle("core_reset credits");

    note("core_reset: every way of every set after a core reset");
    mmu_map(1, 32'h188, 'h6700);
    fill_every_line(1, 32'h188, 'h6700, prior_all, "core_reset every line warm-up");
    core_reset_pulse(2);
    cycles(8);
    wait_links("core_reset every line");
    reread_every_line(1, 32'h188, 'h6700, prior_all, "core_reset: line read after the reset");

    overlapped_resets();
    enable_cleared_by_core_reset();
    check_no_dups("core_reset");
  endtask

  // After an L2 reset a late sequence of miss A links its way to A's entry while new line B holds
  // the way. B faults, and a sector miss C on B's line is probed as B's error retire clears the
  // valid bits, so C keeps its own sector in a way that looks linked. C must still run its
  // reverse-map sequence, or an invalidation of its line would find no entry. The exact cycle of
  // the retire depends on the pipeline, so C is sent at each offset from B's fault.
  task automatic sector_miss_beside_error(int offset);
    logic [47:0] a_va = make_va(32'h3a, 0, 61);
    logic [47:0] c_va = make_va(32'h3b, 1, 61);
    pline_t      c_pa = make_pline('h7310, 1, 61);
    page_key_t   a_key = page_key(2, 32'h3a);
    page_key_t   b_key = page_key(2, 32'h3b);
    int          id = 1000 + offset * 4;
    int          seen;
    int          base;
    int          k;

    cfg(OP_FLUSH);
    mmu_map(2, 32'h3a, 'h7300);
    mmu_unmap(2, 32'h3b);
    map_after_fault[b_key] = 'h7310;
    settle("l2_reset sector miss warm-up");
    base = req_count(c_pa);

    // A waits for a slow translation across the reset, B takes its way after the drop
    slow_lat[a_key] = 150;
    seen = mmu_log.exists(a_key) ? mmu_log[a_key].size() : 0;
    rd_expect(id, 2, a_va, 4'b0001, 0, 1);
    wait_lookup(2, 32'h3a, seen + 1, "l2_reset sector miss");
    l2_reset_pulse(2);
    wait_link_drop("l2_reset sector miss");
    cycles(8);
    seen = mmu_log.exists(b_key) ? mmu_log[b_key].size() : 0;
    rd_expect(id + 1, 2, c_va, 4'b0001, 1);

    // hold B's fault until A has retired, then send C at the chosen offset from it
    wait_lookup(2, 32'h3b, seen + 1, "l2_reset sector miss");
    mmu_hold = 1;
    k = 0;
    while (!rsp_by_id.exists(id)) begin
      @(negedge core_clk);
      k++;
      if (k > 5000) fail("l2_reset sector miss: A never returned");
    end
    cycles(4);
    @(negedge core_clk);
    mmu_hold = 0;
    cycles(offset);
    @(negedge core_clk);
    rd_expect(id + 2, 2, c_va, 4'b0010, 0, 1);
    settle("l2_reset sector miss");

    // C's line must leave the cache with its invalidation
    invalidate(c_pa, "l2_reset sector miss");
    rd_expect(id + 3, 2, c_va, 4'b0010, 0, 1, version_now(c_pa));
    settle("l2_reset sector miss re-read");
    expect_requests(c_pa, base, 2, $sformatf("l2_reset: sector miss at offset %0d after its invalidation", offset));
  endtask

  // L2 reset alone in mid-traffic
  task automatic test_l2_reset();
    int          pulses[6] = '{1, 2, 3, LINK_HOLD, 1, 3};
    logic [47:0] resident[$];
    pline_t      res_pa[$];
    int          prior[$];
    logic [47:0] va;
    pline_t      x;
    pline_t      y;
    int          base;
    int unsigned v;
    int          n;
    int          all_prior[256];

    set_watchdog(120000);
    for (int k = 0; k < 8; k++) mmu_map(2, 32'h20 + k, 'h7000 + k * 3);
    for (int k = 0; k < 8; k++) mmu_map(2, 32'h30 + k, 'h7100 + k * 3);
    for (int i = 0; i < 16; i++) begin
      resident.push_back(make_va(32'h20 + (i % 4), i % 3, 20 + i));
      res_pa.push_back(make_pline('h7000 + (i % 4) * 3, i % 3, 20 + i));
    end
    l2_gap_pct      = 30;
    l2_credit_delay = 6;
    l2_react        = DROP_LATENCY;

    foreach (pulses[p]) begin
      note($sformatf("l2_reset: pulse of %0d l2 cycles", pulses[p]));
      foreach (resident[i]) rd(2, resident[i]);
      settle("l2_reset warm-up");

      // fills in flight, then a translation that stays pending across the reset
      for (int i = 0; i < 30; i++) rd(2, make_va(32'h24 + (i % 4), 3 + (i % 5), i + 2 * p), 4'(i + 1));
      slow_lat[page_key(2, 32'h30 + p)] = 400;
      rd_expect(100 + p, 2, make_va(32'h30 + p, 2, 50), 4'hf, 0, 1);
      for (int i = 0; i < 6; i++) rd(2, make_va(32'h20 + (i % 4), 5, 40 + i + p), 4'(i + 1));
      wait_lookup(2, 32'h30 + p, 1, "l2_reset");
      wait_in_flight(0, "l2_reset");
      l2_late = p >= 4;
      fork
        invalidate_across_drop(p, l2_late, 1);
        l2_reset_pulse(pulses[p]);
        begin
          // an access in the first core cycle after the reset ends
          @(posedge l2_rst_n);
          if (req_q.size() != 0 || presenting) fail("l2_reset: requests still queued when the reset ended");
          rd(2, resident[p]);
        end
      join
      wait_links("l2_reset");
      settle("l2_reset");

      // re-read the lines: each must miss
      prior.delete();
      foreach (res_pa[i]) prior.push_back(req_count(res_pa[i]));
      foreach (resident[i]) if (i != p) rd(2, resident[i]);
      settle("l2_reset re-read");
      foreach (res_pa[i])
        if (i != p) expect_requests(res_pa[i], prior[i], 1, "l2_reset: line read after the reset");
    end
    l2_late = 0;
    need_reach("l2_reset: L2 drop latency", reach_l2_drop, DROP_LATENCY);
    if (reach_l2_return != 1)
      fail($sformatf("l2_reset: first invalidation %0d l2 cycles after l2_link_up rose, not 1", reach_l2_return));

    // hold fills: misses sent and not filled return rsp_error, and so does a hit behind them
    note("l2_reset: misses held in the L2 across a reset");
    l2_hold = 1;
    x = make_pline('h7000 + 9, 6, 12);
    rd_expect(200, 2, make_va(32'h23, 6, 12), 4'b0001, 1);
    rd_expect(201, 2, make_va(32'h23, 6, 12), 4'b0001, 1);
    rd_expect(202, 2, make_va(32'h22, 6, 13), 4'hf, 1);
    rd_expect(203, 2, make_va(32'h21, 6, 14), 4'hf, 1);
    wait_req(x, req_count(x) + 1, "l2_reset hold");
    wait_req(make_pline('h7000 + 3, 6, 14), 1, "l2_reset hold");
    cycles(20);
    l2_reset_pulse(3);
    l2_hold = 0;
    wait_links("l2_reset hold");
    settle("l2_reset hold");
    rd_expect(204, 2, make_va(32'h23, 6, 12), 4'b0001, 0, 1);
    settle("l2_reset hold re-read");

    // invalidate a resident line shortly before the reset
    for (int off = 0; off < 4; off++) begin
      note($sformatf("l2_reset: invalidation %0d l2 cycles before the reset", off));
      va = make_va(32'h21, 7, 40 + off);
      y  = make_pline('h7000 + 3, 7, 40 + off);
      rd(2, va);
      settle("l2_reset inv warm-up");
      n = inv_sent_total;
      @(posedge l2_clk);
      v = l2_change(y);
      while (inv_sent_total == n) @(posedge l2_clk);
      repeat (off) @(posedge l2_clk);
      l2_reset_pulse(2);
      wait_link_drop("l2_reset inv");
      wait_links("l2_reset inv");
      base = req_count(y);
      rd_expect(300 + off, 2, va, 4'hf, 0, 1, v);
      settle("l2_reset inv read");
      expect_requests(y, base, 1, "l2_reset: line invalidated before the reset");
    end

    note("l2_reset: every way of every set after an L2 reset");
    mmu_map(2, 32'h28, 'h7400);
    fill_every_line(2, 32'h28, 'h7400, all_prior, "l2_reset every line warm-up");
    l2_reset_pulse(2);
    wait_link_drop("l2_reset every line");
    wait_links("l2_reset every line");
    reread_every_line(2, 32'h28, 'h7400, all_prior, "l2_reset: line read after the reset");

    // an L2 reset alone leaves the allocation enable as it was, set or clear
    note("l2_reset: the allocation enable across an L2 reset");
    for (int value = 1; value >= 0; value--) begin
      va = make_va(32'h28, 4 + value, 3);
      y  = make_pline('h7400, 4 + value, 3);
      cfg(OP_ENABLE, 48'(value));
      settle("l2_reset enable warm-up");
      l2_reset_pulse(2);
      wait_link_drop("l2_reset enable");
      wait_links("l2_reset enable");
      base = req_count(y);
      rd(2, va);
      settle("l2_reset enable");
      rd(2, va);
      settle("l2_reset enable");
      expect_requests(y, base, 2 - value, $sformatf("l2_reset: line read twice after an L2 reset with the enable at %0d", value));
    end
    cfg(OP_ENABLE, 48'h1);

    note("l2_reset: sector miss beside an error retire after the reset");
    for (int offset = 0; offset < 12; offset++) sector_miss_beside_error(offset);
    check_no_dups("l2_reset");
  endtask

  // Line number 4 * set + way of the checkerboard. Lines are read in order after a flush, so each
  // takes the lowest free way of its set, and their distinct VA[14:13] keep every reverse-map
  // entry apart.
  function automatic logic [7:0] checker_asid(int line);
    int set = line / 4;
    return ($countones(set) + line % 4) % 2 ? 13 : 12;
  endfunction

  function automatic logic [47:0] checker_va(int line);
    return make_va(checker_asid(line) == 12 ? 32'h120 : 32'h130, line % 4, line / 4);
  endfunction

  function automatic pline_t checker_pa(int line);
    return make_pline(checker_asid(line) == 12 ? 'h8100 : 'h8200, line % 4, line / 4);
  endfunction

  // Tags and pseudo-LRU tree of every set for reads of one page, following the plan's replacement
  // rule, so that a wrong victim shows as a missing or extra L2 request
  int         shadow_sub[64][4];
  logic [2:0] shadow_lru[64];
  int         shadow_miss[64][8];
  int         shadow_prior[64][8];

  // Loop bounds are variables, so that the simulator keeps these loops rolled
  int set_count = 64;
  int ways = 4;
  int victim_cases = 5;
  int rounds = 24;

  function automatic void shadow_flush();
    foreach (shadow_sub[set, way]) shadow_sub[set][way] = -1;
  endfunction

  task automatic shadow_read(logic [7:0] asid, logic [31:0] vpn, int sub, int set, bit alloc);
    int way = -1;
    rd(asid, make_va(vpn, sub, set));
    if (!alloc) begin
      shadow_miss[set][sub]++;
      return;
    end
    for (int w = 0; w < 4; w++) if (shadow_sub[set][w] == sub) way = w;
    if (way < 0) begin
      for (int w = 3; w >= 0; w--) if (shadow_sub[set][w] < 0) way = w;
      if (way < 0) way = shadow_lru[set][0] ? 2 + shadow_lru[set][2] : shadow_lru[set][1];
      shadow_sub[set][way] = sub;
      shadow_miss[set][sub]++;
    end
    shadow_lru[set][0] = way < 2;
    if (way >= 2) shadow_lru[set][2] = way == 2;
    else shadow_lru[set][1] = way == 0;
  endtask

  task automatic shadow_check(int ppn, string what);
    for (int set = 0; set < set_count; set++)
      for (int sub = 0; sub < 2 * ways; sub++)
        expect_requests(make_pline(ppn, sub, set), shadow_prior[set][sub], shadow_miss[set][sub],
                        $sformatf("%s, set %0d line %0d", what, set, sub));
  endtask

  // Every victim choice of the tree, then no-allocate reads that must leave it alone, then random
  // reads of eight lines a set. The eight lines share four reverse-map indexes two by two, so no
  // reverse-map eviction disturbs the count.
  task automatic replacement_every_set();
    int hits[5][$] = '{'{}, '{0, 2}, '{0}, '{2, 1}, '{}};

    note("flush: each victim choice and no-allocate reads in every set");
    mmu_map(15, 32'h150, 'h8300);
    foreach (shadow_miss[set, sub]) begin
      shadow_miss[set][sub]  = 0;
      shadow_prior[set][sub] = req_count(make_pline('h8300, sub, set));
    end
    for (int c = 0; c < victim_cases; c++) begin
      cfg(OP_FLUSH);
      shadow_flush();
      for (int sub = 0; sub < ways; sub++)
        for (int set = 0; set < set_count; set++) shadow_read(15, 32'h150, sub, set, 1);
      foreach (hits[c][i])
        for (int set = 0; set < set_count; set++) shadow_read(15, 32'h150, hits[c][i], set, 1);
      if (c == 4) begin
        cfg(OP_ENABLE, 48'h0);
        for (int set = 0; set < set_count; set++) begin
          shadow_read(15, 32'h150, 5, set, 0);
          shadow_read(15, 32'h150, 1, set, 0);
        end
        cfg(OP_ENABLE, 48'h1);
      end
      for (int set = 0; set < set_count; set++) shadow_read(15, 32'h150, 4 + c % 4, set, 1);
      for (int sub = 0; sub < ways; sub++)
        for (int set = 0; set < set_count; set++) shadow_read(15, 32'h150, sub, set, 1);
      settle("flush victim choice");
      shadow_check('h8300, $sformatf("flush: victim case %0d", c));
    end

    note("flush: random reads of eight lines a set, with no-allocate rounds");
    for (int round = 0; round < rounds; round++) begin
      if (round % 6 == 5) cfg(OP_ENABLE, 48'h0);
      for (int set = 0; set < set_count; set++) shadow_read(15, 32'h150, rnd_range(0, 7), set, round % 6 != 5);
      if (round % 6 == 5) cfg(OP_ENABLE, 48'h1);
    end
    settle("flush random replacement");
    shadow_check('h8300, "flush: random replacement");
  endtask

  // A per-ASID flush must unlink the ways it clears. Line P owns macro 0's entry and the flushed
  // line B macro 1's at the same index, with B's way left invalid behind the new line Y. If B
  // still looked linked, Y would evict P.
  task automatic walk_unlinks_every_set();
    int prior_p[64];
    int prior_y[64];

    note("flush: per-ASID flush unlinks its ways in every set");
    mmu_map(13, 32'h131, 'h8400);
    mmu_map(12, 32'h121, 'h8500);
    mmu_map(13, 32'h132, 'h8600);

    // make both entries of each index valid, so P takes macro 0
    cfg(OP_FLUSH);
    for (int set = 0; set < set_count; set++) rd(13, make_va(32'h132, 0, set));
    for (int set = 0; set < set_count; set++) rd(13, make_va(32'h132, 4, set));
    settle("flush unlink warm-up");
    cfg(OP_FLUSH);
    for (int set = 0; set < set_count; set++) begin
      prior_p[set] = req_count(make_pline('h8400, 0, set));
      prior_y[set] = req_count(make_pline('h8400, 4, set));
    end
    for (int set = 0; set < set_count; set++) rd(13, make_va(32'h131, 0, set));
    for (int set = 0; set < set_count; set++) rd(13, make_va(32'h131, 1, set));
    for (int set = 0; set < set_count; set++) rd(12, make_va(32'h121, 2, set));
    for (int set = 0; set < set_count; set++) rd(12, make_va(32'h121, 4, set));
    settle("flush unlink fill");
    cfg(OP_FLUSH_ASID, 0, 12);
    for (int set = 0; set < set_count; set++) rd(13, make_va(32'h131, 4, set));
    settle("flush unlink new line");
    for (int set = 0; set < set_count; set++) begin
      rd(13, make_va(32'h131, 0, set));
      rd(13, make_va(32'h131, 4, set));
    end
    settle("flush unlink re-read");
    for (int set = 0; set < set_count; set++) begin
      expect_requests(make_pline('h8400, 0, set), prior_p[set], 1,
                      $sformatf("flush: line of macro 0 in set %0d after a per-ASID flush", set));
      expect_requests(make_pline('h8400, 4, set), prior_y[set], 1,
                      $sformatf("flush: new line in set %0d after a per-ASID flush", set));
    end
  endtask

  // flushes and allocation enable in mid-traffic
  task automatic test_flush();
    logic [47:0] a_lines[$];
    logic [47:0] b_lines[$];
    pline_t      a_pa[$];
    pline_t      b_pa[$];
    int          prior_a[$];
    int          prior_b[$];
    logic [47:0] fresh[$];
    pline_t      fresh_pa[$];
    int          prior_f[$];
    logic [47:0] w;
    pline_t      w_pa;
    pline_t      n_pa;
    int          base;
    int unsigned v_old;
    int unsigned v_new;
    pline_t      x_pa;
    pline_t      y_pa;
    int          ppn;
    int          prior_c[$];

    set_watchdog(80000);
    mmu_map(3, 32'h30, 'h8000);
    mmu_map(3, 32'h31, 'h8010);
    mmu_map(4, 32'h30, 'h8020);
    mmu_map(5, 32'h50, 'h8030);
    for (int i = 0; i < 12; i++) begin
      a_lines.push_back(make_va(32'h30 + (i % 2), i % 2, 8 + i));
      a_pa.push_back(make_pline((i % 2) ? 'h8010 : 'h8000, i % 2, 8 + i));
      b_lines.push_back(make_va(32'h30, 2 + (i % 2), 8 + i));
      b_pa.push_back(make_pline('h8020, 2 + (i % 2), 8 + i));
    end

    // flush all behind misses in flight
    note("flush: flush all behind misses in flight");
    foreach (a_lines[i]) rd(3, a_lines[i]);
    foreach (b_lines[i]) rd(4, b_lines[i]);
    settle("flush warm-up");
    for (int i = 0; i < 6; i++) begin
      fresh.push_back(make_va(32'h31, 4, 30 + i));
      fresh_pa.push_back(make_pline('h8010, 4, 30 + i));
    end
    foreach (fresh_pa[i]) prior_f.push_back(req_count(fresh_pa[i]));
    foreach (a_pa[i]) prior_a.push_back(req_count(a_pa[i]));
    foreach (b_pa[i]) prior_b.push_back(req_count(b_pa[i]));
    foreach (fresh[i]) rd(3, fresh[i]);
    rd(3, a_lines[0]);
    rd(4, b_lines[0]);
    cfg(OP_FLUSH);
    foreach (a_lines[i]) rd(3, a_lines[i]);
    foreach (b_lines[i]) rd(4, b_lines[i]);
    foreach (fresh[i]) rd(3, fresh[i]);
    settle("flush all");
    foreach (a_pa[i]) expect_requests(a_pa[i], prior_a[i], 1, "flush: line read after flush all");
    foreach (b_pa[i]) expect_requests(b_pa[i], prior_b[i], 1, "flush: line read after flush all");
    foreach (fresh_pa[i]) expect_requests(fresh_pa[i], prior_f[i], 2, "flush: line missed prior and after flush all");

    // per-ASID flush: ASID 3 misses afterwards, ASID 4 still hits
    note("flush: per-ASID flush");
    prior_a.delete();
    prior_b.delete();
    foreach (a_pa[i]) prior_a.push_back(req_count(a_pa[i]));
    foreach (b_pa[i]) prior_b.push_back(req_count(b_pa[i]));
    for (int i = 0; i < 6; i++) begin
      rd(4, b_lines[i]);
      rd(3, a_lines[i]);
    end
    cfg(OP_FLUSH_ASID, 0, 3);
    for (int i = 0; i < 12; i++) begin
      rd(3, a_lines[i]);
      rd(4, b_lines[i]);
    end
    settle("flush asid");
    foreach (a_pa[i]) expect_requests(a_pa[i], prior_a[i], 1, "flush: ASID 3 line after its flush");
    foreach (b_pa[i]) expect_requests(b_pa[i], prior_b[i], 0, "flush: ASID 4 line after another ASID's flush");

    // allocation disabled: every read goes to L2 and nothing is installed
    note("flush: allocation enable changes");
    w    = make_va(32'h50, 5, 60);
    w_pa = make_pline('h8030, 5, 60);
    n_pa = make_pline('h8030, 6, 61);
    rd(5, w);
    settle("enable warm-up");
    v_old = version_now(w_pa);
    base  = req_count(w_pa);
    v_new = l2_change(w_pa, 0);
    cfg(OP_ENABLE, 48'h0);
    rd_expect(400, 5, w, 4'hf, 0, 1, v_new);
    rd_expect(401, 5, make_va(32'h50, 6, 61), 4'b0110, 0, 1, version_now(n_pa));
    rd(4, b_lines[3]);
    rd_expect(402, 5, w, 4'b0011, 0, 1, v_new);
    cfg(OP_ENABLE, 48'h1);
    rd_expect(403, 5, w, 4'hf, 0, 1, v_old);
    rd(5, make_va(32'h50, 6, 61), 4'b0110);
    settle("enable");
    expect_requests(w_pa, base, 2, "flush: resident line with allocation disabled");
    expect_requests(n_pa, 0, 2, "flush: line first read with allocation disabled");

    // send the held invalidation
    l2_send_inv(w_pa);
    settle("enable invalidation");
    rd_expect(404, 5, w, 4'hf, 0, 1, v_new);
    settle("enable re-read");
    expect_requests(w_pa, base, 3, "flush: line read after its invalidation");

    // a refill in flight across a per-ASID flush must not survive it
    note("flush: per-ASID flush with a refill in flight after a remap");
    mmu_map(5, 32'h51, 'h8040);
    x_pa = make_pline('h8040, 1, 3);
    y_pa = make_pline('h8050, 2, 4);
    mmu_lat_next = 60;
    rd(5, make_va(32'h51, 1, 3));
    wait_lookup(5, 32'h51, 1, "flush refill");
    mmu_map(5, 32'h51, 'h8050);
    rd(4, b_lines[5]);
    cfg(OP_FLUSH_ASID, 0, 5);
    rd(5, make_va(32'h51, 2, 4));
    rd(4, b_lines[6]);
    rd(5, make_va(32'h51, 1, 3));
    settle("flush refill");
    expect_requests(y_pa, 0, 1, "flush: next miss after the per-ASID flush");
    expect_requests(make_pline('h8050, 1, 3), 0, 1, "flush: re-read after the per-ASID flush");

    // After a flush the translations of TLB_ENTRIES pages all stay cached. The second round
    // maps each page to the complement of its first PPN.
    for (int round = 0; round < 2; round++) begin
      note($sformatf("flush: %0d pages in the emptied translation cache, round %0d", TLB_ENTRIES, round));
      cfg(OP_FLUSH);
      for (int k = 0; k < TLB_ENTRIES; k++) begin
        ppn = 'h5a3c00 + k * 'h10203;
        mmu_map(14, 32'h140 + k, round ? ~ppn & 'hffffff : ppn);
      end
      base = mmu_requests;
      for (int k = 0; k < TLB_ENTRIES; k++) rd(14, make_va(32'h140 + k, 0, 16 + k));
      settle("flush translations");
      if (mmu_requests - base != TLB_ENTRIES)
        fail($sformatf("flush: %0d MMU requests for %0d new pages", mmu_requests - base, TLB_ENTRIES));
      base = mmu_requests;
      for (int k = 0; k < TLB_ENTRIES; k++) rd(14, make_va(32'h140 + k, 1, 32 + k));
      settle("flush cached translations");
      if (mmu_requests != base)
        fail($sformatf("flush: %0d MMU requests for pages whose translations are cached", mmu_requests - base));
    end

    // Fill every way of every set with two ASIDs in a checkerboard of set parity and way, so that
    // a set whose number differs in one bit holds the other ASID in the same way
    note("flush: per-ASID flush of every way of every set");
    cfg(OP_FLUSH);
    mmu_map(12, 32'h120, 'h8100);
    mmu_map(13, 32'h130, 'h8200);
    for (int line = 0; line < 256; line++) rd(checker_asid(line), checker_va(line));
    settle("flush checkerboard warm-up");
    prior_c.delete();
    for (int line = 0; line < 256; line++) prior_c.push_back(req_count(checker_pa(line)));
    cfg(OP_FLUSH_ASID, 0, 12);
    for (int line = 0; line < 256; line++) rd(checker_asid(line), checker_va(line));
    settle("flush checkerboard");
    for (int line = 0; line < 256; line++)
      expect_requests(checker_pa(line), prior_c[line], checker_asid(line) == 12,
                      $sformatf("flush: set %0d way %0d after the flush of ASID 12", line / 4, line % 4));

    // flush everything and read every line once more
    note("flush: flush all of every way of every set");
    prior_c.delete();
    for (int line = 0; line < 256; line++) prior_c.push_back(req_count(checker_pa(line)));
    cfg(OP_FLUSH);
    for (int line = 0; line < 256; line++) rd(checker_asid(line), checker_va(line));
    settle("flush all checkerboard");
    for (int line = 0; line < 256; line++)
      expect_requests(checker_pa(line), prior_c[line], 1,
                      $sformatf("flush: set %0d way %0d after flush all", line / 4, line % 4));

    walk_unlinks_every_set();
    replacement_every_set();
    check_no_dups("flush");
  endtask

  // Fill the invalidation path to INV_DEPTH behind held responses. The first lines are invalidated
  // while their fills wait in the slice or in the L2, later misses still run their reverse-map
  // sequences, and a flood of invalidations of absent lines keeps every credit spent.
  task automatic inv_queue_full();
    logic [47:0] va[$];
    pline_t      pa[$];
    int          prior[$];
    int          peak;
    int          full;
    int          longest;
    int          run;
    bit          watching;

    note("inv_race: invalidation queue full behind held responses");
    cfg(OP_FLUSH);
    mmu_map(6, 32'h69, 'h9500);
    for (int i = 0; i < 96; i++) begin
      va.push_back(make_va(32'h69, i / 64, i % 64));
      pa.push_back(make_pline('h9500, i / 64, i % 64));
    end
    settle("inv_race full queue warm-up");
    foreach (pa[i]) prior.push_back(req_count(pa[i]));

    // count the invalidations outstanding at the L2 port
    peak     = 0;
    full     = 0;
    longest  = 0;
    run      = 0;
    watching = 1;
    fork
      while (watching) begin
        @(negedge l2_clk);
        if (inv_outstanding > peak) peak = inv_outstanding;
        run = (inv_outstanding == INV_DEPTH) ? run + 1 : 0;
        if (run > 0) full++;
        if (run > longest) longest = run;
      end
    join_none

    // misses behind held responses, then invalidations of the first lines and the flood
    sink_mode = 3;
    foreach (va[i]) rd(6, va[i]);
    for (int i = 0; i < 24; i++) wait_req(pa[i], prior[i] + 1, "inv_race full queue");
    for (int i = 0; i < 24; i++) void'(l2_change(pa[i]));
    // flood for 480 l2 cycles, rounded up to whole core cycles
    l2_inv_flood = 1;
    cycles(int'($ceil(480 * l2_period / core_period)));
    l2_inv_flood = 0;
    cycles(20);
    watching = 0;
    sink_mode = 0;
    settle("inv_race full queue");
    note($sformatf("inv_race: %0d of %0d invalidations outstanding, all %0d for %0d l2 cycles, %0d in a row",
                   peak, INV_DEPTH, INV_DEPTH, full, longest));
    need_reach("inv_race: invalidations outstanding behind held responses", peak, INV_DEPTH);
    need_reach("inv_race: l2 cycles in a row with every invalidation credit spent", longest, 200);

    // the invalidated lines miss once more, the others still hit
    foreach (va[i]) rd_expect(0, 6, va[i], 4'hf, 0, 1, i < 24 ? version_now(pa[i]) : -1);
    settle("inv_race full queue re-read");
    foreach (pa[i])
      expect_requests(pa[i], prior[i], i < 24 ? 2 : 1,
                      $sformatf("inv_race: line %0d after the full invalidation queue", i));
  endtask

  // A new line unlinks its way at the probe. The old line of the way is invalidated while the new
  // line waits for its translation, before its reverse-map sequence links the way again, and the
  // new line must stay resident.
  task automatic younger_line_every_set();
    int prior[64];
    int acc;
    int target;
    int k;

    note("inv_race: invalidation of a replaced line while the new line waits, in every set");
    cfg(OP_FLUSH);
    mmu_map(6, 32'h6a, 'h9600);
    mmu_map(6, 32'h6b, 'h9700);
    for (int sub = 0; sub < ways; sub++)
      for (int set = 0; set < set_count; set++) rd(6, make_va(32'h6a, sub, set));
    for (int set = 0; set < set_count; set++) begin
      rd(6, make_va(32'h6a, 0, set));
      rd(6, make_va(32'h6a, 2, set));
      rd(6, make_va(32'h6a, 1, set));
    end
    settle("inv_race younger every set");
    for (int set = 0; set < set_count; set++) prior[set] = req_count(make_pline('h9700, 3, set));

    // new lines take way 3 behind a held translation
    mmu_hold = 1;
    acc = accepted_total;
    for (int set = 0; set < set_count; set++) rd(6, make_va(32'h6b, 3, set));
    while (accepted_total < acc + set_count) @(negedge core_clk);
    cycles(8);
    target = inv_ack_total + inv_queue.size() + (inv_sent_total - inv_ack_total - inv_dropped_total) + set_count;
    for (int set = 0; set < set_count; set++) void'(l2_change(make_pline('h9600, 3, set)));
    k = 0;
    while (inv_ack_total < target) begin
      @(negedge core_clk);
      k++;
      if (k > 20000) fail("inv_race younger every set: invalidations not acknowledged");
    end
    mmu_hold = 0;
    settle("inv_race younger every set");

    for (int set = 0; set < set_count; set++) begin
      rd(6, make_va(32'h6b, 3, set));
      rd(6, make_va(32'h6a, 3, set));
    end
    settle("inv_race younger every set re-read");
    for (int set = 0; set < set_count; set++)
      expect_requests(make_pline('h9700, 3, set), prior[set], 1,
                      $sformatf("inv_race: new line in set %0d after the old line's invalidation", set));
  endtask

  // An invalidation's compare must leave the links of the other lines in its set alone. Each round
  // fills every way of every set in order after a flush, so the line of sub k takes way k, and the
  // four lines of a set own four different reverse-map indexes. Another line of the set is then
  // invalidated, and the round's line is killed by its own invalidation or by a synonym's miss. A
  // wrong link would hide the line from that kill, so its next read must miss.
  task automatic kill_after_other_invalidation();
    int     prior[64][4];
    int     target;
    int     other;
    bit     by_synonym;
    string  kill;
    int     kills = 0;
    int     kept = 0;
    pline_t p;

    note("inv_race: invalidation of another line of the set, then a kill, in every way of every set");
    mmu_map(6, 32'h6c, 'h9800);
    mmu_map(7, 32'h7c, 'h9800);
    for (int round = 0; round < 2 * ways; round++) begin
      target     = round % ways;
      other      = (target + 1) % ways;
      by_synonym = round >= ways;
      kill       = "invalidation";
      if (by_synonym) kill = "synonym";
      note($sformatf("inv_race: way %0d killed by its %s after an invalidation of way %0d", target, kill, other));

      // fill the four ways of every set
      cfg(OP_FLUSH);
      for (int way = 0; way < ways; way++)
        for (int set = 0; set < set_count; set++) rd(6, make_va(32'h6c, way, set));
      settle("inv_race other line fill");
      foreach (prior[set, way]) prior[set][way] = req_count(make_pline('h9800, way, set));

      // invalidate another line of each set
      for (int set = 0; set < set_count; set++) void'(l2_change(make_pline('h9800, other, set)));
      settle("inv_race other line invalidation");

      // kill the round's line
      // The synonym's miss takes the way that the invalidation freed, so it replaces no line.
      for (int set = 0; set < set_count; set++) begin
        if (by_synonym) rd(7, make_va(32'h7c, target, set));
        else void'(l2_change(make_pline('h9800, target, set)));
      end
      settle("inv_race other line kill");

      // read the killed line and the two lines left alone
      for (int set = 0; set < set_count; set++) begin
        p = make_pline('h9800, target, set);
        rd_expect(0, 6, make_va(32'h6c, target, set), 4'hf, 0, 1, version_now(p));
        for (int way = 0; way < ways; way++)
          if (way != target && way != other) rd(6, make_va(32'h6c, way, set));
      end
      settle("inv_race other line re-read");

      // require a miss of the killed line and hits of the others
      for (int set = 0; set < set_count; set++) begin
        expect_requests(make_pline('h9800, target, set), prior[set][target], by_synonym ? 2 : 1,
                        $sformatf("inv_race: line in set %0d way %0d after an invalidation of way %0d and its %s",
                                  set, target, other, kill));
        kills++;
        for (int way = 0; way < ways; way++)
          if (way != target && way != other) begin
            expect_requests(make_pline('h9800, way, set), prior[set][way], 0,
                            $sformatf("inv_race: line in set %0d way %0d beside a kill of way %0d", set, way, target));
            kept++;
          end
      end
    end
    note($sformatf("inv_race: %0d killed lines missed, %0d lines beside them hit", kills, kept));
  endtask

  // invalidations racing fills, reverse-map sequences and synonyms
  task automatic test_inv_race();
    pline_t      p;
    pline_t      q;
    logic [47:0] va;
    int          base;
    int          n;
    int          acc;
    int          id;
    logic [47:0] v_line;
    logic [47:0] u_line;
    logic [47:0] f_line;
    logic [47:0] w_line;
    logic [47:0] x_line;
    logic [47:0] b_line;
    pline_t      x_pa;
    pline_t      y_pa;
    pline_t      e_pa;
    int          prior[$];

    set_watchdog(120000);
    for (int k = 0; k < 4; k++) mmu_map(6, 32'h60 + k, 'h9000 + k * 16);
    mmu_map(7, 32'h70, 'h9000);
    mmu_map(6, 32'h64, 'h9000);

    // cancellation: the fill of an invalidated line still reaches its requester and the
    // hit queued behind it, and the line stays invalid
    for (int d = 0; d < 10; d++) begin
      note($sformatf("inv_race: invalidation against a fill, case %0d", d));
      va = make_va(32'h60, d % 8, 21);
      p  = make_pline('h9000, d % 8, 21);
      rd(6, make_va(32'h61, d % 8, 21));
      settle("inv_race cancel warm-up");
      base = req_count(p);
      id   = 500 + d * 4;
      l2_hold = 1;
      rd_expect(id, 6, va, 4'hf);
      rd_expect(id + 1, 6, va, 4'hf, 0, 1, -1, id);
      rd_expect(id + 2, 6, va, 4'b0101, 0, 1);
      wait_req(p, base + 1, "inv_race cancel");
      if (d < 2) begin
        invalidate(p, "inv_race cancel");
        l2_hold = 0;
      end else begin
        l2_hold = 0;
        n = l2_serves;
        while (l2_serves == n) @(posedge l2_clk);
        repeat (d - 2) @(posedge l2_clk);
        invalidate(p, "inv_race cancel");
      end
      drain("inv_race cancel");
      rd_expect(id + 3, 6, va, 4'hf, 0, 1, version_now(p));
      settle("inv_race cancel re-read");
      expect_requests(p, base, 2, "inv_race: line read after a cancelled fill");
    end

    // an invalidation at every cycle of a sector miss and of a new-line miss
    for (int off = 0; off < 24; off++) begin
      va = make_va(32'h62, off % 8, 33 + off / 8);
      p  = make_pline('h9000 + 32, off % 8, 33 + off / 8);
      rd(6, va, 4'b0001);
      settle("inv_race sequence warm-up");
      if (off == 0) note("inv_race: invalidation at every cycle of a miss's reverse-map sequence");
      acc = accepted_total;
      rd(6, va, 4'b0010);
      while (accepted_total == acc) @(posedge core_clk);
      cycles(off);
      void'(l2_change(p));
      settle("inv_race sequence");
      rd(6, va, 4'b0001);
      rd(6, va, 4'b0011);
      settle("inv_race sequence re-read");

      q = make_pline('h9000 + 48, off % 8, 50 + off / 8);
      acc = accepted_total;
      rd(6, make_va(32'h63, off % 8, 50 + off / 8), 4'b1100);
      while (accepted_total == acc) @(posedge core_clk);
      cycles(off);
      void'(l2_change(q));
      settle("inv_race new line");
      rd(6, make_va(32'h63, off % 8, 50 + off / 8), 4'b1100);
      settle("inv_race new line re-read");
    end

    // read one physical line under three virtual names
    note("inv_race: synonyms");
    p = make_pline('h9000, 3, 44);
    rd(6, make_va(32'h60, 3, 44));
    settle("inv_race synonym");
    base = req_count(p);
    rd(7, make_va(32'h70, 3, 44));
    settle("inv_race synonym");
    rd(6, make_va(32'h64, 3, 44), 4'b0011);
    settle("inv_race synonym");
    rd(6, make_va(32'h60, 3, 44));
    settle("inv_race synonym");
    expect_requests(p, base, 3, "inv_race: synonyms of one line");
    invalidate(p, "inv_race synonym");
    rd(6, make_va(32'h60, 3, 44));
    rd(7, make_va(32'h70, 3, 44));
    rd(6, make_va(32'h64, 3, 44));
    settle("inv_race synonym re-read");

    // a younger line in the way of an invalidated one keeps its valid bits
    note("inv_race: invalidation of a replaced line while the new line waits");
    cfg(OP_FLUSH);
    for (int i = 0; i < 4; i++) rd(6, make_va(32'h60, i, 12));
    settle("inv_race younger");
    rd(6, make_va(32'h60, 0, 12));
    rd(6, make_va(32'h60, 2, 12));
    rd(6, make_va(32'h60, 1, 12));
    settle("inv_race younger");
    mmu_map(6, 32'h65, 'h9100);
    y_pa = make_pline('h9100, 3, 12);
    mmu_lat_next = 120;
    rd(6, make_va(32'h65, 3, 12));
    wait_lookup(6, 32'h65, 1, "inv_race younger");
    invalidate(make_pline('h9000, 3, 12), "inv_race younger");
    settle("inv_race younger");
    rd(6, make_va(32'h65, 3, 12));
    rd(6, make_va(32'h60, 3, 12));
    settle("inv_race younger re-read");
    expect_requests(y_pa, 0, 1, "inv_race: younger line after the old line's invalidation");

    // a victim's stale entry is reused, never cleared blindly
    note("inv_race: stale reverse-map entry of a victim");
    cfg(OP_FLUSH);
    mmu_map(6, 32'h66, 'h9200);
    v_line = make_va(32'h60, 0, 5);
    u_line = make_va(32'h60, 4, 5);
    f_line = make_va(32'h60, 1, 5);
    w_line = make_va(32'h60, 2, 5);
    x_line = make_va(32'h66, 0, 5);
    b_line = make_va(32'h60, 3, 5);
    x_pa   = make_pline('h9200, 0, 5);
    rd(6, v_line);
    rd(6, u_line);
    rd(6, f_line);
    rd(6, w_line);
    settle("inv_race stale entry");
    invalidate(make_pline('h9000, 1, 5), "inv_race stale entry");
    settle("inv_race stale entry");
    mmu_lat_next = 100;
    rd(6, x_line);
    rd(6, b_line);
    settle("inv_race stale entry");
    base = req_count(x_pa);
    invalidate(x_pa, "inv_race stale entry");
    rd(6, x_line);
    settle("inv_race stale entry re-read");
    expect_requests(x_pa, base, 1, "inv_race: line read after its invalidation");

    // a late miss leaves the new line of its way linked
    note("inv_race: late miss and the new line of its way");
    cfg(OP_FLUSH);
    mmu_map(6, 32'h67, 'h9300);
    mmu_lat_next = 100;
    rd(6, make_va(32'h67, 0, 7));
    rd(6, make_va(32'h60, 1, 7));
    rd(6, make_va(32'h60, 2, 7));
    rd(6, make_va(32'h60, 3, 7));
    rd(6, make_va(32'h61, 4, 7));
    settle("inv_race late miss");
    e_pa = make_pline('h9010, 4, 7);
    base = req_count(e_pa);
    invalidate(e_pa, "inv_race late miss");
    rd(6, make_va(32'h61, 4, 7));
    settle("inv_race late miss re-read");
    expect_requests(e_pa, base, 1, "inv_race: new line read after its invalidation");
    invalidate(make_pline('h9300, 0, 7), "inv_race late miss");
    rd(6, make_va(32'h67, 0, 7));
    settle("inv_race late miss re-read");

    // Fill sector 0 of a line in every way of every set, in order after a flush, so that line
    // 4 * set + way takes that way. Each line then misses on sector 1 once and afterwards hits, and
    // misses again after its invalidation.
    note("inv_race: sector misses and invalidations in every way of every set");
    cfg(OP_FLUSH);
    mmu_map(6, 32'h68, 'h9400);
    for (int line = 0; line < 256; line++) rd(6, make_va(32'h68, line % 4, line / 4), 4'b0001);
    settle("inv_race every line");
    prior.delete();
    for (int line = 0; line < 256; line++) prior.push_back(req_count(make_pline('h9400, line % 4, line / 4)));
    for (int line = 0; line < 256; line++) rd(6, make_va(32'h68, line % 4, line / 4), 4'b0010);
    settle("inv_race every line sector miss");
    for (int line = 0; line < 256; line++) rd(6, make_va(32'h68, line % 4, line / 4), 4'b0011);
    settle("inv_race every line hit");
    for (int line = 0; line < 256; line++)
      expect_requests(make_pline('h9400, line % 4, line / 4), prior[line], 1,
                      $sformatf("inv_race: sector miss and hit in set %0d way %0d", line / 4, line % 4));
    prior.delete();
    for (int line = 0; line < 256; line++) begin
      p = make_pline('h9400, line % 4, line / 4);
      prior.push_back(req_count(p));
      void'(l2_change(p));
    end
    settle("inv_race every line invalidation");
    for (int line = 0; line < 256; line++) rd(6, make_va(32'h68, line % 4, line / 4), 4'b0011);
    settle("inv_race every line re-read");
    for (int line = 0; line < 256; line++)
      expect_requests(make_pline('h9400, line % 4, line / 4), prior[line], 1,
                      $sformatf("inv_race: line in set %0d way %0d after its invalidation", line / 4, line % 4));

    // A sector miss must set valid bits in its own way only. Sector 2 of way 1 is read in every set
    // first, so sector 2 of ways 0, 2 and 3 must still miss, and sector 3 of way 0 does the same
    // for way 1. Each check follows a settle, because a read just behind a probe of its set
    // compares against the probe's forwarded update and would not see a stray write to the flops.
    note("inv_race: sector misses leave the other ways of their set");
    prior.delete();
    for (int line = 0; line < 256; line++) prior.push_back(req_count(make_pline('h9400, line % 4, line / 4)));
    for (int set = 0; set < 64; set++) rd(6, make_va(32'h68, 1, set), 4'b0100);
    settle("inv_race other ways");
    for (int set = 0; set < 64; set++) begin
      rd(6, make_va(32'h68, 0, set), 4'b0100);
      rd(6, make_va(32'h68, 2, set), 4'b0100);
      rd(6, make_va(32'h68, 3, set), 4'b0100);
      rd(6, make_va(32'h68, 0, set), 4'b1000);
    end
    settle("inv_race other ways");
    for (int set = 0; set < 64; set++) rd(6, make_va(32'h68, 1, set), 4'b1000);
    settle("inv_race other ways");
    for (int line = 0; line < 256; line++)
      expect_requests(make_pline('h9400, line % 4, line / 4), prior[line], line % 4 < 2 ? 2 : 1,
                      $sformatf("inv_race: sector misses in the other ways of set %0d, way %0d", line / 4, line % 4));
    kill_after_other_invalidation();
    younger_line_every_set();
    inv_queue_full();
    check_no_dups("inv_race");
  endtask

  // A faulting new line marks its sectors valid at the probe, so one-sector hits queued behind it
  // read poison. Each way of every set takes a faulting line in turn, and a good line then fills
  // the way and clears its poison.
  task automatic poison_every_sector();
    note("faults: poison of every sector of every way of every set");
    cfg(OP_FLUSH);
    mmu_unmap(8, 32'h85);
    mmu_map(8, 32'h86, 'ha600);
    for (int way = 0; way < ways; way++) begin
      for (int set = 0; set < set_count; set++) begin
        rd_expect(0, 8, make_va(32'h85, way, set), 4'hf, 1);
        for (int k = 0; k < ways; k++) rd_expect(0, 8, make_va(32'h85, way, set), 4'(1 << k), 1);
      end
      settle("faults poison every sector");
      for (int set = 0; set < set_count; set++) rd_expect(0, 8, make_va(32'h86, way, set), 4'hf, 0, 1);
      settle("faults poison every sector fill");
    end
  endtask

  // translation faults and lost requests
  task automatic test_faults();
    pline_t x_pa;
    int     base;

    set_watchdog(80000);
    mmu_map(8, 32'h81, 'ha100);
    mmu_map(8, 32'h82, 'ha200);
    for (int k = 0; k < 8; k++) mmu_map(8, 32'h90 + k, 'ha300 + k * 2);

    // read an unmapped page between good reads
    note("faults: reads of an unmapped page");
    rd(8, make_va(32'h81, 0, 1));
    rd_expect(600, 8, make_va(32'h80, 0, 1), 4'hf, 1);
    rd(8, make_va(32'h82, 0, 1));
    rd_expect(601, 8, make_va(32'h80, 1, 2), 4'b0001, 1);
    rd_expect(602, 8, make_va(32'h80, 1, 2), 4'b0001, 1);
    rd(8, make_va(32'h81, 0, 1));
    settle("faults unmapped");

    // map the page after its faults
    note("faults: fault then mapping");
    mmu_map(8, 32'h80, 'ha000);
    rd_expect(603, 8, make_va(32'h80, 1, 2), 4'b0011, 0, 1);
    settle("faults mapped");

    // poison stays on sector 0 after a good sector-1 fill (fault)
    note("faults: poison per sector after a fault");
    mmu_unmap(8, 32'h83);
    map_after_fault[page_key(8, 32'h83)] = 'ha400;
    x_pa = make_pline('ha400, 2, 9);
    rd_expect(610, 8, make_va(32'h83, 2, 9), 4'b0001, 1);
    rd_expect(611, 8, make_va(32'h83, 2, 9), 4'b0010, 0, 1);
    rd_expect(612, 8, make_va(32'h83, 2, 9), 4'b0001, 1);
    settle("faults poison");
    base = req_count(x_pa);
    rd_expect(613, 8, make_va(32'h83, 2, 9), 4'b0001, 0, 1);
    rd_expect(614, 8, make_va(32'h83, 2, 9), 4'b0011, 0, 1);
    settle("faults poison re-read");
    expect_requests(x_pa, base, 2, "faults: line after an error retire");

    // poison stays on sector 0 after a good sector-1 fill (request lost to an L2 reset)
    note("faults: poison per sector after a lost request");
    x_pa = make_pline('ha300, 5, 17);
    rd(8, make_va(32'h90, 0, 0));
    settle("faults lost warm-up");
    l2_hold = 1;
    l2_credit_extra = 100000;
    rd_expect(620, 8, make_va(32'h90, 5, 17), 4'b0001, 1);
    for (int i = 0; i < 7; i++) rd(8, make_va(32'h91 + i % 3, 6, 40 + i));
    rd_expect(621, 8, make_va(32'h90, 5, 17), 4'b0010);
    rd_expect(622, 8, make_va(32'h90, 5, 17), 4'b0001, 1);
    wait_req(x_pa, 1, "faults lost");
    while (l2_outstanding < L2_REQ_CREDITS) @(posedge core_clk);
    cycles(30);
    l2_reset_pulse(3);
    l2_hold = 0;
    l2_credit_extra = 0;
    wait_links("faults lost");
    settle("faults lost");
    rd_expect(623, 8, make_va(32'h90, 5, 17), 4'b0011, 0, 1);
    settle("faults lost re-read");

    // a fault in the middle of hits and misses keeps the order
    note("faults: faults among hits and misses");
    mmu_unmap(8, 32'h84);
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 2) rd_expect(700 + i, 8, make_va(32'h84, i % 8, i), 4'(i), 1);
      else rd(8, make_va(32'h90 + i % 4, i % 3, i % 16), 4'(i));
    end
    settle("faults mixed");
    poison_every_sector();
    check_no_dups("faults");
  endtask

  // Odd pages take the complement, so that every physical address bit is seen high and low in the
  // responses that wait in the response buffer
  function automatic int backpressure_ppn(int k);
    int ppn = 'hb000 + k * 4;
    return (k % 2 == 1) ? ~ppn & 'hffffff : ppn;
  endfunction

  // back-pressure on every port
  task automatic test_backpressure();
    int     max_q;
    bit     ready_dropped;
    pline_t a_pa;
    int     base;
    int     k;
    int     held;

    set_watchdog(120000);
    for (int k = 0; k < 8; k++) mmu_map(9, 32'h90 + k, backpressure_ppn(k));

    // hold the response port low far longer than the queues
    note("backpressure: response port held low");
    sink_mode = 3;
    for (int i = 0; i < 300; i++) rd(9, make_va(32'h90 + i % 4, i % 4, i % 32), 4'(i));
    ready_dropped = 0;
    for (int i = 0; i < 1500; i++) begin
      @(posedge core_clk);
      if (req_valid === 1'b1 && req_ready === 1'b0) ready_dropped = 1;
    end
    if (!ready_dropped) fail("backpressure: req_ready never fell while responses were held");
    sink_mode = 2;
    sink_pct  = 60;
    drain("backpressure response stall", 200000);
    sink_mode = 0;

    // return MMU credits late
    note("backpressure: MMU credit starvation");
    cfg(OP_FLUSH);
    mmu_credit_min = 80;
    mmu_credit_max = 160;
    for (int i = 0; i < 24; i++) rd(9, make_va(32'h90 + i % 8, 7, i), 4'hf, i % 3);
    settle("backpressure MMU credits");
    mmu_credit_min = 1;
    mmu_credit_max = 3;

    // return L2 request credits late, with gaps between fill beats
    note("backpressure: L2 credit starvation");
    l2_credit_extra = 150;
    l2_gap_pct      = 50;
    sink_mode       = 1;
    sink_pct        = 50;
    for (int i = 0; i < 60; i++) rd(9, make_va(32'h94 + i % 4, 5, i), 4'(i));
    settle("backpressure L2 credits");
    l2_credit_extra = 0;
    l2_gap_pct      = 0;

    // send bursts into a random sink
    note("backpressure: request bursts");
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 60; i++) rd(9, make_va(32'h90 + (i + b) % 6, (i / 16) % 4, (i * 3) % 16), 4'(i + b));
      cycles(rnd_range(50, 300));
    end
    settle("backpressure bursts");
    sink_mode = 0;

    // two misses in a row, then the first line again
    note("backpressure: miss, miss, repeat of the first");
    cfg(OP_FLUSH);
    for (int i = 0; i < 3; i++) rd(9, make_va(32'h95, i, 5));
    rd(9, make_va(32'h95, 0, 6));
    rd(9, make_va(32'h95, 1, 6));
    settle("backpressure bypass warm-up");
    invalidate(make_pline(backpressure_ppn(5), 0, 5), "backpressure bypass");
    settle("backpressure bypass warm-up");
    a_pa = make_pline(backpressure_ppn(6), 4, 5);
    base = req_count(a_pa);
    rd_expect(800, 9, make_va(32'h96, 4, 5), 4'hf, 0, 1);
    rd(9, make_va(32'h96, 4, 6));
    rd_expect(801, 9, make_va(32'h96, 4, 5), 4'hf, 0, 1, -1, 800);
    settle("backpressure bypass");
    expect_requests(a_pa, base, 1, "backpressure: repeat of a line behind two misses");

    // Hold the first translation, so that misses wait in the miss FIFO until the probe stops
    note("backpressure: misses held behind a translation");
    cfg(OP_FLUSH);
    mmu_map(9, 32'h98, backpressure_ppn(8));
    mmu_map(9, 32'h99, backpressure_ppn(9));
    settle("backpressure held translation warm-up");
    base = l2_reqs_total;
    mmu_hold = 1;
    for (int i = 0; i < 160; i++) rd(9, make_va(32'h98 + i / 128, (i / 64) % 2, i % 64), 4'(i % 15 + 1));
    k = 0;
    held = 0;
    while (held < 50) begin
      @(negedge core_clk);
      held = (req_valid === 1'b1 && req_ready === 1'b0) ? held + 1 : 0;
      k++;
      if (k > 2000) fail("backpressure: the slice kept taking misses behind a held translation");
    end
    held = misses_in_flight;
    note($sformatf("backpressure: %0d misses in flight behind the held translation", held));
    if (l2_reqs_total != base) fail("backpressure: an L2 request was sent while the first translation was held");
    need_reach("backpressure: misses held behind a translation", held, MISS_DEPTH);
    mmu_hold = 0;
    settle("backpressure held translation");

    need_reach("backpressure: MMU requests outstanding", reach_mmu_credits, MMU_CREDITS);
    need_reach("backpressure: L2 requests outstanding", reach_l2_credits, L2_REQ_CREDITS);
    need_reach("backpressure: fill lines outstanding", reach_fill_credits, FILL_DEPTH);
    check_no_dups("backpressure");
  endtask

  // let the miss's fill cross behind the held responses, then drop the L2 link under it
  task automatic drop_under_fill(pline_t p, int base, int serves);
    wait_req(p, base + 1, "stalled_drop");
    while (l2_serves == serves || l2_fill_active) @(posedge l2_clk);
    cycles(30);
    if (rsp_valid !== 1'b1 || rsp_ready !== 1'b0) fail("stalled_drop: the response port was not held");
    l2_reset_pulse(2);
    wait_link_drop("stalled_drop");
    wait_links("stalled_drop");
    cycles(10);
    sink_mode = 0;
    drain("stalled_drop");
  endtask

  // fill waiting behind held responses when the L2 link drops
  task automatic test_stalled_drop();
    logic [47:0] ahead[4];
    logic [47:0] va;
    pline_t      p;
    int          base;
    int          id;
    int          n;
    bit          held;
    int          set;
    int          way;
    logic [3:0]  mask;
    logic [47:0] near[2];

    set_watchdog(150000);
    for (int k = 0; k < 4; k++) mmu_map(10, 32'ha0 + k, 'hc000 + k * 4);
    for (int k = 0; k < 4; k++) ahead[k] = make_va(32'ha0, 1, 20 + k);

    // The response buffer holds two responses, so with two or more hits ahead the miss finds it
    // full. Its fill then waits until the drop loses it, the miss retires with an error and the
    // hits on its sectors behind it read poison.
    for (int k = 0; k < 4; k++) begin
      held = k >= 2;
      note($sformatf("stalled_drop: %0d held responses ahead of a miss", k));
      va = make_va(32'ha1 + k % 3, k, 30 + k);
      p  = make_pline('hc004 + (k % 3) * 4, k, 30 + k);
      id = 900 + k * 8;
      for (int i = 0; i < k; i++) rd(10, ahead[i]);
      settle("stalled_drop warm-up");

      // hold the response port, then queue the hits, the miss and the hits behind it
      sink_mode = 3;
      cycles(2);
      base = req_count(p);
      n    = l2_serves;
      for (int i = 0; i < k; i++) rd_expect(id + 4 + i, 10, ahead[i], 4'hf, 0, 1);
      rd_expect(id, 10, va, 4'b0111, held, !held);
      rd_expect(id + 1, 10, va, 4'b0111, held, !held, -1, held ? 0 : id);
      rd_expect(id + 2, 10, va, 4'b0010, held, !held);
      rd_expect(id + 3, 10, ahead[0], 4'hf, 0, k > 0);
      drop_under_fill(p, base, n);

      // the line left the cache with the drop
      rd_expect(id + 7, 10, va, 4'b0111, 0, 1);
      settle("stalled_drop re-read");
      expect_requests(p, base, 2, "stalled_drop: line read after the drop");
    end

    // Lose a fill in every way of every set. The drop empties the cache, so the lower ways of the
    // set are filled before the miss and again before the line is read once more into the same way.
    // That fill must clear the poison for the hit behind it.
    note("stalled_drop: a lost fill in every way of every set");
    mmu_map(10, 32'ha4, 'hc100);
    for (int line = 0; line < 256; line++) begin
      set  = line / 4;
      way  = line % 4;
      va   = make_va(32'ha4, way, set);
      p    = make_pline('hc100, way, set);
      mask = 4'(line % 15 + 1);
      for (int i = 0; i < 2; i++) near[i] = make_va(32'ha0, 1 + i, (set + 32) % 64);
      foreach (near[i]) rd(10, near[i]);
      for (int w = 0; w < way; w++) rd(10, make_va(32'ha4, w, set));
      settle("stalled_drop every line warm-up");

      sink_mode = 3;
      cycles(2);
      base = req_count(p);
      n    = l2_serves;
      foreach (near[i]) rd_expect(0, 10, near[i], 4'hf, 0, 1);
      rd_expect(0, 10, va, mask, 1);
      rd_expect(0, 10, va, mask, 1);
      rd_expect(0, 10, near[0], 4'hf, 0, 1);
      drop_under_fill(p, base, n);

      for (int w = 0; w < way; w++) rd(10, make_va(32'ha4, w, set));
      rd_expect(0, 10, va, mask, 0, 1);
      rd_expect(0, 10, va, mask, 0, 1);
      settle("stalled_drop every line re-read");
      expect_requests(p, base, 2, $sformatf("stalled_drop: line in set %0d way %0d", set, way));
    end
    check_no_dups("stalled_drop");
  endtask

  // clocks, power-on reset and the selected run
  initial begin
    real l2_phase;
    int  phase_steps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    verbose = $test$plusargs("verbose");
    l2_period = 0.8333;
    rng_seed(seed);
    // start the L2 clock at a random phase within its period, in steps of 0.1 ps
    phase_steps = int'(l2_period * 1.0e4);
    l2_phase = (rnd() % phase_steps) * 1.0e-4;
    set_defaults();
    set_watchdog(200000);
    $display("tl1_tb: test %s seed %0d core period %0.4f ns l2 period %0.4f ns phase %0.4f ns",
             test_name, seed, core_period, l2_period, l2_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(l2_phase);
        forever #(l2_period / 2.0) l2_clk = ~l2_clk;
      end
    join_none

    repeat (6) @(negedge l2_clk);
    l2_rst_n = 1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    reset_applied = 1;
    wait_links("power-on");
    if (test_name != "core_reset") cfg(OP_ENABLE, 48'h1);

    case (test_name)
      "workload":     test_workload();
      "power_virus":  test_power_virus();
      "fill_rate":    test_fill_rate();
      "random":       test_random();
      "core_reset":   test_core_reset();
      "l2_reset":     test_l2_reset();
      "flush":        test_flush();
      "inv_race":     test_inv_race();
      "faults":       test_faults();
      "backpressure": test_backpressure();
      "stalled_drop": test_stalled_drop();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    settle("end of run");
    if (pend.size() != 0) fail($sformatf("%0d READs never answered", pend.size()));
    note($sformatf("%0d requests accepted, %0d responses (%0d with rsp_error), %0d L2 requests, %0d MMU requests, %0d invalidations",
                   accepted_total, rsp_total, rsp_errors, l2_reqs_total, mmu_requests, inv_ack_total));
    report_reach();
    if (fail_count == 0) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    end
  end

endmodule
