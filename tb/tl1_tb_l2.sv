// L2 model
`timescale 1ns/1fs

module tl1_tb_l2
  import tl1_tb_pkg::*;
(
  input  logic         l2_clk,
  input  logic         l2_link_up,
  input  logic         l2_req_valid,
  input  logic [32:0]  l2_req_line,
  input  logic [3:0]   l2_req_mask,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [255:0] l2_fill_data,
  input  logic         l2_fill_credit,
  output logic         l2_inv_valid,
  output logic [32:0]  l2_inv_line,
  input  logic         l2_inv_credit
);

  typedef struct {
    pline_t     line;
    logic [3:0] mask;
  } l2_req_t;

  l2_req_t     req_q[$];
  longint      credit_q[$];
  inv_t        sent_q[$];
  bit          seen_up;
  int          react_left = -1;
  int          fill_credits;
  int          inv_credits;
  bit          active;
  pline_t      cur_line;
  int unsigned cur_ver;
  int          cur_beat;
  int          flood_next;
  int          ignored;

  initial begin
    fill_credits  = FILL_DEPTH;
    inv_credits   = INV_DEPTH;
    l2_req_credit = 0;
    l2_fill_valid = 0;
    l2_fill_data  = 0;
    l2_inv_valid  = 0;
    l2_inv_line   = 0;
  end

  // drop every queue and restore the credits the L2 holds
  function automatic void drop_all();
    foreach (sent_q[i]) inv_inflight[sent_q[i].line[5:0]]--;
    inv_dropped_total += sent_q.size();
    req_q.delete();
    credit_q.delete();
    sent_q.delete();
    inv_queue.delete();
    active         = 0;
    fill_credits   = FILL_DEPTH;
    inv_credits    = INV_DEPTH;
    l2_outstanding = 0;
  endfunction

  always @(posedge l2_clk) begin
    l2_req_t r;
    inv_t    inv;
    tv_t     sv;
    bit      up_pin;
    l2_edge++;
    up_pin = reset_applied && (l2_link_up === 1'b1);

    // follow the link
    if (up_pin) begin
      react_left = -1;
      seen_up    = 1;
    end else if (seen_up) begin
      if (react_left < 0) react_left = (l2_react >= 0) ? l2_react : model_range(0, REACT_MAX);
      if (react_left == 0) begin
        seen_up = 0;
        drop_all();
        global_disturb();
      end else begin
        react_left--;
      end
    end

    // take requests and credits from the slice
    if (l2_req_valid === 1'b1) begin
      if (up_pin && seen_up) begin
        r.line = l2_req_line;
        r.mask = l2_req_mask;
        req_q.push_back(r);
        l2_reqs_total++;
        l2_outstanding++;
        if (l2_req_count.exists(r.line)) l2_req_count[r.line]++;
        else l2_req_count[r.line] = 1;
        if (l2_outstanding > L2_REQ_CREDITS)
          fail($sformatf("L2 request beyond the %0d credits (outstanding %0d)", L2_REQ_CREDITS, l2_outstanding));
        if (l2_req_mask === 4'd0)
          fail($sformatf("L2 request for line %h with an empty mask", l2_req_line));
        dup_on_request(r.line, r.mask);
        if (verbose) note($sformatf("L2 request line %h mask %b", r.line, r.mask));
      end else begin
        ignored++;
      end
    end
    if (l2_fill_credit === 1'b1 && up_pin && seen_up) begin
      fill_credits++;
      if (fill_credits > FILL_DEPTH)
        fail($sformatf("fill credits returned beyond FILL_DEPTH (%0d)", fill_credits));
    end
    if (l2_inv_credit === 1'b1 && up_pin && seen_up) begin
      inv_credits++;
      if (inv_credits > INV_DEPTH)
        fail($sformatf("invalidation credits returned beyond INV_DEPTH (%0d)", inv_credits));
      if (sent_q.size() == 0) begin
        fail("invalidation credit with no invalidation outstanding");
      end else begin
        inv = sent_q.pop_front();
        sv.t = $realtime;
        sv.v = inv.v;
        ack_hist[inv.line].push_back(sv);
        inv_ack_total++;
        inv_inflight[inv.line[5:0]]--;
        set_disturb(inv.line[5:0]);
      end
    end

    // send fill beats in request order
    l2_fill_valid <= 0;
    l2_fill_data  <= {8{noise()}};
    if (seen_up && !l2_hold) begin
      if (!active && req_q.size() > 0 && fill_credits > 0 && !model_chance(l2_gap_pct)) begin
        r = req_q.pop_front();
        active   = 1;
        cur_line = r.line;
        cur_ver  = version_now(r.line);
        cur_beat = 0;
        fill_credits--;
        l2_serves++;
        credit_q.push_back(l2_edge + l2_credit_delay + l2_credit_extra);
        l2_fill_valid <= 1;
        l2_fill_data  <= sector_data(cur_line, cur_ver, 0);
        l2_beats++;
        cur_beat = 1;
      end else if (active && !model_chance(l2_gap_pct)) begin
        l2_fill_valid <= 1;
        l2_fill_data  <= sector_data(cur_line, cur_ver, cur_beat);
        l2_beats++;
        cur_beat++;
        if (cur_beat == 4) active = 0;
      end
    end
    l2_fill_active = active;

    // return request credits
    l2_req_credit <= 0;
    if (seen_up && credit_q.size() > 0 && credit_q[0] <= l2_edge) begin
      void'(credit_q.pop_front());
      l2_req_credit <= 1;
      if (up_pin) l2_outstanding--;
    end
    l2_credit_pending = credit_q.size();

    // send invalidations
    l2_inv_valid <= 0;
    l2_inv_line  <= 33'({noise(), noise()});
    if (seen_up && up_pin && l2_inv_flood && inv_queue.size() == 0 && inv_credits > 0) begin
      flood_next++;
      void'(l2_change(make_pline(flood_ppn + (flood_next >> 9), flood_next >> 6, flood_next)));
    end
    if (seen_up && inv_credits > 0 && inv_queue.size() > 0) begin
      inv = inv_queue.pop_front();
      inv_credits--;
      sent_q.push_back(inv);
      inv_sent_total++;
      inv_inflight[inv.line[5:0]]++;
      set_disturb(inv.line[5:0]);
      l2_inv_valid <= 1;
      l2_inv_line  <= inv.line;
      if (verbose) note($sformatf("L2 invalidation line %h version %0d", inv.line, inv.v));
    end
  end

endmodule
