// Idle slice testbench
`timescale 1ns/1fs

module tl1_idle_tb;

  // Both links must be up within this many core cycles of the core reset's end: two synchronizer
  // stages, LINK_HOLD cycles of its own clock and the crossing of the L2 link state.
  localparam int LINK_WAIT   = 200;
  localparam int REPORT_STEP = 1000;

  logic core_clk = 0;
  logic l2_clk = 0;
  logic core_rst_n = 0;
  logic l2_rst_n = 0;

  // request and response ports, no traffic
  logic          req_valid = 0;
  logic          req_ready;
  logic [1:0]    req_op = '0;
  logic [47:0]   req_addr = '0;
  logic [7:0]    req_asid = '0;
  logic [3:0]    req_mask = '0;
  logic          rsp_valid;
  logic          rsp_ready = 1;
  logic [1023:0] rsp_data;
  logic [3:0]    rsp_mask;
  logic          rsp_error;

  // MMU and L2 partners that send nothing
  logic          mmu_link_up;
  logic          mmu_req_valid;
  logic [31:0]   mmu_req_vpn;
  logic [7:0]    mmu_req_asid;
  logic          mmu_req_credit = 0;
  logic          mmu_rsp_valid = 0;
  logic [23:0]   mmu_rsp_ppn = '0;
  logic          mmu_rsp_fault = 0;

  logic          l2_link_up;
  logic          l2_req_valid;
  logic [32:0]   l2_req_line;
  logic [3:0]    l2_req_mask;
  logic          l2_req_credit = 0;
  logic          l2_fill_valid = 0;
  logic [255:0]  l2_fill_data = '0;
  logic          l2_fill_credit;
  logic          l2_inv_valid = 0;
  logic [32:0]   l2_inv_line = '0;
  logic          l2_inv_credit;

  logic          scan_en = 0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;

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

  real     core_period = 1.0;
  real     l2_period = 0.8333;
  int      idle_cycles = 4000;
  int      seed = 1;
  int      errors = 0;
  bit      idle = 0;
  longint  core_edges = 0;
  longint  l2_edges = 0;

  task automatic fail(string text);
    errors++;
    $display("[%0.1f ns] idle: ERROR: %s", $realtime, text);
  endtask

  // Check the ports while idle: links stay up and the slice sends nothing
  always @(posedge core_clk) if (idle) begin
    core_edges++;
    if (mmu_link_up !== 1'b1) fail("mmu_link_up fell");
    if (req_ready !== 1'b1) fail("req_ready is not high");
    if (rsp_valid !== 1'b0) fail("rsp_valid without a request");
    if (mmu_req_valid !== 1'b0) fail("mmu_req_valid without a miss");
  end

  always @(posedge l2_clk) if (idle) begin
    l2_edges++;
    if (l2_link_up !== 1'b1) fail("l2_link_up fell");
    if (l2_req_valid !== 1'b0) fail("l2_req_valid without a miss");
    if (l2_fill_credit !== 1'b0) fail("l2_fill_credit without a fill");
    if (l2_inv_credit !== 1'b0) fail("l2_inv_credit without an invalidation");
  end

  // Clocks, resets, link bring-up and the idle stretch
  initial begin
    real l2_phase;
    int  waited;
    void'($value$plusargs("cycles=%d", idle_cycles));
    void'($value$plusargs("seed=%d", seed));
    l2_phase = ($urandom(seed) % 8333) * 1.0e-4;
    $display("tl1_idle_tb: %0d idle core cycles, core period %0.4f ns, l2 period %0.4f ns, phase %0.4f ns",
             idle_cycles, core_period, l2_period, l2_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(l2_phase);
        forever #(l2_period / 2.0) l2_clk = ~l2_clk;
      end
    join_none

    // Release both resets, the L2 one first
    // +hold_l2_reset keeps the L2 domain in reset, so that the link check can be seen to fail.
    repeat (6) @(negedge l2_clk);
    if (!$test$plusargs("hold_l2_reset")) l2_rst_n = 1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;

    // Wait for both links
    waited = 0;
    while ((mmu_link_up !== 1'b1 || l2_link_up !== 1'b1) && waited < LINK_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (mmu_link_up !== 1'b1 || l2_link_up !== 1'b1) begin
      $display("[%0.1f ns] idle: ERROR: links not up %0d core cycles after reset (mmu_link_up %b, l2_link_up %b)",
               $realtime, waited, mmu_link_up, l2_link_up);
      $fatal(1, "idle: links down");
    end
    $display("[%0.1f ns] idle: both links up %0d core cycles after reset", $realtime, waited);

    // Idle with both clocks running
    idle = 1;
    for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle % REPORT_STEP == 0 || cycle == idle_cycles)
        $display("[%0.1f ns] idle: %0d of %0d cycles, %0d errors", $realtime, cycle, idle_cycles, errors);
    end
    idle = 0;

    $display("[%0.1f ns] idle: %0d core and %0d l2 edges checked", $realtime, core_edges, l2_edges);
    if (core_edges < idle_cycles || l2_edges < idle_cycles) begin
      fail("the clocks did not run through the idle stretch");
    end
    if (errors != 0) $fatal(1, "idle: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #((idle_cycles + 100 * LINK_WAIT) * core_period);
    $fatal(1, "idle: watchdog");
  end

endmodule
