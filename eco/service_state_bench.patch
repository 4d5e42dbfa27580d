diff --git a/model/sps_model_pkg.sv b/model/sps_model_pkg.sv
index 72715ed..3f06ff4 100644
--- a/model/sps_model_pkg.sv
+++ b/model/sps_model_pkg.sv
@@ -201,6 +201,45 @@ package sps_model_pkg;
     copy_t       twin;
   endclass
 
+  // Every packet of one flow played since core reset, in order, for the service state
+  // of a flow read. A play that may not happen (a copy that may be lost) leaves the
+  // index of every later one open by one.
+  class play_log;
+    bit [1:0] paths [$];     // bit 0: the packet may come from path A, bit 1: from B
+    bit       sure [$];
+    longint   unsync_t [$];  // loss of synchronization after this play, or -1
+
+    function void add(bit [1:0] from, bit certain);
+      paths.push_back(from);
+      sure.push_back(certain);
+      unsync_t.push_back(-1);
+    endfunction
+
+    function void lost_sync(longint t);
+      if (paths.size() > 0 && unsync_t[paths.size() - 1] < 0) unsync_t[paths.size() - 1] = t;
+    endfunction
+
+    // Byte 23 values (bit i for value i) that a flow read may return beside a played
+    // count of played. Only the first known plays count, those decided by final_t. A loss
+    // of synchronization by seen_t is surely seen, one by final_t may be.
+    function bit [3:0] service(int unsigned played, int known, longint seen_t, longint final_t);
+      bit [3:0] ok = 0;
+      int unsigned certain = 0;
+      if (played == 0) return 4'b0001;
+      for (int k = 0; k < known; k++) begin
+        if (certain + 1 <= played && played <= k + 1) begin
+          bit [1:0] sync = 2'b10;
+          if (unsync_t[k] >= 0 && unsync_t[k] <= seen_t) sync = 2'b01;
+          else if (unsync_t[k] >= 0 && unsync_t[k] <= final_t) sync = 2'b11;
+          for (int v = 0; v < 4; v++)
+            if (paths[k][v >> 1] && sync[v & 1]) ok[v] = 1;
+        end
+        if (sure[k]) certain++;
+      end
+      return ok;
+    endfunction
+  endclass
+
   // A management reply the block must send
   class reply_t;
     bytes_t      data;
@@ -217,6 +256,9 @@ package sps_model_pkg;
     bit          sum_check;
     int unsigned sum_lo;
     int unsigned sum_hi;
+    play_log     plays;
+    int          plays_known;
+    longint      plays_seen_t;
   endclass
 
   // A frame as it came off one port, kept briefly for a receive reset that follows
@@ -232,6 +274,7 @@ package sps_model_pkg;
     counter      fc [FLOWS][7];
     counter      gc [7];
     counter      obs_played [FLOWS];
+    play_log     plays [FLOWS];
     copy_t       fifo [2*FLOWS][$];
     bit          synced [FLOWS];
     bit [15:0]   expected [FLOWS];
@@ -304,6 +347,7 @@ package sps_model_pkg;
         tbl[f] = new;
         obs_played[f].clear();
         for (int c = 0; c < 7; c++) fc[f][c].clear();
+        plays[f] = new;
         synced[f] = 0;
         expected[f] = 0;
         off[f] = 0;
@@ -694,7 +738,10 @@ package sps_model_pkg;
 
           // otherwise a good head far behind ends synchronization
           for (int p = 0; p < 2; p++)
-            if (has[p] && h[p].good && ahead_of(h[p].seq, expected[f]) < -1024) synced[f] = 0;
+            if (has[p] && h[p].good && ahead_of(h[p].seq, expected[f]) < -1024 && synced[f]) begin
+              synced[f] = 0;
+              plays[f].lost_sync(t);
+            end
         end
 
         if (!synced[f]) begin
@@ -850,6 +897,7 @@ package sps_model_pkg;
         fc[f][C_PLAYED].add(t);
         if (twin != null) count_dup(f, twin);
       end
+      plays[f].add(pk.has_alt ? 2'b11 : 2'(1 << c.path), !pk.optional);
       // both copies are released when the packet is seen leaving
       unpend(c);
       if (twin != null) unpend(twin);
@@ -1020,6 +1068,11 @@ package sps_model_pkg;
         end
         r.hi[i] = c.hi;
       end
