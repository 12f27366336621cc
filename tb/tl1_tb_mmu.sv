// MMU model
`timescale 1ns/1fs

module tl1_tb_mmu
  import tl1_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        mmu_link_up,
  input  logic        mmu_req_valid,
  input  logic [31:0] mmu_req_vpn,
  input  logic [7:0]  mmu_req_asid,
  output logic        mmu_req_credit,
  output logic        mmu_rsp_valid,
  output logic [23:0] mmu_rsp_ppn,
  output logic        mmu_rsp_fault
);

  typedef struct {
    longint due;
    bit     fault;
    int     ppn;
  } mmu_rsp_t;

  mmu_rsp_t rsp_q[$];
  longint   credit_q[$];
  bit       seen_up;
  int       react_left = -1;
  longint   edge_n;
  longint   last_due;
  int       ignored;
  longint   fall_edge = -1;
  bit       sent_now;

  initial begin
    mmu_req_credit = 0;
    mmu_rsp_valid  = 0;
    mmu_rsp_ppn    = 0;
    mmu_rsp_fault  = 0;
  end

  always @(posedge core_clk) begin
    mmu_rsp_t r;
    lookup_t  lk;
    int       lat;
    bit       wait_last;
    bit       last_edge;
    edge_n++;

    // follow the link, dropping everything some cycles after it falls
    sent_now = 0;
    if (reset_applied && mmu_link_up === 1'b1) begin
      react_left = -1;
      seen_up    = 1;
    end else if (seen_up) begin
      if (react_left < 0) begin
        react_left = (mmu_react >= 0) ? mmu_react : model_range(0, DROP_LATENCY);
        fall_edge  = edge_n - 1;
      end
      if (react_left == 0) begin
        seen_up = 0;
        rsp_q.delete();
        credit_q.delete();
        mmu_outstanding = 0;
      end else begin
        react_left--;
      end
    end

    // hold what a drop leaves pending for the last edge it allows, in late mode
    wait_last = mmu_late && seen_up && mmu_link_up !== 1'b1 && react_left > 0;
    last_edge = mmu_late && seen_up && mmu_link_up !== 1'b1 && react_left == 0;

    // accept a request
    if (mmu_req_valid === 1'b1) begin
      if (mmu_link_up === 1'b1 && seen_up) begin
        lk = mmu_lookup(mmu_req_asid, mmu_req_vpn);
        mmu_requests++;
        mmu_outstanding++;
        if (mmu_outstanding > reach_mmu_credits) reach_mmu_credits = mmu_outstanding;
        if (mmu_outstanding > MMU_CREDITS)
          fail($sformatf("MMU request beyond the %0d credits (outstanding %0d)", MMU_CREDITS, mmu_outstanding));
        if (slow_lat.exists(page_key(mmu_req_asid, mmu_req_vpn))) begin
          lat = slow_lat[page_key(mmu_req_asid, mmu_req_vpn)];
          slow_lat.delete(page_key(mmu_req_asid, mmu_req_vpn));
        end else if (mmu_lat_next >= 0) begin
          lat = mmu_lat_next;
          mmu_lat_next = -1;
        end else begin
          lat = model_range(mmu_lat_min, mmu_lat_max);
        end
        r.due   = edge_n + lat;
        if (r.due <= last_due) r.due = last_due + 1;
        last_due = r.due;
        r.fault = lk.fault;
        r.ppn   = lk.ppn;
        rsp_q.push_back(r);
        credit_q.push_back(edge_n + model_range(mmu_credit_min, mmu_credit_max));
        if (verbose) note($sformatf("MMU request asid %0d vpn %h -> %s %h", mmu_req_asid, mmu_req_vpn,
                                    lk.fault ? "fault" : "ppn", lk.ppn));
      end else begin
        ignored++;
      end
    end

    // respond in order
    mmu_rsp_valid <= 0;
    mmu_rsp_fault <= 0;
    mmu_rsp_ppn   <= 24'(noise());
    if (seen_up && !mmu_hold && !wait_last && rsp_q.size() > 0 && (rsp_q[0].due <= edge_n || last_edge)) begin
      r = rsp_q.pop_front();
      sent_now = 1;
      mmu_rsp_valid <= 1;
      mmu_rsp_fault <= r.fault;
      mmu_rsp_ppn   <= r.fault ? 24'(noise()) : r.ppn[23:0];
    end

    // return credits
    mmu_req_credit <= 0;
    if (seen_up && !wait_last && credit_q.size() > 0 && (credit_q[0] <= edge_n || last_edge)) begin
      void'(credit_q.pop_front());
      sent_now = 1;
      mmu_req_credit <= 1;
      if (mmu_link_up === 1'b1) mmu_outstanding--;
    end
    mmu_credit_pending = credit_q.size();

    // measure how late the model sent after the link fell at the pin
    if (sent_now && mmu_link_up !== 1'b1 && edge_n - fall_edge > reach_mmu_drop) reach_mmu_drop = int'(edge_n - fall_edge);
  end

endmodule
