diff --git a/model/dre_model.py b/model/dre_model.py
index e073429..ccff90e 100644
--- a/model/dre_model.py
+++ b/model/dre_model.py
@@ -42,6 +42,7 @@ OUTPUT_MIN = -2048
 # register ring
 NODE = 1
 IDENT_BASE = 0xDE00
+REVISION_LEVEL = 1      # IDENT bits [7:4], 1 from release 2.1
 ADDRESS_IDENT = 0x00
 ADDRESS_REF_LO = 0x01
 ADDRESS_REF_HI = 0x02
@@ -318,6 +319,21 @@ def trajectory_word(band, field_name, value):
     return ((band & 7) << 61) | (FIELD_NAMES.index(field_name) << 59) | (value & FIELD_MASK)
 
 
+class EpochStrobe:
+    """traj_epoch as the decoder takes it from release 2.1: an epoch is an edge
+    at which the strobe is high and was low at the edge before. The level is
+    sampled at every edge, in reset too."""
+
+    def __init__(self):
+        self.previous = False
+
+    def edge(self, level, released=True):
+        """One clk_smp edge; True at an epoch."""
+        epoch = released and level and not self.previous
+        self.previous = bool(level)
+        return bool(epoch)
+
+
 class TrajectoryStage:
     """Staging of trajectory words. At an edge carrying both a word and an
     epoch, call epoch() before accept(): the word belongs to the next epoch."""
@@ -596,7 +612,7 @@ class RingNode:
     def read(self, address):
         band, offset = self._locate(address & 0xFF)
         if band is None:
-            return {ADDRESS_IDENT: IDENT_BASE + self.num_bands,
+            return {ADDRESS_IDENT: IDENT_BASE + 16 * REVISION_LEVEL + self.num_bands,
                     ADDRESS_REF_LO: self.ref_low,
                     ADDRESS_REF_HI: self.ref_high}.get(offset, 0)
         if offset == OFFSET_CTRL:
diff --git a/model/test_model.py b/model/test_model.py
index c19696d..e276c2c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -291,9 +291,9 @@ def check_ring(node):
     expect(node.process(ring_packet(0, 0x02, 0))[1] == 0x7, "REF_HI read")
 
     # read-only and reset values
-    expect(node.process(ring_packet(0, 0x00, 0x1111)) == [0x0100, 0xDE00 + model.NUM_BANDS], "IDENT")
+    expect(node.process(ring_packet(0, 0x00, 0x1111)) == [0x0100, 0xDE10 + model.NUM_BANDS], "IDENT")
     node.process(ring_packet(1, 0x00, 0x1111))
-    expect(node.read(0x00) == 0xDE00 + model.NUM_BANDS, "IDENT written")
+    expect(node.read(0x00) == 0xDE10 + model.NUM_BANDS, "IDENT written")
     expect(node.read(0x13 + 8 * (model.NUM_BANDS - 1)) == 34953, "GAIN reset")
     node.set_counts(1, underflow=3, saturation=0x10004, traj_error=5)
     expect([node.read(0x14 + 8 + offset) for offset in range(3)] == [3, 0xFFFF, 5], "counts")
@@ -312,6 +312,24 @@ def check_ring(node):
     expect(node.cycle(1, 0xEEEE) == (1, 0), "read after a gap")
 
 
+def epochs_of(strobe_class, levels, release=0):
+    """Edges that are epochs, for the strobe level at each edge and a decoder released at edge `release`."""
+    strobe = strobe_class()
+    return [edge for edge, level in enumerate(levels) if strobe.edge(level, edge >= release)]
+
+
+def check_epoch_strobe(strobe_class):
+    expect(epochs_of(strobe_class, [0, 1, 0, 0]) == [1], "single edge")
+    expect(epochs_of(strobe_class, [0, 1, 1, 0, 0]) == [1], "held for two edges")
+    expect(epochs_of(strobe_class, [0] + [1] * 9 + [0]) == [1], "held for nine edges")
+    expect(epochs_of(strobe_class, [0, 1, 0, 1, 1, 0, 1]) == [1, 3, 6], "low for one edge between")
+
+    # decoder released at edge 3
+    expect(epochs_of(strobe_class, [0, 1, 1, 1, 1, 0, 1], 3) == [6], "rising before the release")
+    expect(epochs_of(strobe_class, [0, 0, 0, 1, 1, 0], 3) == [3], "rising at the release")
+    expect(epochs_of(strobe_class, [1, 1, 1, 1, 1, 1, 0, 1], 3) == [7], "held through the reset")
+
+
 def check_gray(gray, gray_inverse):
     codes = [gray(value) for value in range(3072)]
     expect(len(set(codes)) == 3072 and max(codes) < 4096, "distinct 12-bit codes")
@@ -436,11 +454,29 @@ class ModelChecks(unittest.TestCase):
         node = model.RingNode(num_bands=3)
         node.process(ring_packet(1, 0x13, 7) + ring_packet(0, 0x00, 0))
         self.assertEqual(node.gain[0], 7)
-        self.assertEqual(node.process(ring_packet(0, 0x00, 0))[1], 0xDE03)
+        self.assertEqual(node.process(ring_packet(0, 0x00, 0))[1], 0xDE13)
         node.transfer(0x0113)
         node.reset()
         self.assertEqual(node.process(ring_packet(0, 0x13, 0))[1], 34953)
 
+    def test_epoch_strobe(self):
+        check_epoch_strobe(model.EpochStrobe)
+
+        class Level(model.EpochStrobe):
+            def edge(self, level, released=True):
+                return bool(level and released)
+
+        self.assertCheckFails(check_epoch_strobe, Level)
+
+        class ResetPrevious(model.EpochStrobe):
+            def edge(self, level, released=True):
+                if not released:
+                    self.previous = False
+                    return False
+                return super().edge(level)
+
+        self.assertCheckFails(check_epoch_strobe, ResetPrevious)
+
     def test_gray(self):
         check_gray(model.gray, model.gray_inverse)
         plain = lambda value: (value % 3072) ^ ((value % 3072) >> 1)
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index d8e4ec9..4f155c3 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -23,7 +23,8 @@ module ring_node #(
 );
 
   localparam int NODE = 1;
