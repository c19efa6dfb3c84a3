--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -262,7 +262,6 @@
     bit exp_valid;
     int exp_segs;
     bit exp_retx;
-    bit exp_retx_before_mark;
     int exp_mark_edge;
     bit exp_open;
     bit exp_loose;
@@ -292,10 +291,22 @@
     logic [95:0] word;
   } observed_t;
 
+  // a matched release, kept for the retransmit mark cases
+  typedef struct {
+    int grant_edge;
+    int mark_edge;
+    int pop;
+    int capture;
+    bit retx;
+    int segments;
+    logic [31:0] slot_time;
+  } release_t;
+
   flow_t flows [FLOWS];
   event_t event_queue [FLOWS][$];
   observed_t observed_queue [FLOWS][$];
   bit dirty [FLOWS];
+  release_t release_log [FLOWS][$];
 
   bit scoreboard_on = 1'b1;
   bit verbose = 1'b0;
@@ -336,6 +347,7 @@
       flows[f] = '{default: 0};
       event_queue[f].delete();
       observed_queue[f].delete();
+      release_log[f].delete();
       dirty[f] = 1'b0;
       latency_probe[f] = 1'b0;
     end
@@ -575,10 +587,9 @@
       flows[f].spare = 0;
     end else if (flows[f].pending) begin
       if (retx_request) begin
-        // The released grant carries the mark only if it is popped after the
-        // mark is written at edge k + 5.
-        if (!flows[f].retx) begin
-          flows[f].exp_retx_before_mark = flows[f].exp_retx;
+        // Pops up to edge k + 3 are already applied, so every later pop of
+        // the waiting grant carries the mark.
+        if (flows[f].exp_mark_edge < 0) begin
           flows[f].exp_mark_edge = k_lo;
         end
         flows[f].retx = 1'b1;
@@ -602,7 +613,7 @@
     flows[f].exp_valid = 1'b1;
     flows[f].exp_segs = segments;
     flows[f].exp_retx = retx_request;
-    flows[f].exp_mark_edge = -1000;
+    flows[f].exp_mark_edge = -1;
     flows[f].exp_open = 1'b0;
     flows[f].exp_k_lo = k_lo;
     flows[f].exp_k_hi = k_hi;
@@ -927,12 +938,13 @@
     int segments;
     bit retx;
     bit expected_retx;
+    release_t record;
     lane = f >> 8;
     stamp = obs.word[63:32];
     slot_time = obs.word[95:64];
     segments = int'(obs.word[11:9]);
     retx = obs.word[12];
-    expected_retx = (obs.pop <= flows[f].exp_mark_edge + 5) ? flows[f].exp_retx_before_mark : flows[f].exp_retx;
+    expected_retx = flows[f].exp_retx;
     if (segments != flows[f].exp_segs || retx != expected_retx) begin
       fail($sformatf("flow %0d release (captured edge %0d): segments %0d retransmit %0d, expected %0d %0d",
                      f, obs.capture, segments, retx, flows[f].exp_segs, expected_retx));
@@ -940,6 +952,14 @@
     if (flows[f].exp_group != 0) begin
       group_slot_times[flows[f].exp_group].push_back(slot_time);
     end
+    record.grant_edge = flows[f].exp_k_lo;
+    record.mark_edge = flows[f].exp_mark_edge;
+    record.pop = obs.pop;
+    record.capture = obs.capture;
+    record.retx = retx;
+    record.segments = segments;
+    record.slot_time = slot_time;
+    release_log[f].push_back(record);
     if (flows[f].exp_open && obs.pop < flows[f].exp_k_lo + 4) begin
       fail($sformatf("flow %0d: grant of the open accepted at edge %0d popped at edge %0d", f, flows[f].exp_k_lo,
                      obs.pop));
@@ -1023,7 +1043,7 @@
     flows[f].exp_valid = 1'b1;
     flows[f].exp_segs = 1;
     flows[f].exp_retx = 1'b0;
