diff --git a/model/test_vertex_model.py b/model/test_vertex_model.py
index 8729b1e..2d4dae8 100644
--- a/model/test_vertex_model.py
+++ b/model/test_vertex_model.py
@@ -134,7 +134,7 @@ class Registers(unittest.TestCase):
     def test_reset_values(self):
         block = vm.VertexFinder()
         self.assertEqual(block.active, vm.Config())
-        self.assertEqual(block.apb_read(vm.REG_ID), (0x56545801, False))
+        self.assertEqual(block.apb_read(vm.REG_ID), (0x56545802, False))
         self.assertEqual(block.apb_read(vm.REG_WEIGHT[3]), (0x7F776F67, False))
 
     def test_refused_writes(self):
@@ -158,5 +158,40 @@ class Registers(unittest.TestCase):
         self.assertEqual(block.active.d0_max, 400)
 
 
+class CounterLimits(unittest.TestCase):
+    # The counters start near the top, as the counter limits bench preloads them.
+    # The first tracks of an event share bin 128 and the rest are out of range.
+    @staticmethod
+    def crowded(compatible, total):
+        words = [vm.encode_track(128, 0 if n < compatible else 500, 37 * n, 0, 0) for n in range(total)]
+        return words[0::2], words[1::2]
+
+    def counters_after(self, block, compatible, total):
+        block.run_event(*self.crowded(compatible, total))
+        return [block.apb_read(address)[0] for address in (vm.REG_EVENTS, vm.REG_DROPPED, vm.REG_SPLIT)]
+
+    def test_limits(self):
+        block = vm.VertexFinder()
+        block.counters = [0xFFFFFFFE, 0xFFFFFFFD, 0xFFFFFFFE]
+        self.assertEqual(self.counters_after(block, 80, 257), [0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFF])
+        self.assertEqual(self.counters_after(block, 140, 258), [0, 0xFFFFFFFF, 0xFFFFFFFF])
+        self.assertEqual(self.counters_after(block, 80, 264), [1, 0xFFFFFFFF, 0xFFFFFFFF])
+
+    def test_core_reset_clears_limits(self):
+        block = vm.VertexFinder()
+        block.counters = [5, 0xFFFFFFFF, 0xFFFFFFFF]
+        self.assertEqual(self.counters_after(block, 80, 257), [6, 0xFFFFFFFF, 0xFFFFFFFF])
+        block.core_reset()
+        self.assertEqual(block.apb_read(vm.REG_DROPPED), (0xFFFFFFFF, False))
+        self.assertEqual(self.counters_after(block, 80, 257), [1, 1, 1])
+
+    def test_apb_reset_copies_follow(self):
+        block = vm.VertexFinder()
+        block.counters = [0, 0xFFFFFFFF, 0xFFFFFFFF]
+        block.apb_reset()
+        self.assertEqual(block.apb_read(vm.REG_SPLIT), (0, False))
+        self.assertEqual(self.counters_after(block, 0, 1), [1, 0xFFFFFFFF, 0xFFFFFFFF])
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/vertex_model.py b/model/vertex_model.py
index cdc7ea7..542d9ce 100644
--- a/model/vertex_model.py
+++ b/model/vertex_model.py
@@ -8,8 +8,9 @@ BINS = 256
 VERTICES_MAX = 6
 ACCEPT_MAX = 64
 SUM_BITS = 48
+COUNT_MAX = 0xFFFFFFFF
 
-ID_VALUE = 0x56545801
+ID_VALUE = 0x56545802
 NULL_VERTEX = 1 << 63
 
 
@@ -433,7 +434,7 @@ class VertexFinder:
         if address in SHADOW_MASKS:
             return self.shadow[address], False
         if address in (REG_EVENTS, REG_DROPPED, REG_SPLIT):
