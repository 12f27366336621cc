// Translation cache and MMU link

module tl1_tlb
  import tl1_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        link_up,
  output logic        mmu_req_valid,
  output logic [31:0] mmu_req_vpn,
  output logic [7:0]  mmu_req_asid,
  input  logic        mmu_req_credit,
  input  logic        mmu_rsp_valid,
  input  logic [23:0] mmu_rsp_ppn,
  input  logic        mmu_rsp_fault,
  input  logic        tr_valid,
  input  logic [31:0] tr_vpn,
  input  logic [7:0]  tr_asid,
  output logic        tr_done,
  output logic        tr_fault,
  output logic [23:0] tr_ppn,
  input  logic        flush_all,
  input  logic        asid_flush,
  input  logic [7:0]  flush_asid,
  output logic        mmu_busy
);

  localparam int INDEX_W = $clog2(TLB_ENTRIES);
  localparam int CREDIT_W = $clog2(MMU_CREDITS + 1);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } state_t;

  // Entries
  logic                entry_valid [TLB_ENTRIES];
  logic [7:0]          entry_asid  [TLB_ENTRIES];
  logic [31:0]         entry_vpn   [TLB_ENTRIES];
  logic [23:0]         entry_ppn   [TLB_ENTRIES];

  // Port input registers
  logic                credit_in;
  logic                rsp_valid_in;
  logic [23:0]         rsp_ppn_in;
  logic                rsp_fault_in;

  // Control
  state_t              state;
  logic [CREDIT_W-1:0] credits;
  logic                link_up_last;
  logic [INDEX_W-1:0]  victim;
  logic                lookup;
  logic                send;
  logic                credit_take;
  logic                rsp_take;
  logic                refill;
  logic [TLB_ENTRIES-1:0] hit;
  logic [23:0]         hit_ppn;
  logic                free_found;
  logic [INDEX_W-1:0]  free_index;
  logic [INDEX_W-1:0]  refill_index;

  // Capture the MMU inputs at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      rsp_valid_in <= 1'b0;
      rsp_ppn_in <= '0;
      rsp_fault_in <= 1'b0;
    end else begin
      credit_in <= mmu_req_credit;
      rsp_valid_in <= mmu_rsp_valid;
      rsp_ppn_in <= mmu_rsp_ppn;
      rsp_fault_in <= mmu_rsp_fault;
    end
  end

  // Ignore inbound traffic while the link is down
  assign credit_take = credit_in && link_up && link_up_last;
  assign rsp_take = rsp_valid_in && link_up && state == WAIT;

  // Compare every entry against the request
  always_comb begin
    hit_ppn = '0;
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      hit[i] = entry_valid[i] && entry_vpn[i] == tr_vpn && entry_asid[i] == tr_asid;
      hit_ppn = hit_ppn | ({24{hit[i]}} & entry_ppn[i]);
    end
  end

  // Pick the lowest free entry, else the round-robin victim
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = TLB_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = INDEX_W'(i);
      end
    end
  end

  assign refill_index = free_found ? free_index : victim;
  assign lookup = state == IDLE && tr_valid && !tr_done;
  assign send = state == SEND && link_up && credits != '0;
  assign refill = rsp_take && !rsp_fault_in;
  assign mmu_busy = state != IDLE;

  // Sequence lookups and MMU requests
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tr_done <= 1'b0;
      tr_fault <= 1'b0;
      tr_ppn <= '0;
      mmu_req_valid <= 1'b0;
      mmu_req_vpn <= '0;
      mmu_req_asid <= '0;
    end else begin
      tr_done <= 1'b0;
      mmu_req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (lookup) begin
            if (|hit) begin
              tr_done <= 1'b1;
              tr_fault <= 1'b0;
              tr_ppn <= hit_ppn;
            end else begin
              state <= SEND;
            end
          end
        end
        SEND: begin
          if (send) begin
            mmu_req_valid <= 1'b1;
            mmu_req_vpn <= tr_vpn;
            mmu_req_asid <= tr_asid;
            state <= WAIT;
          end
        end
        // The MMU link falls only in a core reset, which also clears this state, so the
        // response that is waited for is never lost here.
        WAIT: begin
          if (rsp_take) begin
            tr_done <= 1'b1;
            tr_fault <= rsp_fault_in;
            tr_ppn <= rsp_ppn_in;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Restore credits when the link comes up
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      link_up_last <= 1'b0;
    end else begin
      link_up_last <= link_up;
      if (!link_up) begin
        credits <= '0;
      end else if (!link_up_last) begin
        credits <= CREDIT_W'(MMU_CREDITS);
      end else begin
        credits <= credits + CREDIT_W'(credit_take) - CREDIT_W'(send);
      end
    end
  end

  // Check the credit count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= CREDIT_W'(MMU_CREDITS));
    end
  end

  // Refill, flush and replace entries
  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
      for (int i = 0; i < TLB_ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      if (refill && !free_found) begin
        victim <= victim == INDEX_W'(TLB_ENTRIES - 1) ? '0 : victim + 1'b1;
      end
      for (int i = 0; i < TLB_ENTRIES; i++) begin
        if (flush_all || (asid_flush && entry_asid[i] == flush_asid)) begin
          entry_valid[i] <= 1'b0;
        end else if (refill && refill_index == INDEX_W'(i)) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  // Write the refilled translation
  // Each entry's page numbers sit behind two gates of 32 registers, one a leaf of the clock tree.
  for (genvar i = 0; i < TLB_ENTRIES; i++) begin : g_entry
    logic        write;
    logic        vpn_clk;
    logic        ppn_clk;
    logic [31:0] vpn_word;
    logic [7:0]  asid_word;
    logic [23:0] ppn_word;

    assign write = refill && refill_index == INDEX_W'(i);

    tl1_clock_gate u_vpn_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (vpn_clk)
    );

    tl1_clock_gate u_ppn_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (ppn_clk)
    );

    always_ff @(posedge vpn_clk) begin
      vpn_word <= tr_vpn;
    end

    always_ff @(posedge ppn_clk) begin
      asid_word <= tr_asid;
      ppn_word <= rsp_ppn_in;
    end

    assign entry_vpn[i] = vpn_word;
    assign entry_asid[i] = asid_word;
    assign entry_ppn[i] = ppn_word;
  end

endmodule
