diff -ruN a/tb/dbf_tb.sv b/tb/dbf_tb.sv
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -943,9 +943,60 @@
     u_records.set_pace(0);
   endtask
 
+  // MEMORY BIST TIMING
+  // The BIST unit's busy flag is read only to find the end of a test, so that
+  // resets and writes can be placed around it. Results are judged at the
+  // register port alone.
+  localparam int     BIST_RESULT_EDGES     = 100;    // clk_reg edges after the end and the resets by which done is due
+  localparam int     BIST_STEADY_READS     = 10;     // reads after a result that must find it unchanged
+  localparam int     CAPTURE_EDGE          = 3;      // clk_reg edge after the end that captures the result
+  localparam int     FIRST_RELEASE_EDGE    = -3;
+  localparam int     LAST_RELEASE_EDGE     = 7;
+  localparam int     CORE_AFTER_CAPTURE    = 3;      // clk_core cycles past the capture for the last core reset
+  localparam longint LONG_REG_RESET_CYCLES = 1500;   // clk_core cycles
+  localparam longint OVERLAP_BEFORE_END    = 2000;   // clk_core cycles
+
+  realtime bist_write_edge = 0;              // clk_core edge at or before the csr_ack of the last start write
+  realtime bist_ack_edge = 0;                // the same for the write that started the current test
+  realtime csr_ack_edge = 0;                 // clk_reg edge of the last csr_ack rise
+  // The start crosses two synchronizer flops, and the BIST unit then takes
+  // its 5,135 cycles, so a test ends at a fixed clk_core edge after the
+  // csr_ack of its start write.
+  localparam int     BIST_START_CYCLES     = 2;
+  localparam int     BIST_UNIT_CYCLES      = 5135;
+  int      bist_end_cycles = BIST_START_CYCLES + BIST_UNIT_CYCLES;
+
+  always @(posedge csr_ack) begin
+    csr_ack_edge = $realtime;
+    if (csr_write === 1'b1 && csr_addr === REG_BIST_CONTROL && csr_wdata[0] === 1'b1)
+      bist_write_edge = core_edge_time;
+  end
+
+  // Predicted end of the current test
+  function automatic realtime bist_end_time();
+    return bist_ack_edge + real'(bist_end_cycles) * core_period;
+  endfunction
+
+  // Clk_reg edge n after a time, the first edge after it being edge 1. Edges
+  // fall on whole picoseconds, so the margin of half a picosecond keeps an
+  // edge at the time itself out.
+  function automatic realtime reg_edge(realtime after, int n);
+    longint whole;
+    whole = longint'($floor((after - reg_edge_time) / reg_period + 0.0001));
+    return reg_edge_time + real'(whole + longint'(n)) * reg_period;
+  endfunction
+
+  task automatic wait_until(realtime when);
+    if (when < $realtime - 0.0005)
+      fail($sformatf("a step planned for %0.3f ns was reached only at %0.3f ns", when, $realtime));
+    if (when > $realtime)
+      #(when - $realtime);
+  endtask
+
   // MEMORY BIST
   // A passing test, a second start while it runs, a core reset and a register
-  // reset during the test, and a picture afterwards
+  // reset during the test, resets of each domain and of both around the end
+  // of a test, starts written before the capture, and a picture afterwards
   task automatic run_bist();
     dbf_tb_picture picture;
     logic [31:0] value;
