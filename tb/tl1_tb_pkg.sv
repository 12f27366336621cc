// Testbench shared state
`timescale 1ns/1fs

package tl1_tb_pkg;

  // slice constants
  localparam int TLB_ENTRIES    = 8;
  localparam int MMU_CREDITS    = 2;
  localparam int L2_REQ_CREDITS = 4;
  localparam int FILL_DEPTH     = 4;
  localparam int INV_DEPTH      = 8;
  localparam int LINK_HOLD      = 16;
  localparam int DROP_LATENCY   = 12;
  localparam int MISS_DEPTH     = 128;

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_ENABLE     = 2'd1;
  localparam logic [1:0] OP_FLUSH      = 2'd2;
  localparam logic [1:0] OP_FLUSH_ASID = 2'd3;

  // Edges a pin sample takes to reach the core logic as a reset (two-flop synchronizer).
  localparam int CORE_SYNC = 2;

  typedef logic [32:0] pline_t;
  typedef logic [39:0] page_key_t;
  typedef logic [48:0] line_key_t;

  // request and expectation records
  typedef struct {
    logic [1:0]  op;
    logic [47:0] addr;
    logic [7:0]  asid;
    logic [3:0]  mask;
    int          gap;
    int          id;
    bit          must_error;
    bit          must_good;
    int          exact_version;
    int          same_as;
  } op_t;

  typedef struct {
    int          seq;
    int          id;
    logic [7:0]  asid;
    logic [47:0] va;
    logic [3:0]  mask;
    real         t_acc;
    longint      acc_edge;
    bit          alloc;
    real         t_clear;
    bit          post_cfg;
    bit          must_error;
    bit          must_good;
    int          exact_version;
    int          same_as;
    bit          first_read;
    int          req_epoch;
    int          req_id;
    int          lost_drop;
    int          unsent_drop;
  } rd_t;

  typedef struct {
    real         t;
    int unsigned v;
  } tv_t;

  typedef struct {
    real t;
    bit  fault;
    int  ppn;
    bit  used;
  } lookup_t;

  typedef struct {
    pline_t      line;
    int unsigned v;
  } inv_t;

  // run state
  real    core_period = 1.0;
  real    l2_period   = 0.8333;
  int     fail_count;
  longint core_edge;
  longint l2_edge;
  bit     verbose;

  function automatic void fail(string msg);
    fail_count++;
    $display("BENCH FAIL t=%0.3f ns: %s", $realtime, msg);
    $error("%s", msg);
    $finish;
  endfunction

  function automatic void note(string msg);
    $display("[%0.1f ns] %s", $realtime, msg);
  endfunction

  // seeded generator, identical in every simulator
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  // Models draw from a stream of their own, so the design's timing does not
  // shift the random choices of a test.
  longint unsigned noise_state = 64'h2545f4914f6cdd1d;

  function automatic void rng_seed(int unsigned seed);
    rng_state   = 64'h9e3779b97f4a7c15 ^ ({32'd0, seed} * 64'hbf58476d1ce4e5b9);
    noise_state = 64'h2545f4914f6cdd1d ^ ({32'd0, seed} * 64'h94d049bb133111eb);
    if (rng_state == 0) rng_state = 1;
    if (noise_state == 0) noise_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  // model delays and idle bus values
  function automatic int unsigned noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[47:16];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  // model delays use the second stream
  function automatic int model_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(noise() % (hi - lo + 1));
  endfunction

  function automatic bit model_chance(int pct);
    return int'(noise() % 100) < pct;
  endfunction

  // address fields
  function automatic logic [47:0] make_va(logic [31:0] vpn, int sub, int set);
    return {vpn, sub[2:0], set[5:0], 7'd0};
  endfunction

  function automatic pline_t make_pline(int ppn, int sub, int set);
    return {ppn[23:0], sub[2:0], set[5:0]};
  endfunction

  function automatic page_key_t page_key(logic [7:0] asid, logic [31:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic line_key_t line_key(logic [7:0] asid, logic [47:0] va);
    return {asid, va[47:7]};
  endfunction

  function automatic logic [3:0] eff_mask(logic [3:0] m);
    return (m == 4'd0) ? 4'hf : m;
  endfunction

  function automatic int popcount4(logic [3:0] m);
    return int'(m[0]) + int'(m[1]) + int'(m[2]) + int'(m[3]);
  endfunction

  // line content
  // Set once both resets have been applied at power-on; the models ignore the links before that,
  // because a netlist from a random start shows random link flops until its reset has acted
  bit reset_applied;
  bit pattern_mode;

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] sector_data(pline_t line, int unsigned ver, int k);
    logic [255:0] d;
    logic [31:0]  h;
    if (pattern_mode) return {32{line[6] ? 8'haa : 8'h55}};
    d[31:0]  = line[31:0];
    d[63:32] = {line[32], 5'd0, k[1:0], 8'h5a, ver[15:0]};
    h = mix32(line[31:0] ^ {ver[15:0], 14'd0, k[1:0]} ^ {31'd0, line[32]});
    for (int i = 2; i < 8; i++) begin
      h = mix32(h + i);
      d[32*i +: 32] = h;
    end
    return d;
  endfunction

  // Decoding gives the line and version a sector claims; the caller compares it
  // against a fresh encoding, so any corrupted bit fails.
  function automatic bit decode_sector(logic [255:0] d, int k, output pline_t line,
                                       output int unsigned ver);
    line = {d[63], d[31:0]};
    ver  = {16'd0, d[47:32]};
    if (d[62:58] !== 5'd0 || d[57:56] !== k[1:0] || d[55:48] !== 8'h5a) return 0;
    return sector_data(line, ver, k) === d;
  endfunction

  // page table of the MMU model
  int      page_table[page_key_t];
  int      map_after_fault[page_key_t];
  lookup_t mmu_log[page_key_t][$];
  int      mmu_lookups;
  int      mmu_faults;

  function automatic void mmu_map(logic [7:0] asid, logic [31:0] vpn, int ppn);
    page_table[page_key(asid, vpn)] = ppn;
  endfunction

  function automatic void mmu_unmap(logic [7:0] asid, logic [31:0] vpn);
    page_table[page_key(asid, vpn)] = -1;
  endfunction

  function automatic lookup_t mmu_lookup(logic [7:0] asid, logic [31:0] vpn);
    lookup_t r;
    page_key_t key = page_key(asid, vpn);
    r.t     = $realtime;
    r.ppn   = page_table.exists(key) ? page_table[key] : -1;
    r.fault = r.ppn < 0;
    r.used  = 0;
    mmu_log[key].push_back(r);
    mmu_lookups++;
    if (r.fault) begin
      mmu_faults++;
      if (map_after_fault.exists(key)) begin
        page_table[key] = map_after_fault[key];
        map_after_fault.delete(key);
      end
    end
    return r;
  endfunction

  // L2 content versions and invalidations
  tv_t    ver_hist[pline_t][$];
  tv_t    ack_hist[pline_t][$];
  inv_t   inv_queue[$];
  int     inv_sent_total;
  int     inv_ack_total;
  int     inv_dropped_total;
  real    global_clear[$];
  real    l2_fall_t[$];

  function automatic int unsigned version_now(pline_t p);
    if (!ver_hist.exists(p)) return 0;
    return ver_hist[p][ver_hist[p].size() - 1].v;
  endfunction

  function automatic int unsigned version_at(pline_t p, real t);
    int unsigned v = 0;
    if (!ver_hist.exists(p)) return 0;
    for (int i = 0; i < ver_hist[p].size(); i++) if (ver_hist[p][i].t <= t) v = ver_hist[p][i].v;
    return v;
  endfunction

  // Oldest version a READ accepted at t_acc may still see for line p.
  function automatic int unsigned version_floor(pline_t p, real t_acc);
    int unsigned lo = 0;
    if (ack_hist.exists(p))
      for (int i = 0; i < ack_hist[p].size(); i++)
        if (ack_hist[p][i].t < t_acc && ack_hist[p][i].v > lo) lo = ack_hist[p][i].v;
    foreach (global_clear[i]) begin
      int unsigned v;
      if (global_clear[i] <= t_acc) begin
        v = version_at(p, global_clear[i]);
        if (v > lo) lo = v;
      end
    end
    return lo;
  endfunction

  // Change the content of a line; the invalidation can be held back and sent later.
  function automatic int unsigned l2_change(pline_t p, bit send = 1);
    tv_t  e;
    inv_t i;
    e.t = $realtime;
    e.v = version_now(p) + 1;
    ver_hist[p].push_back(e);
    if (send) begin
      i.line = p;
      i.v    = e.v;
      inv_queue.push_back(i);
    end
    return e.v;
  endfunction

  function automatic void l2_send_inv(pline_t p);
    inv_t i;
    i.line = p;
    i.v    = version_now(p);
    inv_queue.push_back(i);
  endfunction

  // model knobs
  int  sink_mode;          // 0 always, 1 random, 2 long stalls, 3 held low
  int  sink_pct = 100;
  int  mmu_lat_min = 4, mmu_lat_max = 12;
  int  mmu_lat_next = -1;
  int  slow_lat[page_key_t];
  int  mmu_credit_min = 1, mmu_credit_max = 3;
  int  mmu_react = -1;
  bit  mmu_late;
  bit  mmu_hold;
  int  l2_gap_pct;
  int  l2_credit_delay = 1;
  int  l2_credit_extra;
  int  l2_react = -1;
  bit  l2_late;
  bit  l2_hold;
  bit  l2_inv_flood;
  int  flood_ppn = 'hf000;

  // model status for the tests
  int     mmu_outstanding;
  int     mmu_credit_pending;
  int     mmu_requests;
  int     l2_reqs_total;
  int     l2_req_count[pline_t];
  bit     l2_fill_active;
  int     l2_credit_pending;
  longint l2_beats;
  int     l2_outstanding;
  int     l2_serves;
  int     inv_outstanding;

  // scoreboard state
  rd_t    pend[$];
  int     rd_seq;
  int     rsp_total;
  int     rsp_full;
  int     rsp_errors;
  int     last_latency;
  bit     keep_rsp_times;
  real    rsp_times[$];
  op_t    drv_meta;
  int     accepted_total;
  logic [1023:0] rsp_by_id[int];

  // duplicate-request tracking
  typedef struct {
    real       t_acc;
    real       t_rsp;
    line_key_t key;
    int        index;
  } done_t;

  typedef struct {
    real        t0;
    logic [3:0] m;
    bit         usable;
    line_key_t  key;
    real        t_anchor;
  } dup_t;

  localparam int HIST_DEPTH = 64;

  done_t  set_hist[64][$];
  real    ev_quiet[64];
  int     inv_inflight[64];
  real    gquiet;
  int     noalloc_pending;
  int     post_cfg_pending;
  bit     cfg_waiting;
  int     dup_count;
  dup_t   dup_rec[pline_t];

  // An event less than 20 core cycles or 24 l2 cycles, whichever is longer, before a line's first
  // request may still have displaced the line
  function automatic real dup_margin();
    return (20.0 * core_period > 24.0 * l2_period) ? 20.0 * core_period : 24.0 * l2_period;
  endfunction

  function automatic void global_disturb();
    if ($realtime > gquiet) gquiet = $realtime;
  endfunction

  function automatic void set_disturb(int set);
    if ($realtime > ev_quiet[set]) ev_quiet[set] = $realtime;
  endfunction

  function automatic void note_done(rd_t r);
    done_t d;
    int    set = r.va[12:7];
    d.t_acc = r.t_acc;
    d.t_rsp = $realtime;
    d.key   = line_key(r.asid, r.va);
    d.index = r.va[14:7];
    set_hist[set].push_back(d);
    if (set_hist[set].size() > HIST_DEPTH) void'(set_hist[set].pop_front());
  endfunction

  function automatic bit fault_seen_since(logic [7:0] asid, logic [31:0] vpn, real t);
    page_key_t key = page_key(asid, vpn);
    if (!mmu_log.exists(key)) return 0;
    for (int i = 0; i < mmu_log[key].size(); i++) if (mmu_log[key][i].fault && mmu_log[key][i].t > t) return 1;
    return 0;
  endfunction

  // A READ whose own translation faulted owns one fault of its page, looked up after it was accepted.
  // READs answer in order, so each takes the oldest fault that no earlier READ took.
  function automatic bit own_fault(rd_t r, bit take);
    page_key_t key = page_key(r.asid, r.va[47:16]);
    if (!mmu_log.exists(key)) return 0;
    for (int i = 0; i < mmu_log[key].size(); i++)
      if (mmu_log[key][i].fault && !mmu_log[key][i].used && mmu_log[key][i].t > r.t_acc) begin
        if (take) mmu_log[key][i].used = 1;
        return 1;
      end
    return 0;
  endfunction

  function automatic bit l2_loss_window(real t_acc, real t_end);
    real m = 8.0 * core_period + 4.0 * l2_period;
    foreach (l2_fall_t[i]) if (t_acc < l2_fall_t[i] + m && t_end > l2_fall_t[i] - m) return 1;
    return 0;
  endfunction

  // L2 requests at the pins and the READs that may have sent them
  // Requests leave in READ order, each with its READ's own mask, so a request belongs to a READ
  // after the sender of the one before. The first candidate bounds the next search. A request with
  // more than one candidate is marked on each of them, and is owned by none.
  typedef struct {
    pline_t      line;
    logic [3:0]  mask;
    real         t;
    int          epoch;
    int unsigned ver;
    real         t_fill;
  } l2_req_rec_t;

  localparam real NOT_FILLED = 1.0e18;

  // The plan's request FIFO depth, which bounds the misses that a drop can lose before they reach the pins
  localparam int REQ_DEPTH = 4;

  l2_req_rec_t l2_reqs[$];
  int          epoch_first;
  int          l2_epoch;
  int          req_cursor = -1;
  int          req_shared;
  bit          core_drop_pending;
  real         drop_t[$];
  int          drop_unsent[$];

  function automatic bit may_translate(rd_t r, logic [23:0] ppn);
    page_key_t key = page_key(r.asid, r.va[47:16]);
    if (!mmu_log.exists(key)) return 0;
    for (int i = 0; i < mmu_log[key].size(); i++)
      if (!mmu_log[key][i].fault && mmu_log[key][i].t >= r.t_clear && mmu_log[key][i].ppn[23:0] == ppn) return 1;
    return 0;
  endfunction

  function automatic int l2_request_seen(pline_t line, logic [3:0] mask);
    l2_req_rec_t q;
    int          first = -1;
    int          last = -1;
    int          count = 0;
    int          id = l2_reqs.size();
    q.line   = line;
    q.mask   = mask;
    q.t      = $realtime;
    q.epoch  = l2_epoch;
    q.ver    = 0;
    q.t_fill = NOT_FILLED;
    l2_reqs.push_back(q);

    // mark every READ that may have sent it
    for (int i = 0; i < pend.size(); i++) begin
      if (pend[i].seq <= req_cursor || eff_mask(pend[i].mask) != mask || pend[i].va[15:7] != line[8:0]) continue;
      if (!may_translate(pend[i], line[32:9])) continue;
      if (first < 0) first = i;
      last = pend[i].seq;
      count++;
      pend[i].req_epoch = l2_epoch;
    end
    if (first < 0) begin
      // a core reset drops the READs of requests still crossing
      if (!core_drop_pending)
        fail($sformatf("L2 request for line %h mask %b that no outstanding READ could have sent", line, mask));
      return id;
    end
    req_cursor = pend[first].seq;
    if (count == 1) pend[first].req_id = id;
    else req_shared++;

    // Requests queued at a drop never reach the pins, so this one was issued after every earlier
    // drop, and so was each READ after its sender
    for (int i = 0; i < pend.size(); i++)
      if (pend[i].unsent_drop >= 0 && pend[i].seq >= ((count == 1) ? req_cursor : last + 1)) pend[i].unsent_drop = -1;
    return id;
  endfunction

  // The core acts on a drop at the third core edge after the fall at the pin (two synchronizer flops,
  // then the clear), and a READ accepted before that edge is ordered before the drop. One more edge
  // is allowed for the synchronizer, so a READ accepted up to three core cycles after the fall may
  // still be ordered before it, and every later READ is ordered after it.
  function automatic real drop_order_end(int d);
    return drop_t[d] + 3.0 * core_period + 0.001;
  endfunction

  function automatic void l2_link_fell();
    real f = $realtime;
    int  d = drop_t.size();
    drop_t.push_back(f);
    drop_unsent.push_back(0);
    global_clear.push_back(drop_order_end(d));

    // A beat is taken only while the link stays up for two more edges, so a fill that ended later is lost
    for (int i = epoch_first; i < l2_reqs.size(); i++)
      if (l2_reqs[i].t_fill > f - 1.5 * l2_period) l2_reqs[i].t_fill = NOT_FILLED;

    // mark the READs whose request may be lost, seen at the pins or not
    for (int i = 0; i < pend.size(); i++) begin
      if (pend[i].req_epoch == l2_epoch) pend[i].lost_drop = d;
      if (pend[i].seq > req_cursor) pend[i].unsent_drop = d;
    end
    l2_epoch++;
    epoch_first = l2_reqs.size();
    core_drop_pending = 0;
  endfunction

  function automatic bit error_pending(int set);
    foreach (pend[i])
      if (pend[i].va[12:7] == set &&
          (fault_seen_since(pend[i].asid, pend[i].va[47:16], pend[i].t_acc) ||
           l2_loss_window(pend[i].t_acc, $realtime)))
        return 1;
    return 0;
  endfunction

  // Another line of the set could have displaced this one: a READ of another line was
  // probed after the anchor, or one at the same reverse-map index was still in flight
  // when the anchor was accepted.
  function automatic bit set_disturbed(int set, int index, line_key_t key, real t_anchor);
    if (set_hist[set].size() == HIST_DEPTH && set_hist[set][0].t_rsp > t_anchor) return 1;
    for (int i = 0; i < set_hist[set].size(); i++)
      if (set_hist[set][i].key != key &&
          (set_hist[set][i].t_acc > t_anchor || (set_hist[set][i].index == index && set_hist[set][i].t_rsp > t_anchor)))
        return 1;
    foreach (pend[i])
      if (pend[i].va[12:7] == set && line_key(pend[i].asid, pend[i].va) != key &&
          (pend[i].t_acc > t_anchor || pend[i].va[14:7] == index))
        return 1;
    return 0;
  endfunction

  // Count an L2 request that should have been a hit: the same line was requested with a
  // covering mask and nothing that may displace it happened since (another line of its
  // set, an invalidation, an error, a reset, a configuration packet or a no-allocate
  // READ). A configuration packet acts at an unknown time before the first READ behind it
  // is probed, so that READ must have answered first.
  function automatic void dup_on_request(pline_t p, logic [3:0] m);
    int  set = p[5:0];
    real t   = $realtime;
    bit  quiet;
    bit  seen;
    if (dup_rec.exists(p) && dup_rec[p].usable) begin
      quiet = ev_quiet[set] < dup_rec[p].t0 - dup_margin() &&
              gquiet < dup_rec[p].t0 - dup_margin() &&
              inv_inflight[set] == 0 && noalloc_pending == 0 && post_cfg_pending == 0 && !cfg_waiting &&
              !error_pending(set) && !set_disturbed(set, p[7:0], dup_rec[p].key, dup_rec[p].t_anchor);
      if (quiet && (m & ~dup_rec[p].m) == 4'd0) begin
        dup_count++;
        $display("[%0.1f ns] duplicate L2 request for line %h mask %b (first at %0.1f ns, mask %b)",
                 t, p, m, dup_rec[p].t0, dup_rec[p].m);
        return;
      end
      if (quiet) begin
        dup_rec[p].m |= m;
        return;
      end
    end

    // anchor a new record on the oldest READ in flight that names this line
    dup_rec[p].t0     = t;
    dup_rec[p].m      = m;
    dup_rec[p].usable = 0;
    seen = 0;
    foreach (pend[i])
      if (pend[i].va[12:7] == set && pend[i].va[15:7] == p[8:0]) begin
        if (!seen) begin
          dup_rec[p].key      = line_key(pend[i].asid, pend[i].va);
          dup_rec[p].t_anchor = pend[i].t_acc;
          dup_rec[p].usable   = 1;
          seen = 1;
        end else if (line_key(pend[i].asid, pend[i].va) != dup_rec[p].key) begin
          dup_rec[p].usable = 0;
        end
      end
  endfunction

  // TLB clearing events
  real clr_all_t = -1.0;
  real clr_asid_t[256];

  // Port-level reach of the interface limits. A first read is the first READ of its line since
  // the last flush or core reset, so it must miss; counting them gives a floor on misses in flight.
  int reach_mmu_credits;
  int reach_l2_credits;
  int reach_fill_credits;
  int reach_inv_credits;
  int inv_full_cycles;
  int reach_reads;
  int reach_misses;
  int reach_rsp_hold;
  int reach_req_hold;
  int reach_l2_drop;
  int reach_mmu_drop;
  int reach_l2_return = -1;
  int reads_in_flight;
  int misses_in_flight;

  // Responses that a reset let take rsp_error, and those that had to be exact
  int allow_drop;
  int taken_lost;
  int taken_unsent;
  int taken_poison;
  int allow_fault;
  int taken_fault;
  int rsp_exact;
  int rsp_dropped;

  function automatic void report_resets();
    $display("resets: %0d responses, %0d checked exactly, %0d falls of l2_link_up, %0d READs dropped unanswered by core resets",
             rsp_total, rsp_exact, drop_t.size(), rsp_dropped);
    $display("resets: %0d responses could take rsp_error through an L2 link drop and %0d did (%0d own request lost, %0d lost before the pins, %0d poisoned sector)",
             allow_drop, taken_lost + taken_unsent + taken_poison, taken_lost, taken_unsent, taken_poison);
    $display("resets: %0d more could take rsp_error only through a translation fault, %0d errors came from faults, %0d of %0d L2 requests had more than one candidate READ",
             allow_fault, taken_fault, req_shared, l2_reqs.size());
  endfunction

  function automatic void report_reach();
    report_resets();
    $display("reach mmu_credits %0d of %0d", reach_mmu_credits, MMU_CREDITS);
    $display("reach l2_req_credits %0d of %0d", reach_l2_credits, L2_REQ_CREDITS);
    $display("reach fill_credits %0d of %0d", reach_fill_credits, FILL_DEPTH);
    $display("reach inv_credits %0d of %0d, all spent for %0d l2 cycles", reach_inv_credits, INV_DEPTH,
             inv_full_cycles);
    $display("reach misses_in_flight %0d of %0d, reads_in_flight %0d", reach_misses, MISS_DEPTH, reach_reads);
    $display("reach rsp_hold %0d cycles, req_hold %0d cycles", reach_rsp_hold, reach_req_hold);
    $display("reach l2_drop_latency %0d of %0d, mmu_drop_latency %0d of %0d", reach_l2_drop, DROP_LATENCY,
             reach_mmu_drop, DROP_LATENCY);
    if (reach_l2_return >= 0) $display("reach l2_return %0d l2 cycles after l2_link_up rose", reach_l2_return);
  endfunction

  function automatic void need_reach(string what, int got, int limit);
    if (got < limit) fail($sformatf("%s reached %0d, short of %0d", what, got, limit));
  endfunction


endpackage
