// ST 2022-7 seamless protection merger: two receive paths, delay lines and one merged output
module waitara_sps #(
  parameter int FLOWS     = 8,
  parameter int MGMT_VLAN = 4094
) (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // path A receive, from MAC A
  input  logic         clk_rx_a,
  input  logic         rst_rx_a_n,
  input  logic         rx_a_valid,
  input  logic         rx_a_sop,
  input  logic         rx_a_eop,
  input  logic         rx_a_fcs_err,
  input  logic [63:0]  rx_a_data,
  input  logic [7:0]   rx_a_keep,

  // path B receive, from MAC B
  input  logic         clk_rx_b,
  input  logic         rst_rx_b_n,
  input  logic         rx_b_valid,
  input  logic         rx_b_sop,
  input  logic         rx_b_eop,
  input  logic         rx_b_fcs_err,
  input  logic [63:0]  rx_b_data,
  input  logic [7:0]   rx_b_keep,

  // merged stream to the decapsulator
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_mgmt,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [4:0]   out_flow,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // receive front ends
  logic         a_beat_valid;
  logic         a_beat_sop;
  logic         a_beat_eop;
  logic         a_beat_bad;
  logic [127:0] a_beat_data;
  logic [15:0]  a_beat_keep;
  logic         b_beat_valid;
  logic         b_beat_sop;
  logic         b_beat_eop;
  logic         b_beat_bad;
  logic [127:0] b_beat_data;
  logic [15:0]  b_beat_keep;

  rx_frontend u_rx_a (
    .clk_rx      (clk_rx_a),
    .rst_rx_n    (rst_rx_a_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .mac_valid   (rx_a_valid),
    .mac_sop     (rx_a_sop),
    .mac_eop     (rx_a_eop),
    .mac_fcs_err (rx_a_fcs_err),
    .mac_data    (rx_a_data),
    .mac_keep    (rx_a_keep),
    .beat_valid  (a_beat_valid),
    .beat_sop    (a_beat_sop),
    .beat_eop    (a_beat_eop),
    .beat_bad    (a_beat_bad),
    .beat_data   (a_beat_data),
    .beat_keep   (a_beat_keep)
  );

  rx_frontend u_rx_b (
    .clk_rx      (clk_rx_b),
    .rst_rx_n    (rst_rx_b_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .mac_valid   (rx_b_valid),
    .mac_sop     (rx_b_sop),
    .mac_eop     (rx_b_eop),
    .mac_fcs_err (rx_b_fcs_err),
    .mac_data    (rx_b_data),
    .mac_keep    (rx_b_keep),
    .beat_valid  (b_beat_valid),
    .beat_sop    (b_beat_sop),
    .beat_eop    (b_beat_eop),
    .beat_bad    (b_beat_bad),
    .beat_data   (b_beat_data),
    .beat_keep   (b_beat_keep)
  );

  // header parsers
  logic         a_key_valid;
  logic [11:0]  a_key_vlan;
  logic [31:0]  a_key_src;
  logic [31:0]  a_key_dst;
  logic [15:0]  a_key_port;
  logic         a_match_hit;
  logic [4:0]   a_match_flow;
  logic         a_wr_valid;
  logic         a_wr_sop;
  logic         a_wr_eop;
  logic [127:0] a_wr_data;
  logic         a_wr_commit;
  logic [4:0]   a_wr_flow;
  logic [15:0]  a_wr_seq;
  logic         a_wr_good;
  logic [10:0]  a_wr_length;
  logic         a_mgmt_valid;
  logic [511:0] a_mgmt_frame;
  logic         a_ev_unmatched;
  logic         a_ev_errored;

  logic         b_key_valid;
  logic [11:0]  b_key_vlan;
  logic [31:0]  b_key_src;
  logic [31:0]  b_key_dst;
  logic [15:0]  b_key_port;
  logic         b_match_hit;
  logic [4:0]   b_match_flow;
  logic         b_wr_valid;
  logic         b_wr_sop;
  logic         b_wr_eop;
  logic [127:0] b_wr_data;
  logic         b_wr_commit;
  logic [4:0]   b_wr_flow;
  logic [15:0]  b_wr_seq;
  logic         b_wr_good;
  logic [10:0]  b_wr_length;
  logic         b_mgmt_valid;
  logic [511:0] b_mgmt_frame;
  logic         b_ev_unmatched;
  logic         b_ev_errored;

  header_parser #(
    .MGMT_VLAN (MGMT_VLAN)
  ) u_parse_a (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .beat_valid   (a_beat_valid),
    .beat_sop     (a_beat_sop),
    .beat_eop     (a_beat_eop),
    .beat_bad     (a_beat_bad),
    .beat_data    (a_beat_data),
    .beat_keep    (a_beat_keep),
    .key_valid    (a_key_valid),
    .key_vlan     (a_key_vlan),
    .key_src      (a_key_src),
    .key_dst      (a_key_dst),
    .key_port     (a_key_port),
    .match_hit    (a_match_hit),
    .match_flow   (a_match_flow),
    .wr_valid     (a_wr_valid),
    .wr_sop       (a_wr_sop),
    .wr_eop       (a_wr_eop),
    .wr_data      (a_wr_data),
    .wr_commit    (a_wr_commit),
    .wr_flow      (a_wr_flow),
    .wr_seq       (a_wr_seq),
    .wr_good      (a_wr_good),
    .wr_length    (a_wr_length),
    .mgmt_valid   (a_mgmt_valid),
    .mgmt_frame   (a_mgmt_frame),
    .ev_unmatched (a_ev_unmatched),
    .ev_errored   (a_ev_errored)
  );

  header_parser #(
    .MGMT_VLAN (MGMT_VLAN)
  ) u_parse_b (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .beat_valid   (b_beat_valid),
    .beat_sop     (b_beat_sop),
    .beat_eop     (b_beat_eop),
    .beat_bad     (b_beat_bad),
    .beat_data    (b_beat_data),
    .beat_keep    (b_beat_keep),
    .key_valid    (b_key_valid),
    .key_vlan     (b_key_vlan),
    .key_src      (b_key_src),
    .key_dst      (b_key_dst),
    .key_port     (b_key_port),
    .match_hit    (b_match_hit),
    .match_flow   (b_match_flow),
    .wr_valid     (b_wr_valid),
    .wr_sop       (b_wr_sop),
    .wr_eop       (b_wr_eop),
    .wr_data      (b_wr_data),
    .wr_commit    (b_wr_commit),
    .wr_flow      (b_wr_flow),
    .wr_seq       (b_wr_seq),
    .wr_good      (b_wr_good),
    .wr_length    (b_wr_length),
    .mgmt_valid   (b_mgmt_valid),
    .mgmt_frame   (b_mgmt_frame),
    .ev_unmatched (b_ev_unmatched),
    .ev_errored   (b_ev_errored)
  );

  // flow table
  logic                tw_valid;
  logic [4:0]          tw_flow;
  logic [237:0]        tw_entry;
  logic [FLOWS-1:0]    flow_enable;
  logic [FLOWS*16-1:0] flow_delay;
  logic [FLOWS*16-1:0] flow_offset;
  logic [FLOWS*10-1:0] flow_base;
  logic [FLOWS*11-1:0] flow_size;
  logic [FLOWS-1:0]    flow_written;

  flow_table #(
    .FLOWS (FLOWS)
  ) u_flow_table (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .a_key_valid  (a_key_valid),
    .a_key_vlan   (a_key_vlan),
    .a_key_src    (a_key_src),
    .a_key_dst    (a_key_dst),
    .a_key_port   (a_key_port),
    .a_match_hit  (a_match_hit),
    .a_match_flow (a_match_flow),
    .b_key_valid  (b_key_valid),
    .b_key_vlan   (b_key_vlan),
    .b_key_src    (b_key_src),
    .b_key_dst    (b_key_dst),
    .b_key_port   (b_key_port),
    .b_match_hit  (b_match_hit),
    .b_match_flow (b_match_flow),
    .tw_valid     (tw_valid),
    .tw_flow      (tw_flow),
    .tw_entry     (tw_entry),
    .flow_enable  (flow_enable),
    .flow_delay   (flow_delay),
    .flow_offset  (flow_offset),
    .flow_base    (flow_base),
    .flow_size    (flow_size),
    .flow_written (flow_written)
  );

  // delay lines
  logic [19:0]         core_time;
  logic [10:0]         read_address;
  logic [10:0]         next_start;
  logic [10:0]         read_start;
  logic [4:0]          dec_flow;

  logic                a_ev_bad;
  logic                a_ev_overflow;
  logic [4:0]          a_ev_flow;
  logic                a_fetch_valid;
  logic [4:0]          a_fetch_flow;
  logic                a_desc_valid;
  logic [4:0]          a_desc_flow;
  logic [15:0]         a_desc_seq;
  logic [10:0]         a_desc_address;
  logic [10:0]         a_desc_length;
  logic [19:0]         a_desc_time;
  logic                a_desc_good;
  logic [FLOWS-1:0]    a_desc_available;
  logic                a_read_valid;
  logic [255:0]        a_read_data;
  logic [FLOWS-1:0]    a_head_valid;
  logic [FLOWS-1:0]    a_head_pending;
  logic [FLOWS*11-1:0] a_head_address;
  logic                a_next_busy;
  logic                a_read_busy;
  logic                a_release;

  logic                b_ev_bad;
  logic                b_ev_overflow;
  logic [4:0]          b_ev_flow;
  logic                b_fetch_valid;
  logic [4:0]          b_fetch_flow;
  logic                b_desc_valid;
  logic [4:0]          b_desc_flow;
  logic [15:0]         b_desc_seq;
  logic [10:0]         b_desc_address;
  logic [10:0]         b_desc_length;
  logic [19:0]         b_desc_time;
  logic                b_desc_good;
  logic [FLOWS-1:0]    b_desc_available;
  logic                b_read_valid;
  logic [255:0]        b_read_data;
  logic [FLOWS-1:0]    b_head_valid;
  logic [FLOWS-1:0]    b_head_pending;
  logic [FLOWS*11-1:0] b_head_address;
  logic                b_next_busy;
  logic                b_read_busy;
  logic                b_release;

  delay_line #(
    .FLOWS (FLOWS)
  ) u_dline_a (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_time        (core_time),
    .wr_valid         (a_wr_valid),
    .wr_sop           (a_wr_sop),
    .wr_eop           (a_wr_eop),
    .wr_data          (a_wr_data),
    .wr_commit        (a_wr_commit),
    .wr_flow          (a_wr_flow),
    .wr_seq           (a_wr_seq),
    .wr_good          (a_wr_good),
    .wr_length        (a_wr_length),
    .flow_enable      (flow_enable),
    .flow_base        (flow_base),
    .flow_size        (flow_size),
    .ev_bad           (a_ev_bad),
    .ev_overflow      (a_ev_overflow),
    .ev_flow          (a_ev_flow),
    .release_valid    (a_release),
    .release_flow     (dec_flow),
    .fetch_valid      (a_fetch_valid),
    .fetch_flow       (a_fetch_flow),
    .desc_valid       (a_desc_valid),
    .desc_flow        (a_desc_flow),
    .desc_seq         (a_desc_seq),
    .desc_address     (a_desc_address),
    .desc_length      (a_desc_length),
    .desc_time        (a_desc_time),
    .desc_good        (a_desc_good),
    .desc_available   (a_desc_available),
    .read_valid       (a_read_valid),
    .read_address     (read_address),
    .read_data        (a_read_data),
    .head_valid       (a_head_valid),
    .head_pending     (a_head_pending),
    .head_address     (a_head_address),
    .next_busy        (a_next_busy),
    .next_start       (next_start),
    .read_busy        (a_read_busy),
    .read_start       (read_start)
  );

  delay_line #(
    .FLOWS (FLOWS)
  ) u_dline_b (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_time        (core_time),
    .wr_valid         (b_wr_valid),
    .wr_sop           (b_wr_sop),
    .wr_eop           (b_wr_eop),
    .wr_data          (b_wr_data),
    .wr_commit        (b_wr_commit),
    .wr_flow          (b_wr_flow),
    .wr_seq           (b_wr_seq),
    .wr_good          (b_wr_good),
    .wr_length        (b_wr_length),
    .flow_enable      (flow_enable),
    .flow_base        (flow_base),
    .flow_size        (flow_size),
    .ev_bad           (b_ev_bad),
    .ev_overflow      (b_ev_overflow),
    .ev_flow          (b_ev_flow),
    .release_valid    (b_release),
    .release_flow     (dec_flow),
    .fetch_valid      (b_fetch_valid),
    .fetch_flow       (b_fetch_flow),
    .desc_valid       (b_desc_valid),
    .desc_flow        (b_desc_flow),
    .desc_seq         (b_desc_seq),
    .desc_address     (b_desc_address),
    .desc_length      (b_desc_length),
    .desc_time        (b_desc_time),
    .desc_good        (b_desc_good),
    .desc_available   (b_desc_available),
    .read_valid       (b_read_valid),
    .read_address     (read_address),
    .read_data        (b_read_data),
    .head_valid       (b_head_valid),
    .head_pending     (b_head_pending),
    .head_address     (b_head_address),
    .next_busy        (b_next_busy),
    .next_start       (next_start),
    .read_busy        (b_read_busy),
    .read_start       (read_start)
  );

  // merge selector
  logic                reply_request;
  logic                reply_grant;
  logic [511:0]        reply_data;
  logic [4:0]          reply_flow;
  logic                dec_valid;
  logic                dec_played;
  logic [1:0]          dec_duplicates;
  logic [15:0]         dec_lost;
  logic [FLOWS-1:0]    flow_idle;
  logic                word_issue;
  logic                word_space;
  logic                beat_offered;
  logic                output_held;
  logic [2:0]          free_1;
  logic [2:0]          free_2;
  logic [2:0]          free_3;
  logic [2:0]          free_2_held;
  logic [2:0]          free_3_held;
  logic                word_coming;
  logic                word_coming_upper;
  logic                word_valid;
  logic [255:0]        word_data;
  logic                word_sop;
  logic                word_eop;
  logic                word_mgmt;
  logic [4:0]          word_flow;
  logic [4:0]          word_tail;

  merge_selector #(
    .FLOWS (FLOWS)
  ) u_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flow_delay       (flow_delay),
    .flow_offset      (flow_offset),
    .flow_written     (flow_written),
    .core_time        (core_time),
    .a_fetch_valid    (a_fetch_valid),
    .a_fetch_flow     (a_fetch_flow),
    .a_desc_valid     (a_desc_valid),
    .a_desc_flow      (a_desc_flow),
    .a_desc_seq       (a_desc_seq),
    .a_desc_address   (a_desc_address),
    .a_desc_length    (a_desc_length),
    .a_desc_time      (a_desc_time),
    .a_desc_good      (a_desc_good),
    .a_desc_available (a_desc_available),
    .a_read_valid     (a_read_valid),
    .a_read_data      (a_read_data),
    .a_head_valid     (a_head_valid),
    .a_head_pending   (a_head_pending),
    .a_head_address   (a_head_address),
    .a_next_busy      (a_next_busy),
    .a_read_busy      (a_read_busy),
    .b_fetch_valid    (b_fetch_valid),
    .b_fetch_flow     (b_fetch_flow),
    .b_desc_valid     (b_desc_valid),
    .b_desc_flow      (b_desc_flow),
    .b_desc_seq       (b_desc_seq),
    .b_desc_address   (b_desc_address),
    .b_desc_length    (b_desc_length),
    .b_desc_time      (b_desc_time),
    .b_desc_good      (b_desc_good),
    .b_desc_available (b_desc_available),
    .b_read_valid     (b_read_valid),
    .b_read_data      (b_read_data),
    .b_head_valid     (b_head_valid),
    .b_head_pending   (b_head_pending),
    .b_head_address   (b_head_address),
    .b_next_busy      (b_next_busy),
    .b_read_busy      (b_read_busy),
    .read_address     (read_address),
    .next_start       (next_start),
    .read_start       (read_start),
    .reply_request    (reply_request),
    .reply_grant      (reply_grant),
    .dec_valid        (dec_valid),
    .dec_flow         (dec_flow),
    .dec_played       (dec_played),
    .dec_duplicates   (dec_duplicates),
    .dec_lost         (dec_lost),
    .a_release        (a_release),
    .b_release        (b_release),
    .flow_idle        (flow_idle),
    .word_issue       (word_issue),
    .word_space       (word_space),
    .beat_offered     (beat_offered),
    .output_held      (output_held),
    .free_1           (free_1),
    .free_2           (free_2),
    .free_3           (free_3),
    .free_2_held      (free_2_held),
    .free_3_held      (free_3_held),
    .word_coming      (word_coming),
    .word_coming_upper(word_coming_upper),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_sop         (word_sop),
    .word_eop         (word_eop),
    .word_mgmt        (word_mgmt),
    .word_flow        (word_flow),
    .word_tail        (word_tail)
  );

  // egress toward the decapsulator
  egress_unpacker u_egress (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_issue   (word_issue),
    .word_space   (word_space),
    .beat_offered (beat_offered),
    .output_held  (output_held),
    .free_1       (free_1),
    .free_2       (free_2),
    .free_3       (free_3),
    .free_2_held  (free_2_held),
    .free_3_held  (free_3_held),
    .word_coming  (word_coming),
    .word_coming_upper (word_coming_upper),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_sop     (word_sop),
    .word_eop     (word_eop),
    .word_mgmt    (word_mgmt),
    .word_flow    (word_flow),
    .word_tail    (word_tail),
    .reply_grant  (reply_grant),
    .reply_data   (reply_data),
    .reply_flow   (reply_flow),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_mgmt     (out_mgmt),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_flow     (out_flow)
  );

  // management
  logic         cnt_read;
  logic         cnt_global;
  logic [4:0]   cnt_flow;
  logic [223:0] cnt_data;
  logic         ev_mgmt_dropped_a;
  logic         ev_mgmt_dropped_b;
  logic         ev_duplicate_command;

  mgmt_unit #(
    .FLOWS     (FLOWS),
    .MGMT_VLAN (MGMT_VLAN)
  ) u_mgmt (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .a_mgmt_valid         (a_mgmt_valid),
    .a_mgmt_frame         (a_mgmt_frame),
    .b_mgmt_valid         (b_mgmt_valid),
    .b_mgmt_frame         (b_mgmt_frame),
    .flow_enable          (flow_enable),
    .flow_base            (flow_base),
    .flow_size            (flow_size),
    .flow_idle            (flow_idle),
    .tw_valid             (tw_valid),
    .tw_flow              (tw_flow),
    .tw_entry             (tw_entry),
    .cnt_read             (cnt_read),
    .cnt_global           (cnt_global),
    .cnt_flow             (cnt_flow),
    .cnt_data             (cnt_data),
    .reply_request        (reply_request),
    .reply_grant          (reply_grant),
    .reply_data           (reply_data),
    .reply_flow           (reply_flow),
    .ev_mgmt_dropped_a    (ev_mgmt_dropped_a),
    .ev_mgmt_dropped_b    (ev_mgmt_dropped_b),
    .ev_duplicate_command (ev_duplicate_command)
  );

  // statistics
  flow_counters #(
    .FLOWS (FLOWS)
  ) u_counters (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .a_ev_unmatched       (a_ev_unmatched),
    .a_ev_errored         (a_ev_errored),
    .b_ev_unmatched       (b_ev_unmatched),
    .b_ev_errored         (b_ev_errored),
    .a_ev_bad             (a_ev_bad),
    .a_ev_overflow        (a_ev_overflow),
    .a_ev_flow            (a_ev_flow),
    .b_ev_bad             (b_ev_bad),
    .b_ev_overflow        (b_ev_overflow),
    .b_ev_flow            (b_ev_flow),
    .dec_valid            (dec_valid),
    .dec_flow             (dec_flow),
    .dec_played           (dec_played),
    .dec_duplicates       (dec_duplicates),
    .dec_lost             (dec_lost),
    .ev_mgmt_dropped_a    (ev_mgmt_dropped_a),
    .ev_mgmt_dropped_b    (ev_mgmt_dropped_b),
    .ev_duplicate_command (ev_duplicate_command),
    .cnt_read             (cnt_read),
    .cnt_global           (cnt_global),
    .cnt_flow             (cnt_flow),
    .cnt_data             (cnt_data)
  );

  // Fixed latency. Plays leave in the order of their decisions, so the play counted k-th
  // must have its first beat counted k-th within 8 cycles, unless out_ready was low in the
  // decision cycle or the seven after it.
  first_beat_in_time: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    $past(u_merge.load_play, 8) &
      $past(out_ready, 1) & $past(out_ready, 2) & $past(out_ready, 3) & $past(out_ready, 4) &
      $past(out_ready, 5) & $past(out_ready, 6) & $past(out_ready, 7) & $past(out_ready, 8) |->
      8'(u_egress.first_beats_offered - $past(u_merge.plays_decided, 7)) < 8'd128);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
