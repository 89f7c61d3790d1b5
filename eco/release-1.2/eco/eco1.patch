diff --git a/model/dre_model.py b/model/dre_model.py
index 8c49bc7..e073429 100644
--- a/model/dre_model.py
+++ b/model/dre_model.py
@@ -55,6 +55,7 @@ OFFSET_UNDERFLOW = 4
 OFFSET_SATURATION = 5
 OFFSET_TRAJ_ERROR = 6
 COUNT_NAMES = ("underflow", "saturation", "traj_error")
+COUNT_MAX = 0xFFFF
 
 # word count crossing
 GRAY_STATES = 3072
@@ -577,7 +578,7 @@ class RingNode:
         """The clk_ring copy of a band's statistics counts."""
         for name, value in zip(COUNT_NAMES, (underflow, saturation, traj_error)):
             if value is not None:
-                self.counts[band][name] = value & 0xFFFF
+                self.counts[band][name] = min(value, COUNT_MAX)
 
     def constants(self):
         """The committed set, as sent to the other domains."""
diff --git a/model/test_model.py b/model/test_model.py
index a310553..c19696d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -296,9 +296,9 @@ def check_ring(node):
     expect(node.read(0x00) == 0xDE00 + model.NUM_BANDS, "IDENT written")
     expect(node.read(0x13 + 8 * (model.NUM_BANDS - 1)) == 34953, "GAIN reset")
     node.set_counts(1, underflow=3, saturation=0x10004, traj_error=5)
-    expect([node.read(0x14 + 8 + offset) for offset in range(3)] == [3, 4, 5], "counts")
+    expect([node.read(0x14 + 8 + offset) for offset in range(3)] == [3, 0xFFFF, 5], "counts")
     node.process(ring_packet(1, 0x15 + 8, 9))
-    expect(node.read(0x15 + 8) == 4, "count written")
+    expect(node.read(0x15 + 8) == 0xFFFF, "count written")
     for address in (0x03, 0x0F, 0x17, 0x10 + 8 * model.NUM_BANDS, 0xFF):
         expect(node.process(ring_packet(0, address, 0xAAAA))[1] == 0, f"unmapped {address:#x}")
 
diff --git a/rtl/dre_band.sv b/rtl/dre_band.sv
index bbf567c..620fad6 100644
--- a/rtl/dre_band.sv
+++ b/rtl/dre_band.sv
@@ -287,9 +287,15 @@ module dre_band #(
       saturation_count <= '0;
       traj_error_count <= '0;
     end else begin
