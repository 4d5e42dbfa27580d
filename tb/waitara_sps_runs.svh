// Runs of the Waitara-SPS testbench, one task for each +test name

  function automatic void figures();
    int lost = 0;
    foreach (good_flow[id]) if (!out_count.exists(id)) lost++;
    $display("FIGURE output_beat_pct %0d", due_beats > 0 ? int'(100 * ontime_beats / due_beats) : 0);
    $display("FIGURE lost_packets %0d", lost);
    $display("FIGURE repeated_packets %0d", repeated);
    $display("FIGURE reordered_packets %0d", reordered);
    info($sformatf("%0d of %0d due beats on time", ontime_beats, due_beats));
  endfunction

  function automatic void expect_no_overflow(const ref bytes_t rd [FLOWS]);
    for (int f = 0; f < FLOWS; f++)
      if (ctr(rd[f], C_OVF_A) != 0 || ctr(rd[f], C_OVF_B) != 0)
        fail($sformatf("flow %0d dropped frames for space: overflow_a %0d, overflow_b %0d",
                       f, ctr(rd[f], C_OVF_A), ctr(rd[f], C_OVF_B)));
  endfunction

  task automatic at_time(real t_ns);
    wait_until(t_ns);
  endtask

  // frames of every flow that the model counts as discarded for space on one path
  function automatic int unsigned overflows(int p);
    int unsigned n = 0;
    for (int f = 0; f < FLOWS; f++) n += model.fc[f][p ? C_OVF_B : C_OVF_A].lo;
    return n;
  endfunction

  // Sustained load: both paths at 10 Gb/s with 64-byte frames on every flow, path B 40 us
  // behind path A, path A failing mid-flow, short out_ready lows and a 2 us pause
  task automatic run_workload();
    bytes_t rd [FLOWS], gr;
    real t0, t_end;
    power_on(64);
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = SKEW_40US;
      cfg[f] = make_entry(f, 4000, (f % 2 == 0) ? 3500 : 0, REGION * f, REGION);
      write_flow(f, cfg[f]);
    end
    rdy_mode = 1;
    rdy_low_pm = 20;
    rdy_low_max = 3;
    t0 = $realtime + 200.0;
    measure = 1;
    t_end = stream(t0, 2040, ALL, 60, 60, 1.0);
    fork
      begin
        at_time(t0 + 60000.0);
        rdy_pause = 175;
      end
      begin
        at_time(t0 + 1200.0 * wire_ns(60) + 30.0);
        path_down[0] = 1;
        info("path A fails");
      end
    join
    at_time(t_end + SKEW_40US);
    drain();
    measure = 0;
    rdy_mode = 0;
    read_all(rd, gr);
    expect_no_overflow(rd);
    figures();
  endtask

  // A lone copy is timed on the early path's base: single drops on the early path, then
  // path A fails for good (the early path of the lower half of the flows, the late one of
  // the rest). The last flow holds the jitter case: delay 3,600, offset 3,000, packet N
  // bad on A and good on B 20 cycles later than the offset, and later N bad on both.
  task automatic run_lone_copy();
    bytes_t rd [FLOWS], gr;
    real t0, t_end, tj;
    int nj, sent_last;
    int last = FLOWS - 1;
    power_on(48);
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = f < FLOWS / 2 ? SKEW_40US : -SKEW_40US;
      if (f == last) skew_ns[f] = 3000.0 * period_core;
      cfg[f] = make_entry(f, f == last ? 3600 : 4000,
                          (f % 2 == 0 || f == last) ? int'(skew_ns[f] / period_core) : 0,
                          REGION * f, REGION);
      write_flow(f, cfg[f]);
    end
    band_check = 1;
    fault_mode = 1;
    t0 = $realtime + 200.0;
    t_end = stream(t0, 1300, ALL >> 1, 60, 60, 0.9);
    fault_mode = 0;

    // The last flow at a low rate. B's copy of N comes 20 cycles late and ahead of N+1, so
    // it waits at B's head, not yet due, when A's bad N falls due. It must play then. When
    // both copies of N are bad, both go without a count and N is lost.
    nj = 0;
    sent_last = 0;
    for (tj = t0 + 1000.0; tj < t0 + 60000.0; tj += 4000.0) begin
      real ta = tj, tb = tj + skew_ns[last];
      if (nj == 8 || nj == 11) begin
        tb += 20.0 * period_core;
        void'(emit(last, next_seq[last], 60, ta, tb, IMP_BAD_UDP, nj == 8 ? IMP_NONE : IMP_BAD_UDP));
        next_seq[last]++;
        sent_last++;
        ta += wire_ns(60);
        tb += wire_ns(60);
      end
      void'(emit(last, next_seq[last], 60, ta, tb));
      next_seq[last]++;
      sent_last++;
      nj++;
    end

    at_time(t0 + 70000.0 + 17.0);
    path_down[0] = 1;
    info("path A fails");
    at_time(t_end + SKEW_40US);
    drain();
    read_all(rd, gr);
    info($sformatf("lone copies %0d, latest %0d cycles; twins latest %0d cycles", lone_count,
                   lone_lat_max, twin_lat_max));
    if (lone_count == 0) fail("no lone copy was played");
    else if (lone_lat_max > twin_lat_max + 10)
      fail($sformatf("a lone copy left %0d cycles after its due time, twins at most %0d: not on the early path's base",
                     lone_lat_max, twin_lat_max));

    // every packet of the last flow but the doubly bad one plays, with one duplicate each
    if (ctr(rd[last], C_PLAYED) != sent_last - 1 || ctr(rd[last], C_DUP) != sent_last - 1 ||
        ctr(rd[last], C_LOST) != 1)
      fail($sformatf("flow %0d: played %0d, duplicates %0d, lost %0d; expected %0d, %0d and 1",
                     last, ctr(rd[last], C_PLAYED), ctr(rd[last], C_DUP), ctr(rd[last], C_LOST),
                     sent_last - 1, sent_last - 1));
  endtask

  // Sequence numbers: random starts after reset and after a table write, a sender
  // restart with a backward jump, both paths down across more than 2^15 numbers, gaps,
  // and path A trailing path B's plays
  task automatic run_seqnum();
    bytes_t rd [FLOWS], gr;
    real t;
    power_on(40);
    // flows 0 to 3: B behind A, starting just behind 0 or just short of the wrap;
    // flows 4 to 7: B ahead of A
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = (f < 4 ? 1000.0 : -1000.0) * period_core;
      if (f < 2) next_seq[f] = 16'(65536 - rand_range(1, 1024));
      else if (f < 4) next_seq[f] = 16'(65536 - rand_range(1, 8));
    end
    configure_all(1500);

    // after reset
    t = stream($realtime + 200.0, 400, ALL, 60, 60, 0.6);

    // flows 0 to 3 stop, drain and get their entries written again; the others go on
    at_time(t);
    t = stream(t, 400, 8'hF0, 60, 60, 0.6);
    for (int f = 0; f < 4; f++)
      while (model.flow_holds(f) || !model.flow_idle_hi(f)) core_edges(16);
    for (int f = 0; f < 4; f++) write_flow(f, cfg[f]);
    for (int f = 0; f < 4; f++)
      if (f < 2) next_seq[f] = next_seq[f] - 16'(rand_range(1, 1024));
      else next_seq[f] = 16'(rand32());
    if ($realtime > t) t = $realtime;
    t = stream(t, 300, ALL, 60, 60, 0.6);

    // a sender restart, an outage of 40,000 numbers at once and one after both paths
    // went quiet, and gaps of 3,000
    next_seq[4] -= 16'd5000;
    next_seq[5] += 16'd40000;
    next_seq[1] += 16'd3000;
    next_seq[7] += 16'd3000;
    t = stream(t, 200, 8'hBF, 60, 60, 0.6);
    next_seq[6] += 16'd40000;
    t = stream(t + 20000.0, 300, ALL, 60, 60, 0.6);
    at_time(t);
    drain();
    path_a_behind();
    read_all(rd, gr);
  endtask

  // Path A trails on flow 5. First path B leads by the delay of 200 cycles plus half the
  // packet spacing, with the nominal offset set to match, so each packet plays from B
  // alone and its copy on A comes midway between two plays of B, one number behind the
  // expected one and already due. Rule 2 must drop that copy as a duplicate and keep the
  // flow synchronized. Then B falls silent and the sender restarts 5,000 numbers back on
  // A alone. Nothing on B can drop that far head, so it must end the synchronization
  // (rule 1) and the flow must carry on from it.
  task automatic path_a_behind();
    localparam int FLOW = 5;
    localparam int DELAY = 200;
    localparam int PAIRS = 16;
    localparam int ALONE = 4;
    localparam int RESTARTED = 8;
    localparam real STEP_NS = 2000.0;
    bytes_t was, got;
    int repeated_before = repeated;
    real t;
    skew_ns[FLOW] = -(real'(DELAY) * period_core + STEP_NS / 2.0);
    cfg[FLOW] = make_entry(FLOW, DELAY, int'(skew_ns[FLOW] / period_core), REGION * FLOW, REGION);
    write_flow(FLOW, cfg[FLOW]);
    command(8'h02, FLOW, null, 3, 0.0, 0, was);

    t = send_run(FLOW, $realtime + 200.0, PAIRS, STEP_NS);
    for (int i = 0; i < ALONE + RESTARTED; i++) begin
      if (i == ALONE) next_seq[FLOW] -= 16'd5000;
      send_packet(FLOW, t + real'(i) * STEP_NS, IMP_NONE, IMP_SKIP);
    end
    drain();

    command(8'h02, FLOW, null, 3, 0.0, 0, got);
    expect_counts(got, FLOW, '{C_PLAYED, C_LOST, C_DUP},
                  '{ctr(was, C_PLAYED) + PAIRS + ALONE + RESTARTED, ctr(was, C_LOST),
                    ctr(was, C_DUP) + PAIRS},
                  "path A behind path B, then alone across a restart");
    if (repeated != repeated_before)
      fail($sformatf("%0d packets left twice while path A trailed path B",
                     repeated - repeated_before));
  endtask

  // Every flow with 1,510-byte frames at line rate, B 40 us behind A: nothing dropped for space
  task automatic run_long_frames();
    bytes_t rd [FLOWS], gr;
    real t0, t;
    power_on(64);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = SKEW_40US;
    configure_all(3600);
    t0 = $realtime + 200.0;
    t = stream(t0, 96, ALL, 1506, 1506, 1.0);

    // the longest frame taken, and one byte more discarded
    void'(emit(3, next_seq[3], 1518, t, t + SKEW_40US));
    next_seq[3]++;
    t += wire_ns(1518);
    void'(emit(4, next_seq[4], 1506, t, t + SKEW_40US, IMP_OVERSIZE, IMP_OVERSIZE, 1519, 1519));
    next_seq[4]++;
    t += wire_ns(1519);
    t = stream(t, 16, ALL, 1506, 1506, 1.0);
    at_time(t + SKEW_40US);
    drain();
    read_all(rd, gr);
    expect_no_overflow(rd);
  endtask

  // Back pressure: out_ready random every cycle under mixed lengths, then toggling every
  // cycle, then out_ready low inside a long packet until the ring overflows
  task automatic run_backpressure();
    bytes_t rd [FLOWS], gr;
    real t0, t;
    int unsigned overflow_before, overflow_after;
    power_on(64);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = 100.0 * period_core;
    configure_all(2400);
    model.merge_slack = 1000000;
    rdy_mode = 2;
    rdy_high_pm = 650;
    idle_noise = 1;
    t = stream($realtime + 200.0, 150, ALL, 60, 600, 0.5);
    at_time(t);
    drain();

    // out_ready toggling every cycle, one cycle held halfway to swap its phase
    rdy_mode = 3;
    t0 = $realtime + 200.0;
    t = stream(t0, 160, ALL, 60, 600, 0.3);
    at_time((t0 + t) / 2.0);
    rdy_hold = 1;
    at_time(t);
    drain(30000);
    rdy_mode = 0;

    // The first packet, 1,510 bytes from path A, is held after one to three beats for
    // 46 us while line-rate frames fill path A's ring behind it. The frames of 200 to 700
    // bytes would spread over most of the held packet if it lost its space. The 1,510-byte
    // frames after them surely find the ring full and must be discarded whole.
    overflow_ok = 1;
    t = stream($realtime + 200.0, 30, ALL, 1506, 1506, 1.0);
    t = stream(t, 80, ALL, 200, 700, 1.0);
    t = stream(t, 25, ALL, 1506, 1506, 1.0);
    hold_cycles = 4000;
    hold_after = rand_range(1, 3);
    while (hold_after > 0) core_edges(1);
    overflow_before = overflows(0);
    info($sformatf("out_ready held inside packet id %0d", hold_id));
    while (rdy_pause > 0) core_edges(1);
    overflow_after = overflows(0);
    info($sformatf("out_ready released: %0d frames found the ring of path A full, ring peak %0d words on A, %0d on B (model bound)",
                   overflow_after - overflow_before, model.ring_peak[0], model.ring_peak[1]));
    if (overflow_after == overflow_before) fail("bench: the ring of path A did not fill during the pause");
    at_time(t);
    drain();
    overflow_ok = 0;
    if (!out_count.exists(hold_id)) fail($sformatf("the packet held in its read, id %0d, never came", hold_id));
    read_all(rd, gr);

    // the rise of out_ready after a stall, on either phase, with frames whose last word
    // is full and with frames whose last word gives one beat
    stall_drain(600, 60);
    stall_drain(601, 60);
    stall_drain(600, 66);
    stall_drain(601, 66);
    stall_drain(600, 72);
    stall_drain(601, 72);
    stall_random();
  endtask

  // A stall under load. After a core reset flows 0 to 7 take turns at line rate with
  // frames of the given length, B 200 ns behind A, and out_ready goes low for the given
  // number of cycles from 10 cycles after the first packet falls due. Once it rises the
  // backlog must leave at the read rate (drain_watch).
  task automatic stall_drain(int stall, int length);
    localparam int  FLOWS_USED = 8;
    localparam int  DELAY = 1500;
    localparam int  ENTRIES = 128;
    localparam int  FRAMES = 600;
    localparam int  STALL_AFTER = 10;
    localparam real B_LAG_NS = 200.0;
    bytes_t rd [FLOWS], gr, got;
    bit [15:0] first;
    longint arrival;
    real t;
    int held_peak = 0;
    int words_peak = 0;
    bit sampling = 1;
    core_reset_idle();
    read_credit_peak = 0;
    for (int f = 0; f < FLOWS_USED; f++) begin
      skew_ns[f] = B_LAG_NS;
      cfg[f] = make_entry(f, DELAY, 0, ENTRIES * f, ENTRIES);
      write_flow(f, cfg[f]);
    end

    // traffic
    t = $realtime + 200.0;
    first = next_seq[0];
    for (int i = 0; i < FRAMES; i++) begin
      int f = i % FLOWS_USED;
      real ta = t + real'(i) * wire_ns(length);
      void'(emit(f, next_seq[f], length, ta, ta + B_LAG_NS));
      next_seq[f]++;
    end

    // storage held, high bounds of the model
    fork
      while (sampling) begin
        @(posedge clk_core);
        for (int p = 0; p < 2; p++) begin
          if (model.ring_hi_used[p] > words_peak) words_peak = model.ring_hi_used[p];
          for (int f = 0; f < FLOWS_USED; f++)
            if (model.region_hi[f][p] > held_peak) held_peak = model.region_hi[f][p];
        end
      end
    join_none

    // the stall, from the first packet's due time on the port time base
    arrival = -1;
    while (arrival < 0) begin
      @(posedge clk_core);
      arrival = arrival_of(0, 0, first);
    end
    while (core_cycle < arrival + DELAY + STALL_AFTER) @(posedge clk_core);
    drain_low = 0;
    drain_armed = 1;
    rdy_pause = stall;
    at_time(t + real'(FRAMES) * wire_ns(length) + B_LAG_NS);
    drain();

    if (drain_armed || drain_low != stall)
      fail($sformatf("bench: out_ready was low for %0d cycles of a stall of %0d", drain_low, stall));
    else if (drain_on)
      fail($sformatf("drain: packets due before out_ready rose at cycle %0d never all left", drain_rise));
    else
      info($sformatf("drain: after the stall of %0d cycles out_valid stayed high for %0d cycles from the rise",
                     stall, drain_busy_cycles));
    drain_armed = 0;
    drain_on = 0;
    drain_busy = 0;
    sampling = 0;
    info($sformatf("stall of %0d cycles with %0d-byte frames: at most %0d of a region's %0d entries and %0d ring words held on a path, %0d idle cycles excused at once",
                   stall, length, held_peak, ENTRIES, words_peak, read_credit_peak));

    // every packet played once, its twin dropped
    read_all(rd, gr);
    for (int f = 0; f < FLOWS_USED; f++) begin
      got = rd[f];
      expect_counts(got, f, '{C_PLAYED, C_LOST, C_DUP, C_OVF_A, C_OVF_B},
                    '{FRAMES / FLOWS_USED, 0, FRAMES / FLOWS_USED, 0, 0},
                    $sformatf("stall of %0d cycles", stall));
    end
  endtask

  // Stalls of random length at random times under line-rate traffic of mixed lengths,
  // out_ready high between the stalls. Three frames in four are 65 to 112 bytes with a
  // last word of 1 to 16 bytes, the others 60 to 600 bytes.
  task automatic stall_random();
    localparam int  DELAY = 1500;
    localparam int  ENTRIES = 128;
    localparam int  FRAMES = 400;
    localparam int  STALLS = 12;
    localparam real B_LAG_NS = 200.0;
    bytes_t rd [FLOWS], gr, got;
    int sent [FLOWS];
    string lengths = "";
    real t;
    core_reset_idle();
    read_credit_peak = 0;
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = B_LAG_NS;
      cfg[f] = make_entry(f, DELAY, 0, ENTRIES * f, ENTRIES);
      write_flow(f, cfg[f]);
      sent[f] = 0;
    end

    // traffic
    t = $realtime + 200.0;
    for (int i = 0; i < FRAMES; i++) begin
      int f = rand_range(0, FLOWS - 1);
      int length = chance(750) ? 32 * rand_range(2, 3) + rand_range(1, 16) : rand_range(60, 600);
      void'(emit(f, next_seq[f], length, t, t + B_LAG_NS));
      next_seq[f]++;
      sent[f]++;
      t += wire_ns(length);
    end

    // stalls, the first once packets fall due
    core_edges(DELAY + 100);
    for (int k = 0; k < STALLS; k++) begin
      int stall = rand_range(1, 300);
      core_edges(rand_range(50, 500));
      rdy_pause = stall;
      lengths = {lengths, $sformatf(" %0d", stall)};
      while (rdy_pause > 0) core_edges(1);
    end
    at_time(t + B_LAG_NS);
    drain();
    info($sformatf("random stalls of%s cycles, %0d idle cycles excused at once", lengths, read_credit_peak));

    read_all(rd, gr);
    for (int f = 0; f < FLOWS; f++) begin
      got = rd[f];
      expect_counts(got, f, '{C_PLAYED, C_LOST, C_DUP, C_OVF_A, C_OVF_B},
                    '{sent[f], 0, sent[f], 0, 0}, "random stalls");
    end
  endtask

  // Management on both paths during line-rate media, out_ready toggling: every command
  // gets a reply or a counted drop, replies keep within the output's timing
  task automatic run_mgmt_load();
    bytes_t rd [FLOWS], gr, got;
    real t0, t_end;
    bit [15:0] first;
    int dropped;
    power_on(64);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = 875.0 * period_core;
    configure_all(1500);
    model.merge_slack = 4096;
    rdy_mode = 1;
    rdy_low_pm = 40;
    rdy_low_max = 6;
    t0 = $realtime + 200.0;
    t_end = stream(t0, 3000, ALL, 60, 60, 1.0);
    while ($realtime < t0 + 180000.0) begin
      int r = rand_range(0, 99);
      int f = rand_range(0, FLOWS - 1);
      real sk = real'(rand_range(-2000, 2000));
      flow_entry e;
      if ($realtime > t0 + 90000.0 && $realtime < t0 + 100000.0) begin
        // a burst that overflows both request queues while the output is held
        model.loose_begin();
        first = proc_number;
        rdy_pause = 600;
        for (int i = 0; i < 8; i++) begin
          send_request(proc_number, (i % 2) ? 8'h02 : 8'h00, (i % 2) ? 8'd20 : 8'd0, null, 3, 100.0,
                       $realtime);
          proc_number++;
        end
        core_edges(4000);
        model.loose_end();
        command(8'h03, 0, null, 3, 0.0, 0, got);
        dropped = ctr(got, G_MDROP_A) + ctr(got, G_MDROP_B);
        info($sformatf("burst of 8 commands on both paths: %0d dropped for a full queue", dropped));
        if (ctr(got, G_MDROP_A) == 0) fail("no management frame of the burst was dropped on path A");
        continue;
      end
      if (r < 35) cmd(8'h02, f, null, 0, 3, sk);
      else if (r < 55) cmd(8'h03, 0, null, 0, 3, sk);
      else if (r < 70) write_flow(f, cfg[f], 0, 0, 3, sk);
      else if (r < 80) begin
        e = cfg[f].copy();
        e.size = e.size - 11'd1;
        write_flow(f, e, 0, 1, 3, sk);
      end else if (r < 90) cmd(8'(rand_range(4, 255)) & 8'h7F | 8'h04, f, null, 2, 3, sk);
      else cmd(8'h02, rand_range(FLOWS, 255), null, 2, 3, sk);
      core_edges(rand_range(0, 200));
    end
    at_time(t_end);
    drain();
    rdy_mode = 0;
    read_all(rd, gr);
  endtask

  // Commands on both paths 40 us apart, each way round: one execution and one reply each,
  // in order; the number wraps; a processor restart; core resets while numbers are high
  task automatic run_mgmt_skew();
    bytes_t rd [FLOWS], gr, got;
    real t;
    power_on(64);
    for (int f = 0; f < 2; f++) begin
      skew_ns[f] = SKEW_40US;
      cfg[f] = make_entry(f, 4000, 3500, REGION * f, REGION);
      write_flow(f, cfg[f]);
    end
    t = stream($realtime + 200.0, 250, 8'h03, 60, 60, 0.1);
    for (int i = 0; i < 40; i++) begin
      int f = rand_range(0, FLOWS - 1);
      real sk = i < 26 ? SKEW_40US : -SKEW_40US;
      case (rand_range(0, 3))
        0: cmd(8'h02, f, null, 0, 3, sk);
        1: cmd(8'h03, 0, null, 0, 3, sk);
        2: if (f < 2) write_flow(f, cfg[f], 0, 0, 3, sk);
           else write_flow(f, make_entry(f, rand_range(100, 9000), rand_range(-4000, 4000),
                                         REGION * f, rand_range(0, REGION), rand_range(0, 1)), 0, -1, 3, sk);
        default: cmd(8'h01, FLOWS + f, make_entry(f, 100, 0, 0, 10, 0), 2, 3, sk);
      endcase
    end
    at_time(t + SKEW_40US);
    drain();

    // the command number wraps, reached in two steps that are each newer
    proc_number = 16'd32800;
    cmd(8'h03, 0, null, 0);
    proc_number = 16'd65526;
    for (int i = 0; i < 16; i++) cmd(8'h03, 0, null, 0);

    // a processor restart: the number is remembered for 1 ms of silence, then forgotten
    proc_number = 16'd20000;
    for (int i = 0; i < 4; i++) cmd(8'h02, i, null, 0);
    core_edges(86000);
    reply_seen.delete(1);
    send_request(16'd1, 8'h03, 8'h00, null, 3, 0.0, $realtime);
    core_edges(1000);
    if (reply_seen.exists(1)) fail("a stale command was executed before 1 ms of silence");
    core_edges(89000);
    proc_number = 16'd1;
    for (int i = 0; i < 4; i++) cmd(8'h02, i, null, 0);

    // a core reset while the numbers are high: the first command after it, at the first
    // cycle the port takes it, carries an older number and is executed
    proc_number = 16'd30000;
    for (int i = 0; i < 3; i++) cmd(8'h03, 0, null, 0);
    align_ready[0] = 1;
    align_ready[1] = 1;
    settle_mgmt();
    apply_reset(1, 0, 0, 32);
    proc_number = 16'd29000;
    cmd(8'h03, 0, null, 0, 3, 0.0, 1);

    // the same with the processor past 32,768, older than 0, carrying on from its number
    proc_number = 16'd40000;
    for (int i = 0; i < 2; i++) cmd(8'h03, 0, null, 0);
    settle_mgmt();
    apply_reset(1, 0, 0, 32);
    cmd(8'h03, 0, null, 0, 3, 0.0, 1);
    for (int f = 0; f < 2; f++) write_flow(f, cfg[f]);
    t = stream($realtime + 200.0, 40, 8'h03, 60, 60, 0.1);
    at_time(t + SKEW_40US);
    drain();
    read_all(rd, gr);
  endtask

  // A live flow's region cannot move; it moves by disable, drain, rewrite, enable while
  // the other flows run. Also bad requests, a full region, a region of size 0 and two
  // entries with one key. Flows 0 to 4 carry media, flow 3 moves into the region of
  // flow 7, flow 5 has a region of size 0, flow 6 holds flow 2's key and flow 7 gets
  // four entries at the place flow 3 left. Last, flow 2 shrinks to three entries.
  task automatic run_region();
    bytes_t rd [FLOWS], gr, got, was;
    real t0, t;
    flow_entry e;
    int moved = REGION * (FLOWS - 1);
    intent_check = 0;
    power_on(64);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = 1750.0 * period_core;
    for (int f = 0; f < 6; f++) begin
      cfg[f] = make_entry(f, 2000, 1750, REGION * f, REGION);
      if (f == 5) cfg[f].size = 0;
      write_flow(f, cfg[f]);
    end
    // flow 6 carries flow 2's key: flow 2, the lower index, takes its frames
    e = make_entry(2, 2000, 1750, REGION * 6, REGION);
    write_flow(6, e);

    // bad requests
    write_flow(7, make_entry(7, 3000, 0, 1000, 100, 0), 0, 2);
    write_flow(7, make_entry(7, 3000, 0, 0, 1025, 0), 0, 2);
    cmd(8'h00, 1, null, 2);
    cmd(8'h04, 1, null, 2);
    cmd(8'h81, 1, null, 2);
    cmd(8'hFF, 1, null, 2);
    cmd(8'h02, FLOWS, null, 2);
    cmd(8'h02, 200, null, 2);
    cmd(8'h01, 31, make_entry(0, 10, 0, 0, 1), 2);

    t0 = $realtime + 200.0;
    t = stream(t0, 1800, 8'h3F, 60, 60, 0.8);

    at_time(t0 + 3000.0 * period_core);
    e = cfg[3].copy();
    e.base = 10'(moved);
    write_flow(3, e, 0, 1);
    core_edges(500);
    e = cfg[3].copy();
    e.enable = 0;
    write_flow(3, e, 1, 0);
    core_edges(100);
    e.base = 10'(moved);
    write_flow(3, e, 0, 1);
    while (model.flow_holds(3) || !model.flow_idle_hi(3)) core_edges(16);
    core_edges(400);
    write_flow(3, e, 0, 0);
    e.enable = 1;
    write_flow(3, e, 1, 0);
    at_time(t);
    drain();

    // flow 2 shrinks to three entries at its own base
    e = cfg[2].copy();
    e.enable = 0;
    write_flow(2, e);
    while (model.flow_holds(2) || !model.flow_idle_hi(2)) core_edges(16);
    core_edges(400);
    e.size = 3;
    write_flow(2, e);
    e.enable = 1;
    write_flow(2, e);
    command(8'h02, 2, null, 3, 0.0, 0, was);

    // Regions of four entries (flow 7) and three (flow 2) against a burst of ten frames
    // of each flow on each path, all within the delay. Three more of each come once the
    // burst has played.
    cfg[7] = make_entry(7, 3000, 1750, REGION * 3, 4);
    write_flow(7, cfg[7]);
    t = stream($realtime + 200.0, 20, 8'h84, 60, 60, 1.0);
    t = stream(t + 60000.0, 6, 8'h84, 60, 60, 1.0);
    at_time(t + skew_ns[7]);
    drain();
    read_all(rd, gr);
    if (ctr(rd[7], C_OVF_A) != 6 || ctr(rd[7], C_OVF_B) != 6)
      fail($sformatf("flow 7: overflow_a %0d and overflow_b %0d, expected 6 each",
                     ctr(rd[7], C_OVF_A), ctr(rd[7], C_OVF_B)));
    got = rd[2];
    expect_counts(got, 2, '{C_PLAYED, C_OVF_A, C_OVF_B},
                  '{ctr(was, C_PLAYED) + 6, ctr(was, C_OVF_A) + 7, ctr(was, C_OVF_B) + 7},
                  "region of three entries");
  endtask

  // Checksum and FCS errors on one copy and on both, bad copies with false sequence
  // numbers, gaps, a wrap, padding, zero UDP checksums, gaps inside frames, noise on idle
  // cycles, and frames that must be discarded
  task automatic run_errors();
    bytes_t rd [FLOWS], gr;
    real t0, t;
    impair_t kinds [15] = '{IMP_VLAN, IMP_SRC, IMP_DST, IMP_PORT, IMP_TPID, IMP_ETYPE, IMP_IHL,
                            IMP_MF, IMP_FRAG, IMP_PROTO, IMP_UDPLEN, IMP_RTPVER, IMP_RUNT,
                            IMP_OVERSIZE, IMP_MGMT_ETYPE};
    power_on(64);
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = real'(rand_range(-2000, 2000)) * period_core;
      cfg[f] = make_entry(f, 2500, (f % 2 == 0) ? int'(skew_ns[f] / period_core) : 0, REGION * f, REGION);
      write_flow(f, cfg[f]);
    end
    next_seq[5] = 16'd65500;
    idle_noise = 2;
    gap_pm = 250;
    pad_pm = 100;
    zero_pm = 200;
    fault_mode = 2;
    t0 = $realtime + 200.0;
    t = stream(t0, 800, ALL, 60, 200, 0.7);
    for (int i = 0; i < 45; i++)
      junk(i % 2, t0 + real'(rand_range(0, int'(t - t0))), kinds[i % 15], i >= 30 && i < 34);
    at_time(t + 2000.0 * period_core);
    drain();
    read_all(rd, gr);
    bad_not_stored();
    length_wrap();
    bad_after_disable();
  endtask

  // A core reset with no command in flight, then a wait until both ports take frames
  task automatic core_reset_idle();
    settle_mgmt();
    apply_reset(1, 0, 0, 32);
    core_edges(20);
  endtask

  function automatic void expect_counts(const ref bytes_t got, input int f, input int index [],
                                        input int unsigned value [], input string where);
    string names [7] = '{"played", "lost", "duplicates", "bad_a", "bad_b", "overflow_a", "overflow_b"};
    foreach (index[i])
      if (ctr(got, index[i]) != value[i])
        fail($sformatf("%s: flow %0d %s is %0d, expected %0d", where, f, names[index[i]],
                       ctr(got, index[i]), value[i]));
  endfunction

  // Bad copies that find their region full count as overflows only. Flow 0 has a region
  // of size 0 and gets six packets, every A copy with a bad IPv4 checksum and every other
  // B copy with a bad UDP checksum. Flow 1 has two entries, filled by two good packets
  // held for 3,000 cycles, so the four bad ones after them find the region full.
  task automatic bad_not_stored();
    bytes_t got;
    int unsigned id;
    real t;
    core_reset_idle();
    skew_ns[0] = 0.0;
    skew_ns[1] = 0.0;
    cfg[0] = make_entry(0, 200, 0, 0, 0);
    cfg[1] = make_entry(1, 3000, 0, REGION, 2);
    write_flow(0, cfg[0]);
    write_flow(1, cfg[1]);

    t = $realtime + 200.0;
    for (int i = 0; i < 6; i++) begin
      real ti = t + 1000.0 * real'(i);
      id = emit(0, next_seq[0], 60, ti, ti, IMP_BAD_IP, i % 2 ? IMP_BAD_UDP : IMP_NONE);
      meant(id, CL_OVERFLOW);
      next_seq[0]++;
      id = emit(1, next_seq[1], 60, ti + 500.0, ti + 500.0, i < 2 ? IMP_NONE : IMP_BAD_IP,
                i < 2 ? IMP_NONE : IMP_BAD_UDP);
      if (i >= 2) meant(id, CL_OVERFLOW);
      next_seq[1]++;
    end
    drain();

    command(8'h02, 0, null, 3, 0.0, 0, got);
    expect_counts(got, 0, '{C_BAD_A, C_BAD_B, C_OVF_A, C_OVF_B}, '{0, 0, 6, 6}, "region of size 0");
    command(8'h02, 1, null, 3, 0.0, 0, got);
    expect_counts(got, 1, '{C_PLAYED, C_BAD_A, C_BAD_B, C_OVF_A, C_OVF_B}, '{2, 0, 0, 4, 4},
                  "region of two entries");
  endtask

  // IPv4 total length 14 against a UDP length of 65,530, then 19 against 65,535, each
  // with a right IPv4 checksum and a zero UDP checksum. 20 plus the UDP length equals the
  // total length only modulo 2^16, so every copy is bad. A good packet comes before and
  // after them.
  task automatic length_wrap();
    bytes_t got;
    real t;
    core_reset_idle();
    skew_ns[0] = 100.0 * period_core;
    cfg[0] = make_entry(0, 1000, 100, 0, REGION);
    write_flow(0, cfg[0]);

    t = $realtime + 200.0;
    send_packet(0, t);
    send_packet(0, t + 1000.0, IMP_LEN_WRAP, IMP_LEN_WRAP, 14, 14);
    send_packet(0, t + 2000.0, IMP_LEN_WRAP, IMP_LEN_WRAP, 19, 19);
    send_packet(0, t + 3000.0);
    drain();
    command(8'h02, 0, null, 3, 0.0, 0, got);
    expect_counts(got, 0, '{C_PLAYED, C_BAD_A, C_BAD_B}, '{2, 2, 2}, "lengths wrapping at 2^16");
  endtask

  // A 1,518-byte frame of flow 0 with a bad IPv4 checksum on path A, looked up while the
  // flow is enabled. A write on path B that disables the flow, keeping its region,
  // completes about 60 cycles before the frame's last word, so the frame is discarded
  // without a count.
  task automatic bad_after_disable();
    localparam int BEFORE_END = 60;
    bytes_t got, was;
    flow_entry e;
    tx_frame big;
    int unsigned id;
    longint write_end;
    core_reset_idle();
    skew_ns[0] = 100.0 * period_core;
    cfg[0] = make_entry(0, 1000, 100, 0, REGION);
    write_flow(0, cfg[0]);
    command(8'h02, 0, null, 3, 0.0, 0, was);
    id = emit(0, next_seq[0], 1518, $realtime + 200.0, 0.0, IMP_BAD_IP, IMP_SKIP);
    next_seq[0]++;
    meant(id, CL_DISCARDED);
    foreach (txq[0][i]) if (txq[0][i].pkt_id == id) big = txq[0][i];

    // the write's 8 words end BEFORE_END cycles before the last of the frame's 190
    after_sop(0, 190 - int'(real'(BEFORE_END) * period_core / RX_PERIOD_NS) - 8);
    e = cfg[0].copy();
    e.enable = 0;
    write_flow(0, e, 0, 0, 2);
    write_end = model.last_mgmt;
    drain();
    info($sformatf("flow 0 disabled %0d cycles before the last word of a frame that began %0d cycles before it",
                   big.eop_cycle - write_end, write_end - big.sop_cycle));
    command(8'h02, 0, null, 3, 0.0, 0, got);
    expect_counts(got, 0, '{C_BAD_A, C_OVF_A}, '{ctr(was, C_BAD_A), ctr(was, C_OVF_A)},
                  "frame ending after its flow's disable");
    cmd(8'h03, 0, null, 0);
    core_edges(2 * PARSE_SLACK);
  endtask

  // Receive resets: each alone mid-frame, both together, at the minimum length from a
  // random start, a frame or a command taken in the first cycle the port allows it, and
  // the reset edge swept across a frame's crossing
  task automatic run_resets_rx();
    bytes_t rd [FLOWS], gr, got;
    real t0, t;
    power_on(32);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = 1000.0 * period_core;
    configure_all(1500);
    align_ready[0] = 1;
    align_ready[1] = 1;
    t0 = $realtime + 200.0;
    t = stream(t0, 2100, ALL, 60, 60, 0.8);
    core_edges(2000);

    // path A alone, mid-frame; its next frame is taken in the first cycle
    after_sop(0, 3);
    apply_reset(0, 1, 0, 32);
    core_edges(1000);

    // path A alone, then a command on path A alone in the first cycle
    after_sop(0, 5);
    apply_reset(0, 1, 0, 32);
    command(8'h03, 0, null, 1, 0.0, 0, got, 1);
    core_edges(500);

    // path B alone, then a command on path B alone
    after_sop(1, 2);
    apply_reset(0, 0, 1, 32);
    command(8'h02, 3, null, 2, 0.0, 0, got, 1);
    core_edges(500);

    // both together
    after_sop(0, 6);
    apply_reset(0, 1, 1, 32);
    command(8'h03, 0, null, 2, 0.0, 0, got, 1);
    core_edges(500);

    // frames keep coming through a reset and start before the port is ready
    align_ready[0] = 0;
    after_sop(0, 4);
    apply_reset(0, 1, 0, 32);
    core_edges(500);
    align_ready[0] = 1;

    // the reset edge swept across a frame on path A, then on path B
    for (int k = 0; k < 24; k++) begin
      after_sop(0, k);
      apply_reset(0, 1, 0, 32, 0);
      core_edges(60);
    end
    for (int k = 0; k < 12; k++) begin
      after_sop(1, 2 * k);
      apply_reset(0, 0, 1, 32, 0);
      core_edges(60);
    end
    at_time(t + 1000.0 * period_core);
    drain();

    // a long frame on path A cut by its reset well after its start: counted as errored
    // at the reset, so a read on path B alone shows it before A sends again
    void'(emit(0, next_seq[0], 1500, $realtime + 50.0, 0.0, IMP_NONE, IMP_SKIP));
    next_seq[0]++;
    after_sop(0, 120);
    apply_reset(0, 1, 0, 32, 0);
    core_edges(300);
    cmd(8'h03, 0, null, 0, 2);
    drain();
    read_all(rd, gr);
  endtask

  task automatic reconfigure_all();
    for (int f = 0; f < FLOWS; f++) write_flow(f, cfg[f], 1);
  endtask

  // Core resets: alone mid-traffic at the minimum length, all three together, the first
  // command and out_ready change in the first cycle after; 69-byte frames at line rate
  // with B 40 us behind and a nominal offset, then B fails; the reset edge swept across
  // a frame's crossing
  task automatic run_resets_core();
    bytes_t rd [FLOWS], gr, got;
    real t0, t;
    intent_check = 0;
    power_on(32);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = SKEW_40US;
    configure_all(3600);
    align_ready[0] = 1;
    align_ready[1] = 1;
    t0 = $realtime + 200.0;
    t = stream(t0, 3000, ALL, 65, 65, 0.97);
    core_edges(5000);

    // core reset alone, numbers high before it
    proc_number = 16'd30000;
    cmd(8'h03, 0, null, 0);
    settle_mgmt();
    after_sop(0, 4);
    apply_reset(1, 0, 0, 32);
    proc_number = 16'd29000;
    cmd(8'h03, 0, null, 0, 3, 0.0, 1);
    reconfigure_all();
    core_edges(6000);
    path_down[1] = 1;
    info("path B fails");
    core_edges(3000);
    read_all(rd, gr);
    expect_no_overflow(rd);
    path_down[1] = 0;
    core_edges(3000);

    // all three together
    settle_mgmt();
    after_sop(1, 3);
    apply_reset(1, 1, 1, 32);
    cmd(8'h03, 0, null, 0, 3, 0.0, 1);
    reconfigure_all();
    at_time(t + SKEW_40US);
    drain();
    read_all(rd, gr);

    // the reset edge swept across one frame of flow 0 on path A
    skew_ns[0] = 0.0;
    for (int k = 0; k < 12; k++) begin
      cfg[0] = make_entry(0, 200, 0, 0, 16);
      settle_mgmt();
      t = $realtime + 50.0;
      void'(emit(0, next_seq[0], 65, t, t, IMP_NONE, IMP_SKIP));
      next_seq[0]++;
      after_sop(0, 2 * k);
      apply_reset(1, 0, 0, 32);
      write_flow(0, cfg[0], 0, 0, 3, 0.0);
      t = $realtime + 20.0;
      for (int i = 0; i < 2; i++) begin
        void'(emit(0, next_seq[0], 65, t, t));
        next_seq[0]++;
        t += wire_ns(65);
      end
      drain(5000);
      cmd(8'h03, 0, null, 0);
    end
    drain();
    read_all(rd, gr);
  endtask

  // One packet of flow f from base time t, path B skew_ns[f] after path A (before it when
  // negative); extra_a and extra_b hold one copy back further
  function automatic void send_packet(int f, real t, impair_t fa = IMP_NONE, impair_t fb = IMP_NONE,
                                      int arg_a = 0, int arg_b = 0, real extra_a = 0.0,
                                      real extra_b = 0.0);
    real ta = t + (skew_ns[f] < 0 ? -skew_ns[f] : 0.0) + extra_a;
    real tb = t + (skew_ns[f] > 0 ? skew_ns[f] : 0.0) + extra_b;
    void'(emit(f, next_seq[f], 60, ta, tb, fa, fb, arg_a, arg_b));
    next_seq[f]++;
  endfunction

  // count packets of flow f, one every step from t; returns the time of the next slot
  function automatic real send_run(int f, real t, int count, real step);
    for (int i = 0; i < count; i++) send_packet(f, t + real'(i) * step);
    return t + real'(count) * step;
  endfunction

  // The cases found by the merge models, one flow each and all at once, with light random
  // traffic on flow 7. Each flow starts at its own fraction of a microsecond, so
  // copies of different flows seldom queue behind each other at a MAC, and times are
  // chosen so that no outcome depends on a race of less than 40 cycles.
  task automatic run_merge_findings();
    bytes_t rd [FLOWS], gr;
    real t0, t, t_end;
    real start [FLOWS];
    bit [15:0] s;
    flow_entry e;
    int delay [FLOWS] = '{1000, 2000, 3063, 3063, 2000, 3000, 1000, 3000};
    power_on(64);
    for (int f = 0; f < FLOWS; f++) skew_ns[f] = 20000.0;
    skew_ns[0] = 100.0 * period_core;
    skew_ns[4] = -1000.0 * period_core;
    for (int f = 0; f < FLOWS; f++) begin
      cfg[f] = make_entry(f, delay[f], f == 5 ? 0 : int'(skew_ns[f] / period_core), REGION * f, REGION);
      if (f == 6) cfg[f] = make_entry(f, delay[f], -900, REGION * f, 8);
      write_flow(f, cfg[f]);
    end
    t0 = $realtime + 1000.0;
    for (int f = 0; f < FLOWS; f++) start[f] = t0 + 230.0 * real'(f);
    start[3] += 1000.0;
    t_end = stream(t0, 80, 8'h80, 60, 200, 0.1);

    // Flow 0: packet n plays from A while B's copy of n, garbled to n+1 and 40 cycles
    // late, meets A's bad copy of n+1. Both bad heads go and B's good n+1, 20 cycles
    // late, must play, with nothing counted lost. Then the same with the paths swapped.
    t = send_run(0, start[0], 10, 1000.0);
    s = next_seq[0];
    send_packet(0, t, IMP_NONE, IMP_SEQ, 0, int'(16'(s + 16'd1)), 0.0, 40.0 * period_core);
    send_packet(0, t + 1000.0, IMP_BAD_UDP, IMP_NONE, 0, 0, 0.0, 20.0 * period_core);
    t = send_run(0, t + 2000.0, 10, 1000.0);
    s = next_seq[0];
    send_packet(0, t, IMP_SEQ, IMP_NONE, int'(16'(s + 16'd1)), 0, 40.0 * period_core);
    send_packet(0, t + 1000.0, IMP_NONE, IMP_BAD_UDP);
    void'(send_run(0, t + 2000.0, 10, 1000.0));

    // Flow 1: old packets S to S+19, S+50 on B alone, then a sender restart back to S+20
    // 18 us later. B's old S+50 waits behind A's new S+20 to S+49 and meets A's new S+50
    // 28 us apart, more than the delay of 2,000 cycles, so the offset must stay at 1,750:
    // S+51 on A alone and S+52 on B alone must each fall due at their twin's time.
    s = next_seq[1];
    t = send_run(1, start[1], 20, 1000.0);
    next_seq[1] = s + 16'd50;
    send_packet(1, t, IMP_SKIP, IMP_NONE);
    next_seq[1] = s + 16'd20;
    t = send_run(1, t + 18000.0, 31, 1000.0);
    send_packet(1, t + 10000.0, IMP_NONE, IMP_SKIP);
    send_packet(1, t + 11000.0, IMP_SKIP, IMP_NONE);
    void'(send_run(1, t + 12000.0, 10, 1000.0));

    // Flows 2 and 3: a sender restart 20,000 numbers back and forward, B 20 us late and
    // the last five old packets lost on A, so A's new packets reach its head while B still
    // plays old ones. Afterwards one copy is lost on A and one on B.
    for (int f = 2; f < 4; f++) begin
      t = send_run(f, start[f], 20, 2000.0);
      for (int i = 0; i < 5; i++) send_packet(f, t + real'(i) * 2000.0, IMP_SKIP, IMP_NONE);
      if (f == 2) next_seq[f] -= 16'd20000;
      else next_seq[f] += 16'd20000;
      t += 10000.0;
      for (int i = 0; i < 60; i++)
        send_packet(f, t + real'(i) * 2000.0, i == 40 ? IMP_SKIP : IMP_NONE, i == 45 ? IMP_SKIP : IMP_NONE);
    end

    // Flow 4, B 1,000 cycles early: 1,024 numbers lost on both paths, the next packet on
    // B alone (1,024 ahead), then pairs whose A copy is 1,025 ahead but next to B's head
    t = send_run(4, start[4], 10, 1000.0);
    next_seq[4] += 16'd1024;
    send_packet(4, t, IMP_SKIP, IMP_NONE);
    void'(send_run(4, t + 1000.0, 10, 1000.0));

    // Flow 6, B 20 us late but a nominal offset of -900 and a delay of 1,000: A plays each
    // packet alone 100 cycles after it arrives, and every B copy is behind when it comes.
    // Rule 2 drops it at once, so a region of eight entries never overflows.
    void'(send_run(6, start[6], 60, 750.0));

    // Flow 5, B 20 us late and a nominal offset of 0: the flow synchronizes on A, which
    // plays n-1 and n alone while B's n waits behind B's copy of n-1, bad with a far
    // number. The entry is rewritten with the offset 1,750 before that copy falls due:
    // B's n must not play again. n+1 comes on B alone and must be timed on the new
    // offset. Later the entry is rewritten again (offset 1,600) while pairs flow.
    s = next_seq[5];
    send_packet(5, start[5], IMP_NONE, IMP_SEQ, 0, int'(16'(s + 16'd30000)));
    send_packet(5, start[5] + 1000.0);
    send_packet(5, start[5] + 60000.0, IMP_SKIP, IMP_NONE);
    void'(send_run(5, start[5] + 61000.0, 40, 1000.0));
    at_time(start[5] + 1000.0 + real'(delay[5]) * period_core + 5000.0);
    e = cfg[5].copy();
    e.offset = 1750;
    write_flow(5, e);
    at_time(start[5] + 80000.0);
    e.offset = 1600;
    write_flow(5, e);

    at_time(t0 + 250000.0);
    if (t_end > $realtime) at_time(t_end);
    drain();

    // Every flow rewritten to delay 2,000 and offset 1,750, B 20 us late: number n lost on
    // both paths, then n+1 bad on one path alone and late, n+2 on the other path alone,
    // n+3 on the first path alone. Rule 5 plays n+2, the bad n+1 is then behind and
    // dropped at once, and n+3 must still play at its due time. The second round swaps
    // the paths. A flow decided again on the flags of the head just dropped would drop
    // n+3 with it, which can only happen while no other flow asks for a grant, so the
    // flows start 150 ns (13 cycles) apart.
    for (int f = 0; f < FLOWS; f++) begin
      skew_ns[f] = 20000.0;
      e = cfg[f].copy();
      e.delay = 16'd2000;
      e.offset = 16'sd1750;
      write_flow(f, e);
    end
    for (int round = 0; round < 2; round++) begin
      t = $realtime + 1000.0;
      for (int f = 0; f < FLOWS; f++) begin
        real tf = t + 150.0 * real'(f);
        next_seq[f]++;
        if (round == 0) begin
          send_packet(f, tf + 2000.0, IMP_SKIP, IMP_BAD_UDP, 0, 0, 0.0, 3000.0);
          send_packet(f, tf + 4000.0, IMP_NONE, IMP_SKIP);
          send_packet(f, tf + 6000.0, IMP_SKIP, IMP_NONE);
        end else begin
          send_packet(f, tf + 2000.0, IMP_BAD_UDP, IMP_SKIP, 0, 0, 3000.0, 0.0);
          send_packet(f, tf + 4000.0, IMP_SKIP, IMP_NONE);
          send_packet(f, tf + 6000.0, IMP_NONE, IMP_SKIP);
        end
        void'(send_run(f, tf + 8000.0, 2, 2000.0));
      end
      at_time(t + 50000.0);
      drain();
    end

    read_all(rd, gr);
    expect_no_overflow(rd);
    if (repeated != 0 || reordered != 0)
      fail($sformatf("%0d packets left twice and %0d after a later packet of their flow", repeated, reordered));
    write_in_decision();
  endtask

  // Arrival of the copy of packet seq of flow f that the model holds on path p, or -1
  function automatic longint arrival_of(int f, int p, bit [15:0] seq);
    foreach (model.fifo[2*f+p][i])
      if (model.fifo[2*f+p][i].seq == seq) return model.fifo[2*f+p][i].arrival;
    return -1;
  endfunction

  // An entry write in the cycle of a flow's first decision must keep the synchronized
  // bit. Every flow, delay 300 and offset 0, gets A's 1000 alone at t0, B's 999 at
  // t0 + 100 and B's 1000 at t0 + 200, so A's 1000 plays at t0 + 300 and B's copies are
  // dropped behind it. A write of the same fields completes on path B about 300 cycles
  // after t0.
  //
  // The write and the decision cross from different receive clocks, so the write's start
  // steps by one receive period from flow to flow (8 steps, 4.5 core cycles), and each
  // round repeats the sweep a third of a core cycle later. 154 core cycles are 275
  // receive periods to within 0.2 ns, so the phases hold across a round. A wide sweep on
  // the RTL put the decision at write starts 3,432 to 3,447 ns after A's 1000.
  task automatic write_in_decision();
    localparam int DELAY = 300;
    localparam int ROUNDS = 3;
    localparam int STAGGER = 154;
    localparam real CENTRE_NS = 3440.0;
    bytes_t got;
    int unsigned id [FLOWS];
    int unsigned number [FLOWS];
    longint arrival [FLOWS];
    longint written [FLOWS];
    int replies_first, packets_first;
    int repeated_before = repeated;
    real t;
    for (int round = 0; round < ROUNDS; round++) begin
      core_reset_idle();
      for (int f = 0; f < FLOWS; f++) begin
        skew_ns[f] = 0.0;
        cfg[f] = make_entry(f, DELAY, 0, 32 * f, 32);
        write_flow(f, cfg[f]);
      end

      t = $realtime + 200.0 + real'(round) * period_core / 3.0;
      for (int f = 0; f < FLOWS; f++) begin
        real tf = t + real'(STAGGER * f) * period_core;
        id[f] = emit(f, 16'd1000, 60, tf, tf + 200.0 * period_core);
        void'(emit(f, 16'd999, 60, 0.0, tf + 100.0 * period_core, IMP_SKIP));
      end
      for (int f = 0; f < FLOWS; f++) begin
        real tf = t + real'(STAGGER * f) * period_core;
        arrival[f] = -1;
        while (arrival[f] < 0) begin
          @(posedge clk_core);
          arrival[f] = arrival_of(f, 0, 16'd1000);
        end
        at_time(tf + CENTRE_NS + RX_PERIOD_NS * (real'(f) - 3.5));
        number[f] = proc_number;
        write_flow(f, cfg[f], 0, 0, 2);
        written[f] = model.last_mgmt;
      end
      drain(5000);

      replies_first = 0;
      packets_first = 0;
      for (int f = 0; f < FLOWS; f++) begin
        longint start = media_start.exists(id[f]) ? media_start[id[f]] : -1;
        longint replied = reply_start.exists(int'(number[f])) ? reply_start[int'(number[f])] : -1;
        string where = $sformatf("write %0d cycles after A's 1000", written[f] - arrival[f]);
        command(8'h02, f, null, 3, 0.0, 0, got);
        expect_counts(got, f, '{C_PLAYED, C_DUP}, '{1, 2}, where);
        info($sformatf("flow %0d: %s, reply at %0d, packet at %0d, played %0d", f, where,
                       replied - arrival[f], start - arrival[f], ctr(got, C_PLAYED)));
        if (start >= 0 && replied >= 0) begin
          if (replied < start) replies_first++;
          else packets_first++;
        end
      end
      // the order of reply and packet flips beside the decision
      if (replies_first == 0 || packets_first == 0)
        fail($sformatf("bench: round %0d of entry writes does not span the decision: %0d replies before their packet, %0d after",
                       round, replies_first, packets_first));
    end
    if (repeated != repeated_before)
      fail($sformatf("%0d packets left twice after entry writes", repeated - repeated_before));
    core_edges(2 * PARSE_SLACK);
  endtask
