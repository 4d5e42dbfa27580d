// Frame builders and shared state of the Waitara-SPS testbench
package sps_tb_pkg;
  import sps_model_pkg::*;

  localparam real RX_PERIOD_NS = 6.4;
  localparam real BYTE_NS      = 0.8;
  localparam int  WIRE_EXTRA   = 24;   // FCS, preamble and gap, in byte times

  // random numbers
  int unsigned rng = 32'h2545F491;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'(rand32() % 1000) < per_mille;
  endfunction

  function automatic real wire_ns(int len);
    return real'(len + WIRE_EXTRA) * BYTE_NS;
  endfunction

  // flow keys on each path
  bit [11:0] key_vlan [FLOWS][2];
  bit [31:0] key_src  [FLOWS][2];
  bit [31:0] key_dst  [FLOWS][2];
  bit [15:0] key_port [FLOWS][2];

  function automatic void make_keys();
    for (int f = 0; f < FLOWS; f++)
      for (int p = 0; p < 2; p++) begin
        key_vlan[f][p] = 12'(100 + 200 * p + f * 7 + rand_range(0, 6));
        key_src[f][p]  = {8'd10, 8'(p + 1), 8'(rand_range(0, 255)), 8'(f + 1)};
        key_dst[f][p]  = {8'd239, 8'(p + 10), 8'(rand_range(0, 255)), 8'(f + 1)};
        key_port[f][p] = 16'(5004 + 2 * f + 100 * p);
      end
  endfunction

  function automatic void put16(ref bytes_t d, input int i, input int v);
    d[i]   = 8'(v >> 8);
    d[i+1] = 8'(v);
  endfunction

  function automatic void put32(ref bytes_t d, input int i, input bit [31:0] v);
    d[i]   = v[31:24];
    d[i+1] = v[23:16];
    d[i+2] = v[15:8];
    d[i+3] = v[7:0];
  endfunction

  function automatic bit [15:0] csum(const ref bytes_t d, input int first, input int count,
                                     input bit [31:0] start);
    bit [31:0] s = start;
    for (int i = 0; i < count; i += 2) begin
      s += (int'(d[first+i]) << 8) | ((i + 1 < count) ? int'(d[first+i+1]) : 0);
      s = (s & 32'hFFFF) + (s >> 16);
    end
    s = (s & 32'hFFFF) + (s >> 16);
    return ~s[15:0];
  endfunction

  function automatic byte unsigned payload_byte(int unsigned id, int i);
    int unsigned h = id * 32'h9E3779B1 + i * 32'h85EBCA77;
    h ^= h >> 15;
    return 8'(h);
  endfunction

  function automatic void fix_ip_csum(ref bytes_t d);
    put16(d, 28, 0);
    put16(d, 28, csum(d, 18, 20, 0));
  endfunction

  function automatic void fix_udp_csum(ref bytes_t d);
    int udp_len = (int'(d[42]) << 8) | d[43];
    bit [31:0] pseudo;
    bit [15:0] c;
    put16(d, 44, 0);
    pseudo = {16'h0, d[30], d[31]} + {16'h0, d[32], d[33]} + {16'h0, d[34], d[35]} +
             {16'h0, d[36], d[37]} + 32'd17 + 32'(udp_len);
    c = csum(d, 38, udp_len, pseudo);
    put16(d, 44, c == 0 ? 16'hFFFF : c);
  endfunction

  // An RTP media frame of len bytes (FCS removed), pad bytes of Ethernet padding at the end
  function automatic bytes_t media_frame(int p, int f, bit [15:0] seq, int len,
                                         int unsigned pkt_id, int pad = 0, bit udp_zero = 0);
    bytes_t d;
    int udp_len = len - 38 - pad;
    for (int i = 0; i < len; i++) d.push_back(8'h00);

    // Ethernet and 802.1Q
    put32(d, 0, 32'h01005E00 | (32'(p) << 8) | 32'(f));
    put16(d, 4, 16'h0001);
    put32(d, 6, 32'h02000000 | (32'(p) << 16));
    put16(d, 10, 16'h0100 | f);
    put16(d, 12, 16'h8100);
    put16(d, 14, (int'(pkt_id % 8) << 13) | key_vlan[f][p]);
    put16(d, 16, 16'h0800);

    // IPv4
    d[18] = 8'h45;
    d[19] = 8'hB8;
    put16(d, 20, udp_len + 20);
    put16(d, 22, int'(pkt_id));
    put16(d, 24, (pkt_id % 3 == 0) ? 16'h4000 : 16'h0000);
    d[26] = 8'd64;
    d[27] = 8'd17;
    put32(d, 30, key_src[f][p]);
    put32(d, 34, key_dst[f][p]);

    // UDP and RTP
    put16(d, 38, 16'(40000 + f));
    put16(d, 40, key_port[f][p]);
    put16(d, 42, udp_len);
    d[46] = 8'h80;
    d[47] = 8'd96;
    put16(d, 48, seq);
    put32(d, 50, pkt_id);
    put32(d, 54, 32'h51570000 | 32'(f));
    for (int i = 58; i < 38 + udp_len; i++) d[i] = payload_byte(pkt_id, i);
    for (int i = 38 + udp_len; i < len; i++) d[i] = 8'(rand32());

    fix_ip_csum(d);
    if (!udp_zero) fix_udp_csum(d);
    return d;
  endfunction

  // Frame faults, each on one copy
  typedef enum int {
    IMP_NONE, IMP_SKIP, IMP_FCS, IMP_BAD_IP, IMP_BAD_UDP, IMP_BAD_LEN, IMP_SHORT, IMP_SEQ,
    IMP_LEN_WRAP,
    // malformed or foreign frames
    IMP_VLAN, IMP_SRC, IMP_DST, IMP_PORT, IMP_TPID, IMP_ETYPE, IMP_IHL, IMP_MF, IMP_FRAG,
    IMP_PROTO, IMP_UDPLEN, IMP_RTPVER, IMP_RUNT, IMP_OVERSIZE, IMP_MGMT_ETYPE
  } impair_t;

  function automatic frame_class_t impair(inout bytes_t d, input impair_t imp, input int arg);
    case (imp)
      IMP_NONE, IMP_SKIP, IMP_FCS: return CL_GOOD;
      IMP_BAD_IP: begin
        d[28] ^= 8'h01;
        return CL_BAD;
      end
      IMP_BAD_UDP: begin
        if (d[44] == 0 && d[45] == 0) put16(d, 44, 16'h1234);
        else d[45] ^= 8'h40;
        return CL_BAD;
      end
      IMP_BAD_LEN: begin
        // IPv4 total length off by two, its checksum still right
        put16(d, 20, ((int'(d[20]) << 8) | d[21]) - 2);
        fix_ip_csum(d);
        return CL_BAD;
      end
      IMP_SHORT: begin
        // headers claim more bytes than the frame holds
        put16(d, 20, ((int'(d[20]) << 8) | d[21]) + 8);
        put16(d, 42, ((int'(d[42]) << 8) | d[43]) + 8);
        put16(d, 44, 0);
        fix_ip_csum(d);
        return CL_BAD;
      end
      IMP_SEQ: begin
        put16(d, 48, arg);
        if (d[44] == 0 && d[45] == 0) put16(d, 44, 16'h0BAD);
        return CL_BAD;
      end
      IMP_LEN_WRAP: begin
        // IPv4 total length arg, and a UDP length whose sum with 20 wraps to it at 2^16
        put16(d, 20, arg);
        put16(d, 42, 16'(arg - 20));
        put16(d, 44, 0);
        fix_ip_csum(d);
        return CL_BAD;
      end
      IMP_VLAN: d[15] ^= 8'h20;
      IMP_SRC: d[33] ^= 8'h80;
      IMP_DST: d[36] ^= 8'h01;
      IMP_PORT: d[41] ^= 8'h02;
      IMP_TPID: put16(d, 12, 16'h88A8);
      IMP_ETYPE: put16(d, 16, 16'h86DD);
      IMP_IHL: begin
        d[18] = 8'h46;
        fix_ip_csum(d);
      end
      IMP_MF: begin
        d[24] |= 8'h20;
        fix_ip_csum(d);
      end
      IMP_FRAG: begin
        d[25] = 8'h10;
        fix_ip_csum(d);
      end
      IMP_PROTO: begin
        d[27] = 8'd6;
        fix_ip_csum(d);
      end
      IMP_UDPLEN: begin
        put16(d, 42, 16);
        put16(d, 20, 36);
        put16(d, 44, 0);
        fix_ip_csum(d);
      end
      IMP_RTPVER: d[46] = 8'h40;
      IMP_RUNT: while (d.size() > 40) void'(d.pop_back());
      IMP_OVERSIZE: begin
        while (d.size() < (arg > 0 ? arg : 1600)) d.push_back(8'(rand32()));
        return CL_DISCARDED;
      end
      IMP_MGMT_ETYPE: put16(d, 14, MGMT_VLAN);
      default: ;
    endcase
    return CL_UNMATCHED;
  endfunction

  // A management request, padded to a minimum frame
  function automatic bytes_t mgmt_frame(bit [15:0] number, byte unsigned op, byte unsigned flow,
                                        flow_entry e, bit [47:0] proc_mac,
                                        bit [47:0] block_mac);
    bytes_t d;
    for (int i = 0; i < 60; i++) d.push_back(8'(rand32()));
    for (int i = 0; i < 6; i++) begin
      d[i]   = block_mac[47-8*i -: 8];
      d[6+i] = proc_mac[47-8*i -: 8];
    end
    put16(d, 12, 16'h8100);
    put16(d, 14, (rand_range(0, 7) << 13) | MGMT_VLAN);
    put16(d, 16, 16'h88B5);
    put16(d, 18, number);
    d[20] = op;
    d[21] = flow;
    d[23] = 8'h00;
    if (op == 8'h01 && e != null) begin
      // the fields' unused high bits carry noise, which the block must ignore
      d[22] = {7'(rand32()), e.enable};
      for (int p = 0; p < 2; p++) begin
        put16(d, 24 + 12*p, {4'(rand32()), e.vlan[p]});
        put32(d, 26 + 12*p, e.src[p]);
        put32(d, 30 + 12*p, e.dst[p]);
        put16(d, 34 + 12*p, e.port[p]);
      end
      put16(d, 48, e.delay);
      put16(d, 50, {6'(rand32()), e.base});
      put16(d, 52, {5'(rand32()), e.size});
      put16(d, 54, e.offset);
    end
    return d;
  endfunction

  // A frame queued for one MAC
  class tx_frame;
    bytes_t       data;
    bit           fcs_err;
    real          release_ns;
    int           flow;
    int unsigned  pkt_id;
    bit [15:0]    seq;
    frame_class_t intent;
    int           gap_per_mille;
    int           path;
    bit           mgmt;
    // filled in by the driver
    int           cut;
    bit           skipped;
    longint       sop_cycle;
    longint       eop_cycle;
  endclass

  tx_frame   txq [2][$];
  tx_frame   port_events [$];
  longint    core_cycle = 0;
  real       quiet_from [FLOWS];
  real       quiet_until [FLOWS];
  bit        path_down [2];
  real       rx_period [2];
  int        idle_noise = 0;
  bit        align_ready [2];
  int        sop_count [2];
  // the frame each MAC is sending
  longint    tx_sop_cycle [2];
  int        tx_left [2];
  bit        tx_clean [2];
  bit        tx_counted [2];
  int unsigned next_pkt_id = 1;

  function automatic void tx_insert(int p, tx_frame fr);
    int i = txq[p].size();
    fr.path = p;
    while (i > 0 && txq[p][i-1].release_ns > fr.release_ns) i--;
    txq[p].insert(i, fr);
  endfunction

  function automatic bit in_quiet(int f, real t);
    return f >= 0 && t >= quiet_from[f] && t < quiet_until[f];
  endfunction

endpackage
