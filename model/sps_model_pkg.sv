// Reference model of the Waitara-SPS block at the level of its ports
//
// The model takes every frame as it completes at a receive port and predicts what the
// block must do with it: the merge decisions of each flow, the management replies and
// every counter. It runs on the port time base, so it decides no later than the block,
// whose receive and parse latency it does not know. Where the block's internal timing
// can change an outcome (a reset during a crossing, storage near full), the model keeps
// both outcomes open: a copy is marked "maybe", and counters carry a low and a high bound.
package sps_model_pkg;

  localparam int FLOWS         = 8;
  localparam int MGMT_VLAN     = 4094;
  localparam int RING_WORDS    = 2048;
  localparam int DESCRIPTORS   = 1024;
  localparam int FORGET_CYCLES = 87500;
  localparam int MAX_FRAME     = 1518;
  localparam int MIN_MEDIA     = 58;
  localparam int MIN_MGMT      = 56;
  localparam int REPLY_BYTES   = 64;

  // Counter slack. Port events of the two paths reach the block with different
  // latencies, so reads are judged against a window of this many cycles.
  localparam int PARSE_SLACK   = 64;
  // Frames that complete this close before a receive reset may still be crossing.
  localparam int CROSS_WINDOW  = 48;
  // A dropped copy is counted free of storage this long after its decision.
  localparam int FREE_SLACK    = 256;
  // A played copy keeps its ring space while it is read. The block may hold this many of
  // its bytes between the ring and the port, so its space is surely held until no more
  // than this is left to leave.
  localparam int READ_MARGIN   = 512;
  // The block writes a frame's words as they arrive and its reclaim limit may follow a
  // release this many cycles late.
  localparam int RECLAIM_LAG   = 64;
  // The interface does not say whether the last words of a ring can be taken, so a frame
  // that would leave fewer than this many free may be discarded.
  localparam int RING_GUARD    = 4;
  // Cycles the block may take for each decision on one flow when several are due at
  // once: the head's refill from the descriptor memory and a turn of the round robin.
  localparam int DECISION_CYCLES = 16;
  // A frame's match is looked up no later than this many cycles after its first word
  // at the port: its header words, then the receive crossing and parser.
  localparam int LOOKUP_LAG      = 40;

  // flow counters
  localparam int C_PLAYED = 0, C_LOST = 1, C_DUP = 2, C_BAD_A = 3, C_BAD_B = 4,
                 C_OVF_A = 5, C_OVF_B = 6;
  // global counters
  localparam int G_UNM_A = 0, G_UNM_B = 1, G_ERR_A = 2, G_ERR_B = 3, G_MDROP_A = 4,
                 G_MDROP_B = 5, G_DUPCMD = 6;

  typedef byte unsigned bytes_t[$];

  typedef enum int {
    CL_GOOD, CL_BAD, CL_MGMT, CL_UNMATCHED, CL_ERRORED, CL_OVERFLOW, CL_DISCARDED
  } frame_class_t;

  // Sequence number helpers, modulo 2^16
  function automatic bit seq_newer(bit [15:0] a, bit [15:0] b);
    bit [15:0] d;
    d = a - b;
    return d != 0 && d < 16'h8000;
  endfunction

  function automatic int seq_behind(bit [15:0] head, bit [15:0] expected);
    bit [15:0] d;
    d = expected - head;
    return int'(d);
  endfunction

  function automatic int get16(const ref bytes_t d, input int i);
    return (int'(d[i]) << 8) | int'(d[i+1]);
  endfunction

  function automatic bit [31:0] get32(const ref bytes_t d, input int i);
    return {d[i], d[i+1], d[i+2], d[i+3]};
  endfunction

  // One's complement sum of 16-bit words, odd last byte padded with zero
  function automatic bit [15:0] ones_sum(const ref bytes_t d, input int first, input int count,
                                         input bit [31:0] start);
    bit [31:0] s;
    s = start;
    for (int i = 0; i < count; i += 2) begin
      s += {d[first+i], (i + 1 < count) ? d[first+i+1] : 8'h00};
      s = (s & 32'hFFFF) + (s >> 16);
    end
    s = (s & 32'hFFFF) + (s >> 16);
    return s[15:0];
  endfunction

  function automatic string seq_text(bit [15:0] s);
    return $sformatf("%0d", s);
  endfunction

  // Counter with a low and a high bound, and the recent history of its low bound
  class counter;
    int unsigned lo, hi;
    longint      hist_t[$];
    int unsigned hist_v[$];

    function new();
      clear();
    endfunction

    function void clear();
      lo = 0;
      hi = 0;
      hist_t.delete();
      hist_v.delete();
      hist_t.push_back(-1);
      hist_v.push_back(0);
    endfunction

    function void add(longint t, int unsigned n = 1);
      lo += n;
      hi += n;
      hist_t.push_back(t);
      hist_v.push_back(lo);
      while (hist_t.size() > 2 && hist_t[1] < t - 32768) begin
        void'(hist_t.pop_front());
        void'(hist_v.pop_front());
      end
    endfunction

    function void add_maybe(int unsigned n = 1);
      hi += n;
    endfunction

    // an event counted at time since may not have happened after all
    function void retract(longint since, int unsigned n = 1);
      lo -= n;
      for (int i = hist_t.size() - 1; i >= 0 && hist_t[i] >= since; i--)
        hist_v[i] -= n;
    endfunction

    function int unsigned lo_at(longint t);
      for (int i = hist_t.size() - 1; i >= 0; i--)
        if (hist_t[i] <= t) return hist_v[i];
      return hist_v[0];
    endfunction
  endclass

  class flow_entry;
    bit              enable;
    bit [11:0]       vlan [2];
    bit [31:0]       src  [2];
    bit [31:0]       dst  [2];
    bit [15:0]       port [2];
    bit [15:0]       delay;
    bit [9:0]        base;
    bit [10:0]       size;
    shortint         offset;

    function flow_entry copy();
      flow_entry e = new;
      e.enable = enable;
      e.vlan   = vlan;
      e.src    = src;
      e.dst    = dst;
      e.port   = port;
      e.delay  = delay;
      e.base   = base;
      e.size   = size;
      e.offset = offset;
      return e;
    endfunction
  endclass

  // A frame stored in a delay line
  class copy_t;
    int unsigned pkt_id;
    int          path;
    int          flow;
    bit [15:0]   seq;
    bit          good;
    bit          maybe;
    longint      arrival;
    bytes_t      data;
    int          words;
    bit          freed_lo;
    bit          freed_hi;
    longint      decided_t;
    longint      decided_rl;
  endclass

  // A packet the block must play
  class played_t;
    int          flow;
    bit [15:0]   seq;
    int unsigned pkt_id;
    int          path;
    bytes_t      data;
    bit          has_alt;
    bytes_t      alt;
    bit          optional;
    bit          lone;
    longint      start;
    longint      extra;
    copy_t       copy;
    copy_t       twin;
  endclass

  // A management reply the block must send
  class reply_t;
    bytes_t      data;
    bit [15:0]   number;
    int          out_flow;
    bit          counters;
    int unsigned lo [7];
    int unsigned hi [7];
    bit          global_read;
    int          flow;
    longint      start;
    longint      final_t;
    bit          final_;
    bit          sum_check;
    int unsigned sum_lo;
    int unsigned sum_hi;
  endclass

  // A frame as it came off one port, kept briefly for a receive reset that follows
  class recent_t;
    longint       t;
    frame_class_t cls;
    int           flow;
    copy_t        copy;
  endclass

  class sps_model;
    flow_entry   tbl [FLOWS];
    counter      fc [FLOWS][7];
    counter      gc [7];
    counter      obs_played [FLOWS];
    copy_t       fifo [2*FLOWS][$];
    bit          synced [FLOWS];
    bit [15:0]   expected [FLOWS];
    int          off [FLOWS];
    longint      owed [FLOWS];
    longint      last_activity [FLOWS];

    played_t     out_q [$];
    reply_t      reply_q [$];
    reply_t      unfinal [$];

    // management state
    bit          have_number;
    bit [15:0]   number;
    longint      last_mgmt;
    bit          loose;
    bytes_t      loose_req [$];
    int          loose_path [$];
    int          loose_frames;
    int          loose_replies;
    int unsigned sum_extra;
    bit          sum_pending;

    // storage bounds
    copy_t       ring [2][$];
    int          ring_words [2];
    int          ring_lo_used [2];
    int          ring_hi_used [2];
    int          ring_peak [2];
    longint      hi_hist_t [2][$];
    int          hi_hist_v [2][$];
    int          region_hi [FLOWS][2];
    copy_t       pending_free [$];
    recent_t     recent [2][$];
    longint      rx_reset_t [2];
    longint      core_reset_t;

    // The entry of a flow before a write disabled it, that write's cycle and number, and
    // the cycle its reply was seen leaving (-1 before)
    flow_entry   disabled [FLOWS];
    longint      disabled_t [FLOWS];
    bit [15:0]   disabled_number [FLOWS];
    longint      disabled_seen [FLOWS];

    longint      now_t;
    longint      ready_low;
    longint      merge_slack;
    string       issues [$];

    function new();
      for (int f = 0; f < FLOWS; f++) begin
        tbl[f] = new;
        obs_played[f] = new;
        for (int c = 0; c < 7; c++) fc[f][c] = new;
      end
      for (int c = 0; c < 7; c++) gc[c] = new;
      merge_slack = 256;
      core_reset(0);
    endfunction

    function void issue(string s);
      issues.push_back($sformatf("cycle %0d: %s", now_t, s));
    endfunction

    // Core reset: every table entry, counter, delay line and merge state is cleared
    function void core_reset(longint t);
      now_t = t;
      core_reset_t = t;
      for (int f = 0; f < FLOWS; f++) begin
        tbl[f] = new;
        obs_played[f].clear();
        for (int c = 0; c < 7; c++) fc[f][c].clear();
        synced[f] = 0;
        expected[f] = 0;
        off[f] = 0;
        owed[f] = 0;
        last_activity[f] = -(longint'(1) << 40);
        disabled[f] = null;
        for (int p = 0; p < 2; p++) begin
          fifo[2*f+p].delete();
          region_hi[f][p] = 0;
        end
      end
      for (int c = 0; c < 7; c++) gc[c].clear();
      for (int p = 0; p < 2; p++) begin
        ring[p].delete();
        ring_words[p] = 0;
        ring_lo_used[p] = 0;
        ring_hi_used[p] = 0;
        hi_hist_t[p].delete();
        hi_hist_v[p].delete();
        recent[p].delete();
        rx_reset_t[p] = -(longint'(1) << 40);
      end
      pending_free.delete();
      out_q.delete();
      reply_q.delete();
      unfinal.delete();
      have_number = 0;
      number = 0;
      last_mgmt = t;
      loose = 0;
      loose_req.delete();
      loose_path.delete();
      sum_extra = 0;
      sum_pending = 0;
    endfunction

    // Receive reset of one path: frames that completed just before it may be lost
    function void rx_reset(int p, longint t);
      now_t = t;
      rx_reset_t[p] = t;
      for (int i = 0; i < recent[p].size(); i++) begin
        recent_t r = recent[p][i];
        if (r.t < t - CROSS_WINDOW) continue;
        case (r.cls)
          CL_GOOD, CL_BAD: begin
            if (r.copy != null && !r.copy.maybe) begin
              r.copy.maybe = 1;
              if (r.cls == CL_BAD) fc[r.flow][p ? C_BAD_B : C_BAD_A].retract(r.t);
            end
          end
          CL_OVERFLOW: fc[r.flow][p ? C_OVF_B : C_OVF_A].retract(r.t);
          CL_UNMATCHED: gc[p ? G_UNM_B : G_UNM_A].retract(r.t);
          CL_ERRORED: gc[p ? G_ERR_B : G_ERR_A].retract(r.t);
          CL_MGMT: issue($sformatf("management frame on path %s completed %0d cycles before its receive reset",
                                   p ? "B" : "A", t - r.t));
          default: ;
        endcase
        gc[p ? G_ERR_B : G_ERR_A].add_maybe();
      end
      recent[p].delete();
      recount(p);
    endfunction

    // A receive reset caught a frame whose first words reached the core long before:
    // the front end ends it as errored at the reset
    function void rx_cut(int p, longint t);
      now_t = t;
      gc[p ? G_ERR_B : G_ERR_A].add(t);
    endfunction

    // A frame completed at a receive port. cut is 1 when the driver saw a reset during
    // the frame or started it while a reset was asserted: the frame is discarded and may
    // be counted as errored. cut is 2 for a start after the resets are released but
    // before the port is ready, which the block may take or discard. cut is 3 for a
    // frame that rx_cut has already counted. sop_t is the cycle of its first word.
    function frame_class_t frame_in(int p, bytes_t d, bit fcs_err, int cut, longint sop_t,
                                    longint t, int unsigned pkt_id, output int flow_out,
                                    output bit [15:0] seq_out);
      frame_class_t cls;
      int n = d.size();
      copy_t c;
      flow_out = -1;
      seq_out = 0;
      now_t = t;
      if (cut == 3) return CL_DISCARDED;
      // reported after a receive reset that it preceded
      if (cut == 0 && t <= rx_reset_t[p] && t >= rx_reset_t[p] - CROSS_WINDOW) cut = 2;

      // The MAC reports a frame half a receive cycle after its last word, so a core
      // reset can fall in between. The frame was still crossing and is lost with it.
      if (t <= core_reset_t) begin
        gc[p ? G_ERR_B : G_ERR_A].add_maybe();
        return CL_DISCARDED;
      end
      if (cut == 1) begin
        gc[p ? G_ERR_B : G_ERR_A].add_maybe();
        return CL_DISCARDED;
      end
      if (fcs_err) begin
        gc[p ? G_ERR_B : G_ERR_A].add(t);
        note_recent(p, t, CL_ERRORED, -1, null);
        return CL_ERRORED;
      end
      if (n > MAX_FRAME) begin
        // the interface says such a frame is discarded, not which counter takes it
        gc[p ? G_UNM_B : G_UNM_A].add_maybe();
        gc[p ? G_ERR_B : G_ERR_A].add_maybe();
        return CL_DISCARDED;
      end
      if (is_mgmt(d)) begin
        if (cut == 2) issue("management frame started before the port was ready");
        mgmt_in(p, d, t);
        note_recent(p, t, CL_MGMT, -1, null);
        return CL_MGMT;
      end
      cls = media_in(p, d, sop_t, t, pkt_id, flow_out, seq_out, c);
      note_recent(p, t, cls, flow_out, c);
      if (cut == 2) begin
        // judged like a frame caught by a receive reset
        recent_t r = recent[p].pop_back();
        recent_t keep [$] = recent[p];
        recent[p].delete();
        recent[p].push_back(r);
        rx_reset(p, t);
        recent[p] = keep;
      end
      return cls;
    endfunction

    function void note_recent(int p, longint t, frame_class_t cls, int flow, copy_t c);
      recent_t r = new;
      r.t = t;
      r.cls = cls;
      r.flow = flow;
      r.copy = c;
      recent[p].push_back(r);
      while (recent[p].size() > 0 && recent[p][0].t < t - CROSS_WINDOW)
        void'(recent[p].pop_front());
    endfunction

    function bit is_mgmt(const ref bytes_t d);
      if (d.size() < MIN_MGMT) return 0;
      return get16(d, 12) == 16'h8100 && (get16(d, 14) & 16'hFFF) == MGMT_VLAN &&
             get16(d, 16) == 16'h88B5;
    endfunction

    // Layout check, table match and checksum verdict of a media frame
    function frame_class_t media_in(int p, const ref bytes_t d, input longint sop_t, input longint t,
                                    input int unsigned pkt_id, output int flow_out,
                                    output bit [15:0] seq_out, output copy_t c);
      int n = d.size();
      int total, udp_len, flow;
      bit [11:0] vlan;
      bit [31:0] src, dst;
      bit [15:0] port;
      bit good;
      bit lo_full, hi_full;
      int words;
      c = null;
      flow_out = -1;
      seq_out = 0;

      // layout
      if (n < MIN_MEDIA || get16(d, 12) != 16'h8100 || get16(d, 16) != 16'h0800 ||
          d[18] != 8'h45 || (get16(d, 24) & 16'h3FFF) != 0 || d[27] != 8'd17 ||
          get16(d, 42) < 20 || d[46][7:6] != 2'b10) begin
        gc[p ? G_UNM_B : G_UNM_A].add(t);
        return CL_UNMATCHED;
      end

      // match, lowest index first
      vlan = get16(d, 14) & 16'hFFF;
      src  = get32(d, 30);
      dst  = get32(d, 34);
      port = get16(d, 40);
      flow = -1;
      for (int f = 0; f < FLOWS; f++)
        if (tbl[f].enable && tbl[f].vlan[p] == vlan && tbl[f].src[p] == src &&
            tbl[f].dst[p] == dst && tbl[f].port[p] == port) begin
          flow = f;
          break;
        end
      if (flow < 0) begin
        if (looked_up_before_disable(p, vlan, src, dst, port, sop_t, t)) return CL_DISCARDED;
        gc[p ? G_UNM_B : G_UNM_A].add(t);
        return CL_UNMATCHED;
      end
      flow_out = flow;
      seq_out = get16(d, 48);
      last_activity[flow] = t;

      // verdict
      total = get16(d, 20);
      udp_len = get16(d, 42);
      good = ones_sum(d, 18, 20, 0) == 16'hFFFF && total == 20 + udp_len && n >= 18 + total;
      if (good && get16(d, 44) != 0) begin
        bit [31:0] pseudo;
        bit [15:0] s;
        pseudo = 32'(src[31:16]) + 32'(src[15:0]) + 32'(dst[31:16]) + 32'(dst[15:0]) + 32'd17 +
                 32'(udp_len);
        s = ones_sum(d, 38, udp_len, pseudo);
        good = s == 16'hFFFF;
      end

      // storage
      words = (n + 31) / 32;
      lo_full = ring_lo_used[p] + words > RING_WORDS || fifo[2*flow+p].size() >= tbl[flow].size;
      hi_full = hi_since(p, t - 4 * words - RECLAIM_LAG) + words > RING_WORDS - RING_GUARD ||
                region_hi[flow][p] >= tbl[flow].size;
      if (lo_full) begin
        fc[flow][p ? C_OVF_B : C_OVF_A].add(t);
        return CL_OVERFLOW;
      end

      c = new;
      c.pkt_id = pkt_id;
      c.path = p;
      c.flow = flow;
      c.seq = seq_out;
      c.good = good;
      c.maybe = hi_full;
      c.arrival = t;
      c.data = d;
      c.words = words;
      fifo[2*flow+p].push_back(c);
      region_hi[flow][p]++;
      ring[p].push_back(c);
      ring_words[p] += words;
      ring_hi_used[p] += words;
      if (!hi_full) ring_lo_used[p] += words;
      if (ring_hi_used[p] > ring_peak[p]) ring_peak[p] = ring_hi_used[p];
      note_hi(p);
      if (hi_full) fc[flow][p ? C_OVF_B : C_OVF_A].add_maybe();
      if (!good) begin
        if (hi_full) fc[flow][p ? C_BAD_B : C_BAD_A].add_maybe();
        else         fc[flow][p ? C_BAD_B : C_BAD_A].add(t);
      end
      return good ? CL_GOOD : CL_BAD;
    endfunction

    // A frame whose match was looked up before a write disabled its flow, and whose last
    // word came after it, is discarded without a count. The write takes effect at most
    // PARSE_SLACK cycles after its arrival, and surely once its reply has left. Where the
    // lookup may fall on either side of it, the frame may also count as unmatched.
    function bit looked_up_before_disable(int p, bit [11:0] vlan, bit [31:0] src, bit [31:0] dst,
                                          bit [15:0] port, longint sop_t, longint t);
      for (int f = 0; f < FLOWS; f++) begin
        flow_entry e = disabled[f];
        if (e == null || e.vlan[p] != vlan || e.src[p] != src || e.dst[p] != dst || e.port[p] != port)
          continue;
        if (sop_t >= disabled_t[f] + PARSE_SLACK || (disabled_seen[f] >= 0 && sop_t >= disabled_seen[f]))
          return 0;
        if (sop_t + LOOKUP_LAG > disabled_t[f]) gc[p ? G_UNM_B : G_UNM_A].add_maybe();
        // the block may still see the last word of such a frame before the write
        if (t - disabled_t[f] < LOOKUP_LAG)
          issue($sformatf("frame of flow %0d ended %0d cycles after the write that disabled it", f,
                          t - disabled_t[f]));
        return 1;
      end
      return 0;
    endfunction

    // The reply to command n left the block by cycle t
    function void reply_left(bit [15:0] n, longint t);
      for (int f = 0; f < FLOWS; f++)
        if (disabled[f] != null && disabled_seen[f] < 0 && disabled_number[f] == n) disabled_seen[f] = t;
    endfunction

    // Storage release, low bound at the decision, high bound when the read is seen done
    function void free_lo(copy_t c);
      int p = c.path;
      c.freed_lo = 1;
      c.decided_t = now_t;
      c.decided_rl = ready_low;
      ring_pop(p);
      recount(p);
    endfunction

    function void free_hi(copy_t c);
      int p = c.path;
      if (c.freed_hi) return;
      c.freed_hi = 1;
      region_hi[c.flow][p]--;
      ring_pop(p);
      recount(p);
    endfunction

    // Ring space is freed behind the oldest frame still held. A frame that may have been
    // discarded counts toward the high bound only.
    function void recount(int p);
      int lo = 0, hi = ring_words[p];
      bit held = 0;
      for (int i = 0; i < ring[p].size(); i++) begin
        if (ring[p][i].maybe) continue;
        if (!ring[p][i].freed_lo) held = 1;
        if (held) lo += ring[p][i].words;
      end
      for (int i = 0; i < ring[p].size(); i++) begin
        if (!ring[p][i].freed_hi) break;
        hi -= ring[p][i].words;
      end
      ring_lo_used[p] = lo;
      ring_hi_used[p] = hi;
      note_hi(p);
    endfunction

    function void note_hi(int p);
      hi_hist_t[p].push_back(now_t);
      hi_hist_v[p].push_back(ring_hi_used[p]);
      while (hi_hist_t[p].size() > 1 && hi_hist_t[p][1] < now_t - 1024) begin
        void'(hi_hist_t[p].pop_front());
        void'(hi_hist_v[p].pop_front());
      end
    endfunction

    // The highest high bound of ring use from cycle t on. A frame is surely stored only
    // when the ring had room for it from its first word on (4 receive cycles a word, each
    // shorter than a core cycle).
    function int hi_since(int p, longint t);
      int m = ring_hi_used[p];
      for (int i = hi_hist_t[p].size() - 1; i >= 0; i--) begin
        if (hi_hist_v[p][i] > m) m = hi_hist_v[p][i];
        if (hi_hist_t[p][i] <= t) break;
      end
      return m;
    endfunction

    function void ring_pop(int p);
      while (ring[p].size() > 0 && ring[p][0].freed_lo && ring[p][0].freed_hi)
        ring_words[p] -= ring[p].pop_front().words;
    endfunction

    function void drop(copy_t c);
      free_lo(c);
      pending_free.push_back(c);
    endfunction

    function longint due_time(int f, int p, copy_t c);
      longint d = longint'(tbl[f].delay);
      if (p == 0) return c.arrival + d + (off[f] < 0 ? off[f] : 0);
      else        return c.arrival + d - (off[f] > 0 ? off[f] : 0);
    endfunction

    // Distance of a head from a reference number, modulo 2^16: ahead in 1 to 32,767,
    // behind in 1 to 32,768 (exactly 2^15 counts as behind)
    function int ahead_of(bit [15:0] head, bit [15:0] ref_seq);
      bit [15:0] d = head - ref_seq;
      return d < 16'h8000 ? int'(d) : -int'(16'(ref_seq - head));
    endfunction

    function bit far_from(bit [15:0] a, bit [15:0] b);
      int d = ahead_of(a, b);
      return d > 1024 || d < -1024;
    endfunction

    // Merge rules of one flow, applied until nothing changes in this cycle
    function void step_flow(int f, longint t);
      for (int guard = 0; guard < 64; guard++) begin
        copy_t h [2];
        bit has [2], due [2], holds [2];
        bit changed;
        for (int p = 0; p < 2; p++) begin
          has[p] = fifo[2*f+p].size() > 0;
          h[p] = has[p] ? fifo[2*f+p][0] : null;
          due[p] = has[p] && t >= due_time(f, p, h[p]);
        end
        if (!has[0] && !has[1]) return;

        // rule 1: a far good head is dropped while the other path's head is good and
        // near ahead of the expected number, and far from it as well
        if (synced[f]) begin
          changed = 0;
          for (int p = 0; p < 2 && !changed; p++) begin
            int q = 1 - p;
            int a;
            if (!has[p] || !h[p].good || !far_from(h[p].seq, expected[f])) continue;
            if (ahead_of(h[p].seq, expected[f]) == -32768)
              issue($sformatf("flow %0d head %0d exactly 2^15 from expected %0d", f, h[p].seq, expected[f]));
            if (!has[q] || !h[q].good || !far_from(h[p].seq, h[q].seq)) continue;
            a = ahead_of(h[q].seq, expected[f]);
            if (a < 0 || a > 1024) continue;
            void'(decide(f, t));
            take(f, p);
            count_dup(f, h[p]);
            changed = 1;
          end
          if (changed) continue;

          // otherwise a good head far behind ends synchronization
          for (int p = 0; p < 2; p++)
            if (has[p] && h[p].good && ahead_of(h[p].seq, expected[f]) < -1024) synced[f] = 0;
        end

        if (!synced[f]) begin
          int pick = -1;
          if (due[0] && h[0].good) pick = 0;
          if (due[1] && h[1].good && (pick < 0 || seq_newer(h[0].seq, h[1].seq))) pick = 1;
          if (pick >= 0) begin
            expected[f] = h[pick].seq;
            synced[f] = 1;
            continue;
          end
          changed = 0;
          for (int p = 0; p < 2; p++)
            if (due[p] && !h[p].good) begin
              take(f, p);
              changed = 1;
            end
          if (changed) begin
            void'(decide(f, t));
            continue;
          end
          return;
        end

        // rule 2
        changed = 0;
        for (int p = 0; p < 2; p++)
          if (has[p]) begin
            int b = seq_behind(h[p].seq, expected[f]);
            if (b >= 1 && b <= 1024) begin
              take(f, p);
              count_dup(f, h[p]);
              changed = 1;
            end
          end
        if (changed) begin
          void'(decide(f, t));
          continue;
        end

        // rule 3
        for (int p = 0; p < 2; p++) holds[p] = has[p] && h[p].seq == expected[f];
        if ((holds[0] && due[0]) || (holds[1] && due[1])) begin
          longint queued = decide(f, t);
          for (int p = 0; p < 2; p++) if (holds[p]) take(f, p);
          if (holds[0] && h[0].good) begin
            if (holds[1] && h[1].good && !h[0].maybe && !h[1].maybe)
              measure(f, h[1].arrival - h[0].arrival);
            play(f, h[0], holds[1] ? h[1] : null, t, queued);
            expected[f]++;
          end else if (holds[1] && h[1].good) begin
            play(f, h[1], holds[0] ? h[0] : null, t, queued);
            expected[f]++;
          end
          continue;
        end

        // rule 4
        changed = 0;
        for (int p = 0; p < 2; p++)
          if (due[p] && !h[p].good && !holds[p]) begin
            take(f, p);
            changed = 1;
          end
        if (changed) begin
          void'(decide(f, t));
          continue;
        end

        // rule 5
        if (!holds[0] && !holds[1]) begin
          int best = -1, gap = 0;
          for (int p = 0; p < 2; p++)
            if (has[p] && h[p].good) begin
              int a = seq_behind(expected[f], h[p].seq);
              if (a >= 1 && a <= 32767 && (best < 0 || a < gap)) begin
                best = p;
                gap = a;
              end
            end
          if (best >= 0 && due[best]) begin
            fc[f][C_LOST].add(t, gap);
            expected[f] = h[best].seq;
            continue;
          end
        end
        return;
      end
      issue($sformatf("flow %0d merge did not settle", f));
    endfunction

    // One decision on flow f at cycle t. Returns how much longer than one decision's
    // time it may wait behind earlier decisions on the flow that the block has not yet
    // taken; the timing allowance of a played packet already holds one.
    function longint decide(int f, longint t);
      longint queued = owed[f] > t ? owed[f] - t : 0;
      owed[f] = t + queued + DECISION_CYCLES;
      return queued > DECISION_CYCLES ? queued - DECISION_CYCLES : 0;
    endfunction

    // A good pair sets the offset unless the difference cannot come from twins. The
    // block measures on its own time base, a few cycles off ours, so a difference that
    // close to the bound has no certain outcome.
    function void measure(int f, longint d);
      longint limit = tbl[f].delay < 32767 ? longint'(tbl[f].delay) : 32767;
      longint m = d < 0 ? -d : d;
      if (m > limit - 8 && m <= limit + 8)
        issue($sformatf("flow %0d measured offset %0d within 8 cycles of its bound %0d", f, d, limit));
      if (m <= limit) off[f] = int'(d);
    endfunction

    function void take(int f, int p);
      copy_t c = fifo[2*f+p].pop_front();
      last_activity[f] = now_t;
      drop(c);
    endfunction

    function void count_dup(int f, copy_t c);
      if (c.maybe) fc[f][C_DUP].add_maybe();
      else fc[f][C_DUP].add(now_t);
    endfunction

    // A played copy and the twin dropped with it. The twin goes with the played
    // copy's read, so it is released when the packet is seen leaving.
    function void play(int f, copy_t c, copy_t twin, longint t, longint queued);
      played_t pk = new;
      pk.flow = f;
      pk.seq = c.seq;
      pk.pkt_id = c.pkt_id;
      pk.path = c.path;
      pk.data = c.data;
      pk.start = t;
      pk.extra = queued;
      pk.copy = c;
      pk.twin = twin;
      pk.lone = twin == null;
      if (c.maybe) begin
        if (twin != null && twin.good && !twin.maybe) begin
          pk.has_alt = 1;
          pk.alt = twin.data;
          fc[f][C_PLAYED].add(t);
        end else begin
          pk.optional = 1;
          if (twin != null && twin.good) begin
            pk.has_alt = 1;
            pk.alt = twin.data;
          end
          fc[f][C_PLAYED].add_maybe();
          fc[f][C_LOST].add_maybe();
        end
        if (twin != null) fc[f][C_DUP].add_maybe();
      end else begin
        fc[f][C_PLAYED].add(t);
        if (twin != null) count_dup(f, twin);
      end
      // both copies are released when the packet is seen leaving
      unpend(c);
      if (twin != null) unpend(twin);
      if (c.data.size() > READ_MARGIN) begin
        c.freed_lo = 0;
        recount(c.path);
      end
      out_q.push_back(pk);
    endfunction

    // The bench saw a played packet come within READ_MARGIN bytes of its end
    function void read_ending(played_t pk);
      if (pk.copy.freed_lo) return;
      pk.copy.freed_lo = 1;
      recount(pk.copy.path);
    endfunction

    function void unpend(copy_t c);
      for (int i = pending_free.size() - 1; i >= 0; i--)
        if (pending_free[i] == c) begin
          pending_free.delete(i);
          return;
        end
    endfunction

    // The bench saw the packet leave (or gave it up as optional)
    function void played_done(played_t pk, bit seen, longint t);
      if (seen) obs_played[pk.flow].add(t);
      read_ending(pk);
      free_hi(pk.copy);
      if (pk.twin != null) free_hi(pk.twin);
    endfunction

    function void step(longint t);
      now_t = t;
      for (int i = 0; i < pending_free.size(); ) begin
        copy_t c = pending_free[i];
        if (t - c.decided_t - (ready_low - c.decided_rl) >= FREE_SLACK) begin
          free_hi(c);
          pending_free.delete(i);
        end else i++;
      end
      for (int f = 0; f < FLOWS; f++)
        if (fifo[2*f].size() > 0 || fifo[2*f+1].size() > 0) step_flow(f, t);
      for (int i = 0; i < unfinal.size(); ) begin
        if (t >= unfinal[i].final_t) begin
          finalize(unfinal[i]);
          unfinal.delete(i);
        end else i++;
      end
    endfunction

    function bit flow_holds(int f);
      return fifo[2*f].size() > 0 || fifo[2*f+1].size() > 0;
    endfunction

    function bit flow_idle_hi(int f);
      return region_hi[f][0] == 0 && region_hi[f][1] == 0;
    endfunction

    // Management frames
    function void mgmt_in(int p, const ref bytes_t d, input longint t);
      bit [15:0] n = get16(d, 18);
      if (have_number && t - last_mgmt >= FORGET_CYCLES) have_number = 0;
      if (have_number && t - last_mgmt > FORGET_CYCLES - 200 && t - last_mgmt < FORGET_CYCLES + 200)
        issue("management frame within 200 cycles of the forget time");
      last_mgmt = t;
      if (loose) begin
        loose_req.push_back(d);
        loose_path.push_back(p);
        loose_frames++;
        return;
      end
      if (!have_number || seq_newer(n, number)) begin
        have_number = 1;
        number = n;
        execute(d, t);
      end else begin
        gc[G_DUPCMD].add(t);
      end
    endfunction

    function void execute(const ref bytes_t d, input longint t);
      reply_t r = new;
      byte unsigned op = d[20];
      int f = d[21];
      byte unsigned status = 0;
      r.number = get16(d, 18);
      r.out_flow = f & 31;
      r.flow = f;
      r.start = t;
      r.final_t = t + PARSE_SLACK;
      for (int i = 0; i < REPLY_BYTES; i++) r.data.push_back(8'h00);
      for (int i = 0; i < 6; i++) begin
        r.data[i] = d[6+i];
        r.data[6+i] = d[i];
      end
      r.data[12] = 8'h81;
      r.data[13] = 8'h00;
      r.data[14] = 8'h0F;
      r.data[15] = 8'hFE;
      r.data[16] = 8'h88;
      r.data[17] = 8'hB5;
      r.data[18] = d[18];
      r.data[19] = d[19];
      r.data[20] = op | 8'h80;
      r.data[21] = d[21];
      if (op == 8'h01 && f < FLOWS) status = write_entry(f, d, t);
      else if (op == 8'h02 && f < FLOWS) r.counters = 1;
      else if (op == 8'h03) begin
        if (f >= FLOWS) issue("global read with a flow field of FLOWS or more");
        r.counters = 1;
        r.global_read = 1;
      end else status = 2;
      r.data[22] = status;
      if (r.counters) unfinal.push_back(r);
      else r.final_ = 1;
      reply_q.push_back(r);
    endfunction

    function byte unsigned write_entry(int f, const ref bytes_t d, input longint t);
      flow_entry e = new;
      bit region_change;
      e.enable  = d[22][0];
      for (int p = 0; p < 2; p++) begin
        e.vlan[p] = get16(d, 24 + 12*p) & 16'hFFF;
        e.src[p]  = get32(d, 26 + 12*p);
        e.dst[p]  = get32(d, 30 + 12*p);
        e.port[p] = get16(d, 34 + 12*p);
      end
      e.delay  = get16(d, 48);
      e.base   = get16(d, 50) & 16'h3FF;
      e.size   = get16(d, 52) & 16'h7FF;
      e.offset = shortint'(get16(d, 54));
      region_change = e.base != tbl[f].base || e.size != tbl[f].size;
      if (int'(e.base) + int'(e.size) > DESCRIPTORS) begin
        if (region_change && (tbl[f].enable || !flow_idle_hi(f)))
          issue($sformatf("write of flow %0d both oversized and live", f));
        return 2;
      end
      if (region_change) begin
        if (tbl[f].enable || flow_holds(f)) return 1;
        if (!flow_idle_hi(f) || t - last_activity[f] < FREE_SLACK)
          issue($sformatf("region write of flow %0d too close to its last packet", f));
      end
      if (tbl[f].enable && !e.enable) begin
        disabled[f] = tbl[f];
        disabled_t[f] = t;
        disabled_number[f] = get16(d, 18);
        disabled_seen[f] = -1;
      end else if (e.enable) disabled[f] = null;
      // the flow stays synchronized on its expected number
      tbl[f] = e;
      off[f] = e.offset;
      return 0;
    endfunction

    // Counter bounds for a read: low from before the read, high from a little after
    function void finalize(reply_t r);
      longint t = r.start;
      for (int i = 0; i < 7; i++) begin
        counter c = r.global_read ? gc[i] : fc[r.flow][i];
        bit merge = !r.global_read && i <= C_DUP;
        r.lo[i] = c.lo_at(merge ? t - merge_slack : t - PARSE_SLACK);
        if (!r.global_read && i == C_PLAYED) begin
          int unsigned seen = obs_played[r.flow].lo_at(t - 1);
          if (seen > r.lo[i]) r.lo[i] = seen;
        end
        r.hi[i] = c.hi;
      end
      if (r.global_read && sum_pending) begin
        r.sum_check = 1;
        r.sum_lo = r.lo[G_MDROP_A] + r.lo[G_MDROP_B] + r.lo[G_DUPCMD] + sum_extra;
        r.sum_hi = r.hi[G_MDROP_A] + r.hi[G_MDROP_B] + r.hi[G_DUPCMD];
        sum_pending = 0;
      end
      r.final_ = 1;
    endfunction

    // Burst of management frames whose queue drops the model cannot place: every
    // frame is kept, and replies seen at the output settle which ones executed.
    function void loose_begin();
      loose = 1;
      loose_frames = 0;
      loose_replies = 0;
      loose_req.delete();
      loose_path.delete();
    endfunction

    // A reply came out during a loose burst: execute its request now
    function reply_t loose_reply(bit [15:0] n, longint t);
      foreach (loose_req[i]) begin
        bytes_t d = loose_req[i];
        if (get16(d, 18) == n) begin
          if (have_number && !seq_newer(n, number)) return null;
          have_number = 1;
          number = n;
          loose_replies++;
          execute(d, t);
          return reply_q.pop_back();
        end
      end
      return null;
    endfunction

    function void loose_end();
      int rest = loose_frames - loose_replies;
      loose = 0;
      gc[G_MDROP_A].add_maybe(rest);
      gc[G_MDROP_B].add_maybe(rest);
      gc[G_DUPCMD].add_maybe(rest);
      sum_extra += rest;
      sum_pending = 1;
    endfunction
  endclass

endpackage
