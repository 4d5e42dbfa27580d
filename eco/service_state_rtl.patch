diff --git a/rtl/merge_selector.sv b/rtl/merge_selector.sv
index 4f38977..f1ebc4b 100644
--- a/rtl/merge_selector.sv
+++ b/rtl/merge_selector.sv
@@ -3,7 +3,8 @@
 // and grants one flow or the management reply per cycle in round-robin order. The
 // decision on the granted flow takes one cycle and loads the read sequencer, which
 // reads the played frame's words from its delay line against credits from the egress
-// unpacker and selects the path for each word on its way out.
+// unpacker and selects the path for each word on its way out. Each flow's synchronized
+// bit and the path of its last played packet go to the management unit.
 module merge_selector #(
   parameter int FLOWS = 16
 ) (
@@ -73,6 +74,8 @@ module merge_selector #(
   output logic                a_release,
   output logic                b_release,
   output logic [FLOWS-1:0]    flow_idle,
+  output logic [FLOWS-1:0]    flow_synced,
+  output logic [FLOWS-1:0]    flow_last_b,
 
   // egress unpacker
   output logic                word_issue,
@@ -95,6 +98,8 @@ module merge_selector #(
   output logic [4:0]          word_tail
 );
 
+  localparam int FLOW_BITS = $clog2(FLOWS);
+
   // core time
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -724,6 +729,12 @@ module merge_selector #(
     end
   end
 
+  // Path of the play decided in the cycle before: it went to next_* when next_valid is
+  // now high, else straight to read_*.
+  logic played_b;
+
+  assign played_b = next_valid ? next_path_b : read_path_b;
+
   for (genvar f = 0; f < FLOWS; f++) begin : gen_state
     logic        decided;
     logic        expected_clk;
@@ -775,8 +786,23 @@ module merge_selector #(
         end
       end
     end
+
+    // path of the last played packet, written with the counters a cycle after the
+    // decision and kept by an entry write
+    logic last_b;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        last_b <= 1'b0;
+      else if (dec_played && dec_flow[FLOW_BITS-1:0] == FLOW_BITS'(f))
+        last_b <= played_b;
+    end
+
+    assign flow_last_b[f] = last_b;
   end
 
+  assign flow_synced = synced;
+
   // sequencer registers
   logic [10:0] new_last_byte;
   logic [10:0] new_address;
diff --git a/rtl/mgmt_unit.sv b/rtl/mgmt_unit.sv
index 7cb9870..cca8685 100644
--- a/rtl/mgmt_unit.sv
+++ b/rtl/mgmt_unit.sv
@@ -2,6 +2,8 @@
 // path's request came first. The oldest request stays at the head of its queue while it is
 // checked, executed and answered, so the reply is built straight from the queue. It leaves
 // when the reply is granted, or at once when the command-number rule drops it as a twin.
+// A flow counter read also returns the flow's service state, sampled in step with the
+// counters.
 module mgmt_unit #(
   parameter int FLOWS     = 16,
   parameter int MGMT_VLAN = 4094
@@ -22,6 +24,10 @@ module mgmt_unit #(
   input  logic [FLOWS*11-1:0] flow_size,
   input  logic [FLOWS-1:0]    flow_idle,
 
+  // flow service state for flow counter reads
+  input  logic [FLOWS-1:0]    flow_synced,
+  input  logic [FLOWS-1:0]    flow_last_b,
+
   // flow table write
   output logic                tw_valid,
   output logic [4:0]          tw_flow,
@@ -46,6 +52,7 @@ module mgmt_unit #(
 );
 
   localparam int FORGET_CYCLES = 87500;
+  localparam int FLOW_BITS     = $clog2(FLOWS);
 
   localparam logic [7:0] OP_WRITE_ENTRY  = 8'h01;
   localparam logic [7:0] OP_READ_FLOW    = 8'h02;
@@ -325,6 +332,36 @@ module mgmt_unit #(
   assign cnt_global = request.opcode == OP_READ_GLOBAL;
   assign cnt_flow   = request.flow[4:0];
 
+  // Service state of the requested flow. The synchronized bit changes at the end of a
+  // decision and is sampled at the issue; the last path is written a cycle after the
+  // decision, like the counters, and is sampled with them. Both then cover the
+  // decisions up to two cycles before the counter read.
+  logic       selected_synced;
+  logic       selected_last_b;
+  logic [1:0] service;
+
+  always_comb begin
+    selected_synced = 1'b0;
+    selected_last_b = 1'b0;
+    for (int f = 0; f < FLOWS; f++) begin
+      if (request.flow[FLOW_BITS-1:0] == FLOW_BITS'(f)) begin
+        selected_synced = flow_synced[f];
+        selected_last_b = flow_last_b[f];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      service <= '0;
+    end else begin
+      if (state == ISSUE)
+        service[0] <= selected_synced;
+      if (cnt_read)
+        service[1] <= selected_last_b;
+    end
+  end
+
   // reply frame
   localparam logic [15:0] REPLY_TAG = 16'(MGMT_VLAN % 4096);
 
@@ -343,6 +380,7 @@ module mgmt_unit #(
     reply_data[167:160] = request.opcode | 8'h80;
     reply_data[175:168] = request.flow;
     reply_data[183:176] = {6'd0, status_q};
+    reply_data[191:184] = {6'd0, service & {2{read_q & ~request.opcode[0]}}};
     for (int k = 0; k < 7; k++) begin
       for (int b = 0; b < 4; b++)
         reply_data[8*(24 + 4*k + b) +: 8] = cnt_data[32*k + 8*(3 - b) +: 8] & {8{read_q}};
diff --git a/rtl/waitara_sps.sv b/rtl/waitara_sps.sv
index cbb155c..04473a6 100644
--- a/rtl/waitara_sps.sv
+++ b/rtl/waitara_sps.sv
@@ -412,6 +412,8 @@ module waitara_sps #(
   logic [1:0]          dec_duplicates;
   logic [15:0]         dec_lost;
   logic [FLOWS-1:0]    flow_idle;
+  logic [FLOWS-1:0]    flow_synced;
+  logic [FLOWS-1:0]    flow_last_b;
   logic                word_issue;
   logic                word_space;
   logic                beat_offered;
@@ -488,6 +490,8 @@ module waitara_sps #(
     .a_release        (a_release),
     .b_release        (b_release),
     .flow_idle        (flow_idle),
+    .flow_synced      (flow_synced),
+    .flow_last_b      (flow_last_b),
     .word_issue       (word_issue),
     .word_space       (word_space),
     .beat_offered     (beat_offered),
@@ -568,6 +572,8 @@ module waitara_sps #(
     .flow_base            (flow_base),
     .flow_size            (flow_size),
     .flow_idle            (flow_idle),
+    .flow_synced          (flow_synced),
+    .flow_last_b          (flow_last_b),
     .tw_valid             (tw_valid),
     .tw_flow              (tw_flow),
     .tw_entry             (tw_entry),
