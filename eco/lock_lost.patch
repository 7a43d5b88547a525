diff --git a/design.json b/design.json
index ab9bbd9..e51ced4 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=track_minus +seed=2",
       "+test=latency",
       "+test=bank_swap +seed=3",
-      "+test=ring",
+      "+test=ring,stale_lock,missed_loss,lock_lost",
       "+test=resets +seed=4 +verilator+rand+reset+2",
       "+test=reset_sweep +seed=5 +verilator+rand+reset+2",
       "+test=k9",
diff --git a/model/asrc_model.py b/model/asrc_model.py
index f0c796a..c1b5ccf 100644
--- a/model/asrc_model.py
+++ b/model/asrc_model.py
@@ -188,8 +188,26 @@ class LoopRun:
             sample += self.spacing
         return markers
 
-    def run(self, cycles):
+    def run(self, cycles, stops=(), log_reads=(), short=None):
+        """Edge by edge from the start, with run at 1 except in stops.
+
+        stops holds (fall, rise) pairs of clk_bb edges at which a CONTROL
+        write clears and sets run (rise None for no restart). The loop
+        region's clock passes edge n while run was 1 after edge n - 2, so
+        it still passes the edge after run falls, at which tracking ends.
+        log_reads holds edges of LOG_DATA_HI reads, which run that clock
+        for the few edges of the access. short maps the number of a used
+        marker in tracking (from 0) to the samples that the buffer is short
+        at that marker alone, as after a stall that the link makes up.
+        """
         detect = {edge: sample for sample, edge in self.used_markers(cycles)}
+        short = short or {}
+        run_low = [(fall, cycles if rise is None else rise) for fall, rise in stops]
+        log_window = {edge + k for edge in log_reads for k in range(2, 6)}
+
+        def run_after(edge):
+            return not any(fall <= edge < rise for fall, rise in run_low)
+
         pending = {}
         state = self.ACQUIRE
         steps_seen = 0
@@ -201,26 +219,36 @@ class LoopRun:
         locked = False
         run_length = 0
         quiet = 0
+        used_count = 0
         trace = {"lock_cycle": None, "errors": [], "freq": [], "fill": [],
-                 "positions": [], "faults": 0, "acquired": None}
+                 "positions": [], "faults": 0, "acquired": None, "reported": []}
         for edge in range(cycles):
             now = edge * self.period_bb
             coarse = (self.written(now - 2 * self.period_bb) // 16) * 16
+            stepped = coarse_last is not None and coarse != coarse_last
+            coarse_last = coarse
+            if not (run_after(edge - 2) or edge in log_window):
+                trace["reported"].append(locked and state == self.TRACK)
+                continue
             fill = (coarse - index) % DEPTH
+            tracking_before = state == self.TRACK
 
-            # coarse steps and fill monitor
-            if coarse_last is not None and coarse != coarse_last:
+            # read state and fill monitor
+            if stepped:
                 steps_seen += 1
-            coarse_last = coarse
-            if state == self.TRACK and (fill < 32 or fill > 464):
+            if not run_after(edge - 1):
+                state = self.IDLE
+            elif state == self.IDLE:
+                state = self.ACQUIRE
+                steps_seen = 0
+            elif state == self.TRACK and (fill < 32 or fill > 464):
                 state = self.ACQUIRE
                 steps_seen = 0
-                locked = False
                 trace["faults"] += 1
 
             # marker detection
-            quiet += 1
-            if edge in detect:
+            error = None
+            if edge in detect and state != self.IDLE:
                 marker = detect[edge]
                 if state == self.ACQUIRE and steps_seen >= 20:
                     index = (marker - 256) % DEPTH
@@ -228,30 +256,41 @@ class LoopRun:
                     freq = self.freq_init
                     step = freq
                     state = self.TRACK
-                    run_length = 0
                     trace["acquired"] = edge
                 elif state == self.TRACK:
-                    error = phase_error(marker, index, phase)
+                    error = phase_error(marker, index, phase) - 256 * short.get(used_count, 0)
+                    used_count += 1
                     trace["errors"].append((edge, error))
-                    quiet = 0
-                    if abs(error) <= self.lock_thresh:
-                        run_length += 1
-                    else:
-                        run_length = 0
-                        locked = False
-                    if run_length >= 8 and not locked:
-                        locked = True
-                        if trace["lock_cycle"] is None:
-                            trace["lock_cycle"] = edge
                     if not self.loop_open:
                         pending[edge + 5] = loop_update(
                             error, freq, self.kp, self.ki, self.fmin, self.fmax)
-            if quiet >= 4096:
+
+            # lock monitor, which sees tracking as it was before the edge
+            if not tracking_before:
                 locked = False
+                run_length = 0
+                quiet = 0
+            elif error is not None:
+                quiet = 0
+                if abs(error) <= self.lock_thresh:
+                    run_length += 1
+                else:
+                    run_length = 0
+                    locked = False
+                if run_length >= 8 and not locked:
+                    locked = True
+                    if trace["lock_cycle"] is None:
+                        trace["lock_cycle"] = edge
+            else:
+                quiet += 1
+                if quiet >= 4096:
+                    locked = False
+                    run_length = 0
 
             # NCO edge
             trace["positions"].append((index, phase))
-            index, phase, _ = nco_step(index, phase, step)
+            if state != self.IDLE:
+                index, phase, _ = nco_step(index, phase, step)
             if edge in pending:
                 correction, freq = pending.pop(edge)
                 step = freq + correction
@@ -259,10 +298,31 @@ class LoopRun:
                 step = self.freq_init if self.loop_open else freq
             trace["freq"].append(freq)
             trace["fill"].append(fill)
+            trace["reported"].append(locked and state == self.TRACK)
         trace["locked"] = locked
         return trace
 
 
+def status_reads(reported, reads):
+    """STATUS bits 0 and 8 returned by reads registered at the given clk_bb
+    edges. Bit 0 is locked while tracking, reported[n] being its value after
+    edge n. lock_lost is set at the edge after that bit falls and cleared
+    by a read that returned it; a set wins, so a read in the cycle of the
+    set returns 0 and the next read returns 1. All start at 0 (rst_bb_n)."""
+    results = []
+    read_edges = set(reads)
+    lost = False
+    for edge in range(len(reported)):
+        before = edge >= 1 and reported[edge - 1]
+        if edge in read_edges:
+            results.append((edge, int(before), int(lost)))
+        if edge >= 2 and reported[edge - 2] and not before:
+            lost = True
+        elif edge in read_edges:
+            lost = False
+    return results
+
+
 def summarise(ppm, kp, ki, cycles, spacing=32, decim=0):
     trace = LoopRun(ppm, kp, ki, spacing=spacing, decim=decim).run(cycles)
     lock = trace["lock_cycle"]
@@ -278,6 +338,43 @@ def summarise(ppm, kp, ki, cycles, spacing=32, decim=0):
     }
 
 
