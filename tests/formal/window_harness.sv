// Merge selector and egress unpacker, connected as in the top, for the read window proof.
// Every input that another unit drives in the top is an input here and free in every cycle.
module window_harness #(
  parameter int FLOWS = 8
) (
  input  logic                clk_core,
  input  logic                scan_en,

  // flow table
  input  logic [FLOWS*16-1:0] flow_delay,
  input  logic [FLOWS*16-1:0] flow_offset,
  input  logic [FLOWS-1:0]    flow_written,

  // delay line A
  input  logic                a_desc_valid,
  input  logic [4:0]          a_desc_flow,
  input  logic [15:0]         a_desc_seq,
  input  logic [10:0]         a_desc_address,
  input  logic [10:0]         a_desc_length,
  input  logic [19:0]         a_desc_time,
  input  logic                a_desc_good,
  input  logic [FLOWS-1:0]    a_desc_available,
  input  logic [255:0]        a_read_data,

  // delay line B
  input  logic                b_desc_valid,
  input  logic [4:0]          b_desc_flow,
  input  logic [15:0]         b_desc_seq,
  input  logic [10:0]         b_desc_address,
  input  logic [10:0]         b_desc_length,
  input  logic [19:0]         b_desc_time,
  input  logic                b_desc_good,
  input  logic [FLOWS-1:0]    b_desc_available,
  input  logic [255:0]        b_read_data,

  // management unit
  input  logic                reply_request,
  input  logic [511:0]        reply_data,
  input  logic [4:0]          reply_flow,

  // output port
  input  logic                out_ready
);

  // Core reset in the first cycle only. The script starts every $past at zero, as if the
  // reset had been held before that cycle, and the registers without a reset start free.
  logic core_rst_n = 1'b0;

  always_ff @(posedge clk_core) begin
    core_rst_n <= 1'b1;
  end

  // Scan shift enable is 0 in functional mode (Waitara-SPS interface, Ports).
  scan_off: assume property (@(posedge clk_core) !scan_en);

  // A stored media frame holds 58 to 1,518 bytes. A shorter frame cannot carry the headers
  // it is matched on (Waitara-SPS interface, Flows and matching), and a longer one is
  // discarded (Waitara-SPS interface, Receive ports).
  a_length_stored: assume property (@(posedge clk_core)
    !a_desc_valid || (a_desc_length >= 11'd58 && a_desc_length <= 11'd1518));
  b_length_stored: assume property (@(posedge clk_core)
    !b_desc_valid || (b_desc_length >= 11'd58 && b_desc_length <= 11'd1518));

  // outputs of the pair
  logic [19:0]         core_time;
  logic                a_fetch_valid;
  logic [4:0]          a_fetch_flow;
  logic                a_read_valid;
  logic [FLOWS-1:0]    a_head_valid;
  logic [FLOWS-1:0]    a_head_pending;
  logic [FLOWS*11-1:0] a_head_address;
  logic                a_next_busy;
  logic                a_read_busy;
  logic                b_fetch_valid;
  logic [4:0]          b_fetch_flow;
  logic                b_read_valid;
  logic [FLOWS-1:0]    b_head_valid;
  logic [FLOWS-1:0]    b_head_pending;
  logic [FLOWS*11-1:0] b_head_address;
  logic                b_next_busy;
  logic                b_read_busy;
  logic [10:0]         read_address;
  logic [10:0]         next_start;
  logic [10:0]         read_start;
  logic                reply_grant;
  logic                dec_valid;
  logic [4:0]          dec_flow;
  logic                dec_played;
  logic [1:0]          dec_duplicates;
  logic [15:0]         dec_lost;
  logic                a_release;
  logic                b_release;
  logic [FLOWS-1:0]    flow_idle;
  logic                out_valid;
  logic                out_sop;
  logic                out_eop;
  logic                out_mgmt;
  logic [127:0]        out_data;
  logic [15:0]         out_keep;
  logic [4:0]          out_flow;

  // between the two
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

  // Connected by name, so the signals of a newer or older port list that the RTL does not
  // have stay unused, and a port that this file does not know stops the elaboration.
  merge_selector #(
    .FLOWS (FLOWS)
  ) u_merge (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .*
  );

  egress_unpacker u_egress (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .*
  );

  // requirement 3, as the top states it
  first_beat_in_time: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    $past(u_merge.load_play, 8) &
      $past(out_ready, 1) & $past(out_ready, 2) & $past(out_ready, 3) & $past(out_ready, 4) &
      $past(out_ready, 5) & $past(out_ready, 6) & $past(out_ready, 7) & $past(out_ready, 8) |->
      8'(u_egress.first_beats_offered - $past(u_merge.plays_decided, 7)) < 8'd128);

  // The depth must reach this case: a stall that leaves four words in the FIFO and a beat
  // in the skid buffer, and a play decided as out_ready rises, judged 8 cycles later.
  stall_rise_judged: cover property (@(posedge clk_core) disable iff (!core_rst_n)
    $past(u_merge.load_play, 8) &
      $past(out_ready, 1) & $past(out_ready, 2) & $past(out_ready, 3) & $past(out_ready, 4) &
      $past(out_ready, 5) & $past(out_ready, 6) & $past(out_ready, 7) & $past(out_ready, 8) &
      !$past(out_ready, 9) & $past(u_egress.skid_valid, 9) &
      ($past(u_egress.write_pointer - u_egress.read_pointer, 9) == 3'd4));

endmodule