@@ -956,6 +1007,7 @@
     bist_start();
     repeat (1000) @(posedge clk_core);
     u_csr.write_register(REG_BIST_CONTROL, 32'd1);
+    measure_bist_end();
     bist_result(1'b1, "first test");
     repeat (200) @(posedge clk_core);
     u_csr.expect_register(REG_BIST_CONTROL, 32'h1, 32'h0, "BIST start written during a test");
@@ -971,6 +1023,18 @@
     pulse_reg_reset(reg_reset_length());
     bist_result(1'b1, "test that ran through a register reset");
 
+    register_resets_at_bist_end(reg_reset_length(), "shortest");
+    register_resets_at_bist_end(real'(LONG_REG_RESET_CYCLES) * core_period, "long");
+    core_resets_after_bist_end();
+    overlapping_resets_in_bist();
+    bist_start_before_capture(CAPTURE_EDGE - 1);
+
+    // Both power-on resets over a result, and a test after them
+    power_on();
+    u_csr.expect_register(REG_BIST_STATUS, 32'h3, 32'h0, "BIST_STATUS after power-on over a result");
+    u_csr.expect_register(REG_BIST_FAIL, 32'h00FF_FFFF, 32'h0, "BIST_FAIL after power-on over a result");
+    bist_start_before_capture(CAPTURE_EDGE);
+
     generator.profile = default_profile();
     picture = make_picture("after BIST", 128, 64, 1, 1, 0);
     configure(picture);
@@ -982,6 +1046,7 @@
     logic [31:0] value;
     bist_start_cycle = core_cycle;
     u_csr.write_register(REG_BIST_CONTROL, 32'd1);
+    bist_ack_edge = bist_write_edge;
     do
       u_csr.read_register(REG_BIST_CONTROL, value);
     while (value[0] === 1'b1);
@@ -1014,6 +1079,209 @@
              core_cycle - bist_start_cycle, value[1]);
   endtask
 
+  // The first test's result must be captured two to three clk_reg cycles
+  // after the predicted end, which the later cases rely on, and a read of
+  // BIST_STATUS takes up to five more
+  task automatic measure_bist_end();
+    logic [31:0] value;
+    do begin
+      u_csr.read_register(REG_BIST_STATUS, value);
+      if (core_cycle - bist_start_cycle > 2 * MARCH_CYCLES)
+        fail("first test: BIST not done after twice the March operations");
+    end while (value[0] !== 1'b1);
+    if (csr_ack_edge < bist_end_time() + 2.0 * reg_period || csr_ack_edge > bist_end_time() + 10.0 * reg_period)
+      fail($sformatf("first test: done first read %0d clk_core cycles after the start write, the end is due at %0d",
+                     $rtoi((csr_ack_edge - bist_ack_edge) / core_period + 0.5), bist_end_cycles));
+    $display("BIST ends %0d clk_core cycles after the csr_ack of the start write, done first read %0d cycles after it",
+             bist_end_cycles, $rtoi((csr_ack_edge - bist_ack_edge) / core_period + 0.5));
+  endtask
+
+  task automatic poll_bist_done(input realtime deadline, input string what, output logic [31:0] value);
+    do begin
+      u_csr.read_register(REG_BIST_STATUS, value);
+      if (value[0] !== 1'b1 && $realtime > deadline)
+        fail($sformatf("%s: BIST_STATUS still %h, %0d clk_reg cycles after the end of the test", what, value,
+                       $rtoi(($realtime - bist_end_time()) / reg_period)));
+    end while (value[0] !== 1'b1);
+  endtask
+
+  // Result read with done, then held
+  task automatic expect_bist_kept(input logic [31:0] status, input bit pass_expected, input string what);
+    logic [31:0] value;
+    logic [31:0] failing;
+    u_csr.read_register(REG_BIST_FAIL, failing);
+    if (status[1] !== pass_expected)
+      fail($sformatf("%s: BIST pass is %b, expected %b, BIST_FAIL %h", what, status[1], pass_expected, failing));
+    if (pass_expected && failing[23:0] !== 24'h0)
+      fail($sformatf("%s: BIST_FAIL %h after a passing test", what, failing));
+    for (int i = 0; i < BIST_STEADY_READS; i++) begin
+      u_csr.read_register(REG_BIST_STATUS, value);
+      if (value[1:0] !== {pass_expected, 1'b1})
+        fail($sformatf("%s: BIST_STATUS %h after the result, with no new start", what, value));
+    end
+    u_csr.expect_register(REG_BIST_CONTROL, 32'h1, 32'h0, {"BIST_CONTROL after ", what});
+  endtask
+
+  // REGISTER RESET AT THE END OF A TEST
+  // Release first seen at each clk_reg edge from before the end to after the
+  // capture
+  task automatic register_resets_at_bist_end(input realtime length, input string kind);
+    for (int release_edge = FIRST_RELEASE_EDGE; release_edge <= LAST_RELEASE_EDGE; release_edge++) begin
+      string what;
+      realtime rise;
+      what = $sformatf("%s register reset seen released at clk_reg edge %0d after the end of a test", kind,
+                       release_edge);
+      bist_start();
+
+      // A quarter period after the edge before
+      rise = reg_edge(bist_end_time(), release_edge - 1) + reg_period / 4.0;
+      wait_until(rise - length);
+      rst_reg_n = 1'b0;
+      wait_until(rise);
+      rst_reg_n = 1'b1;
+
+      expect_result_after_register_reset(reg_edge(rise, 1), what);
+    end
+  endtask
+
+  // The synchronized reset falls one edge after the release edge, and the
+  // result may be captured three edges after that at the earliest. The first
+  // read is placed so that its csr_ack rises at the fourth edge after the
+  // release edge, which shows the register before that capture.
+  task automatic expect_result_after_register_reset(input realtime release_edge, input string what);
+    logic [31:0] value;
+    realtime deadline;
+    int edges;
+    int reads;
+    deadline = (release_edge > bist_end_time()) ? release_edge : bist_end_time();
+    deadline += real'(BIST_RESULT_EDGES) * reg_period;
+    wait_until(release_edge + 1.5 * reg_period);
+    reads = 0;
+    do begin
+      u_csr.read_register(REG_BIST_STATUS, value);
+      reads++;
+      edges = $rtoi((csr_ack_edge - release_edge) / reg_period + 0.5);
+      if (value[0] === 1'b1 && edges < 5)
+        fail($sformatf("%s: BIST_STATUS done reads 1 at clk_reg edge %0d after the release edge, %s", what, edges,
+                       "before the earliest capture"));
+      if (value[0] !== 1'b1 && $realtime > deadline)
+        fail($sformatf("%s: BIST_STATUS still %h at clk_reg edge %0d after the release edge, the result is lost", what,
+                       value, edges));
+    end while (value[0] !== 1'b1);
+    expect_bist_kept(value, 1'b1, what);
+    $display("%s: done read at clk_reg edge %0d after the release edge", what, edges);
+  endtask
+
+  // CORE RESET AFTER THE END OF A TEST
+  // One test for each clk_core cycle from the end to a few past the capture
+  task automatic core_resets_after_bist_end();
+    realtime low;
+    realtime capture;
+    int offset;
+    offset = 0;
+    do begin
+      string what;
+      logic [31:0] status;
+      what = $sformatf("core reset %0d clk_core cycles after the end of a test", offset);
+      bist_start();
+      capture = reg_edge(bist_end_time(), CAPTURE_EDGE);
+      low = bist_end_time() + real'(offset) * core_period + core_period / 4.0;
+      wait_until(low);
+      rst_core_n = 1'b0;
+
+      // Read back to back through the reset
+      fork
+        #(core_reset_length()) rst_core_n = 1'b1;
+        poll_bist_done(capture + real'(BIST_RESULT_EDGES) * reg_period, what, status);
+      join
+      expect_bist_kept(status, 1'b1, what);
+      $display("%s: capture %0d cycles after the end, pass %b", what,
+               $rtoi((capture - bist_end_time()) / core_period + 0.5), status[1]);
+      offset++;
+    end while (low < capture + real'(CORE_AFTER_CAPTURE) * core_period);
+  endtask
+
+  // OVERLAPPING RESETS
+  // In the middle of a test and one clk_core cycle after its end
+  task automatic overlapping_resets_in_bist();
+    string orders[4];
+    orders = '{"core first", "register first", "core inside register", "register inside core"};
+    for (int place = 0; place < 2; place++) begin
+      foreach (orders[order]) begin
+        string what;
+        realtime first;
+        realtime core_low;
+        realtime core_length;
+        realtime reg_low;
+        realtime reg_length;
+        logic [31:0] value;
+        if (place == 0)
+          what = {"resets ", orders[order], ", during a test"};
+        else
+          what = {"resets ", orders[order], ", after the end of a test"};
+        bist_start();
+        first = (place == 0) ? bist_end_time() - real'(OVERLAP_BEFORE_END) * core_period
+                             : bist_end_time() + core_period + core_period / 4.0;
+
+        // Core first unless the order says otherwise
+        core_length = core_reset_length();
+        reg_length = reg_reset_length();
+        core_low = first;
+        reg_low = first + 2.0 * core_period;
+        case (order)
+          1: begin
+            reg_low = first;
+            core_low = first + reg_length - core_length / 2.0;
+          end
+          2: begin
+            reg_low = first;
+            core_low = first + 2.0 * core_period;
+          end
+          3: core_length = 4.0 * core_reset_length();
+          default: ;
+        endcase
+        fork
+          begin
+            wait_until(core_low);
+            rst_core_n = 1'b0;
+            #(core_length) rst_core_n = 1'b1;
+          end
+          begin
+            wait_until(reg_low);
+            rst_reg_n = 1'b0;
+            #(reg_length) rst_reg_n = 1'b1;
+          end
+        join
+
+        for (int i = 0; i < BIST_STEADY_READS; i++) begin
+          u_csr.read_register(REG_BIST_STATUS, value);
+          if (value[1:0] !== 2'b00)
+            fail($sformatf("%s: BIST_STATUS %h, expected 0", what, value));
+        end
+        u_csr.expect_register(REG_BIST_FAIL, 32'h00FF_FFFF, 32'h0, {"BIST_FAIL after ", what});
+        $display("%s: BIST_STATUS stays 0", what);
+      end
+    end
+  endtask
+
+  // START WRITTEN BEFORE THE CAPTURE
+  // A write lands at the third clk_reg edge after the call
+  task automatic bist_start_before_capture(input int landing);
+    string what;
+    logic [31:0] status;
+    what = $sformatf("BIST start written at clk_reg edge %0d after the end of a test", landing);
+    bist_start();
+    wait_until(reg_edge(bist_end_time(), landing - 3) + reg_period / 2.0);
+    u_csr.write_register(REG_BIST_CONTROL, 32'd1);
+
+    // The result was captured before the write returned
+    u_csr.read_register(REG_BIST_STATUS, status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("%s: BIST_STATUS %h after the write, the result was not kept", what, status));
+    expect_bist_kept(status, 1'b1, what);
+    $display("%s: ignored", what);
+  endtask
+
   // Reset values, writable fields and unmapped addresses
   task automatic check_registers();
     logic [31:0] pattern;
@@ -1022,6 +1290,7 @@
     expect_status(32'hF, 32'h0, "STATUS after power-on");
     u_csr.expect_register(REG_BIST_CONTROL, 32'h1, 32'h0, "BIST_CONTROL after power-on");
     u_csr.expect_register(REG_BIST_STATUS, 32'h3, 32'h0, "BIST_STATUS after power-on");
+    u_csr.expect_register(REG_BIST_FAIL, 32'h00FF_FFFF, 32'h0, "BIST_FAIL after power-on");
     pattern = 32'h5A5A_A5A5;
     for (int i = 0; i < 2; i++) begin
       u_csr.write_register(REG_PICTURE_SIZE, pattern);