+# --------------------------------------------------------------------
+# STATUS lock bits
+# --------------------------------------------------------------------
+
+def status_cases():
+    """Bits 0 and 8 in the cases that the testbench covers."""
+    cases = []
+
+    # run falls at edge A while locked, a log read and a restart follow
+    loop = LoopRun(300, lock_thresh=0x180, spacing=16)
+    lock = loop.run(4000)["lock_cycle"]
+    fall = lock + 500
+    reads = [fall + k for k in range(5)] + [fall + 100, fall + 300, fall + 401, fall + 402]
+    trace = loop.run(fall + 1000, stops=[(fall, fall + 400)], log_reads=[fall + 200])
+    cases.append(("run falls at edge A", fall, status_reads(trace["reported"], reads)))
+
+    # one marker 3 samples short, read before and 9 used markers after it
+    loop = LoopRun(300, lock_thresh=0x180)
+    trace = loop.run(6000)
+    errors = trace["errors"]
+    number = next(n for n, (edge, _) in enumerate(errors) if edge > trace["lock_cycle"] + 100)
+    step_edge = errors[number][0]
+    trace = loop.run(6000, short={number: 3})
+    after = trace["errors"][number + 9][0] + 20
+    reads = [step_edge - 10, after, after + 1, after + 2]
+    cases.append(("one marker short by 3 samples", step_edge,
+                  status_reads(trace["reported"], reads)))
+
+    # open loop about 2200 ppm off, LOCK_THRESH at reset, read after 2500 cycles
+    loop = LoopRun(300, freq_init=0x00A3D70B, loop_open=True)
+    trace = loop.run(4000)
+    read = trace["acquired"] + 2600
+    cases.append(("open loop 2500 ppm fast", trace["acquired"],
+                  status_reads(trace["reported"], [read, read + 1])))
+    return cases
+
+
 # --------------------------------------------------------------------
 # Gain choice
 # --------------------------------------------------------------------
@@ -286,8 +383,17 @@ def main():
     parser = argparse.ArgumentParser(description="closed-loop runs of the model")
     parser.add_argument("--cycles", type=int, default=8000)
     parser.add_argument("--sweep", action="store_true", help="try other gains too")
+    parser.add_argument("--status", action="store_true",
+                        help="STATUS locked and lock_lost in the testbench's cases")
     args = parser.parse_args()
 
