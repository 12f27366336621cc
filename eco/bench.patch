diff -ruN a/model/test_tl1_ref.py b/model/test_tl1_ref.py
--- a/model/test_tl1_ref.py
+++ b/model/test_tl1_ref.py
@@ -21,8 +21,10 @@
 class Bench:
     """MMU page table and L2 memory around one slice."""
 
-    def __init__(self):
+    def __init__(self, enable=True):
         self.slice = Slice()
+        if enable:
+            self.slice.set_enable(1)
         self.pages = {}
         self.memory = {}
         self.mmu_done = 0
@@ -69,9 +71,19 @@
         self.l2_done = len(self.slice.l2_requests)
         self.slice.l2_link_up()
 
+    def core_reset(self, enable=True):
+        self.slice.core_reset()
+        self.mmu_done = len(self.slice.mmu_requests)
+        self.l2_done = len(self.slice.l2_requests)
+        if enable:
+            self.slice.set_enable(1)
+
     def read(self, address, asid=1, mask=ALL):
         self.slice.read(address, asid, mask)
 
+    def requests(self, pa_line):
+        return [line for line, _ in self.slice.l2_requests].count(pa_line)
+
     @property
     def responses(self):
         return self.slice.responses
@@ -360,3 +372,64 @@
     bench.read(a)
     bench.serve()
     assert bench.responses == [(bench.expect(line_of(0xF0, a)), ALL, False)]
+
+
+# Allocation enable after a core reset
+
+def test_reads_after_power_on_do_not_allocate():
+    bench = Bench(enable=False)
+    a = va(3, 0, vpn=1)
+    bench.map(1, a, 0x20)
+    pa_line = line_of(0x20, a)
+    for _ in range(2):
+        bench.read(a)
+        bench.serve()
+    assert bench.requests(pa_line) == 2
+    bench.slice.set_enable(1)
+    for _ in range(2):
+        bench.read(a)
+        bench.serve()
+    assert bench.requests(pa_line) == 3
+    assert bench.responses == [(bench.expect(pa_line), ALL, False)] * 4
+
+
+def test_line_allocated_before_core_reset_misses_after_enable():
+    bench = Bench()
+    [pa_line] = fill_set(bench, 7, [1])
+    bench.core_reset(enable=False)
+    bench.read(va(7, 0, vpn=1))
+    bench.serve()
+    assert bench.requests(pa_line) == 2
+    bench.slice.set_enable(1)
+    for _ in range(2):
+        bench.read(va(7, 0, vpn=1))
+        bench.serve()
+    assert bench.requests(pa_line) == 3
+
+
+def test_core_reset_in_mid_traffic_clears_enable():
+    bench = Bench()
+    a = va(8, 1, vpn=2)
+    b = va(8, 2, vpn=2)
+    bench.map(1, a, 0x30)
+    bench.read(a)
+    bench.answer_mmu()
+    bench.core_reset(enable=False)
+    for _ in range(2):
+        bench.read(b)
+        bench.serve()
+    assert bench.requests(line_of(0x30, b)) == 2
+    assert len(bench.responses) == 2
+
+
+@pytest.mark.parametrize("enable", [0, 1])
+def test_l2_reset_keeps_enable(enable):
+    bench = Bench()
+    a = va(9, 3, vpn=4)
+    bench.map(1, a, 0x40)
+    bench.slice.set_enable(enable)
+    bench.l2_reset()
+    for _ in range(2):
+        bench.read(a)
+        bench.serve()
+    assert bench.requests(line_of(0x40, a)) == 2 - enable
diff -ruN a/model/tl1_ref.py b/model/tl1_ref.py
--- a/model/tl1_ref.py
+++ b/model/tl1_ref.py
@@ -71,7 +71,7 @@
         self.lru = [0] * SETS
         self.tlb = [None] * self.tlb_entries
         self.tlb_next = 0
-        self.enable = True
+        self.enable = False
         self.inbox = deque()
         self.retire_queue = deque()
         self.issue_queue = deque()
diff -ruN a/tb/tl1_tb.sv b/tb/tl1_tb.sv
--- a/tb/tl1_tb.sv
+++ b/tb/tl1_tb.sv
@@ -337,8 +337,17 @@
       fail($sformatf("%s: %0d L2 requests for line %h, expected %0d", what, req_count(p) - prior, p, n));
   endtask
 
+  // A core reset clears the allocation enable, so SET_ENABLE 1 is queued behind the request
+  // presented across the reset and ahead of the rest
+  bit enable_after_reset = 1;
+
   task automatic core_release();
+    op_t o;
     core_rst_n = 1;
+    if (!enable_after_reset) return;
+    o = read_op(8'(noise()), {noise(), 15'(noise()), 1'b1}, 4'(noise()));
+    o.op = OP_ENABLE;
+    req_q.insert(presenting ? 1 : 0, o);
   endtask
 
   task automatic core_reset_pulse(int n);
@@ -858,6 +867,50 @@
     end
   endtask
 