+      if (!r.global_read) begin
+        r.plays = plays[r.flow];
+        r.plays_known = plays[r.flow].paths.size();
+        r.plays_seen_t = t - merge_slack;
+      end
       if (r.global_read && sum_pending) begin
         r.sum_check = 1;
         r.sum_lo = r.lo[G_MDROP_A] + r.lo[G_MDROP_B] + r.lo[G_DUPCMD] + sum_extra;
diff --git a/tb/README.rst b/tb/README.rst
index 2c9ec26..c1e9353 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,6 +86,13 @@ The output monitor checks, from the first core reset on:
   that never comes.
 * Every reply equals the predicted reply: addresses, number, opcode, flow, status, zero
   fields, and each counter within the model's bounds.
+* Byte 23 of a flow read holds the flow's service state, the synchronized bit in bit 0
+  and the path of the last played packet in bit 1 (set for B). It is judged against the
+  reply's own ``played`` count *P*, not against the model's bounds. The model logs the
+  path of every packet it plays after core reset, so bit 1 must be the path of the *P*-th
+  one. Bit 0 must be set when *P* is above 0, unless synchronization was lost after that
+  play (see Uncertain outcomes). Both are 0 when *P* is 0, and byte 23 of every other
+  reply is 0.
 * Timing, described below.
 * The model's own view of each frame (good, bad, unmatched, errored, management) must
   agree with what the bench meant to send, except that a frame may be discarded for
@@ -96,6 +103,7 @@ At the end of each run the traffic is drained and every flow's counters and the
 counters are read. The drain waits until the output has been idle for 300 cycles, because
 packets that may or may not come can still be queued behind a backlog. Nothing is then in
 flight, so the bounds are exact, except where a reset or a full ring left an outcome open.
+A run ends only after the replies to these reads have been judged.
 
 Timing
 ~~~~~~
@@ -279,6 +287,14 @@ traffic is judged against the model's count from 64 cycles before the command (2
 the merge counters, and only monotonic bounds during ``out_ready`` pauses) to 64 cycles
 after it, and ``played`` is at least the packets of the flow already seen leaving.
 
+The service state follows the played count that the reply shows. A play that may not
+happen leaves the position of every later play of its flow open by one, and a packet
+that may come from either path leaves bit 1 open at its position. A loss of
+synchronization changes no counter, so it is placed by time, as the merge counters are.
+Bit 0 must be clear when the model lost synchronization after the *P*-th play and more
+than 256 cycles before the command, and either value is taken when the loss came later
+but no later than 64 cycles after the command.
+
 Ring use has a low and a high bound too. The low bound counts only frames surely stored
 and releases a copy at its decision, except that a played packet longer than 512 bytes
 keeps its space until at most 512 bytes of it are left to leave. The interface
@@ -414,12 +430,24 @@ Runs
        before A sends again, must count it in ``errored_a``.
      - DR-6, DR-14; receive resets, first frame taken, errored counter
    * - ``resets_core``
-     - 69-byte frames at line rate, B 40 us behind, nominal offset, delay 3,600. Core reset
-       alone mid-frame at minimum length with ``out_ready`` changed and a command in the
-       first cycle, then B fails: no overflow, no loss. All three resets together. The
+     - Service state first. After each of three core resets every flow gets one packet,
+       bad on A and good on B 40 cycles later, so the first play comes from B. A read of
+       each flow arrives at a position from 10 cycles before the model's decision to 13
+       after it, one position per flow and round (24 in all). Then an entry write keeps
+       the state at 3, a global read and two bad requests return 0 in byte 23, and a core
+       reset clears the state. Next, path A, the early one, loses every other packet of
+       flow 0, so every play changes path, and 48 reads sweep the same 24 positions around
+       them. Each sweep must see reads before and after the decision. Last, after a play
+       from B, a sender restart 5,000 numbers back on A alone and then one on B alone.
+       A read 400 cycles after each restarted packet reaches its head must show the flow
+       unsynchronized with its last path kept.
+       Then 69-byte frames at line rate, B 40 us behind, nominal offset, delay 3,600. Core
+       reset alone mid-frame at minimum length with ``out_ready`` changed and a command in
+       the first cycle, then B fails: no overflow, no loss. All three resets together. The
        core reset swept across one frame's crossing (12 positions), each followed by a
        write, two packets and a global read.