+    if args.status:
+        for name, origin, results in status_cases():
+            print(f"{name}, edge {origin}")
+            for edge, locked, lost in results:
+                print(f"  read at {edge - origin:+5d}: locked {locked} lock_lost {lost}")
+        return
+
     gains = [(LOOP_KP, LOOP_KI)]
     if args.sweep:
         gains += [(kp, ki) for kp in (0x0800, 0x2000, 0x4000, 0x8000)
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 0551a56..60f9371 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -120,6 +120,9 @@ module reg_file #(
   logic [15:0]   freq_now_low;
   logic [15:0]   log_low;
   logic          reacquired;
+  logic          locked_reported;
+  logic          locked_reported_last;
+  logic          lock_lost;
   logic          bank_a_valid;
   logic          bank_b_valid;
   logic          swap_busy;
@@ -162,6 +165,10 @@ module reg_file #(
   assign is_read  = host_req & ~host_write;
   assign is_write = host_req & host_write;
 
+  // The loop clock stops one edge after run falls, with locked still
+  // set, so STATUS reports locked only while tracking.
+  assign locked_reported = locked & tracking;
+
   always_comb begin
     addr_known    = 1'b1;
     addr_writable = 1'b0;
@@ -175,8 +182,8 @@ module reg_file #(
         read_value    = {8'h00, decim, log_freeze, loop_open, chan_q_en, chan_i_en, run};
       end
       ADDR_STATUS: begin
-        read_value = {8'h00, link_active, reacquired, bank_b_valid, bank_a_valid,
-                      swap_busy, bank_sel, tracking, locked};
+        read_value = {7'h00, lock_lost, link_active, reacquired, bank_b_valid, bank_a_valid,
+                      swap_busy, bank_sel, tracking, locked_reported};
       end
       ADDR_KP: begin
         addr_writable = 1'b1;
@@ -386,6 +393,25 @@ module reg_file #(
     end
   end
 
+  // ==================================================================
+  // Lock loss, sticky
+  // ==================================================================
+
+  always_ff @(posedge clk_bb or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_reported_last <= 1'b0;
+      lock_lost            <= 1'b0;
+    end else begin
+      locked_reported_last <= locked_reported;
+
+      if (locked_reported_last & ~locked_reported) begin
+        lock_lost <= 1'b1;
+      end else if (is_read & (host_addr == ADDR_STATUS)) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
   // ==================================================================
   // Coefficient address and bank state
   // ==================================================================
diff --git a/tb/tb_dimity_asrc.sv b/tb/tb_dimity_asrc.sv
index 092ad8d..72b18d2 100644
--- a/tb/tb_dimity_asrc.sv
+++ b/tb/tb_dimity_asrc.sv
@@ -51,6 +51,7 @@ module tb_dimity_asrc;
   localparam int S_B_VALID     = 5;
   localparam int S_REACQUIRED  = 6;
   localparam int S_LINK_ACTIVE = 7;
+  localparam int S_LOCK_LOST   = 8;
 
   localparam int OK          = 0;
   localparam int REFUSED     = 1;
@@ -370,12 +371,29 @@ module tb_dimity_asrc;
     value = {high, low};
   endtask
 
+  // Bit 0 reads locked only while tracking, in every read
   task automatic read_status(output logic [15:0] status);
     ring.read(STATUS, status);
-    if (status[15:8] != 0)
+    if (status[15:9] != 0)
       fail($sformatf("STATUS reserved bits 0x%04x", status));
+    if (status[S_LOCKED] && !status[S_TRACKING])
+      fail($sformatf("STATUS 0x%04x reads locked without tracking", status));
   endtask
 
+  function automatic void check_lock_lost(input logic [15:0] status, input bit expected,
+                                          input string what);
+    if (status[S_LOCK_LOST] != expected)
+      fail($sformatf("%s: lock_lost %0d, expected %0d, STATUS 0x%04x", what, status[S_LOCK_LOST],
+                     expected, status));
+  endfunction
+
+  function automatic void check_lock_bits(input logic [15:0] status, input bit locked,
+                                          input bit lost, input string what);
+    if (status[S_LOCKED] != locked || status[S_LOCK_LOST] != lost)
+      fail($sformatf("%s: STATUS 0x%04x, locked %0d and lock_lost %0d expected", what, status,
+                     locked, lost));
+  endfunction
+
   // COEF_DATA writes of a whole set, then the set-valid bit
   task automatic load_bank(input int bank, input int set);
     bank_known[bank] = 0;
@@ -483,7 +501,7 @@ module tb_dimity_asrc;
     ring.read_expect(ID, 16'hA5C0, 16'hFFFF);
     ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
     read_status(status);
-    if (status[6:0] != 0)
+    if (status[S_LOCK_LOST] || status[6:0] != 0)
       fail($sformatf("STATUS after reset 0x%04x", status));
     ring.read_expect(KP, 16'h0000, 16'hFFFF);
     ring.read_expect(KI, 16'h0000, 16'hFFFF);
@@ -545,6 +563,32 @@ module tb_dimity_asrc;
     end
   endfunction
 
+  function automatic int magnitude(input int value);
+    return value < 0 ? -value : value;
+  endfunction
+
+  // The lock monitor's rule over logged errors: locked after 8 in a row
+  // within the threshold, unlocked by a larger one. Gives the state after
+  // the entries and whether a lock fell on the way.
+  function automatic void lock_from_log(input int first, input int count, input int threshold,
+                                        input bit locked_before, output bit locked,
+                                        output bit fell);
+    int in_row;
+    locked = locked_before;
+    in_row = locked_before ? 8 : 0;
+    fell = 0;
+    for (int i = 0; i < count; i++)
+      if (magnitude(log_error(log_words[(first + i) % 256])) > threshold) begin
+        fell |= locked;
+        locked = 0;
+        in_row = 0;
+      end else begin
+        in_row++;
+        if (in_row >= 8)
+          locked = 1;
+      end
+  endfunction
+
   // phase error of a marker for the NCO state behind an output edge
   function automatic bit error_from_position(input int marker_slot, input longint nco_edge,
                                              output int error);
@@ -699,7 +743,7 @@ module tb_dimity_asrc;
     after_bb_reset();
     read_status(status);
     if (status[S_TRACKING] || status[S_LOCKED] || status[S_A_VALID] || status[S_B_VALID] ||
-        status[S_LIVE_BANK])
+        status[S_LIVE_BANK] || status[S_LOCK_LOST])
       fail($sformatf("%s: STATUS 0x%04x after rst_bb_n", what, status));
     ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
     ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);
@@ -749,9 +793,12 @@ module tb_dimity_asrc;
     localparam logic [31:0] FREQ_UP   = 32'h00A3_D70B;
     localparam logic [31:0] FREQ_DOWN = 32'hF000_0000;
     logic [15:0] status;
+    logic [15:0] pointer;
     logic [31:0] freq_now;
     longint acquired;
     longint start;
+    bit     locked;
+    bit     fell;
 
     start_run(300.0, 32);
     check_reset_values();
@@ -772,9 +819,22 @@ module tb_dimity_asrc;
     ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
     wait_streaming(3000, "open loop");
     wait_bb(2500);
+
+    // The error drifts by about 18 a marker from 0, so the lock at the
+    // reset LOCK_THRESH comes and goes. Markers are held back, so that the
+    // log holds every error behind the STATUS read.
+    link.markers_on = 0;
+    wait_bb(100);
     read_status(status);
     if (!status[S_TRACKING] || !status[S_LINK_ACTIVE])
       fail($sformatf("open loop: STATUS 0x%04x", status));
+    ring.read(LOG_WPTR, pointer);
+    read_log(0, int'(pointer[7:0]));
+    lock_from_log(0, int'(pointer[7:0]), 16'h0100, 1'b0, locked, fell);
+    if (!fell)
+      fail($sformatf("open loop: %0d logged errors hold no lock that fell", pointer[7:0]));
+    check_lock_bits(status, locked, fell, "open loop, against the log");
+    link.markers_on = 1;
     read_freq_now(freq_now);
     if (freq_now != FREQ_UP)
       fail($sformatf("open loop: FREQ_NOW 0x%08x, FREQ_INIT 0x%08x", freq_now, FREQ_UP));
@@ -788,6 +848,9 @@ module tb_dimity_asrc;
     read_status(status);
     if (status[S_TRACKING])
       fail($sformatf("run 0: STATUS 0x%04x", status));
+
+    // the error has only grown since, so no lock came back to fall
+    check_lock_lost(status, 1'b0, "run 0 after the open loop");
     write_freq(FREQ_INIT_HI, FREQ_DOWN);
     scoreboard.freq = FREQ_DOWN;
     i_must_idle = 0;
@@ -807,9 +870,11 @@ module tb_dimity_asrc;
       wait_bb(50);
     if (scoreboard.acquisitions == acquired)
       fail("open loop: no reacquisition while the distance grew");
+    // two samples of drift a marker: no lock to lose
     read_status(status);
     if (!status[S_REACQUIRED])
       fail($sformatf("open loop: reacquired not set after a fill fault, STATUS 0x%04x", status));
+    check_lock_bits(status, 1'b0, 1'b0, "open loop, fill fault");
     read_status(status);
     if (status[S_REACQUIRED])
       fail($sformatf("open loop: reacquired not cleared by the read, STATUS 0x%04x", status));
@@ -907,9 +972,11 @@ module tb_dimity_asrc;
     for (int late = 0; late < 2; late++) begin
       link.markers_on = 1;
       wait_markers(12);
+      // the silence of the first pass is still unread in the second
       read_status(status);
       if (!status[S_LOCKED])
         fail($sformatf("%s: not locked before the silence, STATUS 0x%04x", what, status));
+      check_lock_lost(status, late, $sformatf("%s, before silence %0d", what, late));
       wait_markers(1);
       link.markers_on = 0;
       last = marker_bb_edge[(markers - 1) % MARKERS];
@@ -917,9 +984,9 @@ module tb_dimity_asrc;
       sampled[late] -= last + offset;
       if (late ? sampled[late] < 4096 + 3 : sampled[late] > 4096 - 3)
         fail($sformatf("%s: STATUS read placed at %0d cycles", what, sampled[late]));
-      else if (status[S_LOCKED] == late)
-        fail($sformatf("%s: %0s %0d cycles after the last used marker", what,
-                       late ? "still locked" : "lock lost", sampled[late]));
+      else if (status[S_LOCKED] == late || status[S_LOCK_LOST] != late || status[15:9] != 0)
+        fail($sformatf("%s: STATUS 0x%04x %0d cycles after the last used marker", what, status,
+                       sampled[late]));
     end
     $display("%s: locked %0d cycles after the last used marker, unlocked %0d cycles after it",
              what, sampled[0], sampled[1]);
@@ -980,6 +1047,7 @@ module tb_dimity_asrc;
       read_status(status);
       if (!status[S_LOCKED] || !status[S_TRACKING] || !status[S_LINK_ACTIVE])
         fail($sformatf("%s: STATUS 0x%04x while tracking", what, status));
+      check_lock_lost(status, 1'b0, $sformatf("%s, tracking", what));
     end
     check_fill(200, 300, what);
     read_freq_now(freq_now);
@@ -1024,6 +1092,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (status[S_LOCKED])
       fail($sformatf("%s: still locked without markers, STATUS 0x%04x", what, status));
+    check_lock_lost(status, 1'b1, $sformatf("%s, silence", what));
     ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
     link.markers_on = 1;
     wait_markers(12);
@@ -1031,6 +1100,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (!status[S_LOCKED])
       fail($sformatf("%s: no lock after markers returned, STATUS 0x%04x", what, status));
+    check_lock_lost(status, 1'b0, $sformatf("%s, markers back", what));
     must_stream = 0;
 
     if (toggle_channels)
@@ -1273,6 +1343,7 @@ module tb_dimity_asrc;
       read_status(status);
       if (status[S_LIVE_BANK] != 1 - from || status[S_SWAP_BUSY])
         fail($sformatf("swap %0d: STATUS 0x%04x", n, status));
+      check_lock_bits(status, 1'b1, 1'b0, $sformatf("swap %0d", n));
     end
 
     // a write to the standby bank clears its valid bit
@@ -1383,7 +1454,7 @@ module tb_dimity_asrc;
     ring.write(BANK, 16'h0004);
     ring.write(BANK, 16'h0001);
     ring.read_expect(BANK, 16'h0007, 16'hFFFF);
-    ring.read_expect(STATUS, 16'h0034, 16'h007F);
+    ring.read_expect(STATUS, 16'h0034, 16'hFF7F);
 
     // with run at 1 the live bank (B) is closed to the host, the standby open
     ring.write(CONTROL, RUN);
@@ -2047,6 +2118,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (!status[S_LOCKED])
       fail($sformatf("K = 9, decim 1: STATUS 0x%04x", status));
+    check_lock_lost(status, 1'b0, "K = 9, decim 1");
     count_used(40, 0, 20, "K = 9, decim 1");
     must_stream = 0;
 
@@ -2064,6 +2136,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (!status[S_LOCKED])
       fail($sformatf("close markers: STATUS 0x%04x", status));
+    check_lock_lost(status, 1'b0, "close markers");
   endtask
 
   // ------------------------------------------------------------------
@@ -2189,7 +2262,8 @@ module tb_dimity_asrc;
       else if (answer == OK && status[S_LINK_ACTIVE])
         fail($sformatf("%s: link_active reads 1 after rst_bb_n, STATUS 0x%04x, read with its last byte %0d clk_bb edges after reset ends",
                        what, status, offset));
-      else if (answer == OK && (status[S_TRACKING] || status[S_LOCKED]))
+      else if (answer == OK && (status[S_TRACKING] || status[S_LOCKED] || status[S_LOCK_LOST] ||
+                                status[15:9] != 0))
         fail($sformatf("%s: STATUS 0x%04x after rst_bb_n", what, status));
     end
   endtask
@@ -2205,6 +2279,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (status[S_REACQUIRED])
       fail($sformatf("reacquired set before any fault, STATUS 0x%04x", status));
+    check_lock_bits(status, 1'b1, 1'b0, "starve start");
 
     // valid low from just after a marker until the buffer would run dry
     wait_markers(1);
@@ -2218,6 +2293,7 @@ module tb_dimity_asrc;
       fail($sformatf("samples stopped: STATUS 0x%04x", status));
     if (status[S_LINK_ACTIVE])
       fail($sformatf("samples stopped: link_active with no pointer step, STATUS 0x%04x", status));
+    check_lock_lost(status, 1'b1, "samples stopped");
     scoreboard.expect_acquire = 1;
     i_must_idle = 0;
     q_must_idle = 0;
@@ -2228,9 +2304,12 @@ module tb_dimity_asrc;
       fail($sformatf("reacquired not cleared by the read, STATUS 0x%04x", status));
     if (!status[S_LINK_ACTIVE])
       fail($sformatf("samples back: STATUS 0x%04x without link_active", status));
+    check_lock_lost(status, 1'b0, "samples back");
 
-    // clk_link itself stops
+    // clk_link itself stops, with the loop locked again
     wait_bb(500);
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "before clk_link stops");
     link_clock_on = 0;
     wait_bb(700);
     i_must_idle = 1;
@@ -2240,6 +2319,7 @@ module tb_dimity_asrc;
       fail($sformatf("clk_link stopped: STATUS 0x%04x", status));
     if (status[S_LINK_ACTIVE])
       fail($sformatf("clk_link stopped: link_active with no pointer step, STATUS 0x%04x", status));
+    check_lock_lost(status, 1'b1, "clk_link stopped");
 
     // rst_link_n while clk_link stands: the write counter clears without an
     // edge, and the third edge of the restarted clock writes the first
@@ -2484,6 +2564,364 @@ module tb_dimity_asrc;
     sweep_bb_reset_log(1'b1);
   endtask
 
+  // ------------------------------------------------------------------
+  // Reported lock and the sticky lock loss
+  // ------------------------------------------------------------------
+
+  // the loop alone, without channels or a bank, from the resets to lock
+  task automatic start_loop(input int spacing, input string what);
+    longint lock_edge;
+    start_run(300.0, spacing);
+    check_reset_values();
+    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
+    ring.write(CONTROL, RUN);
+    wait_locked(6000, what, lock_edge);
+  endtask
+
+  task automatic relock(input string what);
+    longint lock_edge;
+    ring.write(LOCK_THRESH, 16'h0180);
+    link.markers_on = 1;
+    wait_locked(6000, what, lock_edge);
+  endtask
+
+  // With LOCK_THRESH at 0 the next marker whose error is not exactly 0
+  // drops the lock. PHASE_ERR shows that it came, without a STATUS read.
+  task automatic lose_lock(input string what);
+    logic [15:0] status;
+    logic [15:0] error;
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, what);
+    ring.write(LOCK_THRESH, 16'h0000);
+    do begin
+      wait_markers(1);
+      wait_bb(40);
+      ring.read(PHASE_ERR, error);
+    end while (error == 0);
+  endtask
+
+  // One marker of the link comes some samples late after a stall, and the
+  // link then runs a quarter faster until it has caught up. Only that
+  // marker sees the buffer short, by the stalled samples.
+  task automatic link_phase_step(input int samples);
+    real nominal;
+    wait_markers(1);
+    while (link.to_marker > samples + 2)
+      @(negedge clk_link);
+    link.stall_left = samples;
+    wait_markers(1);
+    nominal = period_link;
+    period_link = 0.75 * nominal;
+    repeat (4 * samples) @(posedge clk_link);
+    period_link = nominal;
+  endtask
+
+  // Run 0 stops the loop clock one edge after tracking falls, with the
+  // lock monitor still locked. Bit 0 must fall with tracking and report
+  // the loss, and a restart or a log read, which let the monitor clear,
+  // must change nothing that the host sees.
+  task automatic test_stale_lock();
+    logic [15:0] status;
+    logic [15:0] held;
+    logic [15:0] data;
+    longint      lock_edge;
+
+    start_loop(16, "stale lock");
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "stale lock, running");
+
+    // stop, then restart
+    ring.write(CONTROL, 16'h0000);
+    read_status(status);
+    if (status[S_TRACKING])
+      fail($sformatf("run 0: tracking, STATUS 0x%04x", status));
+    check_lock_bits(status, 1'b0, 1'b1, "first read with run 0");
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "second read with run 0");
+    wait_bb(500);
+    read_status(held);
+    check_lock_bits(held, 1'b0, 1'b0, "500 cycles with run 0");
+    ring.write(CONTROL, RUN);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "restart");
+    if (status[S_LOCKED] != held[S_LOCKED])
+      fail($sformatf("restart: bit 0 went from %0d to %0d, and no loss was reported",
+                     held[S_LOCKED], status[S_LOCKED]));
+    wait_locked(6000, "restart", lock_edge);
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "locked after the restart");
+
+    // stop, then a log read
+    ring.write(CONTROL, 16'h0000);
+    wait_bb(100);
+    read_status(held);
+    check_lock_bits(held, 1'b0, 1'b1, "run 0 before a log read");
+    ring.read(LOG_DATA_HI, data);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "LOG_DATA_HI read with run 0");
+    if (status[S_LOCKED] != held[S_LOCKED])
+      fail($sformatf("LOG_DATA_HI read with run 0: bit 0 went from %0d to %0d, and no loss was reported",
+                     held[S_LOCKED], status[S_LOCKED]));
+
+    // a loss stays through a restart until it is read
+    ring.write(CONTROL, RUN);
+    wait_locked(6000, "second restart", lock_edge);
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "locked after the second restart");
+    ring.write(CONTROL, 16'h0000);
+    wait_bb(100);
+    ring.write(CONTROL, RUN);
+    wait_bb(100);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b1, "restart before a read");
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "restart, second read");
+  endtask
+
+  // One large error between two STATUS reads that both see the loop
+  // locked: only lock_lost shows the loss. The log gives what the reads
+  // must return.
+  task automatic test_missed_loss();
+    logic [15:0] status;
+    logic [15:0] next;
+    logic [15:0] pointer;
+    int          first;
+    int          count;
+    int          above;
+    bit          locked;
+    bit          fell;
+
+    start_loop(32, "missed loss");
+    read_status(status);
+    ring.read(LOG_WPTR, pointer);
+    first = pointer[7:0];
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "missed loss, before the step");
+
+    link_phase_step(3);
+    wait_markers(10);
+    link.markers_on = 0;
+    wait_bb(100);
+    read_status(status);
+    read_status(next);
+    ring.read(LOG_WPTR, pointer);
+    count = (int'(pointer[7:0]) - first + 256) % 256;
+    read_log(first, count);
+    lock_from_log(first, count, 16'h0180, 1'b1, locked, fell);
+    above = 0;
+    for (int i = 0; i < count; i++)
+      if (magnitude(log_error(log_words[(first + i) % 256])) > 16'h0180)
+        above++;
+    if (above != 1 || !locked)
+      fail($sformatf("missed loss: %0d of %0d logged errors above LOCK_THRESH, lock %0s at the end",
+                     above, count, locked ? "back" : "not back"));
+    check_lock_bits(status, locked, fell, "missed loss, after the step");
+    check_lock_bits(next, locked, 1'b0, "missed loss, next read");
+    $display("missed loss: %0d markers logged across the step, %0d above LOCK_THRESH", count, above);
+    link.markers_on = 1;
+  endtask
+
+  // A loss from one marker, with LOCK_THRESH at 0, swept across a STATUS
+  // read edge by edge. Counted from the marker's sampling edge, reads
+  // before the fall see locked and leave the loss to the next read. The
+  // first read without locked is taken in the cycle in which lock_lost is
+  // set, so it returns 0 and keeps the bit, and later reads return the
+  // bit and clear it.
+  task automatic sweep_loss_read(input string what);
+    logic [15:0] status;
+    logic [15:0] swept;
+    logic [15:0] next;
+    logic [15:0] error;
+    longint      distance;
+    real         due;
+    longint      before_last;
+    longint      same_first;
+    longint      same_last;
+    longint      after_first;
+    int          skipped;
+    before_last = -1000;
+    same_first = 1000;
+    same_last = -1000;
+    after_first = 1000;
+    skipped = 0;
+    for (int aim = -16; aim <= -2; aim++) begin
+      relock($sformatf("%s, aim %0d", what, aim));
+      read_status(status);
+      check_lock_bits(status, 1'b1, 1'b0, $sformatf("%s, before marker %0d", what, aim));
+      wait_markers(1);
+      link.markers_on = 0;
+      ring.write(LOCK_THRESH, 16'h0000);
+      @(posedge clk_ring);
+      fork
+        ring.read(STATUS, swept);
+        begin
+          due = $realtime + real'(REQUEST_EDGES) * period_ring - real'(aim + 1) * period_bb;
+          #(due - $realtime);
+          link.marker_now = 1;
+        end
+      join
+      distance = ring.sent_last_bb - marker_bb_edge[(markers - 1) % MARKERS];
+      read_status(next);
+
+      // an error of exactly 0 is inside LOCK_THRESH 0
+      if (next[S_LOCKED]) begin
+        ring.read(PHASE_ERR, error);
+        if (error != 0)
+          fail($sformatf("%s: locked after an error of %0d with LOCK_THRESH 0", what,
+                         $signed(error)));
+        skipped++;
+        continue;
+      end
+
+      if (swept[15:9] != 0 || (swept[S_LOCKED] && !swept[S_TRACKING]))
+        fail($sformatf("%s: swept read 0x%04x", what, swept));
+      if (swept[S_LOCKED]) begin
+        if (swept[S_LOCK_LOST] || !next[S_LOCK_LOST])
+          fail($sformatf("%s: read %0d edges after the marker 0x%04x, next 0x%04x", what,
+                         distance, swept, next));
+        if (distance > before_last)
+          before_last = distance;
+      end else if (!swept[S_LOCK_LOST]) begin
+        if (!next[S_LOCK_LOST])
+          fail($sformatf("%s: the read in the cycle of the set cleared lock_lost (%0d edges, 0x%04x, next 0x%04x)",
+                         what, distance, swept, next));
+        if (distance < same_first)
+          same_first = distance;
+        if (distance > same_last)
+          same_last = distance;
+      end else begin
+        if (next[S_LOCK_LOST])
+          fail($sformatf("%s: lock_lost not cleared by the read that returned it (%0d edges, 0x%04x, next 0x%04x)",
+                         what, distance, swept, next));
+        if (distance < after_first)
+          after_first = distance;
+      end
+    end
+    $display("%s: locked seen up to %0d clk_bb edges after the marker, lock_lost 0 with locked 0 at %0d, returned from %0d, %0d markers within LOCK_THRESH 0",
+             what, before_last, same_first, after_first, skipped);
+    if (same_first != same_last || before_last >= same_first || after_first <= same_last ||
+        before_last < -100 || after_first > 100)
+      fail($sformatf("%s: no single cycle between the fall and lock_lost (locked to %0d, set cycle %0d to %0d, lock_lost from %0d)",
+                     what, before_last, same_first, same_last, after_first));
+    relock($sformatf("%s, end", what));
+  endtask
+
+  // Each reset alone after a loss: rst_ring_n and rst_link_n keep it and
+  // rst_bb_n clears it. A link reset while locked is itself a loss, and
+  // rst_bb_n while locked is not. A refused write to STATUS keeps it too.
+  task automatic check_resets_during_loss();
+    logic [15:0] status;
+    logic [15:0] data;
+    longint      lock_edge;
+
+    lose_lock("before a write to STATUS");
+    ring.access_expect(1'b1, STATUS, 16'h0000, REFUSED, data);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b1, "refused write to STATUS after a loss");
+
+    relock("after the write to STATUS");
+    lose_lock("before rst_ring_n");
+    pulse_ring(RESET_MIN_NS);
+    wait_ring(4);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b1, "rst_ring_n after a loss");
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "rst_ring_n, next read");
+
+    relock("after rst_ring_n");
+    lose_lock("before rst_link_n");
+    pulse_link(RESET_MIN_NS);
+    wait_bb(20);
+    read_status(status);
+    if (status[S_TRACKING])
+      fail($sformatf("rst_link_n: tracking, STATUS 0x%04x", status));
+    check_lock_bits(status, 1'b0, 1'b1, "rst_link_n after a loss");
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "rst_link_n, next read");
+
+    relock("after rst_link_n");
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "locked before rst_link_n");
+    pulse_link(RESET_MIN_NS);
+    wait_bb(20);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b1, "rst_link_n while locked");
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "rst_link_n while locked, next read");
+
+    relock("after the second rst_link_n");
+    lose_lock("before rst_bb_n");
+    pulse_bb(RESET_MIN_NS);
+    after_bb_reset();
+    wait_ring(4);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "rst_bb_n after a loss");
+
+    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
+    ring.write(CONTROL, RUN);
+    wait_locked(6000, "after rst_bb_n", lock_edge);
+    read_status(status);
+    check_lock_bits(status, 1'b1, 1'b0, "locked before rst_bb_n");
+    pulse_bb(RESET_MIN_NS);
+    after_bb_reset();
+    wait_ring(4);
+    read_status(status);
+    check_lock_bits(status, 1'b0, 1'b0, "rst_bb_n while locked");
+    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
+    ring.write(CONTROL, RUN);
+    wait_locked(6000, "after the second rst_bb_n", lock_edge);
+  endtask
+
+  // rst_ring_n across a STATUS read after a loss. A read that clk_bb took
+  // has cleared lock_lost whether or not its response got out, so the
+  // retry reads 0 after it and 1 after a request that was dropped before.
+  task automatic sweep_ring_reset_status();
+    logic [15:0] data;
+    logic [15:0] retry;
+    int          whole;
+    int          cut;
+    int          answer;
+    int          answered;
+    int          record_lost;
+    int          not_taken;
+    string       what;
+    answered = 0;
+    record_lost = 0;
+    not_taken = 0;
+    for (int step = 0; step < 32; step++) begin
+      what = $sformatf("rst_ring_n at step %0d of a STATUS read", step);
+      relock(what);
+      lose_lock(what);
+      request_under_reset(1'b0, STATUS, 16'h0000, 120.0 + real'(step) * 25.0, 1, whole, cut,
+                          answer, data);
+      wait_ring(3);
+      read_status(retry);
+      if (whole > 1 || whole + cut > 1)
+        fail($sformatf("%s: %0d whole and %0d cut responses", what, whole, cut));
+      if (whole == 1) begin
+        if (answer != OK || data[S_LOCKED] || !data[S_LOCK_LOST] || data[15:9] != 0)
+          fail($sformatf("%s: answered %0d with 0x%04x", what, answer, data));
+        if (retry[S_LOCK_LOST])
+          fail($sformatf("%s: lock_lost still set after it was returned", what));
+        answered++;
+      end else if (retry[S_LOCK_LOST])
+        not_taken++;
+      else
+        record_lost++;
+    end
+    $display("rst_ring_n across a STATUS read after a loss: %0d answered, %0d dropped after clk_bb took them, %0d dropped before",
+             answered, record_lost, not_taken);
+    if (answered == 0 || record_lost == 0 || not_taken == 0)
+      fail("rst_ring_n across a STATUS read: the sweep missed a case");
+  endtask
+
+  task automatic test_lock_lost();
+    start_loop(16, "lock_lost");
+    sweep_loss_read("loss by one marker");
+    check_resets_during_loss();
+    sweep_ring_reset_status();
+  endtask
+
   // ------------------------------------------------------------------
   // Sustained workload
   // ------------------------------------------------------------------
@@ -2507,6 +2945,7 @@ module tb_dimity_asrc;
     read_status(status);
     if (!status[S_LOCKED] || !status[S_TRACKING])
       fail($sformatf("workload: STATUS 0x%04x at the end", status));
+    check_lock_lost(status, 1'b0, "workload");
     if (scoreboard.counted_i != scoreboard.counted_valid ||
         scoreboard.counted_q != scoreboard.counted_valid)
       fail($sformatf("workload: %0d I and %0d Q outputs, %0d with both valid",
@@ -2533,19 +2972,8 @@ module tb_dimity_asrc;
     $finish;
   end
 
-  initial begin : main
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "open_loop";
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_bb));
-    seed_random(seed);
-    period_link = 1000.0 / 137.5;
-
-    load_cases();
-    check_golden();
-    $display("test %s seed %0d clk_bb %0.4f ns", test_name, seed, period_bb);
-
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "open_loop":   test_open_loop();
       "track_plus":  test_track(300.0, 0);
       "track_minus": test_track(-300.0, 1);
@@ -2558,8 +2986,33 @@ module tb_dimity_asrc;
       "starve":      test_starve();
       "log":         test_log();
       "workload":    test_workload();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "stale_lock":  test_stale_lock();
+      "missed_loss": test_missed_loss();
+      "lock_lost":   test_lock_lost();
+      default:       fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin : main
+    int start;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "open_loop";
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_bb));
+    seed_random(seed);
+    period_link = 1000.0 / 137.5;
+
+    load_cases();
+    check_golden();
+    $display("test %s seed %0d clk_bb %0.4f ns", test_name, seed, period_bb);
+
+    // names separated by commas run one after the other
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
 
     ring.check_drained($sformatf("end of test %s", test_name));
     $display("checked %0d output cycles, %0d with both channels, %0d acquisitions, %0d ring responses",
diff --git a/tests/scan_function/tb_scan_function.sv b/tests/scan_function/tb_scan_function.sv
index 7cf5781..a602311 100644
--- a/tests/scan_function/tb_scan_function.sv
+++ b/tests/scan_function/tb_scan_function.sv
@@ -33,6 +33,8 @@ module tb_scan_function;
   localparam logic [7:0] COEF_DATA    = 8'h11;
   localparam logic [7:0] BANK         = 8'h12;
   localparam logic [7:0] LOG_ADDR     = 8'h18;
+  localparam logic [7:0] LOG_DATA_HI  = 8'h19;
+  localparam logic [7:0] LOG_DATA_LO  = 8'h1A;
   localparam logic [7:0] LOG_WPTR     = 8'h1B;
 
   localparam logic [15:0] RUN       = 16'h0001;
@@ -43,6 +45,7 @@ module tb_scan_function;
   localparam int S_LOCKED      = 0;
   localparam int S_TRACKING    = 1;
   localparam int S_LINK_ACTIVE = 7;
+  localparam int S_LOCK_LOST   = 8;
 
   // Reader about 2500 ppm fast in open loop
   localparam logic [31:0] FREQ_OPEN = 32'h00A3_D70B;
@@ -514,8 +517,46 @@ module tb_scan_function;
 
   task automatic read_status(output logic [15:0] status);
     ring.read(STATUS, status);
-    if (status[15:8] != 0)
+    if (status[15:9] != 0)
       fail($sformatf("STATUS reserved bits 0x%04x", status));
+    if (status[S_LOCKED] && !status[S_TRACKING])
+      fail($sformatf("STATUS 0x%04x reads locked without tracking", status));
+  endtask
+
+  // Lock state behind the log, by the lock monitor's rule: locked after
+  // 8 errors in a row within LOCK_THRESH, unlocked by a larger one. The
+  // log holds the used markers since rst_bb_n, and must not have wrapped.
+  task automatic lock_from_log(input logic [15:0] threshold, output bit locked, output bit fell,
+                               output int entries);
+    logic [15:0] pointer;
+    logic [15:0] high;
+    logic [15:0] low;
+    int          error;
+    int          in_row;
+    ring.read(LOG_WPTR, pointer);
+    if (pointer[8])
+      fail($sformatf("LOG_WPTR 0x%04x: the log has wrapped", pointer));
+    entries = pointer[7:0];
+    locked = 0;
+    fell = 0;
+    in_row = 0;
+    ring.write(LOG_ADDR, 16'h0000);
+    for (int i = 0; i < entries; i++) begin
+      ring.read(LOG_DATA_HI, high);
+      ring.read(LOG_DATA_LO, low);
+      error = int'($signed({high[7:0], low}));
+      if (error < 0)
+        error = -error;
+      if (error > int'(threshold)) begin
+        fell |= locked;
+        locked = 0;
+        in_row = 0;
+      end else begin
+        in_row++;
+        if (in_row >= 8)
+          locked = 1;
+      end
+    end
   endtask
 
   // register values of the reset state, read through the ring
@@ -525,7 +566,7 @@ module tb_scan_function;
     ring.read_expect(ID, 16'hA5C0, 16'hFFFF);
     ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
     read_status(status);
-    if (status[6:0] != 0)
+    if (status[S_LOCK_LOST] || status[6:0] != 0)
       fail($sformatf("STATUS 0x%04x after the resets", status));
     ring.read_expect(KP, 16'h0000, 16'hFFFF);
     ring.read_expect(KI, 16'h0000, 16'hFFFF);
@@ -600,11 +641,16 @@ module tb_scan_function;
   // ================================================================
 
   // Open loop at a fixed frequency word: every output is predicted from
-  // the acquiring marker, bit for bit
+  // the acquiring marker, bit for bit. The phase error drifts by about 18
+  // a marker from 0, so the lock at the reset LOCK_THRESH comes and goes,
+  // and the log tells what STATUS must show.
   task automatic run_open_loop();
     logic [15:0] status;
     logic [31:0] freq_now;
     longint compared;
+    bit     locked;
+    bit     fell;
+    int     entries;
     compared = scoreboard.compared;
     write_freq(FREQ_INIT_HI, FREQ_OPEN);
     scoreboard.exact = 1;
@@ -617,9 +663,20 @@ module tb_scan_function;
     must_stream = 1;
     wait_bb(open_cycles);
     must_stream = 0;
+
+    // markers held back, so that the log holds every error behind STATUS
+    link.markers_on = 0;
+    wait_bb(100);
     read_status(status);
     if (!status[S_TRACKING] || !status[S_LINK_ACTIVE])
       fail($sformatf("open loop: STATUS 0x%04x", status));
+    lock_from_log(16'h0100, locked, fell, entries);
+    if (status[S_LOCKED] != locked || status[S_LOCK_LOST] != fell)
+      fail($sformatf("open loop: STATUS 0x%04x, from %0d logged errors locked %0d and lock_lost %0d",
+                     status, entries, locked, fell));
+    $display("open loop: %0d logged errors give locked %0d and lock_lost %0d, STATUS 0x%04x",
+             entries, locked, fell, status);
+    link.markers_on = 1;
     read_freq_now(freq_now);
     if (freq_now != FREQ_OPEN)
       fail($sformatf("open loop: FREQ_NOW 0x%08x, FREQ_INIT 0x%08x", freq_now, FREQ_OPEN));
@@ -652,7 +709,7 @@ module tb_scan_function;
     wait_bb(stream_cycles);
     read_status(status);
     must_stream = 0;
-    if (!status[S_LOCKED] || !status[S_TRACKING] || !status[S_LINK_ACTIVE])
+    if (!status[S_LOCKED] || !status[S_TRACKING] || !status[S_LINK_ACTIVE] || status[S_LOCK_LOST])
       fail($sformatf("closed loop: STATUS 0x%04x after the stream", status));
     check_fill(200, 300, "closed loop");
     $display("closed loop: %0d outputs checked in a stream of %0d cycles",
