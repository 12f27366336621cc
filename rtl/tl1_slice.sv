// Texture L1 cache slice

module tl1_slice
  import tl1_pkg::*;
#(
  parameter int TLB_ENTRIES = 8
) (
  input  logic          core_clk,
  input  logic          l2_clk,
  input  logic          core_rst_n,
  input  logic          l2_rst_n,

  // Requests and configuration, west
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_op,
  input  logic [47:0]   req_addr,
  input  logic [7:0]    req_asid,
  input  logic [3:0]    req_mask,

  // Hit data, east
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [1023:0] rsp_data,
  output logic [3:0]    rsp_mask,
  output logic          rsp_error,

  // MMU link, north
  output logic          mmu_link_up,
  output logic          mmu_req_valid,
  output logic [31:0]   mmu_req_vpn,
  output logic [7:0]    mmu_req_asid,
  input  logic          mmu_req_credit,
  input  logic          mmu_rsp_valid,
  input  logic [23:0]   mmu_rsp_ppn,
  input  logic          mmu_rsp_fault,

  // L2 link, north, on l2_clk
  output logic          l2_link_up,
  output logic          l2_req_valid,
  output logic [32:0]   l2_req_line,
  output logic [3:0]    l2_req_mask,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [255:0]  l2_fill_data,
  output logic          l2_fill_credit,
  input  logic          l2_inv_valid,
  input  logic [32:0]   l2_inv_line,
  output logic          l2_inv_credit,

  // Scan, south; chains are stitched after placement
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst;
  logic l2_rst;

  tl1_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .rst      (core_rst)
  );

  tl1_reset_sync u_l2_rst (
    .clk      (l2_clk),
    .rst_n_pin(l2_rst_n),
    .rst      (l2_rst)
  );

  // Request head and configuration
  logic         head_valid;
  logic [1:0]   head_op;
  logic [40:0]  head_line;
  logic [7:0]   head_asid;
  logic [3:0]   head_mask;
  logic         head_enable;
  logic         probe_pop;
  logic         cfg_pop;
  logic         cfg_busy;
  logic         alloc_enable;
  logic         flush_all;
  logic         asid_flush;
  logic [7:0]   flush_asid;
  logic         walk_done;
  logic         probe_idle;
  logic         miss_idle;

  tl1_req_in u_req_in (
    .clk        (core_clk),
    .rst        (core_rst),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_addr   (req_addr),
    .req_asid   (req_asid),
    .req_mask   (req_mask),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_line  (head_line),
    .head_asid  (head_asid),
    .head_mask  (head_mask),
    .head_enable(head_enable),
    .head_pop   (probe_pop | cfg_pop)
  );

  tl1_cfg u_cfg (
    .clk         (core_clk),
    .rst         (core_rst),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_asid   (head_asid),
    .head_enable (head_enable),
    .cfg_pop     (cfg_pop),
    .cfg_busy    (cfg_busy),
    .probe_idle  (probe_idle),
    .miss_idle   (miss_idle),
    .alloc_enable(alloc_enable),
    .flush_all   (flush_all),
    .asid_flush  (asid_flush),
    .flush_asid  (flush_asid),
    .walk_done   (walk_done)
  );

  // Tag probe
  logic         rq_push;
  logic [13:0]  rq_entry;
  logic         rq_space;
  logic         mq_push;
  logic [56:0]  mq_word;
  logic         mq_space;
  logic [3:0]   kill_ways;
  logic [5:0]   kill_set;
  logic         link_set_valid;
  logic [1:0]   link_set_way;
  logic         link_set_macro;
  logic [1:0]   link_set_va1413;
  logic [63:0]  rmap_set_select;
  logic         rt_kill_valid;
  logic [5:0]   rt_kill_set;
  logic [1:0]   rt_kill_way;
  logic [5:0]   link_rd_a_set;
  logic [1:0]   link_rd_a_way;
  logic [3:0]   link_rd_a;
  logic [5:0]   link_rd_b_set;
  logic [1:0]   link_rd_b_way;
  logic [3:0]   link_rd_b;
  logic         l2_drop;

  tl1_tag_probe u_tag_probe (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_line      (head_line),
    .head_asid      (head_asid),
    .head_mask      (head_mask),
    .probe_pop      (probe_pop),
    .cfg_busy       (cfg_busy),
    .alloc_enable   (alloc_enable),
    .rq_space       (rq_space),
    .mq_space       (mq_space),
    .rq_push        (rq_push),
    .rq_entry       (rq_entry),
    .mq_push        (mq_push),
    .mq_word        (mq_word),
    .kill_ways      (kill_ways),
    .kill_set       (kill_set),
    .link_set_valid (link_set_valid),
    .link_set_way   (link_set_way),
    .link_set_macro (link_set_macro),
    .link_set_va1413(link_set_va1413),
    .rmap_set_select(rmap_set_select),
    .rt_kill_valid  (rt_kill_valid),
    .rt_kill_set    (rt_kill_set),
    .rt_kill_way    (rt_kill_way),
    .link_rd_a_set  (link_rd_a_set),
    .link_rd_a_way  (link_rd_a_way),
    .link_rd_a      (link_rd_a),
    .link_rd_b_set  (link_rd_b_set),
    .link_rd_b_way  (link_rd_b_way),
    .link_rd_b      (link_rd_b),
    .flush_all      (flush_all),
    .asid_flush     (asid_flush),
    .flush_asid     (flush_asid),
    .walk_done      (walk_done),
    .l2_drop        (l2_drop),
    .probe_idle     (probe_idle)
  );

  // Miss path
  logic         mq_empty;
  logic         mq_head_valid;
  logic [56:0]  mq_head_word;
  logic         mq_pop;
  logic         tr_valid;
  logic [31:0]  tr_vpn;
  logic [7:0]   tr_asid;
  logic         tr_done;
  logic         tr_fault;
  logic [23:0]  tr_ppn;
  logic         mmu_busy;
  logic         rm_valid;
  logic [5:0]   rm_set;
  logic [1:0]   rm_way;
  logic [24:0]  rm_pa_tag;
  logic [1:0]   rm_index_hi;
  logic         rm_done;
  logic         l2q_push;
  logic [32:0]  l2q_line;
  logic [3:0]   l2q_mask;
  logic         l2q_full;
  logic         l2_up;
  logic         core_link_up;
  logic         iss_valid;
  logic         iss_error;
  logic         issue_idle;
  logic         inv_valid;
  logic [32:0]  inv_line;
  logic         inv_pop;

  tl1_miss_fifo u_miss_fifo (
    .clk       (core_clk),
    .rst       (core_rst),
    .push      (mq_push),
    .push_word (mq_word),
    .mq_space  (mq_space),
    .mq_empty  (mq_empty),
    .head_valid(mq_head_valid),
    .head_word (mq_head_word),
    .pop       (mq_pop)
  );

  tl1_tlb #(
    .TLB_ENTRIES(TLB_ENTRIES)
  ) u_tlb (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .link_up       (core_link_up),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_vpn   (mmu_req_vpn),
    .mmu_req_asid  (mmu_req_asid),
    .mmu_req_credit(mmu_req_credit),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ppn   (mmu_rsp_ppn),
    .mmu_rsp_fault (mmu_rsp_fault),
    .tr_valid      (tr_valid),
    .tr_vpn        (tr_vpn),
    .tr_asid       (tr_asid),
    .tr_done       (tr_done),
    .tr_fault      (tr_fault),
    .tr_ppn        (tr_ppn),
    .flush_all     (flush_all),
    .asid_flush    (asid_flush),
    .flush_asid    (flush_asid),
    .mmu_busy      (mmu_busy)
  );

  tl1_miss_issue u_miss_issue (
    .clk          (core_clk),
    .rst          (core_rst),
    .mq_head_valid(mq_head_valid),
    .mq_head_word (mq_head_word),
    .mq_pop       (mq_pop),
    .tr_valid     (tr_valid),
    .tr_vpn       (tr_vpn),
    .tr_asid      (tr_asid),
    .tr_done      (tr_done),
    .tr_fault     (tr_fault),
    .tr_ppn       (tr_ppn),
    .rm_valid     (rm_valid),
    .rm_set       (rm_set),
    .rm_way       (rm_way),
    .rm_pa_tag    (rm_pa_tag),
    .rm_index_hi  (rm_index_hi),
    .rm_done      (rm_done),
    .l2q_push     (l2q_push),
    .l2q_line     (l2q_line),
    .l2q_mask     (l2q_mask),
    .l2q_full     (l2q_full),
    .l2_up        (l2_up),
    .iss_valid    (iss_valid),
    .iss_error    (iss_error),
    .issue_idle   (issue_idle)
  );

  assign miss_idle = mq_empty & issue_idle & ~mmu_busy;

  tl1_rmap u_rmap (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .rm_valid       (rm_valid),
    .rm_set         (rm_set),
    .rm_way         (rm_way),
    .rm_pa_tag      (rm_pa_tag),
    .rm_index_hi    (rm_index_hi),
    .rm_done        (rm_done),
    .inv_valid      (inv_valid),
    .inv_line       (inv_line),
    .inv_pop        (inv_pop),
    .link_rd_a_set  (link_rd_a_set),
    .link_rd_a_way  (link_rd_a_way),
    .link_rd_a      (link_rd_a),
    .link_rd_b_set  (link_rd_b_set),
    .link_rd_b_way  (link_rd_b_way),
    .link_rd_b      (link_rd_b),
    .kill_ways      (kill_ways),
    .kill_set       (kill_set),
    .link_set_valid (link_set_valid),
    .link_set_way   (link_set_way),
    .link_set_macro (link_set_macro),
    .link_set_va1413(link_set_va1413),
    .rmap_set_select(rmap_set_select)
  );

  // Retire, banks and response
  logic          fill_valid;
  logic [1023:0] fill_line;
  logic          fill_pop;
  logic [1023:0] fill_prev_line;
  logic [3:0]    bank_ce;
  logic          bank_we;
  logic [7:0]    bank_row;
  logic [1023:0] bank_wdata;
  logic [1023:0] bank_rdata;
  logic          retire_idle;

  tl1_retire u_retire (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rq_push       (rq_push),
    .rq_entry      (rq_entry),
    .rq_space      (rq_space),
    .iss_valid     (iss_valid),
    .iss_error     (iss_error),
    .l2_drop       (l2_drop),
    .fill_valid    (fill_valid),
    .fill_line     (fill_line),
    .fill_pop      (fill_pop),
    .fill_prev_line(fill_prev_line),
    .rt_kill_valid (rt_kill_valid),
    .rt_kill_set   (rt_kill_set),
    .rt_kill_way   (rt_kill_way),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_row      (bank_row),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_mask      (rsp_mask),
    .rsp_error     (rsp_error),
    .retire_idle   (retire_idle)
  );

  tl1_data_banks u_data_banks (
    .clk       (core_clk),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_row  (bank_row),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // L2 link, core half
  logic [$clog2(REQ_DEPTH):0]  req_rptr_gray;
  logic [$clog2(REQ_DEPTH):0]  req_wptr_gray;
  logic [REQ_DEPTH*37-1:0]     req_slots;
  logic [$clog2(FILL_DEPTH):0] fill_wptr_gray;
  logic [$clog2(FILL_DEPTH):0] fill_rptr_gray;
  logic [FILL_DEPTH*1024-1:0]  fill_slots;
  logic [$clog2(INV_DEPTH):0]  inv_wptr_gray;
  logic [$clog2(INV_DEPTH):0]  inv_rptr_gray;
  logic [INV_DEPTH*33-1:0]     inv_slots;

  assign mmu_link_up = core_link_up;

  tl1_l2_core u_l2_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .core_link_up  (core_link_up),
    .l2_up         (l2_up),
    .l2_drop       (l2_drop),
    .l2q_push      (l2q_push),
    .l2q_line      (l2q_line),
    .l2q_mask      (l2q_mask),
    .l2q_full      (l2q_full),
    .fill_valid    (fill_valid),
    .fill_line     (fill_line),
    .fill_pop      (fill_pop),
    .fill_prev_line(fill_prev_line),
    .inv_valid     (inv_valid),
    .inv_line      (inv_line),
    .inv_pop       (inv_pop),
    .l2_link_up    (l2_link_up),
    .req_rptr_gray (req_rptr_gray),
    .fill_wptr_gray(fill_wptr_gray),
    .fill_slots    (fill_slots),
    .inv_wptr_gray (inv_wptr_gray),
    .inv_slots     (inv_slots),
    .req_wptr_gray (req_wptr_gray),
    .req_slots     (req_slots),
    .fill_rptr_gray(fill_rptr_gray),
    .inv_rptr_gray (inv_rptr_gray)
  );

  // L2 link, L2 half
  tl1_l2_link u_l2_link (
    .l2_clk        (l2_clk),
    .l2_rst        (l2_rst),
    .scan_en       (scan_en),
    .l2_link_up    (l2_link_up),
    .l2_req_valid  (l2_req_valid),
    .l2_req_line   (l2_req_line),
    .l2_req_mask   (l2_req_mask),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .l2_inv_valid  (l2_inv_valid),
    .l2_inv_line   (l2_inv_line),
    .l2_inv_credit (l2_inv_credit),
    .core_link_up  (core_link_up),
    .req_wptr_gray (req_wptr_gray),
    .req_slots     (req_slots),
    .fill_rptr_gray(fill_rptr_gray),
    .inv_rptr_gray (inv_rptr_gray),
    .req_rptr_gray (req_rptr_gray),
    .fill_wptr_gray(fill_wptr_gray),
    .fill_slots    (fill_slots),
    .inv_wptr_gray (inv_wptr_gray),
    .inv_slots     (inv_slots)
  );

endmodule
