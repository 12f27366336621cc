// Response scoreboard and port checks
`timescale 1ns/1fs

module tl1_tb_scoreboard
  import tl1_tb_pkg::*;
(
  input logic          core_clk,
  input logic          l2_clk,
  input logic          core_rst_n,
  input logic          l2_rst_n,
  input logic          req_valid,
  input logic          req_ready,
  input logic [1:0]    req_op,
  input logic [47:0]   req_addr,
  input logic [7:0]    req_asid,
  input logic [3:0]    req_mask,
  input logic          rsp_valid,
  input logic          rsp_ready,
  input logic [1023:0] rsp_data,
  input logic [3:0]    rsp_mask,
  input logic          rsp_error,
  input logic          mmu_link_up,
  input logic          mmu_req_valid,
  input logic          l2_link_up,
  input logic          l2_req_valid
);

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef logic [50:0] sector_key_t;

  bit         enable = 0;
  bit         cfg_pending;
  bit         line_read[line_key_t];

  // Poisoned sectors of a line, each with the time before which a READ may still hit it and
  // whether an L2 link drop or a fault put it there
  real        poison_until[sector_key_t];
  bit         poison_by_drop[sector_key_t];
  int         rsp_hold_run;
  int         req_hold_run;

  // core reset bookkeeping, in core edges and in time
  logic [7:0] c_hist = '0;
  bit         c_in_reset;
  longint     c_fall_edge = 0;
  longint     c_rise_edge = NEVER;
  real        c_fall_t;
  real        c_rise_t = -1.0;
  bit         mmu_prev;
  int         ready_low_in_reset;

  // L2 reset bookkeeping, in l2 edges
  logic [7:0] l_hist = '0;
  longint     l_edge;
  longint     l_fall_edge = 0;
  longint     l_rise_edge = NEVER;
  bit         l2_prev;
  real        l2_last_rise_t;

  function automatic void forget_asid(logic [7:0] asid);
    line_key_t gone[$];
    foreach (line_read[key]) if (key[48:41] == asid) gone.push_back(key);
    foreach (gone[i]) line_read.delete(gone[i]);
  endfunction

  function automatic string describe(rd_t r);
    return $sformatf("READ #%0d id %0d (asid %0d va %h mask %b, accepted %0.1f ns)",
                     r.seq, r.id, r.asid, r.va, r.mask, r.t_acc);
  endfunction

  // translations a READ may legally use
  function automatic void allowed_ppns(rd_t r, ref int ppns[$]);
    page_key_t key = page_key(r.asid, r.va[47:16]);
    ppns.delete();
    if (!mmu_log.exists(key)) return;
    for (int i = 0; i < mmu_log[key].size(); i++)
      if (!mmu_log[key][i].fault && mmu_log[key][i].t >= r.t_clear) ppns.push_back(mmu_log[key][i].ppn);
  endfunction

  function automatic sector_key_t sector_key(line_key_t key, int k);
    return {key, k[1:0]};
  endfunction

  function automatic void check_response(rd_t r, logic [1023:0] data, logic [3:0] mask, logic err);
    logic [3:0]   m = eff_mask(r.mask);
    line_key_t    key = line_key(r.asid, r.va);
    int           ppns[$];
    logic [255:0] sec;
    pline_t       p;
    int unsigned  v;
    int unsigned  lo;
    int unsigned  hi;
    bit           ok;
    bit           fault;
    bit           lost;
    bit           unsent;
    bit           poison;
    bit           poison_drop;
    real          deadline;
    l2_req_rec_t  q;

    if (mask !== m)
      fail($sformatf("%s: rsp_mask %b, expected %b", describe(r), mask, m));

    // find what may excuse an error
    fault  = own_fault(r, 0);
    lost   = r.lost_drop >= 0;
    unsent = r.unsent_drop >= 0;

    // A READ that owns a request at the pins is a translated miss issued then, so only the drop
    // after that request counts
    if (r.req_id >= 0) begin
      q      = l2_reqs[r.req_id];
      fault  = 0;
      lost   = r.lost_drop == q.epoch;
      unsent = 0;
    end
    poison = 0;
    poison_drop = 0;
    if (r.alloc)
      for (int k = 0; k < 4; k++)
        if (m[k] && poison_until.exists(sector_key(key, k)) && r.t_acc < poison_until[sector_key(key, k)]) begin
          poison = 1;
          if (poison_by_drop[sector_key(key, k)]) poison_drop = 1;
        end
    if (r.must_good || !(fault || lost || unsent || poison)) rsp_exact++;
    else if (lost || unsent || poison_drop) allow_drop++;
    else allow_fault++;

    // check an error response
    if (err === 1'b1) begin
      if (data !== '0) fail($sformatf("%s: rsp_error with nonzero data", describe(r)));
      if (r.must_good) fail($sformatf("%s: rsp_error where data is required", describe(r)));
      if (poison && !poison_drop) begin
        taken_fault++;
      end else if (poison) begin
        taken_poison++;
      end else if (lost) begin
        taken_lost++;
      end else if (fault) begin
        void'(own_fault(r, 1));
        taken_fault++;
      end else if (unsent) begin
        taken_unsent++;
        drop_unsent[r.unsent_drop]++;
        if (drop_unsent[r.unsent_drop] > REQ_DEPTH)
          fail($sformatf("%s: rsp_error for more misses than the request FIFO holds at the L2 link drop at %0.1f ns",
                         describe(r), drop_t[r.unsent_drop]));
      end else begin
        fail($sformatf("%s: rsp_error with no fault, lost L2 request or poisoned sector to explain it", describe(r)));
      end
      rsp_errors++;
    end else if (err === 1'b0) begin
      if (r.must_error) fail($sformatf("%s: data returned where rsp_error is required", describe(r)));

      // a miss returns its own fill, so the fill must have reached the slice whole
      if (r.req_id >= 0) begin
        if (q.t_fill >= $realtime)
          fail($sformatf("%s: data returned, but the fill of its L2 request (line %h, %0.1f ns) was lost to a link drop",
                         describe(r), q.line, q.t));
      end
      allowed_ppns(r, ppns);
      for (int k = 0; k < 4; k++) begin
        sec = data[256*k +: 256];
        if (!m[k]) begin
          if (sec !== '0) fail($sformatf("%s: sector %0d is outside the mask but not zero", describe(r), k));
          continue;
        end
        if (pattern_mode) begin
          ok = 0;
          foreach (ppns[i]) if (sec === sector_data(make_pline(ppns[i], r.va[15:13], r.va[12:7]), 0, k)) ok = 1;
          if (!ok) fail($sformatf("%s: sector %0d is not the pattern of a translated line", describe(r), k));
          continue;
        end
        if (!decode_sector(sec, k, p, v))
          fail($sformatf("%s: sector %0d holds no line's data (%h)", describe(r), k, sec));
        if (p[8:0] !== r.va[15:7])
          fail($sformatf("%s: sector %0d holds line %h, another page offset", describe(r), k, p));
        ok = 0;
        foreach (ppns[i]) if (p[32:9] === ppns[i][23:0]) ok = 1;
        if (!ok)
          fail($sformatf("%s: sector %0d holds page %h, not a translation the MMU gave since the last flush",
                         describe(r), k, p[32:9]));
        lo = version_floor(p, r.t_acc);
        hi = version_now(p);
        if (v < lo)
          fail($sformatf("%s: sector %0d is version %0d of line %h, older than invalidated version %0d",
                         describe(r), k, v, p, lo));
        if (v > hi)
          fail($sformatf("%s: sector %0d is version %0d of line %h, newer than the L2 holds (%0d)",
                         describe(r), k, v, p, hi));
        if (r.exact_version >= 0 && v != r.exact_version)
          fail($sformatf("%s: sector %0d is version %0d, expected %0d", describe(r), k, v, r.exact_version));
        if (r.req_id >= 0 && (p !== q.line || v != q.ver))
          fail($sformatf("%s: sector %0d is version %0d of line %h, not its own fill (version %0d of line %h)",
                         describe(r), k, v, p, q.ver, q.line));
      end
      if (r.same_as > 0) begin
        if (!rsp_by_id.exists(r.same_as))
          fail($sformatf("%s: reference response %0d not seen", describe(r), r.same_as));
        else if (rsp_by_id[r.same_as] !== data)
          fail($sformatf("%s: data differs from response %0d", describe(r), r.same_as));
      end
    end else begin
      fail($sformatf("%s: rsp_error is unknown", describe(r)));
    end

    if (r.id > 0) rsp_by_id[r.id] = data;

    // An allocating miss that retires with an error poisons its sectors. Hits after a drop's clear,
    // or after the retire, miss instead, so each poison has a deadline for the READs it reaches.
    // An error that only poison explains came from a hit, which leaves the poison as it is.
    if (r.alloc) begin
      deadline = -1.0;
      if (fault) deadline = $realtime;
      if (lost && drop_order_end(r.lost_drop) > deadline) deadline = drop_order_end(r.lost_drop);
      if (unsent && drop_order_end(r.unsent_drop) > deadline) deadline = drop_order_end(r.unsent_drop);
      for (int k = 0; k < 4; k++) begin
        if (!m[k]) continue;
        if (err !== 1'b1) begin
          poison_until.delete(sector_key(key, k));
          poison_by_drop.delete(sector_key(key, k));
        end else if (deadline >= 0.0) begin
          poison_until[sector_key(key, k)]   = deadline;
          poison_by_drop[sector_key(key, k)] = !fault;
        end
      end
    end
  endfunction

  // core domain
  always @(posedge core_clk) begin
    rd_t        r;
    op_t        meta;
    bit         in_reset;
    bit         deep_reset;
    int         set;

    core_edge++;
    c_hist = {c_hist[6:0], core_rst_n === 1'b1};
    if (c_hist[0] == 1'b0 && c_hist[1] == 1'b1) begin
      c_fall_edge = core_edge;
      c_fall_t    = $realtime;
      c_rise_edge = NEVER;
    end
    if (c_hist[0] == 1'b1 && c_hist[1] == 1'b0) begin
      c_rise_edge = core_edge;
      c_rise_t    = $realtime;
    end
    in_reset   = (c_hist[CORE_SYNC] == 1'b0);
    deep_reset = in_reset && (c_hist[CORE_SYNC+1] == 1'b0);

    // check the ports during a core reset
    if (core_edge > 4 && in_reset && req_ready !== 1'b0)
      fail("req_ready high while the core domain is in reset");
    if (core_edge > 4 && deep_reset && rsp_valid !== 1'b0)
      fail("rsp_valid high while the core domain is in reset");
    if (core_edge > 8 && !in_reset) begin
      if ($isunknown({req_ready, rsp_valid, mmu_link_up, mmu_req_valid}))
        fail("unknown value on a core-domain control output");
      if (rsp_valid === 1'b1 && $isunknown({rsp_error, rsp_mask}))
        fail("unknown rsp_error or rsp_mask on a valid response");
    end

    // check the MMU link against core resets
    if (core_edge > 4) begin
      if (mmu_link_up === 1'b1 && core_edge >= c_fall_edge + CORE_SYNC + 2 &&
          (c_rise_edge == NEVER || core_edge <= c_rise_edge + LINK_HOLD))
        fail($sformatf("mmu_link_up high during a core reset or within LINK_HOLD cycles after it (%0d cycles after release)",
                       core_edge - c_rise_edge));
      if (mmu_prev && mmu_link_up === 1'b0 && !(core_edge >= c_fall_edge && core_edge <= c_fall_edge + CORE_SYNC + 2))
        fail("mmu_link_up fell without a core reset");
      if (mmu_link_up !== 1'b1 && c_rise_edge != NEVER && core_edge > c_rise_edge + LINK_HOLD + 8)
        fail("mmu_link_up did not return after the core reset");
      if (mmu_req_valid === 1'b1 && mmu_link_up !== 1'b1)
        fail("mmu_req_valid while mmu_link_up is low");
    end
    mmu_prev = (mmu_link_up === 1'b1);

    // check responses
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && !deep_reset) begin
      if (pend.size() == 0) begin
        fail($sformatf("response with no READ outstanding (mask %b error %b)", rsp_mask, rsp_error));
      end else begin
        r = pend.pop_front();
        reads_in_flight--;
        if (r.first_read) misses_in_flight--;
        check_response(r, rsp_data, rsp_mask, rsp_error);
        last_latency = int'(core_edge - 1 - r.acc_edge);
        rsp_total++;
        if (rsp_mask === 4'hf) rsp_full++;
        if (keep_rsp_times) rsp_times.push_back($realtime);
        set = r.va[12:7];
        note_done(r);
        if (!r.alloc) begin
          noalloc_pending--;
          global_disturb();
        end
        if (rsp_error === 1'b1) set_disturb(set);
        if (r.post_cfg) begin
          post_cfg_pending--;
          global_disturb();
        end
      end
    end

    // record accepted requests
    if (req_valid === 1'b1 && req_ready === 1'b1 && !in_reset) begin
      meta = drv_meta;
      if (meta.op !== req_op || meta.addr !== req_addr || meta.asid !== req_asid || meta.mask !== req_mask)
        fail("driver record out of step with the request pins");
      accepted_total++;
      case (req_op)
        OP_READ: begin
          r.seq           = rd_seq++;
          r.id            = meta.id;
          r.asid          = req_asid;
          r.va            = req_addr;
          r.mask          = req_mask;
          r.t_acc         = $realtime;
          r.acc_edge      = core_edge;
          r.alloc         = enable;
          r.t_clear       = (clr_asid_t[req_asid] > clr_all_t) ? clr_asid_t[req_asid] : clr_all_t;
          r.post_cfg      = cfg_pending;
          if (cfg_pending) post_cfg_pending++;
          cfg_waiting     = 0;
          r.must_error    = meta.must_error;
          r.must_good     = meta.must_good;
          r.exact_version = meta.exact_version;
          r.same_as       = meta.same_as;
          r.first_read    = !enable || !line_read.exists(line_key(req_asid, req_addr));
          r.req_epoch     = -1;
          r.req_id        = -1;
          r.lost_drop     = -1;
          r.unsent_drop   = -1;
          line_read[line_key(req_asid, req_addr)] = 1;
          cfg_pending     = 0;
          pend.push_back(r);
          reads_in_flight++;
          if (r.first_read) misses_in_flight++;
          if (reads_in_flight > reach_reads) reach_reads = reads_in_flight;
          if (misses_in_flight > reach_misses) reach_misses = misses_in_flight;
          if (!enable) begin
            noalloc_pending++;
            global_disturb();
          end
        end
        OP_ENABLE: begin
          enable      = req_addr[0];
          cfg_pending = 1;
          cfg_waiting = 1;
          global_disturb();
        end
        OP_FLUSH: begin
          line_read.delete();
          clr_all_t   = $realtime;
          cfg_pending = 1;
          cfg_waiting = 1;
          global_disturb();
        end
        default: begin
          forget_asid(req_asid);
          clr_asid_t[req_asid] = $realtime;
          cfg_pending          = 1;
          cfg_waiting          = 1;
          global_disturb();
        end
      endcase
    end

    // drop everything in flight when the core logic resets
    if (in_reset && c_hist[CORE_SYNC+1] == 1'b1) begin
      rsp_dropped += pend.size();
      pend.delete();
      req_cursor        = rd_seq - 1;
      core_drop_pending = 1;
      line_read.delete();
      reads_in_flight  = 0;
      misses_in_flight = 0;
      noalloc_pending  = 0;
      post_cfg_pending = 0;
      cfg_waiting      = 0;
      enable          = 0;
      cfg_pending     = 0;
      poison_until.delete();
      poison_by_drop.delete();
      clr_all_t = $realtime;
      global_clear.push_back($realtime);
      global_disturb();
    end
    if (in_reset && req_valid === 1'b1) ready_low_in_reset++;

    // measure the longest hold of each port
    rsp_hold_run = (rsp_valid === 1'b1 && rsp_ready === 1'b0 && !deep_reset) ? rsp_hold_run + 1 : 0;
    req_hold_run = (req_valid === 1'b1 && req_ready === 1'b0 && !in_reset) ? req_hold_run + 1 : 0;
    if (rsp_hold_run > reach_rsp_hold) reach_rsp_hold = rsp_hold_run;
    if (req_hold_run > reach_req_hold) reach_req_hold = req_hold_run;
  end

  // check the L2 link against both resets
  always @(posedge l2_clk) begin
    bit  must_low;
    bit  may_fall;
    real m_in;

    l_edge++;
    m_in   = (CORE_SYNC + 2) * core_period + 6.0 * l2_period;
    l_hist = {l_hist[6:0], l2_rst_n === 1'b1};
    if (l_hist[0] == 1'b0 && l_hist[1] == 1'b1) begin
      l_fall_edge = l_edge;
      l_rise_edge = NEVER;
    end
    if (l_hist[0] == 1'b1 && l_hist[1] == 1'b0) l_rise_edge = l_edge;

    if (l_edge > 8) begin
      must_low = (l_edge >= l_fall_edge + 4 && (l_rise_edge == NEVER || l_edge <= l_rise_edge + LINK_HOLD));
      if ($realtime >= c_fall_t + m_in &&
          (c_rise_edge == NEVER || $realtime <= c_rise_t + LINK_HOLD * l2_period))
        must_low = 1;
      if (must_low && l2_link_up === 1'b1)
        fail("l2_link_up high during a reset or within LINK_HOLD l2 cycles after it");
      may_fall = (l_edge >= l_fall_edge && l_edge <= l_fall_edge + 4) ||
                 ($realtime >= c_fall_t && $realtime <= c_fall_t + m_in) ||
                 l_hist[0] == 1'b0 || (c_rise_edge == NEVER);
      if (l2_prev && l2_link_up === 1'b0) begin
        if (!may_fall) fail("l2_link_up fell without a reset");
        l2_fall_t.push_back($realtime);
        global_disturb();
      end
      if (!l2_prev && l2_link_up === 1'b1) begin
        l2_last_rise_t = $realtime;
        global_disturb();
      end
      if (l2_link_up !== 1'b1 && l_rise_edge != NEVER && c_rise_edge != NEVER &&
          l_edge > l_rise_edge + LINK_HOLD + 10 &&
          $realtime > c_rise_t + (LINK_HOLD + 6) * core_period + (LINK_HOLD + 10) * l2_period)
        fail("l2_link_up did not return after the reset");
      if ($isunknown({l2_link_up, l2_req_valid})) fail("unknown value on an L2-domain control output");
      if (l2_req_valid === 1'b1 && l2_link_up !== 1'b1 && l2_prev === 1'b0)
        fail("l2_req_valid while l2_link_up is low");
    end
    l2_prev = (l2_link_up === 1'b1);
  end

  // mark the READs that an L2 link drop may fail, at the edge that drives the pin low
  always @(negedge l2_link_up) if (reset_applied) l2_link_fell();
  always @(posedge l2_link_up) core_drop_pending = 0;

endmodule
