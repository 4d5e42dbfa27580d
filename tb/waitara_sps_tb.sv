`timescale 1ns/1ps
// Self-checking top-level testbench of waitara_sps
module waitara_sps_tb;
  import sps_model_pkg::*;
  import sps_tb_pkg::*;

  // A packet's first beat must leave within ALLOW usable cycles of its due time (see
  // tb/README.rst), and never more than EARLY cycles before it.
  localparam int  ALLOW      = 64;
  localparam int  EARLY      = 8;
  localparam real SKEW_40US  = 40000.0;
  localparam int  MAX_ERRORS = 25;
  // The ring gives one 32-byte word every other cycle, so a packet whose last word gives
  // one beat takes a cycle more to read than to send. Each such packet excuses one later
  // cycle without a beat from the timing count. At most READ_CREDIT are banked, and the
  // bank empties whenever the output idles with nothing due.
  localparam int  READ_CREDIT = 8;
  localparam int  REGION     = DESCRIPTORS / FLOWS;
  localparam bit [FLOWS-1:0] ALL = '1;

  // ports
  logic         clk_core   = 1'b0;
  logic         clk_rx_a   = 1'b0;
  logic         clk_rx_b   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_rx_a_n = 1'b1;
  logic         rst_rx_b_n = 1'b1;
  logic         rx_a_valid, rx_a_sop, rx_a_eop, rx_a_fcs_err;
  logic [63:0]  rx_a_data;
  logic [7:0]   rx_a_keep;
  logic         rx_b_valid, rx_b_sop, rx_b_eop, rx_b_fcs_err;
  logic [63:0]  rx_b_data;
  logic [7:0]   rx_b_keep;
  logic         out_valid;
  logic         out_ready  = 1'b0;
  logic         out_sop, out_eop, out_mgmt;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic [4:0]   out_flow;
  logic [7:0]   scan_out;

  waitara_sps dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_rx_a     (clk_rx_a),
    .rst_rx_a_n   (rst_rx_a_n),
    .rx_a_valid   (rx_a_valid),
    .rx_a_sop     (rx_a_sop),
    .rx_a_eop     (rx_a_eop),
    .rx_a_fcs_err (rx_a_fcs_err),
    .rx_a_data    (rx_a_data),
    .rx_a_keep    (rx_a_keep),
    .clk_rx_b     (clk_rx_b),
    .rst_rx_b_n   (rst_rx_b_n),
    .rx_b_valid   (rx_b_valid),
    .rx_b_sop     (rx_b_sop),
    .rx_b_eop     (rx_b_eop),
    .rx_b_fcs_err (rx_b_fcs_err),
    .rx_b_data    (rx_b_data),
    .rx_b_keep    (rx_b_keep),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_mgmt     (out_mgmt),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_flow     (out_flow),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  tb_mac #(.PATH(0)) u_mac_a (
    .clk(clk_rx_a), .rst_rx_n(rst_rx_a_n), .rst_core_n(rst_core_n),
    .valid(rx_a_valid), .sop(rx_a_sop), .eop(rx_a_eop), .fcs_err(rx_a_fcs_err),
    .data(rx_a_data), .keep(rx_a_keep)
  );

  tb_mac #(.PATH(1)) u_mac_b (
    .clk(clk_rx_b), .rst_rx_n(rst_rx_b_n), .rst_core_n(rst_core_n),
    .valid(rx_b_valid), .sop(rx_b_sop), .eop(rx_b_eop), .fcs_err(rx_b_fcs_err),
    .data(rx_b_data), .keep(rx_b_keep)
  );

  // ---------------------------------------------------------------------------------
  // run state

  string       test = "workload";
  int unsigned seed = 1;
  real         period_core = 11.428;
  sps_model    model;
  int          errors = 0;
  bit          finishing = 0;

  function automatic void fail(string msg);
    $display("BENCH FAIL cycle %0d (%0t): %s", core_cycle, $realtime, msg);
    errors++;
    if (errors >= MAX_ERRORS && !finishing) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void info(string msg);
    $display("INFO cycle %0d: %s", core_cycle, msg);
  endfunction

  // ---------------------------------------------------------------------------------
  // clocks

  task automatic run_clock(int which, real period, real phase);
    real t = phase;
    forever begin
      t += period / 2.0;
      #(t - $realtime);
      case (which)
        0: clk_core = ~clk_core;
        1: clk_rx_a = ~clk_rx_a;
        default: clk_rx_b = ~clk_rx_b;
      endcase
    end
  endtask

  task automatic core_edges(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic rx_edge(int p);
    if (p == 0) @(posedge clk_rx_a);
    else @(posedge clk_rx_b);
  endtask

  task automatic wait_until(real t_ns);
    if (t_ns > $realtime) #(t_ns - $realtime);
  endtask

  // ---------------------------------------------------------------------------------
  // output ready

  int rdy_mode = 0;         // 0 high, 1 short random lows, 2 random every cycle, 3 toggling
  int rdy_low_pm = 0;
  int rdy_low_max = 1;
  int rdy_high_pm = 1000;
  int rdy_pause = 0;
  int rdy_low_left = 0;
  bit rdy_hold = 0;

  // A pause that starts inside a long media packet of path A once hold_after of its beats
  // have moved (0 disarms it), lasting hold_cycles
  int hold_after = 0;
  int hold_cycles = 0;
  int unsigned hold_id = 0;

  // out_ready changes on the falling edge, away from the block's sampling edge
  always @(negedge clk_core) begin
    if (rdy_hold) rdy_hold = 0;
    else if (rdy_pause > 0) begin
      out_ready = 1'b0;
      rdy_pause--;
    end else if (rdy_mode == 1) begin
      if (rdy_low_left > 0) begin
        out_ready = 1'b0;
        rdy_low_left--;
      end else if (chance(rdy_low_pm)) begin
        out_ready = 1'b0;
        rdy_low_left = rand_range(0, rdy_low_max - 1);
      end else out_ready = 1'b1;
    end else if (rdy_mode == 2) out_ready = chance(rdy_high_pm);
    else if (rdy_mode == 3) out_ready = ~out_ready;
    else out_ready = 1'b1;
  end

  // ---------------------------------------------------------------------------------
  // scoreboard

  class expect_t;
    played_t p;
    reply_t  r;
    longint  avail_start;
    bit      started;
    bit      late;
    bit      in_window;
    longint  latency;
  endclass

  class compare_t;
    reply_t  r;
    bytes_t  got;
    int      flow;
  endclass

  expect_t  exp_media [FLOWS][$];
  expect_t  exp_reply [$];
  compare_t reply_cmp [$];

  // monitor
  bit       reset_acted = 0;
  int       since_release = 0;
  logic     pv_valid = 1'b0, pv_ready = 1'b0, pv_sop, pv_eop, pv_mgmt;
  logic [127:0] pv_data;
  logic [15:0]  pv_keep;
  logic [4:0]   pv_flow;
  bit       in_pkt = 0;
  bytes_t   pkt;
  bit       pkt_mgmt;
  int       pkt_flow;
  expect_t  pkt_exp;
  longint   avail = 0;
  int       read_credit = 0;
  int       read_credit_peak = 0;
  longint   ready_low_cycles = 0;
  longint   last_beat_cycle = 0;
  longint   pkt_start_cycle = 0;

  // figures and statistics
  bit       measure = 0;
  longint   due_beats = 0;
  longint   ontime_beats = 0;
  int       repeated = 0;
  int       reordered = 0;
  int       media_seen = 0;
  int       replies_seen = 0;
  int unsigned last_id [FLOWS];
  int       out_count [int unsigned];
  int       good_flow [int unsigned];
  longint   lat_min = 1 << 30;
  longint   lat_max = -(1 << 30);
  longint   twin_lat_max = -(1 << 30);
  longint   lone_lat_max = -(1 << 30);
  int       lone_count = 0;
  bit       band_check = 0;
  bit       intent_check = 1;
  bit       overflow_ok = 0;
  int       reply_seen [int];
  bytes_t   reply_got [int];
  longint   media_start [int unsigned];
  longint   reply_start [int];

  function automatic int beats_of(int n);
    return (n + 15) / 16;
  endfunction

  function automatic int words_of(int n);
    return (n + 31) / 32;
  endfunction

  function automatic bit same(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic int first_diff(bytes_t a, bytes_t b);
    for (int i = 0; i < a.size() && i < b.size(); i++) if (a[i] != b[i]) return i;
    return a.size() < b.size() ? a.size() : b.size();
  endfunction

  function automatic string pkt_text(bytes_t d, int f);
    string s;
    int vl;
    if (d.size() < 54) return $sformatf("%0d bytes", d.size());
    vl = get16(d, 14) & 12'hFFF;
    s = $sformatf("%0d bytes, seq %0d, id %0d", d.size(), get16(d, 48), get32(d, 50));
    if (f >= 0 && f < FLOWS) begin
      if (vl == key_vlan[f][0]) s = {s, ", path A copy"};
      else if (vl == key_vlan[f][1]) s = {s, ", path B copy"};
    end
    return s;
  endfunction

  function automatic string exp_text(played_t p);
    string s;
    s = $sformatf("flow %0d seq %0d id %0d path %s, %0d bytes, due cycle %0d",
                  p.flow, p.seq, p.pkt_id, p.path ? "B" : "A", p.data.size(), p.start);
    if (p.extra > 0) s = {s, $sformatf(" behind %0d cycles of decisions", p.extra)};
    if (p.has_alt) s = {s, ", either copy"};
    if (p.optional) s = {s, ", optional"};
    return s;
  endfunction

  // events from the receive ports, in completion order, path A first in a tie
  function automatic void feed_events();
    while (port_events.size() > 0) begin
      tx_frame ev;
      int k = 0;
      int fl;
      bit [15:0] sq;
      frame_class_t cls;
      for (int i = 1; i < port_events.size(); i++)
        if (port_events[i].eop_cycle < port_events[k].eop_cycle ||
            (port_events[i].eop_cycle == port_events[k].eop_cycle && port_events[i].path < port_events[k].path))
          k = i;
      ev = port_events[k];
      port_events.delete(k);
      cls = model.frame_in(ev.path, ev.data, ev.fcs_err, ev.cut, ev.sop_cycle, ev.eop_cycle, ev.pkt_id,
                           fl, sq);
      if (intent_check && !ev.cut && ev.eop_cycle > model.core_reset_t && cls != ev.intent &&
          !(overflow_ok && cls == CL_OVERFLOW && ev.intent inside {CL_GOOD, CL_BAD}))
        fail($sformatf("bench: frame id %0d on path %s meant as %s was taken as %s by the model",
                       ev.pkt_id, ev.path ? "B" : "A", ev.intent.name(), cls.name()));
      if (cls == CL_GOOD && ev.pkt_id != 0) good_flow[ev.pkt_id] = fl;
    end
  endfunction

  function automatic void collect();
    while (model.out_q.size() > 0) begin
      expect_t e = new;
      e.p = model.out_q.pop_front();
      e.avail_start = avail;
      e.in_window = measure && !e.p.optional;
      if (e.in_window) due_beats += beats_of(e.p.data.size());
      exp_media[e.p.flow].push_back(e);
    end
    while (model.reply_q.size() > 0) begin
      expect_t e = new;
      e.r = model.reply_q.pop_front();
      e.avail_start = avail;
      exp_reply.push_back(e);
    end
    while (reply_cmp.size() > 0 && reply_cmp[0].r.final_) begin
      compare_t c = reply_cmp.pop_front();
      compare_reply(c.r, c.got, c.flow);
    end
    while (model.issues.size() > 0) fail({"bench: ", model.issues.pop_front()});
  endfunction

  // a packet or reply due in the model has not started
  function automatic bit waiting();
    for (int f = 0; f < FLOWS; f++)
      foreach (exp_media[f][i])
        if (!exp_media[f][i].started && !exp_media[f][i].p.optional) return 1;
    return exp_reply.size() > 0 && !exp_reply[0].started;
  endfunction

  function automatic void check_late();
    for (int f = 0; f < FLOWS; f++)
      for (int i = 0; i < exp_media[f].size(); i++) begin
        expect_t e = exp_media[f][i];
        if (e.p.optional || e.started) continue;
        if (!e.late && avail - e.avail_start > ALLOW + e.p.extra) begin
          e.late = 1;
          fail($sformatf("late: %s has not started %0d usable cycles after it fell due",
                         exp_text(e.p), ALLOW + e.p.extra));
        end
        break;
      end
    if (exp_reply.size() > 0 && !exp_reply[0].started && !exp_reply[0].late &&
        avail - exp_reply[0].avail_start > ALLOW) begin
      exp_reply[0].late = 1;
      fail($sformatf("late: reply to command %0d has not started %0d usable cycles after the command",
                     exp_reply[0].r.number, ALLOW));
    end
  endfunction

  function automatic void first_beat();
    expect_t e = null;
    if (pkt_mgmt) begin
      if (exp_reply.size() > 0) e = exp_reply[0];
    end else if (pkt_flow < FLOWS) begin
      for (int i = 0; i < exp_media[pkt_flow].size(); i++)
        if (!exp_media[pkt_flow][i].started && !exp_media[pkt_flow][i].p.optional) begin
          e = exp_media[pkt_flow][i];
          break;
        end
      if (e == null && exp_media[pkt_flow].size() > 0) e = exp_media[pkt_flow][0];
    end
    pkt_exp = e;
    if (e == null) return;
    e.started = 1;
    if (avail - e.avail_start > ALLOW + (e.p != null ? e.p.extra : 0) && !e.late &&
        (e.p == null || !e.p.optional)) begin
      e.late = 1;
      if (e.p != null) fail($sformatf("late: %s started %0d usable cycles after it fell due",
                                      exp_text(e.p), avail - e.avail_start));
      else fail($sformatf("late: reply to command %0d started %0d usable cycles after the command",
                          e.r.number, avail - e.avail_start));
    end
    if (e.p != null) begin
      e.latency = core_cycle - e.p.start;
      if (e.latency < -EARLY && !e.p.optional)
        fail($sformatf("early: %s left %0d cycles before it fell due", exp_text(e.p), -e.latency));
    end
  endfunction

  function automatic void media_done(int f, bytes_t d);
    int unsigned id;
    int ahead;
    media_seen++;
    if (d.size() >= 54) begin
      id = get32(d, 50);
      if (!media_start.exists(id)) media_start[id] = pkt_start_cycle;
      if (out_count.exists(id)) begin
        out_count[id]++;
        repeated++;
      end else begin
        out_count[id] = 1;
        if (f < FLOWS && last_id[f] > id) reordered++;
      end
      if (f < FLOWS && id > last_id[f]) last_id[f] = id;
    end
    if (f >= FLOWS) begin
      fail($sformatf("media packet on out_flow %0d: %s", f, pkt_text(d, -1)));
      return;
    end
    while (exp_media[f].size() > 0) begin
      expect_t e = exp_media[f][0];
      if (same(d, e.p.data) || (e.p.has_alt && same(d, e.p.alt))) begin
        void'(exp_media[f].pop_front());
        model.played_done(e.p, 1, core_cycle);
        if (e == pkt_exp) begin
          if (e.in_window && !e.late) ontime_beats += beats_of(d.size());
          if (e.latency < lat_min) lat_min = e.latency;
          if (e.latency > lat_max) lat_max = e.latency;
          // a copy played beside a bad twin is timed like a lone one
          if (e.p.lone || !e.p.twin.good) begin
            lone_count++;
            if (e.latency > lone_lat_max) lone_lat_max = e.latency;
          end else if (e.latency > twin_lat_max) twin_lat_max = e.latency;
        end
        return;
      end
      if (e.p.optional) begin
        void'(exp_media[f].pop_front());
        model.played_done(e.p, 0, core_cycle);
        continue;
      end
      // a packet further down the flow's list: the ones before it never came
      ahead = 0;
      for (int i = 1; i < exp_media[f].size() && ahead == 0; i++)
        if (same(d, exp_media[f][i].p.data) || (exp_media[f][i].p.has_alt && same(d, exp_media[f][i].p.alt)))
          ahead = i;
      if (ahead > 0) begin
        for (int j = 0; j < ahead; j++) begin
          expect_t m = exp_media[f].pop_front();
          if (!m.p.optional) fail($sformatf("flow %0d: %s never came; %s came instead",
                                            f, exp_text(m.p), pkt_text(d, f)));
          model.played_done(m.p, 0, core_cycle);
        end
        continue;
      end
      fail($sformatf("flow %0d: expected %s, got %s, first difference at byte %0d",
                     f, exp_text(e.p), pkt_text(d, f), first_diff(d, e.p.data)));
      void'(exp_media[f].pop_front());
      model.played_done(e.p, 0, core_cycle);
      return;
    end
    fail($sformatf("flow %0d: unexpected packet %s", f, pkt_text(d, f)));
  endfunction

  function automatic void reply_done(int f, bytes_t d);
    compare_t c = new;
    bit [15:0] n = d.size() >= 20 ? get16(d, 18) : 0;
    replies_seen++;
    reply_start[int'(n)] = pkt_start_cycle;
    c.got = d;
    c.flow = f;
    if (model.loose) begin
      c.r = model.loose_reply(n, core_cycle);
      if (c.r == null) begin
        fail($sformatf("reply to command %0d, which is not newer than the last executed", n));
        return;
      end
    end else begin
      if (exp_reply.size() == 0) begin
        fail($sformatf("unexpected reply, command %0d", n));
        return;
      end
      c.r = exp_reply.pop_front().r;
    end
    model.reply_left(n, core_cycle);
    reply_cmp.push_back(c);
    reply_seen[int'(n)] = 1;
    reply_got[int'(n)] = d;
  endfunction

  function automatic void compare_reply(reply_t r, bytes_t d, int f);
    string ctr_names [7];
    if (r.global_read) ctr_names = '{"unmatched_a", "unmatched_b", "errored_a", "errored_b",
                                     "mgmt_dropped_a", "mgmt_dropped_b", "duplicate_commands"};
    else ctr_names = '{"played", "lost", "duplicates", "bad_a", "bad_b", "overflow_a", "overflow_b"};
    if (d.size() != REPLY_BYTES) begin
      fail($sformatf("reply to command %0d has %0d bytes", r.number, d.size()));
      return;
    end
    if (f != r.out_flow) fail($sformatf("reply to command %0d on out_flow %0d, expected %0d", r.number, f, r.out_flow));
    for (int i = 0; i < 24; i++)
      if (d[i] != r.data[i]) begin
        fail($sformatf("reply to command %0d: byte %0d is %02h, expected %02h", r.number, i, d[i], r.data[i]));
        break;
      end
    for (int i = 0; i < 7; i++) begin
      int unsigned v = get32(d, 24 + 4*i);
      if (!r.counters) begin
        if (v != 0) fail($sformatf("reply to command %0d: counter field %0d is %0d, expected 0", r.number, i, v));
      end else if (v < r.lo[i] || v > r.hi[i]) begin
        if (r.lo[i] == r.hi[i])
          fail($sformatf("reply to command %0d (%s%0d): %s is %0d, expected %0d", r.number,
                         r.global_read ? "global" : "flow ", r.global_read ? -1 : r.flow,
                         ctr_names[i], v, r.lo[i]));
        else
          fail($sformatf("reply to command %0d (%s%0d): %s is %0d, expected %0d to %0d", r.number,
                         r.global_read ? "global" : "flow ", r.global_read ? -1 : r.flow,
                         ctr_names[i], v, r.lo[i], r.hi[i]));
      end
    end
    for (int i = 52; i < 64; i++)
      if (d[i] != 0) begin
        fail($sformatf("reply to command %0d: reserved byte %0d is %02h", r.number, i, d[i]));
        break;
      end
    if (r.sum_check) begin
      int unsigned s = get32(d, 24 + 4*G_MDROP_A) + get32(d, 24 + 4*G_MDROP_B) + get32(d, 24 + 4*G_DUPCMD);
      if (s < r.sum_lo || s > r.sum_hi)
        fail($sformatf("reply to command %0d: management drops and duplicates add to %0d, expected %0d",
                       r.number, s, r.sum_lo));
    end
  endfunction

  function automatic void beat();
    if (!in_pkt) begin
      if (out_sop !== 1'b1) fail("a beat without out_sop outside a packet");
      in_pkt = 1;
      pkt.delete();
      pkt_mgmt = out_mgmt;
      pkt_flow = out_flow;
      pkt_start_cycle = core_cycle;
      first_beat();
    end else begin
      if (out_sop === 1'b1) fail("out_sop inside a packet: beats of two packets are mixed");
      if (out_mgmt !== pkt_mgmt || out_flow !== 5'(pkt_flow))
        fail("out_mgmt or out_flow changed inside a packet");
    end
    if (out_eop !== 1'b1 && out_keep !== 16'hFFFF)
      fail($sformatf("out_keep %04h on a beat that is not the last", out_keep));
    if (out_eop === 1'b1 && (out_keep == 0 || ((out_keep + 16'h1) & out_keep) != 0))
      fail($sformatf("out_keep %04h on the last beat is not contiguous from lane 0", out_keep));
    for (int i = 0; i < 16; i++) if (out_keep[i]) pkt.push_back(out_data[8*i +: 8]);
    if (!pkt_mgmt && pkt_exp != null && pkt_exp.p != null && pkt_exp.p.data.size() - pkt.size() <= READ_MARGIN)
      model.read_ending(pkt_exp.p);
    if (hold_after > 0 && !pkt_mgmt && out_eop !== 1'b1 && pkt_exp != null && pkt_exp.p != null &&
        pkt_exp.p.path == 0 && pkt_exp.p.data.size() >= 1000 && pkt.size() == 16 * hold_after) begin
      rdy_pause = hold_cycles;
      hold_id = pkt_exp.p.pkt_id;
      hold_after = 0;
    end
    if (out_eop === 1'b1) begin
      in_pkt = 0;
      read_credit += 2 * words_of(pkt.size()) - beats_of(pkt.size());
      if (read_credit > READ_CREDIT) read_credit = READ_CREDIT;
      if (read_credit > read_credit_peak) read_credit_peak = read_credit;
      if (pkt_mgmt) reply_done(pkt_flow, pkt);
      else media_done(pkt_flow, pkt);
    end
  endfunction

  // drain after a stall
  bit       drain_armed = 0;
  bit       drain_on = 0;
  bit       drain_busy = 0;
  longint   drain_low = 0;
  longint   drain_rise = 0;
  longint   drain_cycles = 0;
  longint   drain_busy_cycles = 0;
  int       drain_owed_packets = 0;
  int       drain_owed_beats = 0;
  int       drain_owed_reads = 0;
  int       drain_beats = 0;
  int       drain_gaps = 0;

  // Packets the model played before the rise that have not left, their beats still to
  // move, and the cycles the ring needs to read them. The ring gives one 32-byte word
  // every other cycle, so a packet takes two cycles for each word not yet read, and one
  // more for a beat left over from a word already half sent. Each flow's list is in
  // decision order, so the walk stops at the first later one.
  function automatic int drain_owed(output int beats, output int reads);
    int n = 0;
    beats = 0;
    reads = 0;
    for (int f = 0; f < FLOWS; f++)
      foreach (exp_media[f][i]) begin
        expect_t e = exp_media[f][i];
        int sent;
        if (e.p.start >= drain_rise) break;
        if (e.p.optional) continue;
        sent = in_pkt && e == pkt_exp ? pkt.size() / 16 : 0;
        n++;
        beats += beats_of(e.p.data.size()) - sent;
        reads += 2 * (words_of(e.p.data.size()) - (sent + 1) / 2) + sent % 2;
      end
    return n;
  endfunction

  // Once out_ready is high again after the armed stall, every packet due before the rise
  // must leave within the cycles its ring reads take. A cycle without a beat is allowed
  // only where reads take longer than beats, so with frames whose last word holds more
  // than 16 bytes out_valid must be high in every cycle. Called before the cycle's beat
  // is taken.
  function automatic void drain_watch();
    int beats, reads;
    if (drain_armed) begin
      if (out_ready !== 1'b1) begin
        drain_low++;
        return;
      end
      if (drain_low == 0) return;
      drain_armed = 0;
      drain_on = 1;
      drain_busy = 1;
      drain_rise = core_cycle;
      drain_beats = 0;
      drain_gaps = 0;
      drain_busy_cycles = 0;
      drain_owed_packets = drain_owed(drain_owed_beats, drain_owed_reads);
    end
    if (drain_busy) begin
      if (out_valid === 1'b1) drain_busy_cycles++;
      else drain_busy = 0;
    end
    if (!drain_on) return;
    if (out_ready !== 1'b1) begin
      fail("bench: out_ready fell while the backlog drained");
      drain_on = 0;
      return;
    end
    if (out_valid !== 1'b1) begin
      drain_gaps++;
      if (drain_gaps == drain_owed_reads - drain_owed_beats + 1)
        fail($sformatf("drain: no beat offered %0d cycles after out_ready rose, %0d such cycles where the reads allow %0d, %0d packets due before the rise still to leave",
                       core_cycle - drain_rise, drain_gaps, drain_owed_reads - drain_owed_beats,
                       drain_owed(beats, reads)));
    end else drain_beats++;
  endfunction

  // called after the cycle's beat
  function automatic void drain_done();
    int beats, reads;
    if (!drain_on || drain_owed(beats, reads) > 0) return;
    drain_on = 0;
    drain_cycles = core_cycle - drain_rise + 1;
    info($sformatf("drain: out_ready rose in cycle %0d after %0d low cycles with %0d packets (%0d beats, %0d cycles of ring reads) due and still to leave; they left in %0d cycles, in which %0d beats moved and %0d cycles had none",
                   drain_rise, drain_low, drain_owed_packets, drain_owed_beats, drain_owed_reads, drain_cycles,
                   drain_beats, drain_gaps));
    if (drain_cycles > drain_owed_reads)
      fail($sformatf("drain: the packets due before the rise took %0d cycles to leave, their ring reads %0d",
                     drain_cycles, drain_owed_reads));
  endfunction

  // Outputs are judged only once a reset has acted: the block may start from any state.
  always @(negedge rst_core_n) reset_acted = 1;

  function automatic void monitor();
    if (!reset_acted) return;
    if (rst_core_n !== 1'b1) begin
      since_release = 0;
      if (out_valid !== 1'b0) fail("out_valid is not low during core reset");
      in_pkt = 0;
      pv_valid = 1'b0;
      return;
    end
    since_release++;
    if (since_release <= 4 && out_valid !== 1'b0)
      fail($sformatf("out_valid high %0d cycles after core reset release", since_release));
    if ($isunknown(out_valid)) fail("out_valid is unknown");
    if (out_valid === 1'b1 && $isunknown({out_sop, out_eop, out_mgmt, out_keep, out_flow}))
      fail("a control output is unknown during a beat");
    if (pv_valid === 1'b1 && pv_ready !== 1'b1) begin
      if (out_valid !== 1'b1) fail("out_valid fell before its beat was taken");
      else if (out_sop !== pv_sop || out_eop !== pv_eop || out_mgmt !== pv_mgmt ||
               out_keep !== pv_keep || out_flow !== pv_flow || out_data !== pv_data)
        fail("a beat changed while it waited for out_ready");
    end
    drain_watch();
    if (out_ready !== 1'b1) ready_low_cycles++;
    else if (out_valid !== 1'b1) begin
      if (!waiting()) read_credit = 0;
      if (read_credit > 0) read_credit--;
      else avail++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      last_beat_cycle = core_cycle;
      beat();
    end
    drain_done();
    pv_valid = out_valid;
    pv_ready = out_ready;
    pv_sop = out_sop;
    pv_eop = out_eop;
    pv_mgmt = out_mgmt;
    pv_data = out_data;
    pv_keep = out_keep;
    pv_flow = out_flow;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (model != null) begin
      monitor();
      feed_events();
      model.ready_low = ready_low_cycles;
      model.step(core_cycle);
      collect();
      check_late();
    end
  end

  function automatic void flush_expected();
    read_credit = 0;
    for (int f = 0; f < FLOWS; f++) exp_media[f].delete();
    exp_reply.delete();
    reply_cmp.delete();
    in_pkt = 0;
  endfunction

  // ---------------------------------------------------------------------------------
  // resets

  // The resets fall half a nanosecond in, before the first clock edge, so that the
  // asynchronous clear acts on a block that starts from any state.
  task automatic power_on(int cycles);
    #0.5;
    rst_core_n = 1'b0;
    rst_rx_a_n = 1'b0;
    rst_rx_b_n = 1'b0;
    #((cycles + 1) * period_core + real'(rand_range(0, 1000)) * 0.001 * period_core);
    rst_core_n = 1'b1;
    rst_rx_a_n = 1'b1;
    rst_rx_b_n = 1'b1;
    #(20.0 * RX_PERIOD_NS);
  endtask

  // A frame that started clean, more than CROSS_WINDOW cycles ago, with two words or more
  // still to send is being passed to the parser: the receive reset must end it as errored.
  function automatic void cut_inside(int p);
    if (tx_clean[p] && tx_left[p] >= 2 && core_cycle - tx_sop_cycle[p] > CROSS_WINDOW) begin
      tx_counted[p] = 1;
      model.rx_cut(p, core_cycle);
      info($sformatf("receive reset on path %s %0d cycles into a frame: counted as errored",
                     p ? "B" : "A", core_cycle - tx_sop_cycle[p]));
    end
  endfunction

  // Assert the chosen resets together at an arbitrary point, hold them for the given
  // number of core cycles, and release them together.
  task automatic apply_reset(bit core, bit rx_a, bit rx_b, int cycles, bit flip_ready = 1);
    #(real'(rand_range(1, 999)) * 0.001 * RX_PERIOD_NS);
    feed_events();
    if (core) rst_core_n = 1'b0;
    if (rx_a) rst_rx_a_n = 1'b0;
    if (rx_b) rst_rx_b_n = 1'b0;
    if (core) begin
      model.core_reset(core_cycle);
      flush_expected();
    end
    if (rx_a) model.rx_reset(0, core_cycle);
    if (rx_b) model.rx_reset(1, core_cycle);
    if (!core) begin
      if (rx_a) cut_inside(0);
      if (rx_b) cut_inside(1);
    end
    #(real'(cycles) * period_core + 0.01 + real'(rand_range(0, 999)) * 0.001 * RX_PERIOD_NS);
    if (core) rst_core_n = 1'b1;
    if (rx_a) rst_rx_a_n = 1'b1;
    if (rx_b) rst_rx_b_n = 1'b1;
    // an access to the output in the first cycle after the reset
    if (flip_ready) begin
      out_ready = ~out_ready;
      rdy_hold = 1;
    end
  endtask

  // Twins of a command must not straddle a core reset: the block forgets the number
  task automatic settle_mgmt();
    bit pending = 1;
    while (pending) begin
      pending = 0;
      for (int p = 0; p < 2; p++) for (int i = 0; i < txq[p].size(); i++) if (txq[p][i].mgmt) pending = 1;
      @(posedge clk_core);
    end
    core_edges(200);
  endtask

  // wait for the next frame start presented on a path, then some receive cycles more
  task automatic after_sop(int p, int rx_cycles);
    int c = sop_count[p];
    while (sop_count[p] == c) rx_edge(p);
    repeat (rx_cycles) rx_edge(p);
  endtask

  // ---------------------------------------------------------------------------------
  // management processor

  real       skew_ns [FLOWS];        // path B behind path A
  bit [15:0] proc_number = 1;
  bit [47:0] proc_mac  = 48'h02_00_5E_10_00_01;
  bit [47:0] block_mac = 48'h02_00_5E_10_00_FE;
  flow_entry cfg [FLOWS];

  function automatic flow_entry make_entry(int f, int delay, int offset, int base, int size,
                                           bit enable = 1);
    flow_entry e = new;
    e.enable = enable;
    for (int p = 0; p < 2; p++) begin
      e.vlan[p] = key_vlan[f][p];
      e.src[p]  = key_src[f][p];
      e.dst[p]  = key_dst[f][p];
      e.port[p] = key_port[f][p];
    end
    e.delay  = 16'(delay);
    e.base   = 10'(base);
    e.size   = 11'(size);
    e.offset = shortint'(offset);
    return e;
  endfunction

  // Queue one request on the chosen paths; skew_ns is the lag of path B behind path A
  function automatic void send_request(bit [15:0] n, byte unsigned op, byte unsigned flow,
                                       flow_entry e, int paths, real skew_ns, real at_ns,
                                       bit front = 0);
    bytes_t d = mgmt_frame(n, op, flow, e, proc_mac, block_mac);
    for (int p = 0; p < 2; p++) begin
      tx_frame fr;
      if (((paths >> p) & 1) == 0) continue;
      fr = new;
      fr.data = d;
      fr.flow = -1;
      fr.mgmt = 1;
      fr.intent = CL_MGMT;
      fr.release_ns = at_ns + (p == 1 ? (skew_ns > 0 ? skew_ns : 0.0) : (skew_ns < 0 ? -skew_ns : 0.0));
      if (front) begin
        fr.path = p;
        txq[p].push_front(fr);
      end else tx_insert(p, fr);
    end
  endfunction

  // One command: sent, then the processor waits for its reply
  task automatic command(byte unsigned op, int flow, flow_entry e = null, int paths = 3,
                         real skew_ns = 0.0, int expect_status = -1, output bytes_t got,
                         input bit front = 0);
    bit [15:0] n = proc_number;
    int waited = 0;
    proc_number++;
    reply_seen.delete(int'(n));
    send_request(n, op, 8'(flow), e, paths, skew_ns, $realtime, front);
    while (!reply_seen.exists(int'(n)) && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    got.delete();
    if (!reply_seen.exists(int'(n))) begin
      fail($sformatf("no reply to command %0d (opcode %02h, flow %0d) after %0d cycles", n, op, flow, waited));
      return;
    end
    got = reply_got[int'(n)];
    if (expect_status >= 0 && got[22] != 8'(expect_status))
      fail($sformatf("command %0d (opcode %02h, flow %0d): status %0d, the test expects %0d",
                     n, op, flow, got[22], expect_status));
  endtask

  task automatic cmd(byte unsigned op, int flow, flow_entry e = null, int expect_status = -1,
                     int paths = 3, real skew_ns = 0.0, bit front = 0);
    bytes_t got;
    command(op, flow, e, paths, skew_ns, expect_status, got, front);
  endtask

  // Write one entry. With isolate, frames of the flow are held back around the write,
  // so no lookup of the flow meets the write.
  task automatic write_flow(int f, flow_entry e, bit isolate = 0, int expect_status = 0,
                            int paths = 3, real skew_ns = 0.0);
    bytes_t got;
    if (isolate) begin
      quiet_from[f] = $realtime;
      quiet_until[f] = 1.0e30;
      core_edges(32);
    end
    command(8'h01, f, e, paths, skew_ns, expect_status, got);
    if (got.size() > 22 && got[22] == 0) cfg[f] = e.copy();
    if (isolate) quiet_until[f] = $realtime;
  endtask

  task automatic configure_all(int delay, int size = REGION);
    for (int f = 0; f < FLOWS; f++) begin
      cfg[f] = make_entry(f, delay, int'(skew_ns[f] / period_core), REGION * f, size);
      write_flow(f, cfg[f]);
    end
  endtask

  function automatic int unsigned ctr(const ref bytes_t d, input int i);
    return d.size() >= 52 ? get32(d, 24 + 4*i) : 0;
  endfunction

  // Every counter, read once traffic has stopped: the model bounds are then exact
  task automatic read_all(output bytes_t flow_rd [FLOWS], output bytes_t global_rd);
    for (int f = 0; f < FLOWS; f++) command(8'h02, f, null, 3, 0.0, 0, flow_rd[f]);
    command(8'h03, 0, null, 3, 0.0, 0, global_rd);
  endtask

  // ---------------------------------------------------------------------------------
  // traffic

  bit [15:0] next_seq [FLOWS];
  int        fault_mode = 0;
  int        gap_pm = 0;
  int        pad_pm = 0;
  int        zero_pm = 0;

  // Both copies of one packet; f_a and f_b fault each copy
  function automatic int unsigned emit(int f, bit [15:0] seq, int len, real ta, real tb,
                                       impair_t f_a = IMP_NONE, impair_t f_b = IMP_NONE,
                                       int arg_a = 0, int arg_b = 0, int pad = 0,
                                       bit udp_zero = 0, int gap = 0);
    int unsigned id = next_pkt_id++;
    for (int p = 0; p < 2; p++) begin
      tx_frame fr;
      impair_t imp = p ? f_b : f_a;
      if (imp == IMP_SKIP) continue;
      fr = new;
      fr.data = media_frame(p, f, seq, len, id, pad, udp_zero);
      fr.intent = impair(fr.data, imp, p ? arg_b : arg_a);
      fr.fcs_err = imp == IMP_FCS;
      if (fr.fcs_err) fr.intent = CL_ERRORED;
      fr.flow = f;
      fr.pkt_id = id;
      fr.seq = seq;
      fr.gap_per_mille = gap;
      fr.release_ns = p ? tb : ta;
      tx_insert(p, fr);
    end
    return id;
  endfunction

  // The class the bench means for the queued copies of packet id
  function automatic void meant(int unsigned id, frame_class_t cls);
    for (int p = 0; p < 2; p++)
      foreach (txq[p][i]) if (txq[p][i].pkt_id == id) txq[p][i].intent = cls;
  endfunction

  // One packet of flow f in the slot starting at t, with the faults of the current run
  function automatic void packet(int f, int len, real t);
    real ta = t + (skew_ns[f] < 0 ? -skew_ns[f] : 0.0);
    real tb = t + (skew_ns[f] > 0 ? skew_ns[f] : 0.0);
    impair_t fa = IMP_NONE, fb = IMP_NONE;
    int aa = 0, ab = 0, pad = 0;
    bit [15:0] s = next_seq[f];
    next_seq[f]++;
    if (pad_pm > 0 && chance(pad_pm) && len >= MIN_MEDIA + 8) pad = rand_range(1, 8);
    case (fault_mode)
      1: begin
        // the early path drops single packets
        if (chance(30)) begin
          if (skew_ns[f] >= 0) fa = chance(500) ? IMP_SKIP : IMP_FCS;
          else fb = chance(500) ? IMP_SKIP : IMP_FCS;
        end
      end
      2: fault_pick(s, fa, fb, aa, ab, pad);
      default: ;
    endcase
    void'(emit(f, s, len, ta, tb, fa, fb, aa, ab, pad, zero_pm > 0 && chance(zero_pm),
               gap_pm > 0 && chance(300) ? gap_pm : 0));
  endfunction

  // Faults of the checksum run: one copy or both, and bad copies with a false number
  function automatic void fault_pick(bit [15:0] s, inout impair_t fa, inout impair_t fb,
                                     inout int aa, inout int ab, inout int pad);
    int r = rand_range(0, 999);
    impair_t bad_kinds [4] = '{IMP_BAD_IP, IMP_BAD_UDP, IMP_BAD_LEN, IMP_SHORT};
    impair_t k = bad_kinds[rand_range(0, 3)];
    int seq_shift [6] = '{-500, -3000, 2000, 40000, 2, -1};
    if (k == IMP_SHORT) pad = 0;
    if (r < 30) fa = k;
    else if (r < 60) fb = k;
    else if (r < 75) fa = IMP_FCS;
    else if (r < 90) fb = IMP_FCS;
    else if (r < 100) begin
      fa = k;
      fb = IMP_BAD_UDP;
    end else if (r < 110) begin
      fa = IMP_SKIP;
      fb = IMP_SKIP;
    end else if (r < 120) fa = IMP_SKIP;
    else if (r < 130) fb = IMP_SKIP;
    else if (r < 145) begin
      fa = IMP_SEQ;
      aa = int'(16'(s + 16'(seq_shift[rand_range(0, 5)])));
      pad = 0;
    end else if (r < 160) begin
      fb = IMP_SEQ;
      ab = int'(16'(s + 16'(seq_shift[rand_range(0, 5)])));
      pad = 0;
    end
  endfunction

  // Packets of the chosen flows in shuffled rounds from t0, each slot its wire time
  // divided by load; returns the end of the last slot
  function automatic real stream(real t0, int count, bit [FLOWS-1:0] flows, int len_lo,
                                 int len_hi, real load);
    real t = t0;
    int perm [$];
    for (int k = 0; k < count; k++) begin
      int f, len;
      if (perm.size() == 0) begin
        for (int i = 0; i < FLOWS; i++) if (flows[i]) perm.push_back(i);
        for (int i = perm.size() - 1; i > 0; i--) begin
          int j = rand_range(0, i);
          int x = perm[i];
          perm[i] = perm[j];
          perm[j] = x;
        end
      end
      f = perm.pop_front();
      len = rand_range(len_lo, len_hi);
      packet(f, len, t);
      t += wire_ns(len) / load;
    end
    return t;
  endfunction

  // Junk frames on one path: foreign keys, malformed headers, runts, oversize
  function automatic void junk(int p, real t, impair_t kind, bit fcs = 0);
    tx_frame fr = new;
    int f = rand_range(0, FLOWS - 1);
    fr.data = media_frame(p, f, 16'(rand32()), rand_range(60, 200), 0);
    fr.intent = impair(fr.data, kind, 0);
    fr.fcs_err = fcs;
    if (fcs) fr.intent = CL_ERRORED;
    fr.flow = f;
    fr.release_ns = t;
    tx_insert(p, fr);
  endfunction

  function automatic bit storage_empty();
    for (int f = 0; f < FLOWS; f++) if (model.flow_holds(f)) return 0;
    return 1;
  endfunction

  // Wait until every queued frame has been sent and every expected packet has left
  task automatic drain(int max_cycles = 200000);
    int n = 0;
    while (n < max_cycles) begin
      bit busy = txq[0].size() > 0 || txq[1].size() > 0 || port_events.size() > 0 ||
                 !storage_empty() || exp_reply.size() > 0 || reply_cmp.size() > 0 || in_pkt;
      for (int f = 0; f < FLOWS; f++)
        for (int i = 0; i < exp_media[f].size(); i++) if (!exp_media[f][i].p.optional) busy = 1;
      if (!busy) break;
      @(posedge clk_core);
      n++;
    end
    if (n >= max_cycles) fail($sformatf("traffic did not drain in %0d cycles", max_cycles));

    // packets that may or may not come can still be queued behind a backlog
    core_edges(300);
    while (core_cycle - last_beat_cycle < 300) @(posedge clk_core);
    for (int f = 0; f < FLOWS; f++)
      while (exp_media[f].size() > 0) model.played_done(exp_media[f].pop_front().p, 0, core_cycle);
  endtask

  function automatic void reset_traffic_state();
    for (int f = 0; f < FLOWS; f++) begin
      quiet_from[f] = 0.0;
      quiet_until[f] = 0.0;
      skew_ns[f] = 0.0;
      next_seq[f] = 16'(rand32());
      last_id[f] = 0;
    end
    path_down[0] = 0;
    path_down[1] = 0;
    align_ready[0] = 0;
    align_ready[1] = 0;
    sop_count[0] = 0;
    sop_count[1] = 0;
  endfunction

  // ---------------------------------------------------------------------------------
  // runs

  `include "waitara_sps_runs.svh"

  // ---------------------------------------------------------------------------------
  // main

  function automatic int unsigned text_hash(string s);
    int unsigned h = 32'h811C9DC5;
    for (int i = 0; i < s.len(); i++) h = (h ^ s[i]) * 32'h01000193;
    return h;
  endfunction

  function automatic longint watchdog_cycles(string name);
    case (name)
      "backpressure": return 120000;
      "mgmt_skew": return 260000;
      default:     return 90000;
    endcase
  endfunction

  bit started = 0;

  task automatic finish_run();
    finishing = 1;
    while (model.issues.size() > 0) fail({"bench: ", model.issues.pop_front()});
    info($sformatf("%0d media packets and %0d replies checked; first beat %0d to %0d cycles after due; ring peak %0d and %0d words",
                   media_seen, replies_seen, lat_min, lat_max, model.ring_peak[0], model.ring_peak[1]));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  initial begin
    model = new;
    for (int f = 0; f < FLOWS; f++) cfg[f] = new;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_core)) period_core = 11.428;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = text_hash(test) ^ (seed * 32'h9E3779B9);
    if (rng == 0) rng = 1;
    idle_noise = 0;
    next_pkt_id = 1;
    rx_period[0] = RX_PERIOD_NS * (1.0 - 100.0e-6);
    rx_period[1] = RX_PERIOD_NS * (1.0 + 100.0e-6);
    reset_traffic_state();
    make_keys();
    fork
      run_clock(0, period_core, real'(rand_range(0, 999)) * 0.001 * period_core);
      run_clock(1, rx_period[0], real'(rand_range(0, 999)) * 0.001 * rx_period[0]);
      run_clock(2, rx_period[1], real'(rand_range(0, 999)) * 0.001 * rx_period[1]);
    join_none
    info($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, period_core));
    case (test)
      "workload",
      "lone_copy",
      "seqnum",
      "long_frames",
      "backpressure",
      "mgmt_load",
      "mgmt_skew",
      "region",
      "errors",
      "resets_rx",
      "resets_core",
      "merge_findings": started = 1;
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase
  end

  // One initial block for each run keeps each run's code in a function of its own, so
  // the compiled bench builds in minutes.
  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "lone_copy") begin
      run_lone_copy();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "seqnum") begin
      run_seqnum();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "long_frames") begin
      run_long_frames();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "mgmt_load") begin
      run_mgmt_load();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "mgmt_skew") begin
      run_mgmt_skew();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "region") begin
      run_region();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets_rx") begin
      run_resets_rx();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets_core") begin
      run_resets_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "merge_findings") begin
      run_merge_findings();
      finish_run();
    end
  end

  initial begin
    longint limit;
    #1;
    limit = watchdog_cycles(test);
    forever begin
      @(posedge clk_core);
      if (core_cycle >= limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        finish_run();
      end
    end
  end

endmodule