-  localparam logic [15:0] IDENT = 16'hDE00 + 16'(NUM_BANDS);
+  localparam int REVISION_LEVEL = 1;           // rises with every change that software can see
+  localparam logic [15:0] IDENT = 16'hDE00 + 16'(16 * REVISION_LEVEL) + 16'(NUM_BANDS);
   localparam logic [15:0] GAIN_RESET = 16'd34953;
 
   localparam logic [7:0] ADDRESS_IDENT = 8'h00;
diff --git a/rtl/traj_decoder.sv b/rtl/traj_decoder.sv
index cc6f47e..b731644 100644
--- a/rtl/traj_decoder.sv
+++ b/rtl/traj_decoder.sv
@@ -34,6 +34,18 @@ module traj_decoder #(
   assign word_field = traj_data[60:59];
   assign word_value = traj_data[51:0];
 
+  // EPOCH EDGE
+  // The strobe register has no reset, so a strobe that rises while the decoder is in reset is not taken when
+  // the reset ends.
+  logic strobe_previous;
+  logic epoch_edge;
+
+  always_ff @(posedge clk) begin
+    strobe_previous <= traj_epoch;
+  end
+
+  assign epoch_edge = traj_epoch && !strobe_previous;
+
   // STAGE
   logic [SLOTS-1:0]    slot_write;
   logic [SLOTS-1:0]    slot_clk;
@@ -63,7 +75,7 @@ module traj_decoder #(
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       staged <= '0;
-    end else if (traj_epoch) begin
+    end else if (epoch_edge) begin
       staged <= slot_write;
     end else begin
       staged <= staged | slot_write;
@@ -80,18 +92,18 @@ module traj_decoder #(
       load_rate <= '0;
       load_accel <= '0;
     end else begin
-      epoch <= traj_epoch;
+      epoch <= epoch_edge;
       for (int band = 0; band < NUM_BANDS; band++) begin
-        load_delay[band] <= traj_epoch && staged[band*FIELDS];
-        load_rate[band] <= traj_epoch && staged[band*FIELDS+1];
-        load_accel[band] <= traj_epoch && staged[band*FIELDS+2];
+        load_delay[band] <= epoch_edge && staged[band*FIELDS];
+        load_rate[band] <= epoch_edge && staged[band*FIELDS+1];
+        load_accel[band] <= epoch_edge && staged[band*FIELDS+2];
       end
     end
   end
 
   clock_gate copy_gate (
     .clk         (clk),
-    .enable      (traj_epoch),
+    .enable      (epoch_edge),
     .test_enable (scan_en),
     .gated_clk   (copy_clk)
   );