-     - DR-6, DR-11, DR-15; core reset, out_valid during reset
+     - DR-6, DR-11, DR-15; core reset, out_valid during reset; service state in the reply
+       frame, Requests that meet
    * - ``merge_findings``
      - One flow for each case that the merge models found, all running together with
        light traffic on flow 7, and no packet may leave twice or after a later one
@@ -449,7 +477,8 @@ Runs
        entry with the same fields on path B. The writes start one receive period apart
        from flow to flow, across the cycle of the first decision. Only A's 1000 may play,
        with ``played`` 1 and ``duplicates`` 2 on every flow, and in every round some
-       replies must leave before their packet and some after it.
+       replies must leave before their packet and some after it. Byte 23 of each flow's
+       read must be 01 (synchronized, last played from A).
      - Merge protocol models, Findings (two bad heads holding the expected number,
        offset measured from a stale pair, the three restart findings, first form of the
        far-head rule, a table write repeats a packet); Merge protocol models, Checks seen
@@ -490,12 +519,12 @@ The model takes these readings where the interface leaves room:
 Results
 -------
 
-Sign-off runs seed 1. Every run passes with seeds 1 to 4 on the RTL with the first-beat
-fix, and on the RTL of commit 25abc95 every run but ``backpressure``, in which
-``first_beat_in_time`` fails (Drain rate, above). The last phases
-of ``errors`` and ``merge_findings`` were written for three faults of earlier RTL, and
-``make review-cases`` puts each one back into a copy of the RTL
-(``tests/cases/review/fault_*.patch``), on which its run must fail:
+Sign-off runs seed 1. On the RTL with the service state change, as ``make patched``
+builds it, every run passes with seeds 1 to 4. On the released RTL, whose byte 23 is
+always 0, every run fails on byte 23 of its flow reads. The last phases of ``errors`` and
+``merge_findings`` were written for three faults of earlier RTL, and ``make review-cases``
+puts each one back into a copy of the RTL (``tests/cases/review/fault_*.patch``), on which
+its run fails in the unpatched bench:
 
 * Bad copies counted at the verdict, stored or not. A region of size 0 then gives flow 0
   ``bad_a`` 6 and ``bad_b`` 3 beside overflows of 6 and 6, the full region gives flow 1
@@ -505,10 +534,12 @@ of ``errors`` and ``merge_findings`` were written for three faults of earlier RT
   are played (``errors``).
 * A decision in the cycle of an entry write that leaves the synchronized bit as it was,
   so B's 999 and 1000 play after A's 1000 (``played`` 3, ``duplicates`` 0) at one or two
-  of the eight write positions in every round (``merge_findings``).
+  of the eight write positions in every round (``merge_findings``). The patched bench
+  also finds byte 23 of those flows' reads at 03 where it must be 01.
 
 The last phases of ``seqnum`` and ``region`` were written for two mutants that survived
-the control draw. Each was also put into a copy of the RTL, and its run fails there:
+the control draw. Each was also put into a copy of the RTL, and its run fails there in
+the unpatched bench:
 
 * A good head on path A more than 1,024 behind the expected number never ends
   synchronization. The restart on A alone then stays at flow 5's head, its packet is
@@ -521,12 +552,15 @@ instead of being dropped, already fails the earlier phases of ``seqnum``. With t
 phases left out, flow 5's late A copies all play a second time (16 repeats,
 ``duplicates`` 0 where 16). These copies are not kept among the review cases.
 
-Sign-off's mutant check (``signoff run signoff/waitara_sps.toml --only mutants``)
-catches 26 of the 30 mutants drawn over all modules, the bar being 26, and 15 of the 20
-drawn in control logic, the bar being 14 (release runs of release 1.4, the closed block's
-and the kit-update ECO's). A mutant that the check sets aside, proves equivalent or sees
-hang is replaced by a new draw, so the draw can differ between runs of the same RTL. The
-survivors of the first draw in these runs, and in the runs of the same RTL at commit
+Sign-off's mutant check on the patched copy (``signoff run
+signoff/waitara_sps_metal_eco.toml --only mutants``) catches 26 of the 30 mutants drawn
+over all modules, the bar being 26, and 16 of the 20 drawn in control logic, the bar
+being 14 (release run of release 1.4). The one mutant drawn in the service state logic,
+the flow compare that writes flow 3's last path, is caught. The four survivors of the
+control draw lie in path B's receive front end, path B's delay line and path B's head
+queue (drawn twice). A mutant that the check sets aside, proves equivalent or sees hang
+is replaced by a new draw, so the draw can differ between runs of the same RTL. The
+survivors of the first draw in this run, and in the run of the same RTL at commit
 d2553d2, are these:
 
 * Flow table entry 0 clocked on the falling edge loads a write half a cycle early. Only