-    flows[f].exp_mark_edge = -1000;
+    flows[f].exp_mark_edge = -1;
     flows[f].exp_open = 1'b1;
     flows[f].exp_loose = 1'b1;
     flows[f].exp_due = 1'b1;
@@ -2413,6 +2433,461 @@
     drain(4000);
     avoidance_sweep();
     check_counters(1'b1);
+    mark_cases();
+  endtask
+
+  // Retransmit mark against the pop of the waiting grant. A mark made by the
+  // grant step of an ack accepted at edge k reaches every pop at edge k + 4
+  // or later, and a pop at or before k + 3 comes before the ack. Each case
+  // below checks its own setup (the pop edge against k, the source of the
+  // pop and the cycles that the head waited in the merge) from the stamp and
+  // capture edge of the release, so a setup that did not happen fails.
+  int mark_flow_count [2];
+  int mark_flows [$];
+  int calendar_pop_delay [2];
+  int far_grant_edge [FLOWS];
+  int far_mark_edge [FLOWS];
+
+  // fresh flows, whose bits take both values across the cases
+  function automatic int mark_flow(int lane);
+    int f;
+    f = 255;
+    while (f == 255) begin
+      mark_flow_count[lane]++;
+      f = (85 * mark_flow_count[lane]) & 255;
+    end
+    mark_flows.push_back(lane * 256 + f);
+    return lane * 256 + f;
+  endfunction
+
+  // A flow left in recovery with spare room makes a regrant pass that the
+  // scoreboard cannot place in a drain, so every flow of the cases is
+  // closed while the filler acks still keep the passes away.
+  task automatic close_mark_flows();
+    foreach (mark_flows[i]) begin
+      if (flows[mark_flows[i]].open) begin
+        send_command(mark_flows[i], 2);
+      end
+    end
+    wait_commands();
+    mark_flows.delete();
+  endtask
+
+  task automatic open_mark_flow(int f);
+    send_command(f, 1);
+    wait_commands();
+    wait_flow(f, 500);
+  endtask
+
+  function automatic bit find_release(int f, int grant_edge, output release_t found);
+    found = '{default: 0};
+    foreach (release_log[f][i]) begin
+      if (release_log[f][i].grant_edge == grant_edge) begin
+        found = release_log[f][i];
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // check the release of the grant made at grant_edge; returns the cycles it waited in the merge
+  function automatic int check_mark_case(string name, int f, int grant_edge, int k, int offset, int min_wait,
+                                         bit retx);
+    release_t r;
+    int waited;
+    if (!find_release(f, grant_edge, r)) begin
+      fail($sformatf("bench: %s: flow %0d has no release of its grant of edge %0d", name, f, grant_edge));
+      return -1;
+    end
+    waited = r.capture - r.pop - 4;
+    if (verbose) begin
+      $display("mark case %s: flow %0d popped at k + %0d, waited %0d, retransmit %0d", name, f, r.pop - k, waited,
+               r.retx);
+    end
+    if (r.pop != k + offset) begin
+      fail($sformatf("bench: %s: flow %0d popped at edge %0d, k + %0d, where k + %0d was set up", name, f, r.pop,
+                     r.pop - k, offset));
+    end
+    if (waited < min_wait) begin
+      fail($sformatf("bench: %s: flow %0d waited %0d cycles in the merge, the case needs %0d", name, f, waited,
+                     min_wait));
+    end
+    if (r.retx != retx) begin
+      fail($sformatf("%s: flow %0d popped at k + %0d and held %0d cycles has retransmit %0d, expected %0d", name, f,
+                     r.pop - k, waited, r.retx, retx));
+    end
+    return waited;
+  endfunction
+
+  // One flow in each lane, both due at edge s + 11 and popped at s + 12, so
+  // that the merge sees a tie and holds one head for a cycle. The third
+  // duplicate at k = s + 12 - offset enters recovery and makes the request,
+  // and with second_mark a partial ack at k + 1 makes another.
+  task automatic due_mark_round(int offset, bit second_mark, output int waited [2]);
+    int f [2];
+    int s;
+    int k;
+    logic [19:0] seq;
+    string name;
+    for (int lane = 0; lane < 2; lane++) begin
+      f[lane] = mark_flow(lane);
+      send_command(f[lane], 1);
+    end
+    wait_commands();
+    wait_flow(f[0], 500);
+    wait_flow(f[1], 500);
+    s = edge_index + 4;
+    k = s + 12 - offset;
+    for (int lane = 0; lane < 2; lane++) begin
+      seq = 20'(f[lane] * 3000);
+      script_ack(s, f[lane], seq, 1'b0, 1'b0, 0);
+      script_ack(s + 2, f[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(s + 4, f[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(k, f[lane], seq, 1'b1, 1'b0, 0);
+      if (second_mark) begin
+        script_ack(k + 1, f[lane], seq, 1'b0, 1'b0, 0);
+      end
+    end
+    wait_script();
+    cycles(4);
+    for (int lane = 0; lane < 2; lane++) begin
+      wait_flow(f[lane], 4000);
+      name = $sformatf("due set, lane %0d, %0s at k + %0d", lane, second_mark ? "two marks" : "pop", offset);
+      waited[lane] = check_mark_case(name, f[lane], s, k, offset, 0, offset >= 4);
+    end
+  endtask
+
+  // A grant paced about eleven slots ahead waits in the calendar. The probe
+  // finds the pop edge against the first edge of the slot, and the case then
+  // places the third duplicate offset edges before that pop.
+  task automatic calendar_mark_case(int lane, int offset, bit probe);
+    int f;
+    int s;
+    int k2;
+    int k;
+    int e;
+    logic [19:0] seq;
+    logic [31:0] target;
+    logic [31:0] t;
+    release_t r;
+    string name;
+    f = mark_flow(lane);
+    open_mark_flow(f);
+    seq = 20'(f * 3000);
+    s = edge_index + 4;
+    script_ack(s, f, seq, 1'b0, 1'b0, 4500);
+    wait_script();
+    cycles(2);
+    wait_flow(f, 400);
+    k2 = edge_index + 4;
+    script_ack(k2, f, released_end(f), 1'b0, 1'b0, 4500);
+    wait_script();
+    cycles(3);
+    target = slot_of(flows[f].exp_t_lo);
+    if (!flows[f].exp_valid || slot_of(flows[f].exp_t_hi) != target ||
+        slot_diff(target, slot_of(now_at(edge_index))) < 4) begin
+      fail($sformatf("bench: calendar mark case: flow %0d has no grant a few slots ahead", f));
+    end
+
+    // first edge whose lane time lies in the target slot
+    e = edge_index;
+    t = now_at(e);
+    while (slot_diff(slot_of(t), target) < 0) begin
+      e++;
+      t = t + 32'(tb_step);
+    end
+    if (probe) begin
+      wait_flow(f, 4000);
+      if (find_release(f, k2, r) && r.slot_time == (target << cfg_slot_shift)) begin
+        calendar_pop_delay[lane] = r.pop - e;
+      end else begin
+        fail($sformatf("bench: calendar probe: flow %0d not released from slot %0d", f, target));
+      end
+      return;
+    end
+    k = e + calendar_pop_delay[lane] - offset;
+    if (k - 4 <= edge_index + 2) begin
+      fail($sformatf("bench: calendar mark case: flow %0d slot too close", f));
+    end
+    script_ack(k - 4, f, flows[f].una, 1'b1, 1'b0, 0);
+    script_ack(k - 2, f, flows[f].una, 1'b1, 1'b0, 0);
+    script_ack(k, f, flows[f].una, 1'b1, 1'b0, 0);
+    wait_script();
+    cycles(4);
+    wait_flow(f, 4000);
+    name = $sformatf("calendar, lane %0d, pop at k + %0d", lane, offset);
+    void'(check_mark_case(name, f, k2, k, offset, 0, offset >= 4));
+    if (find_release(f, k2, r) && r.slot_time != (target << cfg_slot_shift)) begin
+      fail($sformatf("bench: %s: flow %0d released with slot time %08h, not from slot %0d", name, f, r.slot_time,
+                     target));
+    end
+  endtask
+
+  // The third duplicate of flow y, whose grant waits far ahead in the
+  // calendar, is taken offset edges before the pop of flow x in the same
+  // lane. Flow x's own third duplicate comes at k + 3, so nothing may mark
+  // its grant.
+  task automatic other_flow_mark_round(int offset, int y [2]);
+    int x [2];
+    int s;
+    logic [19:0] seq;
+    string name;
+    for (int lane = 0; lane < 2; lane++) begin
+      x[lane] = mark_flow(lane);
+      send_command(x[lane], 1);
+    end
+    wait_commands();
+    wait_flow(x[0], 500);
+    wait_flow(x[1], 500);
+    s = edge_index + 4;
+    for (int lane = 0; lane < 2; lane++) begin
+      seq = 20'(x[lane] * 3000);
+      script_ack(s, x[lane], seq, 1'b0, 1'b0, 0);
+      script_ack(s + 2, x[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(s + 4, x[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(s + 9, x[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(s + 1, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
+      script_ack(s + 3, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
+      script_ack(s + 12 - offset, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
+      far_mark_edge[y[lane]] = s + 12 - offset;
+    end
+    wait_script();
+    cycles(4);
+    for (int lane = 0; lane < 2; lane++) begin
+      wait_flow(x[lane], 4000);
+      name = $sformatf("lane %0d, mark of flow %0d at k + %0d of the pop of flow %0d", lane, y[lane], offset, x[lane]);
+      void'(check_mark_case(name, x[lane], s, s + 9, 3, 0, 1'b0));
+    end
+  endtask
+
+  // A duplicate on the lane's port for the other lane's flow of the same
+  // index is dropped, and it comes offset edges before the pop of flow x,
+  // whose duplicate count stands at two. It must neither mark the grant nor
+  // count as a duplicate, so flow x's own third duplicate at k + 3 still
+  // enters recovery and makes a new grant.
+  task automatic wrong_lane_mark_round(int offset);
+    int x [2];
+    int s;
+    logic [19:0] seq;
+    release_t r;
+    string name;
+    for (int lane = 0; lane < 2; lane++) begin
+      x[lane] = mark_flow(lane);
+      send_command(x[lane], 1);
+    end
+    wait_commands();
+    wait_flow(x[0], 500);
+    wait_flow(x[1], 500);
+    s = edge_index + 4;
+    for (int lane = 0; lane < 2; lane++) begin
+      seq = 20'(x[lane] * 3000);
+      script_ack(s, x[lane], seq, 1'b0, 1'b0, 0);
+      script_ack(s + 2, x[lane], seq, 1'b1, 1'b0, 0);
+      script_ack(s + 4, x[lane], seq, 1'b1, 1'b0, 0);
+      script_raw(s + 12 - offset, lane, ack_word(x[lane] ^ 256, seq, 1'b1, 1'b0, 32'h0));
+      script_ack(s + 9, x[lane], seq, 1'b1, 1'b0, 0);
+    end
+    wait_script();
+    cycles(4);
+    for (int lane = 0; lane < 2; lane++) begin
+      wait_flow(x[lane], 4000);
+      name = $sformatf("lane %0d, dropped duplicate of flow %0d at k + %0d of the pop of flow %0d", lane,
+                       x[lane] ^ 256, offset, x[lane]);
+      void'(check_mark_case(name, x[lane], s, s + 9, 3, 0, 1'b0));
+      if (flows[x[lane]].phase != PH_RECOVERY || !find_release(x[lane], s + 9, r) || !r.retx) begin
+        fail($sformatf("%s: flow %0d made no retransmit grant at its own third duplicate", name, x[lane]));
+      end
+    end
+  endtask
+
+  // A grant clamped to the horizon, so that it waits in the calendar for
+  // the rest of the mark cases
+  task automatic far_grant(int f);
+    logic [19:0] seq;
+    open_mark_flow(f);
+    seq = 20'(f * 3000);
+    ack_and_settle(f, seq, 1'b0, 1'b0, 400000);
+    far_grant_edge[f] = edge_index + 4;
+    script_ack(far_grant_edge[f], f, released_end(f), 1'b0, 1'b0, 400000);
+    wait_script();
+    cycles(3);
+    if (!flows[f].exp_valid || !flows[f].exp_clamp) begin
+      fail($sformatf("bench: flow %0d has no grant at the horizon", f));
+    end
+  endtask
+
+  // Six grants clamped into one slot h of the other lane keep that lane's
+  // drain slot on h while they are popped, and with the time base at one
+  // slot per edge the drain slot of the marked flow's lane is then past h.
+  // So the backlog's heads are earlier and win the merge for several
+  // cycles while the marked head waits. With second_mark a partial ack at
+  // k + 1 marks the grant that the third duplicate made after seeing the
+  // pop, while the popped head of the same flow still waits.
+  task automatic held_mark_case(int lane, int offset, bit second_mark, int min_wait, int backlog [6]);
+    int x;
+    int e0;
+    int e;
+    int p;
+    int k;
+    logic [31:0] h;
+    logic [31:0] base;
+    logic [19:0] seq;
+    release_t r;
+    string name;
+    x = mark_flow(lane);
+    open_mark_flow(x);
+    foreach (backlog[i]) begin
+      wait_flow(backlog[i], 500);
+    end
+
+    // six acks whose grants are scheduled against one drain slot
+    base = tb_at(edge_index);
+    e0 = edge_index + 4;
+    while (slot_of(base + 32'(16 * (e0 + 8 - edge_index))) != slot_of(base + 32'(16 * (e0 + 13 - edge_index)))) begin
+      e0++;
+    end
+    h = slot_of(base + 32'(16 * (e0 + 8 - edge_index))) + 32'd127;
+    foreach (backlog[i]) begin
+      script_ack(e0 + i, backlog[i], released_end(backlog[i]), 1'b0, 1'b0, 400000);
+    end
+    wait_script();
+    cycles(14);
+    tb_step = 256;
+    tb_step_max = 256;
+    cycles(1);
+    e = edge_index;
+    while (slot_diff(slot_of(tb_at(edge_index) + 32'(256 * (e - 2 - edge_index))), h) < 0) begin
+      e++;
+    end
+
+    // the marked flow's due grant is popped three edges after the drain
+    // slot of the other lane reaches h
+    p = e + 3;
+    k = p - offset;
+    seq = 20'(x * 3000);
+    script_ack(p - 12, x, seq, 1'b0, 1'b0, 0);
+    script_ack(p - 10, x, seq, 1'b1, 1'b0, 0);
+    script_ack(p - 8, x, seq, 1'b1, 1'b0, 0);
+    script_ack(k, x, seq, 1'b1, 1'b0, 0);
+    if (second_mark) begin
+      script_ack(k + 1, x, seq, 1'b0, 1'b0, 0);
+    end
+    wait_script();
+    cycles(4);
+    wait_flow(x, 4000);
+    foreach (backlog[i]) begin
+      wait_flow(backlog[i], 4000);
+    end
+    tb_step = 16;
+    name = $sformatf("merge hold, lane %0d, %0s at k + %0d", lane, second_mark ? "two marks" : "pop", offset);
+    void'(check_mark_case(name, x, p - 12, k, offset, min_wait, offset >= 4));
+    foreach (backlog[i]) begin
+      if (!find_release(backlog[i], e0 + i, r) || slot_of(r.slot_time) != h) begin
+        fail($sformatf("bench: %s: backlog flow %0d not released from slot %0d", name, backlog[i], h));
+      end
+    end
+    if (find_release(x, p - 12, r) && slot_diff(slot_of(r.slot_time), h) <= 0) begin
+      fail($sformatf("bench: %s: flow %0d has slot time %08h, not after slot %0d", name, x, r.slot_time, h));
+    end
+  endtask
+
+  task automatic mark_cases();
+    int waited_a [2];
+    int waited_b [2];
+    int y [4];
+    int pair [2];
+    release_t r;
+    int backlog [2][6];
+    drain_lag_slots = 2;
+    start_up();
+    tb_step_max = 16;
+    // an initial window of three segments leaves no spare room
+    ring_write(8'h02, 32'(3 * 1448));
+    filler_on[0] = 1'b1;
+    filler_on[1] = 1'b1;
+    mark_flow_count[0] = 0;
+    mark_flow_count[1] = 0;
+    mark_flows.delete();
+
+    // due set pops at k + 3 to k + 6 on both lanes, each lane held once on a tie
+    for (int offset = 3; offset <= 6; offset++) begin
+      due_mark_round(offset, 1'b0, waited_a);
+      // A pop at k + 3 leaves a second tie, of the new grants, so one more
+      // round passes the turn before the repeat.
+      if (offset == 3) begin
+        due_mark_round(7, 1'b0, waited_b);
+      end
+      due_mark_round(offset, 1'b0, waited_b);
+      for (int lane = 0; lane < 2; lane++) begin
+        if (waited_a[lane] < 1 && waited_b[lane] < 1) begin
+          fail($sformatf("bench: due set, pop at k + %0d: the lane %0d head never waited on a tie", offset, lane));
+        end
+      end
+    end
+
+    // two marking acks in consecutive cycles
+    for (int offset = 3; offset <= 6; offset++) begin
+      due_mark_round(offset, 1'b1, waited_a);
+    end
+
+    // calendar pops at k + 3 to k + 6 on both lanes
+    fork
+      begin
+        calendar_mark_case(0, 0, 1'b1);
+        for (int offset = 3; offset <= 6; offset++) begin
+          calendar_mark_case(0, offset, 1'b0);
+        end
+      end
+      begin
+        calendar_mark_case(1, 0, 1'b1);
+        for (int offset = 3; offset <= 6; offset++) begin
+          calendar_mark_case(1, offset, 1'b0);
+        end
+      end
+    join
+
+    // marks of another flow of the lane against the pop
+    for (int i = 0; i < 4; i++) begin
+      y[i] = mark_flow(i % 2);
+      far_grant(y[i]);
+    end
+    pair = '{y[0], y[1]};
+    other_flow_mark_round(4, pair);
+    pair = '{y[2], y[3]};
+    other_flow_mark_round(5, pair);
+    wrong_lane_mark_round(4);
+    wrong_lane_mark_round(5);
+
+    // the far grants leave with their marks, the time base at one slot per edge
+    tb_step = 256;
+    tb_step_max = 256;
+    foreach (y[i]) begin
+      wait_flow(y[i], 1000);
+      if (!find_release(y[i], far_grant_edge[y[i]], r) || !r.retx || r.mark_edge != far_mark_edge[y[i]]) begin
+        fail($sformatf("flow %0d: grant waiting at the horizon not released with the mark of edge %0d", y[i],
+                       far_mark_edge[y[i]]));
+      end
+    end
+    tb_step = 16;
+    close_mark_flows();
+
+    // marked heads held while the other lane wins
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int i = 0; i < 6; i++) begin
+        backlog[lane][i] = mark_flow(lane);
+        open_mark_flow(backlog[lane][i]);
+        ack_and_settle(backlog[lane][i], 20'(backlog[lane][i] * 3000), 1'b0, 1'b0, 400000);
+      end
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      held_mark_case(lane, 4, 1'b0, 2, backlog[1 - lane]);
+      held_mark_case(lane, 5, 1'b0, 2, backlog[1 - lane]);
+      held_mark_case(lane, 3, 1'b0, 2, backlog[1 - lane]);
+      held_mark_case(lane, 3, 1'b1, 3, backlog[1 - lane]);
+    end
+    close_mark_flows();
+    drain(4000);
+    check_counters(1'b1);
   endtask
 
   task automatic filled_window_flow(int f, int acks);
@@ -2752,6 +3227,77 @@
     wait_flow(f, 400);
   endtask
 
+  // A close that takes effect at edge k + close_delay around the pop of a
+  // marked grant, then a reopen. The grant is due at once and popped at
+  // edge k + offset. Acks of the closed flow come four and five edges before
+  // the pop of the new connection's open grant, and one of the new
+  // connection after it; the open grant must leave without the mark.
+  task automatic close_mark_case(int f, int offset, int close_delay);
+    int s;
+    int k;
+    int c;
+    int o;
+    logic [19:0] seq;
+    logic [63:0] w;
+    release_t r;
+    string name;
+    name = $sformatf("close at k + %0d, pop at k + %0d, lane %0d", close_delay, offset, f >> 8);
+    send_command(f, 1);
+    wait_commands();
+    wait_flow(f, 500);
+    seq = 20'(f * 3000);
+    s = edge_index + 4;
+    k = s + 12 - offset;
+    c = k + close_delay - 3;
+    o = k + 14;
+    script_ack(s, f, seq, 1'b0, 1'b0, 0);
+    script_ack(s + 2, f, seq, 1'b1, 1'b0, 0);
+    script_ack(s + 4, f, seq, 1'b1, 1'b0, 0);
+    script_ack(k, f, seq, 1'b1, 1'b0, 0);
+    w = '0;
+    w[8:0] = 9'(f);
+    w[13:12] = 2'd2;
+    cmd_timed_edge.push_back(c);
+    cmd_timed_word.push_back(w);
+    w[13:12] = 2'd1;
+    cmd_timed_edge.push_back(o);
+    cmd_timed_word.push_back(w);
+    script_ack(o - 1, f, seq, 1'b1, 1'b0, 0);
+    script_ack(o, f, seq, 1'b1, 1'b0, 0);
+    script_ack(o + 6, f, seq + 20'(cfg_mss), 1'b1, 1'b0, 0);
+    wait_script();
+    cycles(4);
+    wait_flow(f, 4000);
+
+    // the marked grant is released when its pop is not after the close
+    if (offset <= close_delay) begin
+      void'(check_mark_case(name, f, s, k, offset, 0, offset >= 4 && close_delay >= 5));
+    end else if (find_release(f, s, r)) begin
+      fail($sformatf("%s: flow %0d released at edge %0d after its close", name, f, r.capture));
+    end
+
+    // the new connection's open grant, popped at edge o + 4
+    void'(check_mark_case({name, ", open grant against the open's edge"}, f, o, o, 4, 0, 1'b0));
+  endtask
+
+  task automatic close_mark_cases();
+    int f;
+    // filler acks keep regrant passes away from the closes
+    filler_on[0] = 1'b1;
+    filler_on[1] = 1'b1;
+    for (int lane = 0; lane < 2; lane++) begin
+      f = lane * 256 + 100;
+      close_mark_case(f, 4, 5);
+      close_mark_case(f + 1, 5, 5);
+      close_mark_case(f + 2, 4, 4);
+      close_mark_case(f + 3, 3, 5);
+      close_mark_case(f + 4, 5, 4);
+      close_mark_case(f + 5, 6, 5);
+    end
+    filler_on[0] = 1'b0;
+    filler_on[1] = 1'b0;
+  endtask
+
   task automatic test_reopen();
     int f;
     watchdog_ns = 30000.0;
@@ -2767,6 +3313,7 @@
       wait_flow(f, 400);
       reopen_case(f, i / 2 - 6, (i % 2) ? 3 : 1);
     end
+    close_mark_cases();
     drain(4000);
     check_counters(1'b0);
   endtask