diff --git a/tb/dre_tb.sv b/tb/dre_tb.sv
index 1120389..8cb6e76 100644
--- a/tb/dre_tb.sv
+++ b/tb/dre_tb.sv
@@ -150,7 +150,7 @@ module dre_tb;
   logic   x_checks;
   logic   direct_resets;               // scan_mode bypasses the reset synchronisers
   logic   finished;
-  logic   epochs_held;                 // traj_epoch high at every edge
+  logic   epochs_pulsed;               // traj_epoch high at every other edge
   event   limits_start;
 
   // per band output checking
@@ -184,6 +184,7 @@ module dre_tb;
   int     smp_release_edge;
   logic   traj_hold;
   int     traj_hold_edge;
+  int     epoch_left;                  // further edges of a held strobe
 
   // clk_mem reset and pass-through
   int     mem_reset_request;
@@ -330,6 +331,7 @@ module dre_tb;
     smp_release_edge = 0;
     traj_hold = 1'b0;
     traj_hold_edge = 0;
+    epoch_left = 0;
     mem_reset_request = 0;
     mem_reset_left = 0;
     pt_state = 64'h0123_4567_89AB_CDEF;
@@ -358,7 +360,7 @@ module dre_tb;
     ring_driven_expected = '0;
     ring_driven_band = 0;
     ring_driven_address = '0;
-    epochs_held = 1'b0;
+    epochs_pulsed = 1'b0;
     steady_on = 1'b0;
     steady_cycles = 0;
     same_first = 0;
@@ -652,7 +654,10 @@ module dre_tb;
           traj_hold = entry[112];
           traj_hold_edge = smp_edge + 1;
         end
-        OP_EPOCH: traj_epoch <= 1'b1;
+        OP_EPOCH: begin
+          traj_epoch <= 1'b1;
+          epoch_left = int'(entry[95:64]) - 1;
+        end
         OP_RESET: begin
           case (band)
             0: begin
@@ -780,7 +785,8 @@ module dre_tb;
       end
     end
     traj_valid <= traj_hold;
-    traj_epoch <= epochs_held;
+    traj_epoch <= epochs_pulsed ? !traj_epoch : epoch_left > 0;
+    if (epoch_left > 0) epoch_left = epoch_left - 1;
     if (!traj_hold) begin
       smp_noise = shuffle(smp_noise);
       traj_data <= smp_noise;
@@ -802,9 +808,10 @@ module dre_tb;
   // COUNT LIMITS
   // After its script, the saturation run drives one count of each band past 65,535. Band 0 underflows with no
   // playback word while its delay drifts slowly, band 1 is disabled while its acceleration pushes the rate
-  // beyond the limit, and band 2 has a far delay at the first epoch of every session. The epoch strobe is held
-  // high, so each new session of band 2 ends at its first epoch. Band 0 is disabled once its count is full to
-  // save simulation time, since its datapath would otherwise run through every restart of band 2.
+  // beyond the limit, and band 2 has a far delay at the first epoch of every session. The epoch strobe is high at
+  // every other edge, since a held strobe is one epoch, so each new session of band 2 ends at its first epoch.
+  // Band 0 is disabled once its count is full to save simulation time, since its datapath would otherwise run
+  // through every restart of band 2.
   function automatic string count_name(input logic [7:0] address);
     case (address[2:0])
       3'd4: return "UNDERFLOW";
@@ -893,7 +900,7 @@ module dre_tb;
     // every first epoch of band 2 is a trajectory error, and each pb_ready fall ends one of its sessions
     errors_from = smp_edge;
     mem_period = LIMIT_MEM_PERIOD;
-    epochs_held = 1'b1;
+    epochs_pulsed = 1'b1;
     fork
       repeat (LIMIT_ERRORS) @(negedge pb_ready[2]);
       begin
@@ -902,7 +909,7 @@ module dre_tb;
       end
     join
     @(negedge clk_smp);
-    epochs_held = 1'b0;
+    epochs_pulsed = 1'b0;
     mem_period = MEM_PERIOD;
     $display("band 2: %0d sessions ended by trajectory errors in %0d clk_smp cycles", LIMIT_ERRORS,
              smp_edge - errors_from);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 695a111..2f78c93 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,6 +22,8 @@ MEM_END = 16        # from a mem reset to dac_valid surely low
 RING_END = 28       # from a ring reset to dac_valid surely low
 LATENCY = model.LATENCY
 SETUP = 40          # first ring operation, after the bench has released the ring reset