+  // Reads after a core reset miss without allocating, a second read of a line included, until
+  // SET_ENABLE 1. The first read after it allocates, so the next read of its line hits.
+  task automatic no_allocate_until_enable(logic [47:0] va, pline_t pa, string what);
+    int base = req_count(pa);
+    rd(1, va);
+    settle(what);
+    rd(1, va);
+    settle(what);
+    expect_requests(pa, base, 2, $sformatf("%s: line read twice before SET_ENABLE 1", what));
+    cfg(OP_ENABLE, 48'h1);
+    rd(1, va);
+    rd(1, va);
+    settle(what);
+    expect_requests(pa, base, 3, $sformatf("%s: line read twice after SET_ENABLE 1", what));
+  endtask
+
+  // A core reset in mid-traffic clears the enable again. A line allocated before it misses after
+  // the following SET_ENABLE 1 and then hits.
+  task automatic enable_cleared_by_core_reset();
+    logic [47:0] x_va = make_va(32'h189, 1, 22);
+    pline_t      x_pa = make_pline('h6900, 1, 22);
+    int          base;
+
+    note("core_reset: a core reset in mid-traffic clears the allocation enable");
+    mmu_map(1, 32'h189, 'h6900);
+    mmu_map(1, 32'h18a, 'h6a00);
+    rd(1, x_va);
+    settle("core_reset enable warm-up");
+    for (int i = 0; i < 30; i++) rd(1, make_va(32'h18a, i % 8, (i * 3) % 64), 4'(i + 1));
+    wait_in_flight(0, "core_reset enable");
+    enable_after_reset = 0;
+    core_reset_pulse(3);
+    enable_after_reset = 1;
+    cycles(8);
+    wait_links("core_reset enable");
+    settle("core_reset enable");
+    no_allocate_until_enable(make_va(32'h189, 2, 23), make_pline('h6900, 2, 23), "core_reset: after a mid-traffic reset");
+    base = req_count(x_pa);
+    rd(1, x_va);
+    rd(1, x_va);
+    settle("core_reset enable re-read");
+    expect_requests(x_pa, base, 1, "core_reset: line allocated before the reset, read after SET_ENABLE 1");
+  endtask
+
   // core reset alone in mid-traffic
   task automatic test_core_reset();
     int          pulses[6] = '{1, 2, 3, LINK_HOLD, 1, 2};
@@ -878,6 +931,10 @@
     l2_credit_delay = 6;
     l2_react        = DROP_LATENCY;
 
+    note("core_reset: no allocation after the power-on reset until SET_ENABLE 1");
+    mmu_map(1, 32'h189, 'h6900);
+    no_allocate_until_enable(make_va(32'h189, 0, 21), make_pline('h6900, 0, 21), "core_reset: after power-on");
+
     foreach (pulses[p]) begin
       note($sformatf("core_reset: pulse of %0d core cycles", pulses[p]));
       for (int i = 0; i < 40; i++) begin
@@ -943,6 +1000,7 @@
     reread_every_line(1, 32'h188, 'h6700, prior_all, "core_reset: line read after the reset");
 
     overlapped_resets();
+    enable_cleared_by_core_reset();
     check_no_dups("core_reset");
   endtask
 
@@ -1115,6 +1173,25 @@
     wait_links("l2_reset every line");
     reread_every_line(2, 32'h28, 'h7400, all_prior, "l2_reset: line read after the reset");
 
+    // an L2 reset alone leaves the allocation enable as it was, set or clear
+    note("l2_reset: the allocation enable across an L2 reset");
+    for (int value = 1; value >= 0; value--) begin
+      va = make_va(32'h28, 4 + value, 3);
+      y  = make_pline('h7400, 4 + value, 3);
+      cfg(OP_ENABLE, 48'(value));
+      settle("l2_reset enable warm-up");
+      l2_reset_pulse(2);
+      wait_link_drop("l2_reset enable");
+      wait_links("l2_reset enable");
+      base = req_count(y);
+      rd(2, va);
+      settle("l2_reset enable");
+      rd(2, va);
+      settle("l2_reset enable");
+      expect_requests(y, base, 2 - value, $sformatf("l2_reset: line read twice after an L2 reset with the enable at %0d", value));
+    end
+    cfg(OP_ENABLE, 48'h1);
+
     note("l2_reset: sector miss beside an error retire after the reset");
     for (int offset = 0; offset < 12; offset++) sector_miss_beside_error(offset);
     check_no_dups("l2_reset");
@@ -2122,6 +2199,7 @@
     core_rst_n = 1;
     reset_applied = 1;
     wait_links("power-on");
+    if (test_name != "core_reset") cfg(OP_ENABLE, 48'h1);
 
     case (test_name)
       "workload":     test_workload();
diff -ruN a/tb/tl1_tb_scoreboard.sv b/tb/tl1_tb_scoreboard.sv
--- a/tb/tl1_tb_scoreboard.sv
+++ b/tb/tl1_tb_scoreboard.sv
@@ -29,7 +29,7 @@
 
   typedef logic [50:0] sector_key_t;
 
-  bit         enable = 1;
+  bit         enable = 0;
   bit         cfg_pending;
   bit         line_read[line_key_t];
 
@@ -381,7 +381,7 @@
       noalloc_pending  = 0;
       post_cfg_pending = 0;
       cfg_waiting      = 0;
-      enable          = 1;
+      enable          = 0;
       cfg_pending     = 0;
       poison_until.delete();
       poison_by_drop.delete();
