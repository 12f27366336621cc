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
    int         id;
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
  int          cur_id;
  int          cur_beat;
  int          flood_next;
  int          ignored;
  longint      fall_edge = -1;
  longint      rise_edge = -1;
  bit          sent_now;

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
    bit      wait_last;
    bit      last_edge;
    l2_edge++;
    up_pin = reset_applied && (l2_link_up === 1'b1);

    // follow the link, counting edges from the one that drove l2_link_up at the pin
    sent_now = 0;
    if (up_pin) begin
      if (!seen_up && fall_edge >= 0) rise_edge = l2_edge - 1;
      react_left = -1;
      seen_up    = 1;
    end else if (seen_up) begin
      if (react_left < 0) begin
        react_left = (l2_react >= 0) ? l2_react : model_range(0, DROP_LATENCY);
        fall_edge  = l2_edge - 1;
      end
      if (react_left == 0) begin
        seen_up = 0;
        drop_all();
        global_disturb();
      end else begin
        react_left--;
      end
    end

    // hold what a drop leaves pending for the last edge it allows, in late mode
    wait_last = l2_late && seen_up && !up_pin && react_left > 0;
    last_edge = l2_late && seen_up && !up_pin && react_left == 0;

    // take requests and credits from the slice
    if (l2_req_valid === 1'b1) begin
      if (up_pin && seen_up) begin
        r.line = l2_req_line;
        r.mask = l2_req_mask;
        r.id   = l2_request_seen(r.line, r.mask);
        req_q.push_back(r);
        l2_reqs_total++;
        l2_outstanding++;
        if (l2_outstanding > reach_l2_credits) reach_l2_credits = l2_outstanding;
        credit_q.push_back(l2_edge + l2_credit_delay + l2_credit_extra);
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
    if (seen_up && !l2_hold && !wait_last) begin
      if (!active && req_q.size() > 0 && fill_credits > 0 && !model_chance(l2_gap_pct)) begin
        r = req_q.pop_front();
        active   = 1;
        cur_line = r.line;
        cur_ver  = version_now(r.line);
        cur_id   = r.id;
        cur_beat = 0;
        l2_reqs[cur_id].ver = cur_ver;
        fill_credits--;
        if (FILL_DEPTH - fill_credits > reach_fill_credits) reach_fill_credits = FILL_DEPTH - fill_credits;
        l2_serves++;
        sent_now = 1;
        l2_fill_valid <= 1;
        l2_fill_data  <= sector_data(cur_line, cur_ver, 0);
        l2_beats++;
        cur_beat = 1;
      end else if (active && !model_chance(l2_gap_pct)) begin
        sent_now = 1;
        l2_fill_valid <= 1;
        l2_fill_data  <= sector_data(cur_line, cur_ver, cur_beat);
        l2_beats++;
        cur_beat++;

        // note when the whole line went out with the link up
        if (cur_beat == 4) begin
          active = 0;
          if (up_pin) l2_reqs[cur_id].t_fill = $realtime;
        end
      end
    end
    l2_fill_active = active;

    // return request credits
    l2_req_credit <= 0;
    if (seen_up && !wait_last && credit_q.size() > 0 && (credit_q[0] <= l2_edge || last_edge)) begin
      void'(credit_q.pop_front());
      sent_now = 1;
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
    if (seen_up && !wait_last && inv_credits > 0 && inv_queue.size() > 0) begin
      inv = inv_queue.pop_front();
      inv_credits--;
      if (INV_DEPTH - inv_credits > reach_inv_credits) reach_inv_credits = INV_DEPTH - inv_credits;
      sent_now = 1;
      sent_q.push_back(inv);
      inv_sent_total++;
      inv_inflight[inv.line[5:0]]++;
      set_disturb(inv.line[5:0]);
      l2_inv_valid <= 1;
      l2_inv_line  <= inv.line;
      if (verbose) note($sformatf("L2 invalidation line %h version %0d", inv.line, inv.v));
    end
    if (seen_up && up_pin && inv_credits == 0) inv_full_cycles++;
    inv_outstanding = seen_up ? INV_DEPTH - inv_credits : 0;

    // measure how late the model sent after a drop and how early after the return
    if (sent_now && !up_pin && l2_edge - fall_edge > reach_l2_drop) reach_l2_drop = int'(l2_edge - fall_edge);
    if (sent_now && up_pin && rise_edge >= 0) begin
      if (reach_l2_return < 0 || l2_edge - rise_edge < reach_l2_return) reach_l2_return = int'(l2_edge - rise_edge);
      rise_edge = -1;
    end
  end

endmodule
