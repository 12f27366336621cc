// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  logic        core_clk = 0;
  logic        l2_clk = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  tl1_slice dut (
    .core_clk       (core_clk),
    .l2_clk         (l2_clk),
    .core_rst_n     (1'b1),
    .l2_rst_n       (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_op         (2'b0),
    .req_addr       (48'b0),
    .req_asid       (8'b0),
    .req_mask       (4'b0),
    .rsp_valid      (),
    .rsp_ready      (1'b0),
    .rsp_data       (),
    .rsp_mask       (),
    .rsp_error      (),
    .mmu_link_up    (),
    .mmu_req_valid  (),
    .mmu_req_vpn    (),
    .mmu_req_asid   (),
    .mmu_req_credit (1'b0),
    .mmu_rsp_valid  (1'b0),
    .mmu_rsp_ppn    (24'b0),
    .mmu_rsp_fault  (1'b0),
    .l2_link_up     (),
    .l2_req_valid   (),
    .l2_req_line    (),
    .l2_req_mask    (),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_data   (256'b0),
    .l2_fill_credit (),
    .l2_inv_valid   (1'b0),
    .l2_inv_line    (33'b0),
    .l2_inv_credit  ()
  );

  // Run both clocks at the 100 MHz shift rate
  always #5 core_clk = ~core_clk;
  always #5 l2_clk = ~l2_clk;

  int    cycles;
  int    seed;
  string trace_name;
  int    trace;

  // Shift random bits into every chain, and record what comes out
  // Each falling edge samples scan_out and then drives the next scan_in bits, so a chain of N flops
  // returns a bit N lines after it went in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan: +cycles= and +trace= are needed");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_name);
    end
    scan_gate_check::shifting = 1;
    $display("scan: shifting %0d cycles on core_clk and l2_clk with scan_en high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      scan_in = 20'($urandom);
      $fdisplay(trace, "%0d %h %h", cycle, scan_in, scan_out);
      if (cycle % 500 == 499) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end
    scan_gate_check::shifting = 0;
    $fclose(trace);
    $display("scan: clock gates passed %0d edges and held %0d", scan_gate_check::passed, scan_gate_check::held);
    $finish;
  end

endmodule