-      underflow_count <= underflow_count + 16'(underflow);
-      saturation_count <= saturation_count + 16'(saturated);
-      traj_error_count <= traj_error_count + 16'(traj_error);
+      if (underflow && underflow_count != 16'hFFFF) begin
+        underflow_count <= underflow_count + 16'd1;
+      end
+      if (saturated && saturation_count != 16'hFFFF) begin
+        saturation_count <= saturation_count + 16'd1;
+      end
+      if (traj_error && traj_error_count != 16'hFFFF) begin
+        traj_error_count <= traj_error_count + 16'd1;
+      end
     end
   end
 
diff --git a/tb/dre_tb.sv b/tb/dre_tb.sv
index daf5cd7..7502e65 100644
--- a/tb/dre_tb.sv
+++ b/tb/dre_tb.sv
@@ -13,6 +13,18 @@ module dre_tb;
   localparam int RING_QUEUE = 64;
   localparam int ERROR_LIMIT = 8;
 
+  // counts driven to their limit at the end of the saturation run
+  localparam int COUNT_MAX = 65535;
+  localparam int LIMIT_REF = 1000;
+  localparam int LIMIT_ERRORS = 65600;
+  localparam int LIMIT_CYCLES = 1200000;        // watchdog allowance
+  localparam real COPY_AGE_NS = 2000.0;
+  localparam real MEM_PERIOD = 10.0;
+  // The writer rests 24 clk_mem cycles after each session, which is most of a restart at 10 ns. The session
+  // handshake holds at any clock ratio, so clk_mem runs at 1 ns while the errors are driven. Its half period
+  // stays a multiple of 20 ps, so its edges keep clear of the other clocks.
+  localparam real LIMIT_MEM_PERIOD = 1.0;
+
   // script operations
   localparam logic [7:0] OP_END    = 8'h00;
   localparam logic [7:0] OP_TRAJ   = 8'h01;
@@ -49,6 +61,7 @@ module dre_tb;
   localparam int RING_EXACT = 1;
   localparam int RING_TALLY = 2;
   localparam int RING_ANY = 3;
+  localparam int RING_COUNT = 4;
 
   // requirement of one output sample
   localparam int NEED_INVALID = 0;
@@ -123,6 +136,7 @@ module dre_tb;
   logic [31:0]  patterns [0:SESSION_WORDS-1];
   string        test_name;
   real          smp_period;
+  real          mem_period;
 
   // RUN STATE
   int     error_count;
@@ -133,6 +147,8 @@ module dre_tb;
   logic   x_checks;
   logic   direct_resets;               // scan_mode bypasses the reset synchronisers
   logic   finished;
+  logic   epochs_held;                 // traj_epoch high at every edge
+  event   limits_start;
 
   // per band output checking
   int     segment_start [NUM_BANDS];
@@ -199,9 +215,11 @@ module dre_tb;
   int     ring_sent_mode;
   logic [15:0] ring_sent_expected;
   int     ring_sent_band;
+  logic [7:0]  ring_sent_address;
   int     ring_driven_mode;
   logic [15:0] ring_driven_expected;
   int     ring_driven_band;
+  logic [7:0]  ring_driven_address;
 
   // measurements
   logic   steady_on;
@@ -332,9 +350,12 @@ module dre_tb;
     ring_sent_mode = RING_PASS;
     ring_sent_expected = '0;
     ring_sent_band = 0;
+    ring_sent_address = '0;
     ring_driven_mode = RING_PASS;
     ring_driven_expected = '0;
     ring_driven_band = 0;
+    ring_driven_address = '0;
+    epochs_held = 1'b0;
     steady_on = 1'b0;
     steady_cycles = 0;
     same_first = 0;
@@ -384,8 +405,9 @@ module dre_tb;
   end
 
   initial begin
+    mem_period = MEM_PERIOD;
     #3.333;
-    forever #5.0 clk_mem = ~clk_mem;
+    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
   end
 
   initial begin
@@ -401,6 +423,7 @@ module dre_tb;
     for (int index = 0; index < SCRIPT_DEPTH; index++) begin
       if (script[index][127:120] == OP_END && script[index][159:128] > limit) limit = int'(script[index][159:128]);
     end
+    if (test_name == "saturation") limit = limit + LIMIT_CYCLES;
     #((limit + 2000) * smp_period);
     $display("MISMATCH %s: watchdog, the run did not end by clk_smp cycle %0d", test_name, limit + 2000);
     $display("BENCH FAIL");
@@ -609,7 +632,8 @@ module dre_tb;
           for (int index = 0; index < NUM_BANDS; index++)
             $display("band %0d: %0d valid samples matched, %0d required valid, %0d required invalid in a session, %0d free",
                      index, checked_valid[index], required_valid[index], required_invalid[index], allowed_either[index]);
-          finish_run();
+          if (test_name == "saturation") -> limits_start;
+          else finish_run();
         end
         OP_TRAJ: begin
           traj_valid <= 1'b1;
@@ -745,7 +769,7 @@ module dre_tb;
       end
     end
     traj_valid <= traj_hold;
-    traj_epoch <= 1'b0;
+    traj_epoch <= epochs_held;
     if (!traj_hold) begin
       smp_noise = shuffle(smp_noise);
       traj_data <= smp_noise;
@@ -764,6 +788,120 @@ module dre_tb;
     for (int band = 0; band < NUM_BANDS; band++) update_tail(band);
   end
 
+  // COUNT LIMITS
+  // After its script, the saturation run drives one count of each band past 65,535. Band 0 underflows with no
+  // playback word while its delay drifts slowly, band 1 is disabled while its acceleration pushes the rate
+  // beyond the limit, and band 2 has a far delay at the first epoch of every session. The epoch strobe is held
+  // high, so each new session of band 2 ends at its first epoch.
+  function automatic string count_name(input logic [7:0] address);
+    case (address[2:0])
+      3'd4: return "UNDERFLOW";
+      3'd5: return "SATURATION";
+      default: return "TRAJ_ERROR";
+    endcase
+  endfunction
+
+  task automatic queue_packet(input logic write, input logic [7:0] address, input logic [15:0] data, input int mode,
+                              input logic [15:0] expected, input int band);
+    logic [159:0] entry;
+    entry = '0;
+    entry[15:0] = {write, 3'b000, 4'd1, address};
+    entry[31:16] = data;
+    entry[79:64] = expected;
+    entry[82:80] = 3'(band);
+    entry[118:112] = 7'(mode);
+    queue_ring(entry);
+  endtask
+
+  // delay, rate and acceleration words of one band, one a cycle
+  task automatic load_band(input int band, input logic [51:0] delay, input logic [51:0] rate,
+                           input logic [51:0] accel);
+    logic [51:0] values [3];
+    values = '{delay, rate, accel};
+    for (int field = 0; field < 3; field++) begin
+      @(negedge clk_smp);
+      traj_valid = 1'b1;
+      traj_data = {3'(band), 2'(field), 7'd0, values[field]};
+    end
+  endtask
+
+  // the ring has passed every queued word, and the last one has been checked
+  task automatic wait_ring();
+    while (queue_head != queue_tail || ring_phase != 0) @(negedge clk_smp);
+    repeat (3) @(posedge clk_ring);
+    @(negedge clk_smp);
+  endtask
+
+  // Band b drives count b of UNDERFLOW, SATURATION and TRAJ_ERROR, and leaves the others at 0.
+  task automatic read_counts(input logic driven);
+    logic [15:0] expected;
+    for (int band = 0; band < NUM_BANDS; band++) begin
+      for (int count = 0; count < 3; count++) begin
+        expected = (driven && count == band) ? 16'(COUNT_MAX) : 16'd0;
+        queue_packet(1'b0, 8'(8'h14 + 8 * band + count), 16'hA5A5, RING_COUNT, expected, band);
+      end
+    end
+    wait_ring();
+  endtask
+
+  // asserted at once, and held for eight clk_smp edges
+  task automatic pulse_smp_reset();
+    rst_smp_n = 1'b0;
+    smp_reset_left = 8;
+    repeat (12) @(negedge clk_smp);
+  endtask
+
+  initial begin : count_limits
+    int start;
+    int errors_from;
+
+    @(limits_start);
+    @(negedge clk_smp);
+    start = smp_edge;
+    $display("edge %0d: counts driven past their limit", smp_edge + 1);
+
+    // set-up
+    for (int band = 0; band < NUM_BANDS; band++) begin
+      stream_mode[band] = STREAM_STOP;
+      segment_length[band] = 0;
+    end
+    pulse_smp_reset();
+    queue_packet(1'b1, 8'h01, 16'(LIMIT_REF), RING_PASS, '0, 0);          // REF_LO
+    queue_packet(1'b1, 8'h02, 16'(LIMIT_REF >> 16), RING_PASS, '0, 0);    // REF_HI
+    queue_packet(1'b1, 8'h10, 16'd1, RING_PASS, '0, 0);                   // CTRL of each band
+    queue_packet(1'b1, 8'h18, 16'd0, RING_PASS, '0, 1);
+    queue_packet(1'b1, 8'h20, 16'd1, RING_PASS, '0, 2);
+    load_band(0, 52'(LIMIT_REF) << 32, 52'hFFFF, 52'd1);                  // far below RMAX
+    load_band(1, '0, (52'd1 << 48) - 52'd1, 52'd1);                       // rate at RMAX
+    load_band(2, 52'(LIMIT_REF + 4096) << 32, '0, '0);
+    wait_ring();
+    #(COPY_AGE_NS);
+    @(negedge clk_smp);
+
+    // every first epoch of band 2 is a trajectory error, and each pb_ready fall ends one of its sessions
+    errors_from = smp_edge;
+    mem_period = LIMIT_MEM_PERIOD;
+    epochs_held = 1'b1;
+    repeat (LIMIT_ERRORS) @(negedge pb_ready[2]);
+    @(negedge clk_smp);
+    epochs_held = 1'b0;
+    mem_period = MEM_PERIOD;
+    $display("band 2: %0d sessions ended by trajectory errors in %0d clk_smp cycles", LIMIT_ERRORS,
+             smp_edge - errors_from);
+
+    // counts at their limit, then cleared
+    #(COPY_AGE_NS);
+    @(negedge clk_smp);
+    read_counts(1'b1);
+    @(negedge clk_smp);
+    pulse_smp_reset();
+    #(COPY_AGE_NS);
+    @(negedge clk_smp);
+    read_counts(1'b0);
+    $display("edge %0d: count limits done in %0d clk_smp cycles", smp_edge, smp_edge - start);
+    finish_run();
+  end
+
   // CLK_MEM DOMAIN
   function automatic int slot4(input int at);
     return (at + 4) % 4;
@@ -890,6 +1028,12 @@ module dre_tb;
         else
           $display("band %0d: underflow count %0d, the outputs show %0d to %0d", ring_sent_band, ring_out_data,
                    tally_min[ring_sent_band], tally_max[ring_sent_band]);
+      RING_COUNT:
+        if (ring_out_data !== ring_sent_expected)
+          fail($sformatf("ring edge %0d: %s count of band %0d is %0d, expected %0d", ring_edge,
+                         count_name(ring_sent_address), ring_sent_band, ring_out_data, ring_sent_expected));
+        else
+          $display("band %0d: %s count %0d", ring_sent_band, count_name(ring_sent_address), ring_out_data);
       default: ;
     endcase
   endtask
@@ -929,6 +1073,7 @@ module dre_tb;
       ring_driven_mode = queue_mode[slot];
       ring_driven_expected = queue_expected[slot];
       ring_driven_band = queue_band[slot];
+      ring_driven_address = queue_command[slot][7:0];
       ring_phase = 0;
       queue_head = queue_head + 1;
     end
@@ -946,6 +1091,7 @@ module dre_tb;
     ring_sent_mode = ring_driven_mode;
     ring_sent_expected = ring_driven_expected;
     ring_sent_band = ring_driven_band;
+    ring_sent_address = ring_driven_address;
 
     // reset pulse
     resetting = 1'b0;