+SMP_RELEASE = 8     # the bench's power-on rst_smp_n rises after this edge
+HELD = 640          # a strobe held for 5 us, longer than a ring write takes to land
 
 # WRITTEN COUNT, LOWEST BOUND (clk_smp cycles)
 WRITE_RATE = 0.75   # words a cycle, below the writer's 7.82 / 10
@@ -294,8 +296,9 @@ class Case:
                 cycle += 1
         return cycle
 
-    def epoch(self, cycle):
-        self.add(cycle, "epoch")
+    def epoch(self, cycle, edges=1):
+        """traj_epoch high from cycle on for the given number of edges."""
+        self.add(cycle, "epoch", edges)
 
     def write(self, cycle, address, value, node=model.NODE, gap=0, reserved=0):
         command = 0x8000 | (reserved & 7) << 12 | (node & 0xF) << 8 | (address & 0xFF)
@@ -438,6 +441,9 @@ class Simulation:
         self.log = []
         self.ring_reset_at = -10 * LAND
         self.smp_reset_until = 8
+        self.strobe = model.EpochStrobe()
+        self.smp_release = SMP_RELEASE
+        self.direct_resets = False
 
     def emit(self, cycle, op, a=0, b=0, c=0, data=0):
         self.script.append((cycle, self.order, op, a, b, c, data))
@@ -561,6 +567,7 @@ class Simulation:
         self.stage = model.TrajectoryStage()
         self.pending = None
         self.smp_reset_until = cycle + width + 4
+        self.smp_release = cycle + width - 1
         for view in self.bands:
             view.model.integrator = model.Integrator()
             view.known = True
@@ -585,9 +592,12 @@ class Simulation:
                 self.window(cycle, view, cycle - 1, cycle + MEM_END)
             self.end_session(cycle, view, cycle + MEM_END, cycle + int(width * 1.3) + READY, restart=False)
 
+    def released(self, cycle):
+        """True when the decoder acts at this edge, which it does from the third edge after rst_smp_n rises, or
+        from the first with the synchronisers bypassed."""
+        return cycle >= self.smp_release + (1 if self.direct_resets else 3)
+
     def epoch(self, cycle):
-        if cycle < self.smp_reset_until:
-            self.fail(cycle, "epoch in an smp reset")
         loads = self.stage.epoch()
         epochs = {}
         for band, view in enumerate(self.bands):
@@ -693,6 +703,15 @@ class Simulation:
             raise SystemExit(f"{self.case.name}: one end event is needed")
         stop = ends[0]
 
+        # A strobe event that meets another would merge with it, so each held strobe is one event.
+        strobe = set()
+        for cycle, _, kind, args in sorted(self.case.events):
+            if kind == "epoch":
+                edges = range(cycle, cycle + args[0])
+                if cycle in strobe or cycle - 1 in strobe:
+                    self.fail(cycle, "strobe events meet; give one held strobe")
+                strobe.update(edges)
+
         for cycle in range(1, stop + 1):
             self.cycle = cycle
             events = by_cycle.get(cycle, [])
@@ -715,8 +734,9 @@ class Simulation:
                 self.fail(cycle, "two trajectory words in one cycle")
             for _, _, kind, args in events:
                 if kind == "epoch":
-                    self.emit(cycle, OP_EPOCH)
-                    self.epoch(cycle)
+                    self.emit(cycle, OP_EPOCH, 0, 0, args[0])
+            if self.strobe.edge(cycle in strobe, self.released(cycle)):
+                self.epoch(cycle)
             for word, hold in traj:
                 if cycle < self.smp_reset_until and not hold:
                     self.fail(cycle, "trajectory word in an smp reset")
@@ -759,6 +779,7 @@ class Simulation:
                     self.emit(cycle, OP_END)
                 elif kind == "mode":
                     self.emit(cycle, OP_MODE, args[0], args[1])
+                    self.direct_resets = bool(args[0])
 
         for view in self.bands:
             self.close_segment(view, stop + LATENCY)
@@ -895,16 +916,28 @@ def latency():
     case.mark(cycle + 19, "later")
     case.epoch(cycle + 20)
 
