diff --git a/model/bpu_model.py b/model/bpu_model.py
index f6ed9f0..09a7d88 100644
--- a/model/bpu_model.py
+++ b/model/bpu_model.py
@@ -71,7 +71,8 @@ def address_fields(addr, num_features):
     base ^= (block >> 40) & 0x3
     hashes = [rotate_left_8(base, f % 8) ^ f for f in range(num_features)]
     lrow = (block & 0xFF) ^ ((block >> 8) & 0xFF)
-    return hashes, lrow, block & 0x3
+    low_addr = (block ^ (block >> 16)) & 0x3
+    return hashes, lrow, low_addr
 
 
 def path_bits(pos, low_addr):
diff --git a/rtl/front.sv b/rtl/front.sv
index 6fca33e..815cd79 100644
--- a/rtl/front.sv
+++ b/rtl/front.sv
@@ -211,7 +211,7 @@ module front (
     block_row <= request_row;
     block_base <= request_base;
     block_mask <= request_mask;
-    block_addr_low <= request_addr[1:0];
+    block_addr_low <= request_addr[1:0] ^ request_addr[17:16];
   end
 
 endmodule
diff --git a/tb/bpu_tb.sv b/tb/bpu_tb.sv
index f602f0c..fa18823 100644
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -1,4 +1,5 @@
-// Self-checking testbench of bpu, replaying the runs in tests/cases
+// Self-checking testbench of bpu, replaying the runs in tests/cases or in the
+// folder that +cases names
 module bpu_tb;
 
   localparam int CSR_PERIOD_PS = 4000;
@@ -72,6 +73,7 @@ module bpu_tb;
 
   // Run selection and clocks
   string test_name;
+  string cases_dir;
   real   period_ns;
   int    core_period_ps;
   int    core_total;
@@ -86,6 +88,8 @@ module bpu_tb;
   function automatic void read_settings();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases/";
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0666;
     core_period_ps = 2 * $rtoi(period_ns * 500.0 + 0.5);
@@ -240,9 +244,9 @@ module bpu_tb;
     for (int i = 0; i < LATENCY_FIFO; i++)
       latency_fifo[i] = 0;
 
-    core_file = $fopen({"tests/cases/", test_name, ".core"}, "r");
+    core_file = $fopen({cases_dir, test_name, ".core"}, "r");
     if (core_file == 0) begin
-      $display("BENCH FAIL run %s: no file tests/cases/%s.core", test_name, test_name);
+      $display("BENCH FAIL run %s: no file %s%s.core", test_name, cases_dir, test_name);
       $finish;
     end
     void'($fgets(header, core_file));
@@ -384,9 +388,9 @@ module bpu_tb;
     csr_rst_history = '0;
     csr_ack_last = 1'b0;
 
-    csr_file = $fopen({"tests/cases/", test_name, ".csr"}, "r");
+    csr_file = $fopen({cases_dir, test_name, ".csr"}, "r");
     if (csr_file == 0) begin
-      $display("BENCH FAIL run %s: no file tests/cases/%s.csr", test_name, test_name);
+      $display("BENCH FAIL run %s: no file %s%s.csr", test_name, cases_dir, test_name);
       $finish;
     end
     void'($fgets(header, csr_file));
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index f3b491e..4cfaaa6 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -217,6 +217,28 @@ def redirect(h):
         h.core.retire_hold = False
         yield 40
 
+    # Blocks whose address bits 7:6 agree and whose bits 23:22 differ, so that
+    # their path bits differ through bits 23:22 alone. Redirects into three of
+    # them repair the path from the bits kept in each checkpoint.
+    yield from drain(h)
+    base = (h.rng.getrandbits(36) << 12) & ~(0x3 << 22) | h.rng.randrange(4) << 6
+    quad = env.ListProgram([(base | k << 22, 0x1110, 1 << 8) for k in range(4)])
+    h.fetch.set_program(quad)
+    h.fetch.enabled = True
+    h.core.retire_hold = True
+
+    def upper_target(bits):
+        candidates = [f for f in h.core.path if f.tag is not None and h.core.in_window(f.tag)
+                      and (f.block.addr >> 22) & 0x3 == bits]
+        return candidates[-1] if candidates else None
+
+    for bits, pos, taken in ((1, 8, 1), (2, 4, 0), (3, 12, 0)):
+        yield lambda: upper_target(bits) is not None
+        h.core.forced = (upper_target(bits), pos, taken)
+        yield 12
+    yield from drain(h)
+
+    start(h, program)
     h.core.redirects = True
     yield 200
 
@@ -551,7 +573,10 @@ def sign_beyond_threshold(h):
     yield from after_core_reset(h)
     h.core.redirects = False
     h.core.retire_hold = True
-    addr = h.rng.getrandbits(36) << 12
+
+    # Address bits 23:22 are cleared, so that the path bits of position 0
+    # are zero and the repaired path history stays zero
+    addr = (h.rng.getrandbits(36) << 12) & ~(0x3 << 22)
     rows, lrow, _ = bm.address_fields(addr, F)
     other_lrow = (lrow + 1) % 256
     h.fetch.set_program(env.ListProgram([(addr, 0xFFFF, 0)]))
@@ -650,7 +675,13 @@ def threshold(h):
     start(h, env.Program(h.rng, size=40, style="random"), bubble=0.1)
     loads = [h.software.write(bm.ADDR_SEED, 0xFF, gap=2) for _ in range(6)]
     yield done(*loads)
-    yield 400
+
+    # The hold shows only when the adaptation counter has climbed to +7 and
+    # one more block mispredicts. Random branches get there after a varying
+    # time, so we wait for it up to a bound.
+    deadline = h.core_cycle + 1500
+    yield lambda: moves["top"] or h.core_cycle >= deadline
+    yield 100
     meets = sum(1 for _, kind in h.model.events if kind == "seed load with a threshold update")
     if meets == 0:
         raise env.EnvError("no seed load met an adaptation")