-            return self.status[(address - REG_EVENTS) // 4] & 0xFFFFFFFF, False
+            return self.status[(address - REG_EVENTS) // 4], False
         # A refused read returns 0, like every unused bit.
         return 0, True
 
@@ -482,9 +483,11 @@ class VertexFinder:
                 raise OrderDependent("free-order event depends on track order")
 
         self.history.append((len(self.output), list(self.status)))
-        self.counters[0] += 1
-        self.counters[1] += dropped
-        self.counters[2] += result.split
+
+        # EVENTS wraps, and DROPPED and SPLIT hold at all ones until a core reset.
+        self.counters[0] = (self.counters[0] + 1) & COUNT_MAX
+        self.counters[1] = min(self.counters[1] + dropped, COUNT_MAX)
+        self.counters[2] = min(self.counters[2] + result.split, COUNT_MAX)
         self.status = list(self.counters)
         self.output.extend(result.words)
         return result
diff --git a/tb/counter_limits_tb.sv b/tb/counter_limits_tb.sv
new file mode 100644
index 0000000..8217c69
--- /dev/null
+++ b/tb/counter_limits_tb.sv
@@ -0,0 +1,375 @@
+module counter_limits_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // LIMITS
+  localparam int EVENT_CYCLES    = 20000;     // core cycles allowed for one event
+  localparam int STATUS_POLLS    = 100;
+  localparam int WATCHDOG_CYCLES = 400000;
+  localparam int TRACKS_MAX      = 256;
+
+  localparam logic [11:0] ID_ADDRESS      = 12'h000;
+  localparam logic [11:0] EVENTS_ADDRESS  = 12'h040;
+  localparam logic [11:0] DROPPED_ADDRESS = 12'h044;
+  localparam logic [11:0] SPLIT_ADDRESS   = 12'h048;
+  localparam logic [31:0] ID_VALUE        = 32'h5654_5802;
+  localparam logic [31:0] ALL_ONES        = 32'hffff_ffff;
+
+  // DRIVE AND SAMPLE POINTS
+  localparam real CORE_DRIVE    = 0.2;
+  localparam real CORE_SAMPLE   = 0.9;
+  localparam real CORE_RESET    = 0.55;
+  localparam real APB_HIGH_NS   = 5.001;
+  localparam real APB_LOW_NS    = 5.002;
+  localparam real APB_PHASE_NS  = 3.217;
+  localparam real APB_DRIVE_NS  = 2.0;
+  localparam real APB_SAMPLE_NS = 8.5;
+  localparam real APB_RESET_NS  = 4.3;
+
+  // DESIGN PORTS
+  logic        clk;
+  logic        rst_n;
+  logic        track_a_valid;
+  logic        track_a_ready;
+  logic [63:0] track_a_data;
+  logic        track_a_last;
+  logic        track_b_valid;
+  logic        track_b_ready;
+  logic [63:0] track_b_data;
+  logic        track_b_last;
+  logic        vertex_valid;
+  logic        vertex_ready;
+  logic [63:0] vertex_data;
+  logic        vertex_last;
+  logic        apb_pclk;
+  logic        apb_presetn;
+  logic [11:0] apb_paddr;
+  logic        apb_psel;
+  logic        apb_penable;
+  logic        apb_pwrite;
+  logic [31:0] apb_pwdata;
+  logic [3:0]  apb_pstrb;
+  logic [2:0]  apb_pprot;
+  logic [31:0] apb_prdata;
+  logic        apb_pready;
+  logic        apb_pslverr;
+  logic        scan_en;
+  logic        test_mode;
+  logic [8:0]  scan_in;
+  logic [8:0]  scan_out;
+
+  vertex_finder dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .track_a_valid (track_a_valid),
+    .track_a_ready (track_a_ready),
+    .track_a_data  (track_a_data),
+    .track_a_last  (track_a_last),
+    .track_b_valid (track_b_valid),
+    .track_b_ready (track_b_ready),
+    .track_b_data  (track_b_data),
+    .track_b_last  (track_b_last),
+    .vertex_valid  (vertex_valid),
+    .vertex_ready  (vertex_ready),
+    .vertex_data   (vertex_data),
+    .vertex_last   (vertex_last),
+    .apb_pclk      (apb_pclk),
+    .apb_presetn   (apb_presetn),
+    .apb_paddr     (apb_paddr),
+    .apb_psel      (apb_psel),
+    .apb_penable   (apb_penable),
+    .apb_pwrite    (apb_pwrite),
+    .apb_pwdata    (apb_pwdata),
+    .apb_pstrb     (apb_pstrb),
+    .apb_pprot     (apb_pprot),
+    .apb_prdata    (apb_prdata),
+    .apb_pready    (apb_pready),
+    .apb_pslverr   (apb_pslverr),
+    .scan_en       (scan_en),
+    .test_mode     (test_mode),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  // RUN STATE
+  real         period_ns = 1.188;
+  int          errors = 0;
+  longint      cycle = 0;
+  event        core_sampled;
+
+  // TRACK SOURCE (index 0 is stream A, 1 is stream B)
+  int          stream_count [2];
+  int          stream_moved [2];
+  int          event_compatible = 0;
+  int          tracks_taken = 0;
+  int          pairs_dropped = 0;             // cycles in which two tracks beyond 256 moved
+
+  // VERTEX SINK
+  int          events_completed = 0;
+  int          tracks_left = 0;
+
+  function automatic void error(input string text);
+    errors++;
+    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
+  endfunction
+
+  function automatic void fail_now(input string text);
+    error(text);
+    $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  // CLOCKS
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    clk = 1'b0;
+    forever begin
+      #(period_ns / 2.0);
+      clk = 1'b1;
+      #(period_ns / 2.0);
+      clk = 1'b0;
+    end
+  end
+
+  initial begin
+    apb_pclk = 1'b0;
+    #(APB_PHASE_NS);
+    forever begin
+      apb_pclk = 1'b1;
+      #(APB_HIGH_NS);
+      apb_pclk = 1'b0;
+      #(APB_LOW_NS);
+    end
+  end
+
+  // TRACK WORDS
+  // Slot n of an event goes to stream n % 2. The first slots are compatible with seed 127 and
+  // share one histogram word, so stream B is never held. The rest are out of range and never vote.
+  function automatic logic [63:0] track_word(input int slot);
+    logic [10:0] d0;
+    logic [11:0] phi;
+    d0 = slot < event_compatible ? 11'd0 : 11'd500;
+    phi = 12'(37 * slot);
+    return {1'b0, 16'sd128, d0, phi, 10'd0, 8'd0, 6'd0};
+  endfunction
+
+  function automatic void drive_core();
+    bit lead;
+    lead = stream_moved[0] == stream_moved[1];
+    track_a_valid = rst_n && stream_moved[0] < stream_count[0] && (lead || stream_moved[0] < stream_moved[1]);
+    track_b_valid = rst_n && stream_moved[1] < stream_count[1] && (lead || stream_moved[1] < stream_moved[0]);
+    track_a_data = track_word(2 * stream_moved[0]);
+    track_b_data = track_word(2 * stream_moved[1] + 1);
+    track_a_last = stream_moved[0] == stream_count[0] - 1;
+    track_b_last = stream_moved[1] == stream_count[1] - 1;
+  endfunction
+
+  // Every event has more than 64 compatible tracks or none, so its vertices take 64 tracks
+  // each until the rest, and an event without compatible tracks gives the null word.
+  function automatic void sample_core();
+    bit move_a;
+    bit move_b;
+    int expected;
+    move_a = track_a_valid && track_a_ready === 1'b1;
+    move_b = track_b_valid && track_b_ready === 1'b1;
+    if (move_a && move_b && tracks_taken >= TRACKS_MAX)
+      pairs_dropped++;
+    tracks_taken += int'(move_a) + int'(move_b);
+    stream_moved[0] += int'(move_a);
+    stream_moved[1] += int'(move_b);
+
+    if (rst_n && vertex_valid === 1'b1) begin
+      expected = tracks_left > 64 ? 64 : tracks_left;
+      if (event_compatible == 0 ? vertex_data !== 64'h8000_0000_0000_0000 : vertex_data[58:52] !== 7'(expected)) begin
+        error($sformatf("vertex word %h of event %0d, expected %0d tracks", vertex_data, events_completed, expected));
+      end
+      tracks_left -= expected;
+      if (vertex_last === 1'b1)
+        events_completed++;
+    end
+  endfunction
+
+  initial begin
+    forever begin
+      @(posedge clk);
+      cycle++;
+      if (cycle > WATCHDOG_CYCLES)
+        fail_now($sformatf("watchdog: no verdict after %0d core cycles", WATCHDOG_CYCLES));
+      #(CORE_DRIVE * period_ns);
+      drive_core();
+      #((CORE_SAMPLE - CORE_DRIVE) * period_ns);
+      sample_core();
+      -> core_sampled;
+    end
+  end
+
+  // EVENTS
+  task automatic run_event(input string title, input int compatible, input int total);
+    int waited;
+    int completed;
+    $display("event %0d: %s, %0d tracks, %0d compatible", events_completed, title, total, compatible);
+    @(core_sampled);
+    event_compatible = compatible;
+    tracks_left = compatible;
+    tracks_taken = 0;
+    pairs_dropped = 0;
+    stream_moved[0] = 0;
+    stream_moved[1] = 0;
+    stream_count[0] = (total + 1) / 2;
+    stream_count[1] = total / 2;
+    completed = events_completed + 1;
+    waited = 0;
+    while (events_completed < completed) begin
+      @(core_sampled);
+      waited++;
+      if (waited > EVENT_CYCLES)
+        fail_now($sformatf("time-out: %0d of %0d tracks taken, %0d events completed", tracks_taken, total, events_completed));
+    end
+    if (tracks_left != 0)
+      error($sformatf("the event ended with %0d compatible tracks not in a vertex", tracks_left));
+  endtask
+
+  // The deposit comes between two edges with no track, vote or vertex in flight.
+  task automatic preload(input logic [31:0] events, input logic [31:0] dropped, input logic [31:0] split);
+    repeat (10) @(core_sampled);
+    @(posedge clk);
+    #(CORE_DRIVE * period_ns);
+    dut.u_core.u_output_buffer.events_count = events;
+    dut.u_core.u_front_end.u_ingest.dropped_count = dropped;
+    dut.u_core.u_output_buffer.split_count = split;
+    $display("note: counters preloaded to EVENTS %h, DROPPED %h, SPLIT %h", events, dropped, split);
+  endtask
+
+  // APB
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+    @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = address;
+    @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_penable = 1'b1;
+    forever begin
+      #(APB_SAMPLE_NS - APB_DRIVE_NS);
+      if (apb_pready === 1'b1)
+        break;
+      @(posedge apb_pclk);
+      #(APB_DRIVE_NS);
+    end
+    data = apb_prdata;
+    if (apb_pslverr !== 1'b0)
+      error($sformatf("read of %h refused", address));
+    @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // The three copies cross together, so once EVENTS shows the event the other two are its own.
+  task automatic check_counters(input string after, input logic [31:0] events, input logic [31:0] dropped,
+                                input logic [31:0] split);
+    logic [31:0] data;
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(EVENTS_ADDRESS, data);
+      polls++;
+    end while (data !== events && polls < STATUS_POLLS);
+    if (data !== events)
+      error($sformatf("%s: EVENTS reads %h, expected %h", after, data, events));
+    apb_read(DROPPED_ADDRESS, data);
+    if (data !== dropped)
+      error($sformatf("%s: DROPPED reads %h, expected %h", after, data, dropped));
+    apb_read(SPLIT_ADDRESS, data);
+    if (data !== split)
+      error($sformatf("%s: SPLIT reads %h, expected %h", after, data, split));
+  endtask
+
+  // SEQUENCE
+  initial begin
+    logic [31:0] data;
+
+    rst_n = 1'b1;
+    apb_presetn = 1'b1;
+    vertex_ready = 1'b1;
+    apb_paddr = '0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_pwdata = '0;
+    apb_pstrb = '0;
+    apb_pprot = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    stream_count[0] = 0;
+    stream_count[1] = 0;
+    stream_moved[0] = 0;
+    stream_moved[1] = 0;
+
+    // Power-on reset
+    #(0.05);
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    #(APB_RESET_NS);
+    apb_presetn = 1'b1;
+    repeat (16) @(core_sampled);
+    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
+    rst_n = 1'b1;
+
+    apb_read(ID_ADDRESS, data);
+    if (data !== ID_VALUE)
+      error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+
+    run_event("one split", 80, 100);
+    check_counters("the first event", 1, 0, 1);
+
+    // Preloaded near the top
+    preload(32'hffff_fffe, 32'hffff_fffd, 32'hffff_fffe);
+    run_event("one drop and one split", 80, 257);
+    check_counters("one drop to 0xfffffffe", ALL_ONES, 32'hffff_fffe, ALL_ONES);
+    run_event("two drops in one cycle and two splits", 140, 258);
+    if (pairs_dropped != 1)
+      error($sformatf("%0d cycles with two drops, expected 1", pairs_dropped));
+    check_counters("two drops at 0xfffffffe", 32'h0000_0000, ALL_ONES, ALL_ONES);
+    run_event("eight drops and one split", 80, 264);
+    if (pairs_dropped != 4)
+      error($sformatf("%0d cycles with two drops, expected 4", pairs_dropped));
+    check_counters("counters held at the top", 32'h0000_0001, ALL_ONES, ALL_ONES);
+
+    // APB reset
+    @(posedge apb_pclk);
+    #(APB_RESET_NS);
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #(APB_RESET_NS);
+    apb_presetn = 1'b1;
+    check_counters("the APB reset", 0, 0, 0);
+    run_event("no vertex", 0, 2);
+    check_counters("the event after the APB reset", 32'h0000_0002, ALL_ONES, ALL_ONES);
+
+    // Core reset
+    @(core_sampled);
+    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
+    rst_n = 1'b0;
+    repeat (4) @(core_sampled);
+    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
+    rst_n = 1'b1;
+    check_counters("the core reset", 32'h0000_0002, ALL_ONES, ALL_ONES);
+    run_event("one drop and one split after the core reset", 80, 257);
+    check_counters("the event after the core reset", 32'h0000_0001, 32'h0000_0001, 32'h0000_0001);
+
+    repeat (200) @(core_sampled);
+    $display("counter limits: %0d events, %0d errors", events_completed, errors);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/vertex_finder_tb.sv b/tb/vertex_finder_tb.sv
index 6d09c18..81b25b0 100644
--- a/tb/vertex_finder_tb.sv
+++ b/tb/vertex_finder_tb.sv
@@ -652,14 +652,17 @@ module vertex_finder_tb;
 
   // CASE LOADING
   task automatic load_case();
+    string case_folder;
     string stim_file;
     string expect_file;
     int events;
 
     if (!$value$plusargs("test=%s", test_name))
       fail_now("no +test=NAME given");
-    stim_file = {"tests/cases/", test_name, ".stim.hex"};
-    expect_file = {"tests/cases/", test_name, ".expect.hex"};
+    case_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", case_folder));
+    stim_file = {case_folder, "/", test_name, ".stim.hex"};
+    expect_file = {case_folder, "/", test_name, ".expect.hex"};
 
     // Fill with kinds that no record has, so a missing end record is seen.
     for (int i = 0; i < STIM_DEPTH; i++)
@@ -699,8 +702,8 @@ module vertex_finder_tb;
     if (expect_count < 0)
       fail_now($sformatf("%s has no end record, or a malformed record", expect_file));
     expected_events = events;
-    $display("test %s: %0d stimulus records, %0d expected vertex words in %0d events, clk period %0.3f ns",
-             test_name, stim_count, expect_count, expected_events, period_ns);
+    $display("test %s: %0d stimulus records, %0d expected vertex words in %0d events, clk period %0.3f ns, from %s",
+             test_name, stim_count, expect_count, expected_events, period_ns, case_folder);
   endtask
 
   // STREAM RECORDS
diff --git a/tests/cases/config_changes.stim.hex b/tests/cases/config_changes.stim.hex
index 3d8e52d..5735595 100644
--- a/tests/cases/config_changes.stim.hex
+++ b/tests/cases/config_changes.stim.hex
@@ -740,7 +740,7 @@
 40300000001f00000002
 40300000001f00000008
 40400000001f00000007
-70000000000056545801
+70000000000056545802
 70300000000000000004
 70380000000100000000
 7ffc0000000100000000
diff --git a/tests/cases/reset_apb.stim.hex b/tests/cases/reset_apb.stim.hex
index a423215..4e1207e 100644
--- a/tests/cases/reset_apb.stim.hex
+++ b/tests/cases/reset_apb.stim.hex
@@ -498,7 +498,7 @@
 702c0000000000000040
 70300000000000000003
 70340000000000000124
-70000000000056545801
+70000000000056545802
 // APB reset while a commit and a read are under way
 402c0000000f00000064
 40300000000f00000005
diff --git a/tests/unit/apb/apb_unit_tb.sv b/tests/unit/apb/apb_unit_tb.sv
index b32df12..5c427ac 100644
--- a/tests/unit/apb/apb_unit_tb.sv
+++ b/tests/unit/apb/apb_unit_tb.sv
@@ -343,7 +343,7 @@ module apb_unit_tb;
     apb_presetn = 1'b1;
     @(posedge apb_pclk);
     #1;
-    apb_check(ID, 32'h5654_5801);
+    apb_check(ID, 32'h5654_5802);
     check_shadow();
     apb_check(EVENTS, 0);
     apb_check(DROPPED, 0);
@@ -392,7 +392,7 @@ module apb_unit_tb;
     apb_write(WINDOW, 32'h0000_0008, 4'h1, 1'b1);
     apb_write(WINDOW, 32'h0000_0000, 4'he, 1'b0);
     apb_write(WINDOW, 32'h0000_0007, 4'h1, 1'b0);
-    apb_check(ID, 32'h5654_5801);
+    apb_check(ID, 32'h5654_5802);
     apb_check(EVENTS, 0);
     check_shadow();
 
