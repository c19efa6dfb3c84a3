--- a/rtl/tre_lane.sv
+++ b/rtl/tre_lane.sv
@@ -1260,10 +1260,14 @@
     .pop_release     (pop_release),
     .pop_gsize       (pop_gsize),
     .pop_retx        (pop_retx),
+    .mark5_valid     (stage_valid[5] && grant_mark_retx),
+    .mark5_flow      (stage_flow[5]),
+    .mark6_valid     (stage_valid[6] && stage_mark_retx),
+    .mark6_flow      (stage_flow[6]),
     .head_valid      (head_valid),
     .head_flow       (head_flow),
     .head_segs       (head_segs),
-    .head_retx       (head_retx),
+    .head_retx_marked (head_retx),
     .head_sched_time (head_sched_time),
     .head_stamp      (head_stamp),
     .head_take       (head_take)
--- a/rtl/tre_lane_pop.sv
+++ b/rtl/tre_lane_pop.sv
@@ -4,6 +4,8 @@
 // previous pop going first. The popped grant lands in the head register, which
 // is offered to the merge; the head register refills in the cycle the merge
 // takes it. A dead calendar entry is popped like any other but releases nothing.
+// A head loaded at the last edge also takes the retransmit mark of an ack whose
+// grant step did not see the pop, which comes from grant stages 5 and 6.
 
 module tre_lane_pop (
   input  logic        clk,
@@ -27,11 +29,17 @@
   input  logic [2:0]  pop_gsize,
   input  logic        pop_retx,
 
+  // retransmit marks of the grant stages
+  input  logic        mark5_valid,
+  input  logic [7:0]  mark5_flow,
+  input  logic        mark6_valid,
+  input  logic [7:0]  mark6_flow,
+
   // head register
   output logic        head_valid,
   output logic [7:0]  head_flow,
   output logic [2:0]  head_segs,
-  output logic        head_retx,
+  output logic        head_retx_marked,
   output logic [31:0] head_sched_time,
   output logic [31:0] head_stamp,
   input  logic        head_take
@@ -77,10 +85,34 @@
     if (head_load) begin
       head_flow <= pop_flow;
       head_segs <= pop_gsize;
-      head_retx <= pop_retx;
       head_sched_time <= drain_time;
       head_stamp <= now;
     end
   end
 
+  // late retransmit marks
+  // The grant step of an ack accepted at edge k sees pops up to edge k + 3, and
+  // its mark reaches the flags at edge k + 6, where a pop in that cycle still
+  // forwards it. A head popped at k + 4 meets the mark in stage 5 in the cycle
+  // after its load, and one popped at k + 5 meets it in stage 6. A head loaded
+  // earlier was seen by the step, so the mark belongs to a newer grant.
+  logic head_retx;
+  logic head_fresh;
+  logic head_mark;
+
+  always_ff @(posedge clk) begin
+    head_fresh <= head_load;
+  end
+
+  assign head_mark = head_fresh && ((mark5_valid && (mark5_flow == head_flow)) || (mark6_valid && (mark6_flow == head_flow)));
+  assign head_retx_marked = head_retx || head_mark;
+
+  always_ff @(posedge clk) begin
+    if (head_load) begin
+      head_retx <= pop_retx;
+    end else if (head_mark) begin
+      head_retx <= 1'b1;
+    end
+  end
+
 endmodule