-    # a word at an epoch edge belongs to the next epoch, and two epochs in a row are two
+    # a word at an epoch edge belongs to the next epoch
     cycle += 400
     case.load(cycle, 1, rate=rate_word(-0.125))
     case.mark(cycle + 9, "same")
     case.epoch(cycle + 10)
     case.traj(cycle + 10, 1, "delay", delay_word(REF - 40.0))
-    case.epoch(cycle + 11)
-    case.traj(cycle + 11, 0, "rate", rate_word(0.25))
-    case.epoch(cycle + 12)
-    case.traj(cycle + 12, 2, "accel", accel_word(1e-6))
+
+    # A strobe held over several edges is one epoch, at its first edge, and words at its later edges wait for the
+    # next one. Two held strobes with one low edge between them are two epochs. Each band shows one of these, so
+    # that a failure points at its rule.
+    case.mark(cycle + 29, "held2")
+    case.epoch(cycle + 30, edges=2)
+    case.traj(cycle + 30, 0, "rate", rate_word(0.25))
+    case.mark(cycle + 59, "held12")
+    case.epoch(cycle + 60, edges=12)
+    case.traj(cycle + 63, 2, "rate", rate_word(-0.02))
+    case.traj(cycle + 71, 2, "accel", accel_word(1e-6))
+    case.mark(cycle + 99, "gap")
+    case.epoch(cycle + 100, edges=3)
+    case.traj(cycle + 101, 1, "rate", rate_word(0.3))
+    case.epoch(cycle + 104, edges=3)
+    case.traj(cycle + 105, 1, "delay", delay_word(REF - 20.0))
     case.epoch(cycle + 300)
 
     # an epoch without a rate word keeps the rate that band 2 has integrated
@@ -928,6 +961,9 @@ def resets():
             cycle = case.load(cycle, band, delay_word(REF - offsets[band]), rate_word(rates[band]), accel_word(0))
         return cycle
 
+    # The strobe rises at the third edge after rst_smp_n rises, the decoder's first, and is held until one edge
+    # before the first epoch. Only its first edge is an epoch, and it finds no band enabled.
+    case.epoch(SMP_RELEASE + 3, edges=EPOCH - SMP_RELEASE - 4)
     start(EPOCH - 20)
     case.mark(EPOCH - 1, "start")
     case.epoch(EPOCH)
@@ -940,11 +976,14 @@ def resets():
     case.epoch(cycle + 440)
     case.read(cycle + 700, TRAJ_ERROR(2))
 
-    # smp reset, one cycle, with a gain transfer under way and a word offered at once after it
+    # Smp reset, one cycle, with a gain transfer under way and a word offered at once after it. The strobe rises
+    # at the first edge after the reset and is held past the decoder's release, so it gives no epoch, until one
+    # edge before the first epoch.
     cycle = EPOCH + 1200
     case.write(cycle - 8, GAIN(1), 31000)
     case.mark(cycle - 1, "smp1")
     case.reset(cycle, SMP, 1)
+    case.epoch(cycle + 1, edges=READY + 39)
     case.traj(cycle + 1, 0, "delay", delay_word(REF - offsets[0]), hold=True)
     case.load(cycle + 20, 0, rate=rate_word(rates[0]))
     start(cycle + 30, (2, 1))
@@ -954,9 +993,10 @@ def resets():
     case.read(cycle + 784, RATIO_HI(2))
     case.read(cycle + 796, CTRL(0))
 
-    # smp reset, forty cycles
+    # smp reset, forty cycles, within a strobe held from before it until one edge before the first epoch
     cycle += 1300
     case.mark(cycle - 1, "smp40")
+    case.epoch(cycle - 4, edges=READY + 83)
     case.reset(cycle, SMP, 40)
     case.traj(cycle + 40, 2, "delay", delay_word(REF - offsets[2]), hold=True)
     case.load(cycle + 60, 2, rate=rate_word(rates[2]))
@@ -1046,12 +1086,14 @@ def disable():
     case.load(cycle + 500, 0, rate=rate_word(-0.01))
     case.epoch(cycle + 520)
 
-    # enable again: nothing valid until sample 0 of the new session
+    # Enable again: nothing valid until sample 0 of the new session, whose first epoch is the rising edge of a
+    # strobe held for 16 edges. A word for band 0 at a later edge waits for the next epoch.
     cycle += 800
     case.mark(cycle - 1, "on")
     case.write(cycle, CTRL(1), 1)
     case.load(cycle + READY, 1, delay_word(REF - 3.25), rate_word(0.04), accel_word(0))
