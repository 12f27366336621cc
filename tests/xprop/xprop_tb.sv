// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  // Both resets act on the fourth rising edge of their clock: two synchronizer stages, then one
  // edge of synchronous reset.
  localparam int RESET_EDGES = 8;
  localparam int ACT_EDGES   = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int WAIT_CYCLES = 1500;
  localparam int FILL_DEPTH  = 4;
  localparam int INV_DEPTH   = 8;

  logic core_clk = 0;
  logic l2_clk = 0;
  logic core_rst_n = 0;
  logic l2_rst_n = 0;

  logic          req_valid = 0;
  logic          req_ready;
  logic [1:0]    req_op = '0;
  logic [47:0]   req_addr = '0;
  logic [7:0]    req_asid = '0;
  logic [3:0]    req_mask = '0;
  logic          rsp_valid;
  logic          rsp_ready = 0;
  logic [1023:0] rsp_data;
  logic [3:0]    rsp_mask;
  logic          rsp_error;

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

  logic [19:0]   scan_out;

  tl1_slice dut (
    .core_clk       (core_clk),
    .l2_clk         (l2_clk),
    .core_rst_n     (core_rst_n),
    .l2_rst_n       (l2_rst_n),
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
    .l2_inv_credit  (l2_inv_credit),
    .scan_en        (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // Run the clocks at 1.0 GHz and 1.2 GHz
  always #0.5 core_clk = ~core_clk;
  always #0.417 l2_clk = ~l2_clk;

  // Count each domain's edges since its reset pin fell
  int core_edges;
  int l2_edges;
  int core_cycle;

  always @(posedge core_clk) begin
    core_edges++;
    core_cycle++;
  end

  always @(posedge l2_clk) begin
    l2_edges++;
  end

  // Check the control outputs of each domain at its falling edge
  int     core_checks;
  int     l2_checks;
  longint unknowns;
  string phase = "reset";

  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("xprop: %s is %s at %0t ps, %s", name, value, $time, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= ACT_EDGES) begin
      core_checks++;
      if ($isunknown(req_ready)) report("req_ready", $sformatf("%b", req_ready));
      if ($isunknown(rsp_valid)) report("rsp_valid", $sformatf("%b", rsp_valid));
      if ($isunknown(rsp_error)) report("rsp_error", $sformatf("%b", rsp_error));
      if ($isunknown(rsp_mask)) report("rsp_mask", $sformatf("%b", rsp_mask));
      if ($isunknown(mmu_link_up)) report("mmu_link_up", $sformatf("%b", mmu_link_up));
      if ($isunknown(mmu_req_valid)) report("mmu_req_valid", $sformatf("%b", mmu_req_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge l2_clk) begin
    if (l2_edges >= ACT_EDGES && core_edges >= ACT_EDGES) begin
      l2_checks++;
      if ($isunknown(l2_link_up)) report("l2_link_up", $sformatf("%b", l2_link_up));
      if ($isunknown(l2_req_valid)) report("l2_req_valid", $sformatf("%b", l2_req_valid));
      if ($isunknown(l2_fill_credit)) report("l2_fill_credit", $sformatf("%b", l2_fill_credit));
      if ($isunknown(l2_inv_credit)) report("l2_inv_credit", $sformatf("%b", l2_inv_credit));
    end
  end

  // Answer the MMU requests in order, with a credit three cycles after each request
  int          mmu_due[$];
  logic [23:0] mmu_page[$];
  int          mmu_credit_due[$];
  int          mmu_requests;

  always @(posedge core_clk) begin
    mmu_rsp_valid  <= 1'b0;
    mmu_req_credit <= 1'b0;
    if (mmu_link_up === 1'b1 && mmu_req_valid === 1'b1) begin
      mmu_requests++;
      mmu_due.push_back(core_cycle + 6);
      mmu_page.push_back(mmu_req_vpn[23:0] ^ 24'h000100);
      mmu_credit_due.push_back(core_cycle + 3);
    end
    if (mmu_due.size() > 0 && mmu_due[0] <= core_cycle) begin
      void'(mmu_due.pop_front());
      mmu_rsp_valid <= 1'b1;
      mmu_rsp_ppn   <= mmu_page.pop_front();
    end
    if (mmu_credit_due.size() > 0 && mmu_credit_due[0] <= core_cycle) begin
      void'(mmu_credit_due.pop_front());
      mmu_req_credit <= 1'b1;
    end
  end

  // Fill each L2 request with four beats, and send a few invalidations
  int          l2_cycle;
  int          l2_credit_due[$];
  logic [32:0] fill_line[$];
  int          fill_credits;
  int          inv_credits;
  int          beat = -1;
  logic [32:0] beat_line;
  int          l2_requests;
  int          invalidations;
  bit          send_invalidations;
  logic        link_seen;

  always @(posedge l2_clk) begin
    l2_cycle++;
    l2_req_credit <= 1'b0;
    l2_fill_valid <= 1'b0;
    l2_inv_valid  <= 1'b0;
    if (l2_link_up !== 1'b1) begin
      fill_credits = FILL_DEPTH;
      inv_credits  = INV_DEPTH;
      link_seen    = 1'b0;
    end
    else begin
      link_seen = 1'b1;
      if (l2_fill_credit === 1'b1) fill_credits++;
      if (l2_inv_credit === 1'b1) inv_credits++;
      if (l2_req_valid === 1'b1) begin
        l2_requests++;
        fill_line.push_back(l2_req_line);
        l2_credit_due.push_back(l2_cycle + 2);
      end
      if (l2_credit_due.size() > 0 && l2_credit_due[0] <= l2_cycle) begin
        void'(l2_credit_due.pop_front());
        l2_req_credit <= 1'b1;
      end
      if (beat < 0 && fill_line.size() > 0 && fill_credits > 0) begin
        fill_credits--;
        beat_line = fill_line.pop_front();
        beat = 0;
      end
      if (beat >= 0) begin
        l2_fill_valid <= 1'b1;
        l2_fill_data  <= {8{beat_line[31:0] ^ 32'(beat)}};
        beat = beat == 3 ? -1 : beat + 1;
      end
      else if (send_invalidations && invalidations < 3 && inv_credits > 0) begin
        inv_credits--;
        invalidations++;
        l2_inv_valid <= 1'b1;
        l2_inv_line  <= 33'h1_0000_0000 | 33'(invalidations);
      end
    end
  end

  // Offer one request, and wait until it is taken or the wait runs out
  int reads;
  int packets;
  int refused;
  int responses;

  task automatic request(logic [1:0] op, logic [47:0] address, logic [7:0] asid, logic [3:0] mask);
    bit taken;
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op    = op;
    req_addr  = address;
    req_asid  = asid;
    req_mask  = mask;
    for (int cycle = 0; cycle < WAIT_CYCLES && !taken; cycle++) begin
      @(posedge core_clk);
      taken = req_ready === 1'b1;
    end
    @(negedge core_clk);
    req_valid = 1'b0;
    req_op    = '0;
    req_addr  = '0;
    if (!taken) begin
      refused++;
    end
    else if (op == 2'd0) begin
      reads++;
    end
    else begin
      packets++;
    end
  endtask

  always @(posedge core_clk) begin
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses++;
    end
  end

  // Reset from an unknown state, idle, then a few reads and a flush
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("xprop: both resets low for %0d cycles, outputs checked from edge %0d", RESET_EDGES, ACT_EDGES);
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge l2_clk);
    l2_rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xprop: idle for %0d cycles, mmu_link_up %b, l2_link_up %b", IDLE_CYCLES, mmu_link_up, l2_link_up);

    phase = "requests";
    rsp_ready = 1'b1;
    send_invalidations = 1'b1;
    for (int index = 0; index < 4; index++) begin
      request(2'd0, 48'h0000_1234_5000 + 48'(index * 128) + 48'($urandom_range(0, 1) * 32'h1_0000), 8'd3,
              4'(1 << index));
    end
    request(2'd0, 48'h0000_1234_5000, 8'd3, 4'b0001);
    request(2'd1, 48'h0, 8'd0, 4'b0);
    request(2'd0, 48'h0000_1234_5080, 8'd3, 4'b0000);
    request(2'd2, 48'h0, 8'd0, 4'b0);
    request(2'd0, 48'h0000_7700_0000, 8'd5, 4'b1111);
    $display("xprop: %0d reads and %0d packets taken, %0d refused", reads, packets, refused);

    for (int cycle = 0; cycle < WAIT_CYCLES && responses < reads; cycle++) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    $display("xprop: %0d responses, %0d MMU requests, %0d L2 requests, %0d invalidations", responses,
             mmu_requests, l2_requests, invalidations);
    $display("xprop: %0d core and %0d L2 cycles checked, %0d unknown outputs", core_checks, l2_checks, unknowns);
    if (responses != reads || refused) begin
      $error("xprop: %0d of %0d reads answered, %0d requests refused", responses, reads, refused);
    end
    if (unknowns) begin
      $error("xprop: control outputs were unknown after reset");
    end
    else if (responses == reads && !refused) begin
      $display("xprop: no control output unknown after reset");
    end
    $finish;
  end

endmodule
