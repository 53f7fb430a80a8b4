--- a/rtl/dbf.sv
+++ b/rtl/dbf.sv
@@ -259,6 +259,57 @@
     end
   end
 
+  // PICTURE DONE EVENTS
+  // A picture is done when SAO takes its last word. The output register
+  // holds a word until it is taken, and the word after a picture's last is
+  // never another last word, so the last word leaving the output shows the
+  // handshake. The output is registered twice by the crossing registers and
+  // the event is read between the two copies, because smp_out_ready, and
+  // even the output register, lie too far from them for a path of spare
+  // gates within one cycle. An event that finds the four-phase request busy
+  // waits in the pending flag, so a picture that ends during a handshake is
+  // not merged.
+  logic       picture_last_word;
+  logic       picture_last_q;
+  logic       picture_last_seen_q;
+  logic       picture_done;
+  logic       picture_ack_q;
+  logic       picture_ack_sync;
+  logic       picture_pending_q;
+  logic       picture_request_q;
+
+  assign picture_last_word = smp_out_valid && smp_out_tag[30];
+  assign picture_done      = picture_last_seen_q && !picture_last_q;
+
+  dbf_sync u_picture_ack_sync (
+    .clk (clk_core),
+    .d   (picture_ack_q),
+    .q   (picture_ack_sync)
+  );
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      picture_last_q      <= 1'b0;
+      picture_last_seen_q <= 1'b0;
+      picture_pending_q   <= 1'b0;
+      picture_request_q   <= 1'b0;
+    end else begin
+      picture_last_q      <= picture_last_word;
+      picture_last_seen_q <= picture_last_q;
+      if (picture_request_q) begin
+        picture_pending_q <= picture_pending_q || picture_done;
+        if (picture_ack_sync) begin
+          picture_request_q <= 1'b0;
+        end
+      end else if ((picture_pending_q || picture_done) && !picture_ack_sync) begin
+        picture_pending_q <= picture_pending_q && picture_done;
+        picture_request_q <= 1'b1;
+      end else begin
+        picture_pending_q <= picture_pending_q || picture_done;
+      end
+    end
+  end
+
   // CORE STATUS
   logic core_busy_q;
   logic core_in_reset_q;
@@ -281,6 +332,31 @@
     .q   ({config_request_sync, bist_busy_sync, core_busy_sync, core_in_reset_sync, order_request_sync})
   );
 
+  // PICTURES DONE COUNT
+  // The acknowledge has no reset and follows the synchronized request in a
+  // register reset too, so a request that crosses during the reset is
+  // answered without a step and the core never waits on a reset register side.
+  logic       picture_request_sync;
+  logic [3:0] pictures_done_q;
+
+  dbf_sync u_picture_request_sync (
+    .clk (clk_reg),
+    .d   (picture_request_q),
+    .q   (picture_request_sync)
+  );
+
+  always_ff @(posedge clk_reg) begin
+    picture_ack_q <= picture_request_sync;
+  end
+
+  always_ff @(posedge clk_reg) begin
+    if (reg_reset) begin
+      pictures_done_q <= '0;
+    end else if (picture_request_sync && !picture_ack_q) begin
+      pictures_done_q <= pictures_done_q + 4'd1;
+    end
+  end
+
   // REGISTER UNIT GATE
   logic csr_clk;
 
@@ -312,6 +388,7 @@
     .config_shadow        (config_shadow),
     .core_busy            (core_busy_sync),
     .core_in_reset        (core_in_reset_sync),
+    .pictures_done        (pictures_done_q),
     .sample_order_request (order_request_sync[0]),
     .sample_order_ack     (order_ack[0]),
     .record_order_request (order_request_sync[1]),
--- a/rtl/dbf_csr.sv
+++ b/rtl/dbf_csr.sv
@@ -23,6 +23,7 @@
   // STATUS CROSSING
   input  logic                  core_busy,           // synchronized
   input  logic                  core_in_reset,       // synchronized
+  input  logic [3:0]            pictures_done,       // counted in the top on the ungated clock
   input  logic                  sample_order_request,  // synchronized
   output logic                  sample_order_ack,
   input  logic                  record_order_request,  // synchronized
@@ -47,7 +48,7 @@
   localparam logic [15:0] ADDR_BIST_STATUS    = 16'h0024;
   localparam logic [15:0] ADDR_BIST_FAIL      = 16'h0028;
 
-  localparam logic [7:0]  VERSION = 8'd1;
+  localparam logic [7:0]  VERSION = 8'd2;
 
   // INPUT REGISTERS
   logic        request_q;
@@ -250,6 +251,7 @@
         read_value[1] = sample_order_q;
         read_value[2] = record_order_q;
         read_value[3] = core_in_reset;
+        read_value[7:4] = pictures_done;
       end
       ADDR_BIST_CONTROL: begin
         read_value[0] = bist_start_q;