@@ -543,11 +577,3 @@ d2553d2, are these:
   ``s_base_b`` feeds only the offset measurement, so flow 6 skips its measurements while
   bit 12 of B's due time is 0 and keeps its last measured offset. Only a change of flow
   6's offset while that bit is 0 would show it.
-
-The five survivors of the control draw have not been analysed yet:
-
-* ``~full`` stuck at 1 in the room check of path B's receive front end.
-* ``reserved[f] == 2'd0`` stuck at 1 in the empty flag of path B's head queue, drawn
-  twice.
-* ``wr_flow == 5'(f)`` inverted in the storing term of path B's region of flow 6.
-* The valid bit of path A's receive beat register without a reset.
diff --git a/tb/waitara_sps_runs.svh b/tb/waitara_sps_runs.svh
index 91a68ff..3e6da38 100644
--- a/tb/waitara_sps_runs.svh
+++ b/tb/waitara_sps_runs.svh
@@ -880,6 +880,7 @@
     real t0, t;
     intent_check = 0;
     power_on(32);
+    service_state();
     for (int f = 0; f < FLOWS; f++) skew_ns[f] = SKEW_40US;
     configure_all(3600);
     align_ready[0] = 1;
@@ -940,6 +941,153 @@
     read_all(rd, gr);
   endtask
 
