diff -ruN a/rtl/dbf.sv b/rtl/dbf.sv
--- a/rtl/dbf.sv
+++ b/rtl/dbf.sv
@@ -89,6 +89,16 @@
   assign smp_out_reset = test_mode ? !rst_core_n : !core_reset_n_q[3];
   assign reg_reset     = test_mode ? !rst_reg_n  : !reg_reset_n_sync;
 
+  // The register reset delayed by three clk_reg cycles, on the ungated
+  // clock. Its end marks the end of the span in which the register unit
+  // still takes a core reset as overlapping its own (dbf_csr, BIST START AND
+  // RESULT).
+  logic [2:0] reg_reset_tail_q;
+
+  always_ff @(posedge clk_reg) begin
+    reg_reset_tail_q <= {reg_reset_tail_q[1:0], reg_reset};
+  end
+
   // UNIT STATUS
   logic store_busy;
   logic bs_busy;
@@ -320,6 +330,7 @@
     .bist_busy            (bist_busy_sync),
     .bist_complete        (bist_complete),
     .bist_fail            (bist_fail),
+    .reset_tail           (reg_reset_tail_q[2]),
     .busy                 (csr_busy)
   );
 
diff -ruN a/rtl/dbf_bist.sv b/rtl/dbf_bist.sv
--- a/rtl/dbf_bist.sv
+++ b/rtl/dbf_bist.sv
@@ -62,8 +62,6 @@
       checkerboard_q <= 1'b0;
       bist_select_q  <= 1'b0;
       busy           <= 1'b0;
-      complete       <= 1'b0;
-      fail           <= '0;
     end else begin
       case (state_q)
         IDLE: begin
@@ -71,8 +69,6 @@
             state_q      <= WAKE;
             wait_count_q <= '0;
             busy         <= 1'b1;
-            complete     <= 1'b0;
-            fail         <= '0;
           end
         end
 
@@ -120,8 +116,6 @@
           if (wait_count_q == 4'(DRAIN_CYCLES - 1)) begin
             state_q       <= FINISH;
             bist_select_q <= 1'b0;
-            fail          <= macro_fail;
-            complete      <= 1'b1;
           end
         end
 
@@ -141,6 +135,24 @@
     end
   end
 
+  // HELD RESULT
+  // complete and fail are the held word of the result crossing. They clear
+  // when a test starts and load when it ends, and a core reset keeps them, so
+  // the word is stable whenever busy is low: the register unit captures the
+  // result of a test that ended before a core reset, and a test that a core
+  // reset stops leaves complete low.
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      if (state_q == IDLE && start) begin
+        complete <= 1'b0;
+        fail     <= '0;
+      end else if (state_q == DRAIN && wait_count_q == 4'(DRAIN_CYCLES - 1)) begin
+        complete <= 1'b1;
+        fail     <= macro_fail;
+      end
+    end
+  end
+
   // BUS REGISTER
   logic bus_ce;
   logic bus_we;
diff -ruN a/rtl/dbf_csr.sv b/rtl/dbf_csr.sv
--- a/rtl/dbf_csr.sv
+++ b/rtl/dbf_csr.sv
@@ -33,6 +33,7 @@
   input  logic                  bist_busy,           // synchronized
   input  logic                  bist_complete,       // held while bist_busy is low
   input  logic [23:0]           bist_fail,           // held while bist_busy is low
+  input  logic                  reset_tail,          // the registered reset, three cycles late
 
   output logic                  busy
 );
@@ -188,23 +189,33 @@
   // BIST START AND RESULT
   // Start is the request of a four-phase handshake whose acknowledge is the
   // core's busy flag. The result is held in the core while busy is low, so
-  // it is captured on the falling edge of the synchronized busy.
+  // it is captured on the falling edge of the synchronized busy, and start
+  // stays low until that capture.
+  // A register reset does not stop a test. A test seen running during the
+  // reset, or in the three cycles after it (reset_tail), is carried across
+  // the reset in bist_busy_seen_q and captured once those cycles have passed.
+  // The register unit sees a core reset that overlaps its own up to three
+  // cycles after its reset ends, and a test that overlapping resets stop
+  // cannot be told from a random start state, so a core reset seen in that
+  // span drops the test and BIST_STATUS stays at its reset value.
   logic bist_started;
   logic bist_finished;
+  logic bist_carried;
 
   assign bist_started  = bist_busy && !bist_busy_seen_q;
-  assign bist_finished = !bist_busy && bist_busy_seen_q;
+  assign bist_finished = !bist_busy && bist_busy_seen_q && !reset_tail;
+  assign bist_carried  = (bist_busy || bist_busy_seen_q) && !core_in_reset;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       bist_start_q     <= 1'b0;
-      bist_busy_seen_q <= 1'b0;
+      bist_busy_seen_q <= bist_carried;
       bist_done_q      <= 1'b0;
       bist_pass_q      <= 1'b0;
       bist_fail_q      <= '0;
     end else begin
-      bist_busy_seen_q <= bist_busy;
-      if (bist_busy) begin
+      bist_busy_seen_q <= reset_tail ? bist_carried : bist_busy;
+      if (bist_busy || bist_busy_seen_q) begin
         bist_start_q <= 1'b0;
       end else if (write_access && addr_q == ADDR_BIST_CONTROL) begin
         bist_start_q <= wdata_q[0];
@@ -285,6 +296,7 @@
               || (config_ack && !config_request)
               || (sample_order_request != sample_order_ack)
               || (record_order_request != record_order_ack)
-              || (bist_busy != bist_busy_seen_q);
+              || (bist_busy != bist_busy_seen_q)
+              || reset_tail;
 
 endmodule