-    case.epoch(cycle + READY + 20)
+    case.epoch(cycle + READY + 20, edges=16)
+    case.traj(cycle + READY + 25, 0, "rate", rate_word(0.015))
 
     # a short disable
     cycle += 1200
@@ -1217,8 +1259,9 @@ def long_pause(case, cycle):
     case.mark(first + 7799, "resume0")
     case.stream(first + 7800, 0, STREAM_RUN)
 
-    # Band 1 steps back in steps of 2000 samples, one an epoch, until the oldest word of its window is one word
-    # beyond the guard behind the stopped tail. Each step sample moves the read point by 1 - delta.
+    # Band 1 steps back in steps of 2000 samples, one an epoch at every other edge, until the oldest word of its
+    # window is one word beyond the guard behind the stopped tail. Each step sample moves the read point by
+    # 1 - delta, and the sample between two steps by 1.
     start = first + 8100
     target = 4 * (limits[1] - model.GUARD_WORDS - 1) + 2
     place = 1 + start - first
@@ -1228,9 +1271,11 @@ def long_pause(case, cycle):
         step = min(2000, place - target)
         delay += step + 1
         place -= step
-        case.traj(start - 1 + steps, 1, "delay", delay_word(delay))
-        case.epoch(start + steps)
+        case.traj(start - 1 + 2 * steps, 1, "delay", delay_word(delay))
+        case.epoch(start + 2 * steps)
         steps += 1
+        if place > target:
+            place += 1
     case.mark(start - 1, "back1")
     case.mark(start + 299, "resume1")
     case.stream(start + 300, 1, STREAM_RUN)
@@ -1356,22 +1401,22 @@ def underflow():
     case.mark(EPOCH - 1, "pause")
     case.epoch(EPOCH)
 
-    # Steps of 2047 samples at epochs on consecutive cycles carry a read position more than 2^18 samples
+    # Steps of 2047 samples at epochs on every other cycle carry a read position more than 2^18 samples
     # before the stream (band 1) and beyond it (band 2), then a step of 2048 ends the session. Band 2 first
     # comes back to about 2000 samples before its stream, where it must stay uncounted while it holds. It
-    # starts early enough to restart by EPOCH + 2540 and still read past word 1500 before its stream resumes.
+    # starts early enough to restart by EPOCH + 2550 and still read past word 1500 before its stream resumes.
     def burst(cycle, band, delay, steps, hold=0):
         for index, step in enumerate(steps):
             delay += step
-            case.traj(cycle + index, band, "delay", delay_word(delay))
-            case.epoch(cycle + index + 1)
-        cycle += len(steps) + hold
+            case.traj(cycle + 2 * index, band, "delay", delay_word(delay))
+            case.epoch(cycle + 2 * index + 1)
+        cycle += 2 * len(steps) + hold
         case.traj(cycle, band, "delay", delay_word(delay + 2048.0))
         case.epoch(cycle + 1)
         return cycle + 1 + READY + 20
 
-    sweeps = ((1, EPOCH + 1000, REF - 2.0, [2047.0] * 130, 0),
-              (2, EPOCH + 1650, REF - 0.5, [-2047.0] * 130 + [2047.0] * 132, 200))
+    sweeps = ((1, EPOCH + 700, REF - 2.0, [2047.0] * 130, 0),
+              (2, EPOCH + 1400, REF - 0.5, [-2047.0] * 130 + [2047.0] * 132, 200))
     for band, start, delay, steps, hold in sweeps:
         case.mark(start - 1, f"burst{band}")
         first = burst(start, band, delay, steps, hold)
@@ -1505,7 +1550,16 @@ def ring():
     case.mark(cycle + 700 + LAND + 19, "whole")
     case.epoch(cycle + 700 + LAND + 20)
     case.read(cycle + 1100, RATIO_HI(2))
-    case.end(cycle + 1600)
+
+    # a ratio that arrives while the strobe is held applies at the next epoch
+    cycle += 1300
+    case.mark(cycle - 1, "held")
+    case.epoch(cycle, edges=HELD)
+    case.write(cycle + 20, RATIO_LO(2), 0x2468)
+    case.write(cycle + 20 + RING_STEP, RATIO_HI(2), 0x0135)
+    case.epoch(cycle + HELD + 1)
+    case.read(cycle + HELD + 100, RATIO_HI(2))
+    case.end(cycle + HELD + 400)
     return case
 
 