+  // Due cycle of packet seq of flow f, the earliest of its good copies that the model
+  // holds, or -1 when it holds none
+  function automatic longint due_of(int f, bit [15:0] seq);
+    longint due = -1;
+    for (int p = 0; p < 2; p++)
+      foreach (model.fifo[2*f+p][i]) begin
+        copy_t c = model.fifo[2*f+p][i];
+        longint d = model.due_time(f, p, c);
+        if (c.seq == seq && c.good && (due < 0 || d < due)) due = d;
+      end
+    return due;
+  endfunction
+
+  // Read flow f on one path so that the request completes at the port offset cycles
+  // after packet seq falls due in the model. placed returns the offset it reached.
+  task automatic read_around(int f, bit [15:0] seq, int offset, int paths, output bytes_t got,
+                             output int placed);
+    localparam int TRANSIT = 5;
+    longint due = -1;
+    while (due < 0) begin
+      @(posedge clk_core);
+      due = due_of(f, seq);
+    end
+    if (core_cycle > due + offset - TRANSIT)
+      fail($sformatf("bench: read of flow %0d placed %0d cycles late", f, core_cycle - (due + offset - TRANSIT)));
+    while (core_cycle < due + offset - TRANSIT) @(posedge clk_core);
+    command(8'h02, f, null, paths, 0.0, 0, got);
+    placed = int'(model.last_mgmt - due);
+  endtask
+
+  // Service state in reply byte 23. Reads are swept across the first decision after a
+  // core reset, which plays from B beside a bad A copy, and across plays that alternate
+  // between the paths. Then the other replies, an entry write and a core reset.
+  task automatic service_state();
+    localparam int LATE = 100;
+    localparam int FIRST = -10;
+    localparam int WIDTH = 24;
+    localparam int SPACING = 100;
+    bytes_t got;
+    bit [15:0] seq [FLOWS];
+    int offset, placed, played;
+    int reads_before = 0, reads_after = 0, last_before = -1000, first_after = 1000;
+    real t;
+    align_ready[0] = 1;
+    align_ready[1] = 1;
+
+    // First decision after a core reset, for every flow in turn. All copies are sent
+    // before the first read is due, so no read waits behind a media frame at its MAC.
+    for (int f = 0; f < FLOWS; f++) skew_ns[f] = real'(LATE) * period_core;
+    for (int round = 0; round < WIDTH / FLOWS; round++) begin
+      settle_mgmt();
+      apply_reset(1, 0, 0, 32);
+      for (int f = 0; f < FLOWS; f++) begin
+        cfg[f] = make_entry(f, 1000, LATE, REGION * f, 16);
+        write_flow(f, cfg[f]);
+      end
+      t = $realtime + 200.0;
+      for (int f = 0; f < FLOWS; f++) begin
+        seq[f] = next_seq[f];
+        send_packet(f, t + real'(SPACING * f) * period_core, IMP_BAD_UDP, IMP_NONE, 0, 0, 0.0,
+                    40.0 * period_core);
+      end
+      for (int f = 0; f < FLOWS; f++) begin
+        offset = FIRST + round * FLOWS + f;
+        read_around(f, seq[f], offset, 1 + f % 2, got, placed);
+        played = ctr(got, C_PLAYED);
+        if (played == 0) begin
+          reads_before++;
+          if (placed > last_before) last_before = placed;
+        end else begin
+          reads_after++;
+          if (placed < first_after) first_after = placed;
+        end
+      end
+      drain(5000);
+    end
+    info($sformatf("first play from B: %0d reads from %0d to %0d cycles around it, %0d before (latest %0d) and %0d after (earliest %0d)",
+                   WIDTH, FIRST, FIRST + WIDTH - 1, reads_before, last_before, reads_after, first_after));
+    if (reads_before == 0 || reads_after == 0) fail("bench: the reads around the first play did not straddle it");
+
+    // the entry write keeps the state, other replies carry 0, a core reset clears it
+    write_flow(3, cfg[3]);
+    command(8'h02, 3, null, 3, 0.0, 0, got);
+    if (got.size() > 23 && got[23] != 8'h03)
+      fail($sformatf("flow 3 after its entry write: service state %02h, expected 03", got[23]));
+    cmd(8'h03, 0, null, 0);
+    cmd(8'h04, 3, null, 2);
+    cmd(8'h02, FLOWS, null, 2);
+    settle_mgmt();
+    apply_reset(1, 0, 0, 32);
+    command(8'h02, 3, null, 3, 0.0, 0, got, 1);
+    if (got.size() > 23 && got[23] != 8'h00)
+      fail($sformatf("flow 3 after core reset: service state %02h, expected 00", got[23]));
+
+    // Path A, the early one, loses every other packet of flow 0, so each play changes
+    // path. Reads go on path A, due between two of its frames.
+    cfg[0] = make_entry(0, 3 * SPACING, LATE, 0, 16);
+    write_flow(0, cfg[0]);
+    t = $realtime + 200.0;
+    seq[0] = next_seq[0];
+    for (int k = 0; k <= 2 * WIDTH; k++)
+      send_packet(0, t + real'(2 * SPACING * k) * period_core, k % 2 ? IMP_SKIP : IMP_NONE, IMP_NONE);
+    reads_before = 0;
+    reads_after = 0;
+    last_before = -1000;
+    first_after = 1000;
+    for (int k = 1; k <= 2 * WIDTH; k++) begin
+      offset = FIRST + (k - 1) / 2;
+      read_around(0, seq[0] + 16'(k), offset, 1, got, placed);
+      played = ctr(got, C_PLAYED);
+      if (played == k) begin
+        reads_before++;
+        if (placed > last_before) last_before = placed;
+      end else begin
+        reads_after++;
+        if (placed < first_after) first_after = placed;
+      end
+    end
+    info($sformatf("plays changing path: %0d reads from %0d to %0d cycles around them, %0d before (latest %0d) and %0d after (earliest %0d)",
+                   2 * WIDTH, FIRST, FIRST + WIDTH - 1, reads_before, last_before, reads_after, first_after));
+    if (reads_before == 0 || reads_after == 0) fail("bench: the reads around the change of path did not straddle it");
+    drain();
+
+    // A packet from B, then sender restarts 5,000 numbers back, first on path A alone and
+    // then on path B alone. A restarted packet ends synchronization when it reaches its
+    // head, and the last path stays until the packet plays a delay later.
+    cfg[0] = make_entry(0, 1000, LATE, 0, 16);
+    write_flow(0, cfg[0]);
+    t = $realtime + 200.0;
+    send_packet(0, t, IMP_SKIP, IMP_NONE);
+    for (int p = 0; p < 2; p++) begin
+      next_seq[0] -= 16'd5000;
+      send_packet(0, t + real'(1500 * (p + 1)) * period_core, p ? IMP_SKIP : IMP_NONE, p ? IMP_NONE : IMP_SKIP);
+      while (model.synced[0]) @(posedge clk_core);
+      core_edges(400);
+      command(8'h02, 0, null, 3, 0.0, 0, got);
+      if (got.size() > 23 && got[23] != (p ? 8'h00 : 8'h02))
+        fail($sformatf("flow 0 after a restart on path %s: service state %02h, expected %02h",
+                       p ? "B" : "A", got[23], p ? 8'h00 : 8'h02));
+      while (!model.synced[0]) @(posedge clk_core);
+    end
+    drain();
+    cmd(8'h02, 0, null, 0);
+    settle_mgmt();
+    apply_reset(1, 0, 0, 32);
+  endtask
+
   // One packet of flow f from base time t, path B skew_ns[f] after path A (before it when
   // negative); extra_a and extra_b hold one copy back further
   function automatic void send_packet(int f, real t, impair_t fa = IMP_NONE, impair_t fb = IMP_NONE,
@@ -1164,6 +1312,8 @@
         string where = $sformatf("write %0d cycles after A's 1000", written[f] - arrival[f]);
         command(8'h02, f, null, 3, 0.0, 0, got);
         expect_counts(got, f, '{C_PLAYED, C_DUP}, '{1, 2}, where);
+        if (got.size() > 23 && got[23] != 8'h01)
+          fail($sformatf("%s: flow %0d service state %02h, expected 01", where, f, got[23]));
         info($sformatf("flow %0d: %s, reply at %0d, packet at %0d, played %0d", f, where,
                        replied - arrival[f], start - arrival[f], ctr(got, C_PLAYED)));
         if (start >= 0 && replied >= 0) begin
diff --git a/tb/waitara_sps_tb.sv b/tb/waitara_sps_tb.sv
index d4a2885..b9d4aad 100644
--- a/tb/waitara_sps_tb.sv
+++ b/tb/waitara_sps_tb.sv
@@ -475,6 +475,27 @@ module waitara_sps_tb;
     reply_got[int'(n)] = d;
   endfunction
 
+  // Byte 23 of a flow read holds the synchronized bit (bit 0) and the path of the last
+  // played packet (bit 1) after exactly the decisions that its own played counter shows,
+  // so it is judged against that count, not against the model's bounds.
+  function automatic void check_service(reply_t r, bytes_t d);
+    int unsigned played;
+    bit [3:0] ok;
+    string text = "";
+    if (!r.counters || r.global_read) begin
+      if (d[23] != 0) fail($sformatf("reply to command %0d: byte 23 is %02h, expected 00", r.number, d[23]));
+      return;
+    end
+    played = get32(d, 24 + 4*C_PLAYED);
+    ok = r.plays.service(played, r.plays_known, r.plays_seen_t, r.final_t);
+    if (d[23] < 4 && ok[d[23]]) return;
+    for (int v = 0; v < 4; v++)
+      if (ok[v]) text = {text, text == "" ? "" : " or ", $sformatf("%02h", v)};
+    if (text == "") text = "none: the model has no such played packet";
+    fail($sformatf("reply to command %0d (flow %0d): service state %02h beside played %0d, expected %s",
+                   r.number, r.flow, d[23], played, text));
+  endfunction
+
   function automatic void compare_reply(reply_t r, bytes_t d, int f);
     string ctr_names [7];
     if (r.global_read) ctr_names = '{"unmatched_a", "unmatched_b", "errored_a", "errored_b",
@@ -485,11 +506,12 @@ module waitara_sps_tb;
       return;
     end
     if (f != r.out_flow) fail($sformatf("reply to command %0d on out_flow %0d, expected %0d", r.number, f, r.out_flow));
-    for (int i = 0; i < 24; i++)
+    for (int i = 0; i < 23; i++)
       if (d[i] != r.data[i]) begin
         fail($sformatf("reply to command %0d: byte %0d is %02h, expected %02h", r.number, i, d[i], r.data[i]));
         break;
       end
+    check_service(r, d);
     for (int i = 0; i < 7; i++) begin
       int unsigned v = get32(d, 24 + 4*i);
       if (!r.counters) begin
@@ -1097,6 +1119,8 @@ module waitara_sps_tb;
   bit started = 0;
 
   task automatic finish_run();
+    // The last reads of a run are judged only once their counter bounds are final.
+    for (int n = 0; n < 2 * PARSE_SLACK && reply_cmp.size() > 0; n++) @(posedge clk_core);
     finishing = 1;
     while (model.issues.size() > 0) fail({"bench: ", model.issues.pop_front()});
     info($sformatf("%0d media packets and %0d replies checked; first beat %0d to %0d cycles after due; ring peak %0d and %0d words",
