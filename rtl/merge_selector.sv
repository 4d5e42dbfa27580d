// Merge selector. For every flow it compares the heads of both paths with the flow's
// expected sequence number and due times, registers the outcome as eligibility flags,
// and grants one flow or the management reply per cycle in round-robin order. The
// decision on the granted flow takes one cycle and loads the read sequencer, which
// reads the played frame's words from its delay line against credits from the egress
// unpacker and selects the path for each word on its way out.
module merge_selector #(
  parameter int FLOWS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // flow table
  input  logic [FLOWS*16-1:0] flow_delay,
  input  logic [FLOWS*16-1:0] flow_offset,
  input  logic [FLOWS-1:0]    flow_written,

  // core time, read slots in odd cycles
  output logic [19:0]         core_time,

  // delay line A
  output logic                a_fetch_valid,
  output logic [4:0]          a_fetch_flow,
  input  logic                a_desc_valid,
  input  logic [4:0]          a_desc_flow,
  input  logic [15:0]         a_desc_seq,
  input  logic [10:0]         a_desc_address,
  input  logic [10:0]         a_desc_length,
  input  logic [19:0]         a_desc_time,
  input  logic                a_desc_good,
  input  logic [FLOWS-1:0]    a_desc_available,
  output logic                a_read_valid,
  input  logic [255:0]        a_read_data,
  output logic [FLOWS-1:0]    a_head_valid,
  output logic [FLOWS-1:0]    a_head_pending,
  output logic [FLOWS*11-1:0] a_head_address,
  output logic                a_next_busy,
  output logic                a_read_busy,

  // delay line B
  output logic                b_fetch_valid,
  output logic [4:0]          b_fetch_flow,
  input  logic                b_desc_valid,
  input  logic [4:0]          b_desc_flow,
  input  logic [15:0]         b_desc_seq,
  input  logic [10:0]         b_desc_address,
  input  logic [10:0]         b_desc_length,
  input  logic [19:0]         b_desc_time,
  input  logic                b_desc_good,
  input  logic [FLOWS-1:0]    b_desc_available,
  output logic                b_read_valid,
  input  logic [255:0]        b_read_data,
  output logic [FLOWS-1:0]    b_head_valid,
  output logic [FLOWS-1:0]    b_head_pending,
  output logic [FLOWS*11-1:0] b_head_address,
  output logic                b_next_busy,
  output logic                b_read_busy,

  // read sequencer, shared by both paths
  output logic [10:0]         read_address,
  output logic [10:0]         next_start,
  output logic [10:0]         read_start,

  // management unit and counters
  input  logic                reply_request,
  output logic                reply_grant,
  output logic                dec_valid,
  output logic [4:0]          dec_flow,
  output logic                dec_played,
  output logic [1:0]          dec_duplicates,
  output logic [15:0]         dec_lost,
  output logic                a_release,
  output logic                b_release,
  output logic [FLOWS-1:0]    flow_idle,

  // egress unpacker
  output logic                word_issue,
  input  logic                word_space,
  input  logic                beat_offered,
  input  logic                output_held,
  input  logic [2:0]          free_1,
  input  logic [2:0]          free_2,
  input  logic [2:0]          free_3,
  input  logic [2:0]          free_2_held,
  input  logic [2:0]          free_3_held,
  output logic                word_coming,
  output logic                word_coming_upper,
  output logic                word_valid,
  output logic [255:0]        word_data,
  output logic                word_sop,
  output logic                word_eop,
  output logic                word_mgmt,
  output logic [4:0]          word_flow,
  output logic [4:0]          word_tail
);

  // core time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_time <= '0;
    else
      core_time <= core_time + 20'd1;
  end

  // heads of both paths
  logic                pop_a;
  logic                pop_b;
  logic [4:0]          pop_flow;
  logic [FLOWS-1:0]    a_good;
  logic [FLOWS-1:0]    b_good;
  logic [FLOWS*16-1:0] a_seq;
  logic [FLOWS*16-1:0] b_seq;
  logic [FLOWS*11-1:0] a_last_byte;
  logic [FLOWS*11-1:0] b_last_byte;
  logic [FLOWS*20-1:0] a_due_base;
  logic [FLOWS*20-1:0] b_due_base;
  logic [FLOWS-1:0]    a_empty;
  logic [FLOWS-1:0]    b_empty;

  head_queue #(
    .FLOWS (FLOWS)
  ) u_heads_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fetch_slot     (~core_time[0]),
    .flow_delay     (flow_delay),
    .fetch_valid    (a_fetch_valid),
    .fetch_flow     (a_fetch_flow),
    .desc_valid     (a_desc_valid),
    .desc_flow      (a_desc_flow),
    .desc_seq       (a_desc_seq),
    .desc_address   (a_desc_address),
    .desc_length    (a_desc_length),
    .desc_time      (a_desc_time),
    .desc_good      (a_desc_good),
    .desc_available (a_desc_available),
    .pop_valid      (pop_a),
    .pop_flow       (pop_flow),
    .head_valid     (a_head_valid),
    .head_pending   (a_head_pending),
    .head_good      (a_good),
    .head_seq       (a_seq),
    .head_address   (a_head_address),
    .head_last_byte (a_last_byte),
    .head_due_base  (a_due_base),
    .path_empty     (a_empty)
  );

  head_queue #(
    .FLOWS (FLOWS)
  ) u_heads_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fetch_slot     (~core_time[0]),
    .flow_delay     (flow_delay),
    .fetch_valid    (b_fetch_valid),
    .fetch_flow     (b_fetch_flow),
    .desc_valid     (b_desc_valid),
    .desc_flow      (b_desc_flow),
    .desc_seq       (b_desc_seq),
    .desc_address   (b_desc_address),
    .desc_length    (b_desc_length),
    .desc_time      (b_desc_time),
    .desc_good      (b_desc_good),
    .desc_available (b_desc_available),
    .pop_valid      (pop_b),
    .pop_flow       (pop_flow),
    .head_valid     (b_head_valid),
    .head_pending   (b_head_pending),
    .head_good      (b_good),
    .head_seq       (b_seq),
    .head_address   (b_head_address),
    .head_last_byte (b_last_byte),
    .head_due_base  (b_due_base),
    .path_empty     (b_empty)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flow_idle <= '0;
    else
      flow_idle <= a_empty & b_empty;
  end

  // merge state
  logic [15:0] expected [FLOWS];
  logic [15:0] measured_offset [FLOWS];
  logic [FLOWS-1:0] synced;
  logic [FLOWS-1:0] measured;

  // flags, registered from the heads and state of the cycle before
  logic [FLOWS-1:0] eligible;
  logic [FLOWS-1:0] may_play;
  logic [FLOWS-1:0] due_a;
  logic [FLOWS-1:0] due_b;
  logic [FLOWS-1:0] equal_a;
  logic [FLOWS-1:0] equal_b;
  logic [FLOWS-1:0] behind_a;
  logic [FLOWS-1:0] behind_b;
  logic [FLOWS-1:0] near_a;
  logic [FLOWS-1:0] near_b;
  logic [FLOWS-1:0] ahead_a;
  logic [FLOWS-1:0] ahead_b;
  logic [FLOWS-1:0] apart;
  logic [FLOWS-1:0] same_seq;
  logic [FLOWS-1:0] a_first;

  for (genvar f = 0; f < FLOWS; f++) begin : gen_flags
    logic [15:0] offset;
    logic [19:0] offset_wide;
    logic [19:0] lag_a;
    logic [19:0] lag_b;
    logic [15:0] diff_a;
    logic [15:0] diff_b;
    logic [15:0] diff_ab;
    logic        valid_a;
    logic        valid_b;
    logic        settled_a;
    logic        settled_b;
    logic        next_due_a;
    logic        next_due_b;
    logic        work_a;
    logic        work_b;

    assign offset      = measured[f] ? measured_offset[f] : flow_offset[f*16 +: 16];
    assign offset_wide = {{4{offset[15]}}, offset};

    // A is due at arrival + delay + min(offset, 0), B at arrival + delay - max(offset, 0)
    assign lag_a = core_time - a_due_base[f*20 +: 20] - (offset[15] ? offset_wide : 20'd0);
    assign lag_b = core_time - b_due_base[f*20 +: 20] + (offset[15] ? 20'd0 : offset_wide);

    assign diff_a  = a_seq[f*16 +: 16] - expected[f];
    assign diff_b  = b_seq[f*16 +: 16] - expected[f];
    assign diff_ab = b_seq[f*16 +: 16] - a_seq[f*16 +: 16];

    assign valid_a    = a_head_valid[f];
    assign valid_b    = b_head_valid[f];
    assign settled_a  = valid_a | a_empty[f];
    assign settled_b  = valid_b | b_empty[f];
    assign next_due_a = lag_a < 20'h80000;
    assign next_due_b = lag_b < 20'h80000;

    // a due head, or one behind the expected number that rule 1 or 2 acts on at once
    assign work_a = valid_a & (next_due_a | (synced[f] & diff_a[15] & ((&diff_a[15:10]) | a_good[f])));
    assign work_b = valid_b & (next_due_b | (synced[f] & diff_b[15] & ((&diff_b[15:10]) | b_good[f])));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eligible[f] <= 1'b0;
        may_play[f] <= 1'b0;
        due_a[f]    <= 1'b0;
        due_b[f]    <= 1'b0;
        equal_a[f]  <= 1'b0;
        equal_b[f]  <= 1'b0;
        behind_a[f] <= 1'b0;
        behind_b[f] <= 1'b0;
        near_a[f]   <= 1'b0;
        near_b[f]   <= 1'b0;
        ahead_a[f]  <= 1'b0;
        ahead_b[f]  <= 1'b0;
        apart[f]    <= 1'b0;
        same_seq[f] <= 1'b0;
        a_first[f]  <= 1'b0;
      end else begin
        // a table write changes the state under the flags, so they wait a cycle
        eligible[f] <= settled_a & settled_b & (work_a | work_b) & ~flow_written[f];
        may_play[f] <= ((valid_a & a_good[f]) | (valid_b & b_good[f])) &
                       ((valid_a & next_due_a) | (valid_b & next_due_b));
        due_a[f]    <= next_due_a;
        due_b[f]    <= next_due_b;
        equal_a[f]  <= diff_a == '0;
        equal_b[f]  <= diff_b == '0;
        behind_a[f] <= diff_a[15];
        behind_b[f] <= diff_b[15];
        near_a[f]   <= &diff_a[15:10];
        near_b[f]   <= &diff_b[15:10];
        ahead_a[f]  <= diff_a <= 16'd1024;
        ahead_b[f]  <= diff_b <= 16'd1024;
        apart[f]    <= ~((diff_ab <= 16'd1024) | (&diff_ab[15:10]));
        same_seq[f] <= diff_ab == '0;
        a_first[f]  <= ~diff_ab[15];
      end
    end
  end

  // read sequencer
  logic        read_active;
  logic        read_path_b;
  logic        read_reply;
  logic        read_first;
  logic [5:0]  read_remaining;
  logic [4:0]  read_tail;
  logic [4:0]  read_flow;
  logic        next_valid;
  logic        next_path_b;
  logic        next_reply;
  logic [10:0] next_last_byte;
  logic [4:0]  next_flow;
  logic        issue;
  logic        read_last;
  logic        read_free;

  assign read_last  = read_remaining == '0;
  assign issue      = read_active & word_space & core_time[0];
  assign read_free  = ~read_active | (read_last & issue);
  assign word_issue = issue;

  assign a_read_valid = issue & ~read_reply & ~read_path_b;
  assign b_read_valid = issue & ~read_reply & read_path_b;
  assign a_read_busy  = read_active & ~read_reply & ~read_path_b;
  assign b_read_busy  = read_active & ~read_reply & read_path_b;
  assign a_next_busy  = next_valid & ~next_reply & ~next_path_b;
  assign b_next_busy  = next_valid & ~next_reply & next_path_b;

  // word tags on their way through the memory
  logic [2:0]  tag_valid;
  logic [2:0]  tag_path_b;
  logic [2:0]  tag_reply;
  logic [2:0]  tag_first;
  logic [2:0]  tag_last;
  logic [4:0]  tag_flow [3];
  logic [4:0]  tag_tail [3];
  logic        reply_busy;

  assign reply_busy = (read_active & read_reply) | (next_valid & next_reply) |
                      (|(tag_valid & tag_reply)) | (word_valid & word_mgmt);

  // grant
  logic             grant_valid;
  logic             grant_reply;
  logic             grant_play;
  logic [4:0]       grant_flow;
  logic [4:0]       grant_last;
  logic             window_open;
  logic             window_ready;
  logic             window_held;
  logic [4:0]       pick;
  logic             pick_valid;
  logic             pick_may_play;

  // The window opens only when a play decided in the next cycle can offer its first beat
  // within 8 cycles. Its first word is read one or two cycles after the decision, and the
  // beat leaves six cycles after that read. The beats ahead of it, read and not yet offered
  // plus those of the word still to be read, must come to eight, or seven while the output
  // holds its beat. And its first word, after the last word of the packet being read, must
  // find a FIFO entry in its read slot. After an output stall the FIFO is full and entries
  // come free only as its words leave, so the egress unpacker foresees its free entries
  // for the next three cycles.
  logic [3:0] beats_ahead;
  logic [3:0] beats_read;
  logic [3:0] beats_left;
  logic       window_base;
  logic       entry_ready;
  logic       entry_held;

  assign beats_read = issue ? ((read_last & ~read_tail[4]) ? 4'd1 : 4'd2) : 4'd0;
  assign beats_left = beats_ahead + (read_active ? {3'd0, read_tail[4]} + 4'd1 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beats_ahead <= '0;
    else
      beats_ahead <= beats_ahead + beats_read - 4'(beat_offered);
  end

  // the last word, if any, takes the first free entry in a read slot
  always_comb begin
    if (read_active) begin
      entry_ready = core_time[0] ? word_space & (free_2 >= 3'd2) : (free_1 != '0) & (free_3 >= 3'd2);
      entry_held  = core_time[0] ? word_space & (free_2_held >= 3'd2) : (free_1 != '0) & (free_3_held >= 3'd2);
    end else begin
      entry_ready = core_time[0] ? free_2 != '0 : free_3 != '0;
      entry_held  = core_time[0] ? free_2_held != '0 : free_3_held != '0;
    end
  end

  assign window_base  = ~next_valid & (~read_active | read_last) & ~(grant_valid & grant_play);
  assign window_ready = window_base & (beats_left <= 4'd8) & entry_ready;
  assign window_held  = window_base & (beats_left <= 4'd7) & entry_held;
  assign window_open  = output_held ? window_held : window_ready;

  // Round robin over the flows and the reply requester. out_ready comes late in the cycle,
  // so the pick is made both with the window open and with it closed, and the window
  // chooses between them at the grant register.
  logic [4:0] pick_with [2];
  logic       pick_valid_with [2];
  logic       pick_may_play_with [2];

  for (genvar open = 0; open < 2; open++) begin : gen_pick
    logic [FLOWS:0] request;
    logic [FLOWS:0] request_upper;

    always_comb begin
      for (int f = 0; f < FLOWS; f++) begin
        request[f] = eligible[f] & ((open != 0) | ~may_play[f]) &
                     ~(grant_valid & ~grant_reply & (grant_flow == 5'(f)));
      end
      request[FLOWS] = reply_request & ~reply_busy & (open != 0) & ~(grant_valid & grant_reply);
      for (int i = 0; i <= FLOWS; i++)
        request_upper[i] = request[i] & (5'(i) > grant_last);
    end

    always_comb begin
      pick_with[open] = '0;
      for (int i = FLOWS; i >= 0; i--) begin
        if ((|request_upper) ? request_upper[i] : request[i])
          pick_with[open] = 5'(i);
      end
      pick_may_play_with[open] = 1'b1;
      for (int f = 0; f < FLOWS; f++) begin
        if (pick_with[open] == 5'(f))
          pick_may_play_with[open] = may_play[f];
      end
    end

    assign pick_valid_with[open] = |request;
  end

  assign pick          = window_open ? pick_with[1] : pick_with[0];
  assign pick_valid    = window_open ? pick_valid_with[1] : pick_valid_with[0];
  assign pick_may_play = window_open ? pick_may_play_with[1] : pick_may_play_with[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_reply <= 1'b0;
      grant_play  <= 1'b0;
      grant_flow  <= '0;
      grant_last  <= '0;
    end else begin
      grant_valid <= pick_valid;
      grant_reply <= pick == 5'(FLOWS);
      grant_play  <= window_open & pick_may_play;
      grant_flow  <= pick;
      if (pick_valid)
        grant_last <= pick;
    end
  end

  // granted flow
  logic        s_eligible;
  logic        s_synced;
  logic [15:0] s_expected;
  logic        s_due_a;
  logic        s_due_b;
  logic        s_equal_a;
  logic        s_equal_b;
  logic        s_behind_a;
  logic        s_behind_b;
  logic        s_near_a;
  logic        s_near_b;
  logic        s_ahead_a;
  logic        s_ahead_b;
  logic        s_apart;
  logic [15:0] s_delay;
  logic        s_same;
  logic        s_a_first;
  logic        s_valid_a;
  logic        s_valid_b;
  logic        s_good_a;
  logic        s_good_b;
  logic [15:0] s_seq_a;
  logic [15:0] s_seq_b;
  logic [10:0] s_address_a;
  logic [10:0] s_address_b;
  logic [10:0] s_last_byte_a;
  logic [10:0] s_last_byte_b;
  logic [19:0] s_base_a;
  logic [19:0] s_base_b;

  always_comb begin
    s_eligible    = 1'b0;
    s_synced      = 1'b0;
    s_expected    = '0;
    s_due_a       = 1'b0;
    s_due_b       = 1'b0;
    s_equal_a     = 1'b0;
    s_equal_b     = 1'b0;
    s_behind_a    = 1'b0;
    s_behind_b    = 1'b0;
    s_near_a      = 1'b0;
    s_near_b      = 1'b0;
    s_ahead_a     = 1'b0;
    s_ahead_b     = 1'b0;
    s_apart       = 1'b0;
    s_delay       = '0;
    s_same        = 1'b0;
    s_a_first     = 1'b0;
    s_valid_a     = 1'b0;
    s_valid_b     = 1'b0;
    s_good_a      = 1'b0;
    s_good_b      = 1'b0;
    s_seq_a       = '0;
    s_seq_b       = '0;
    s_address_a   = '0;
    s_address_b   = '0;
    s_last_byte_a = '0;
    s_last_byte_b = '0;
    s_base_a      = '0;
    s_base_b      = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (grant_flow == 5'(f)) begin
        s_eligible    = eligible[f];
        s_synced      = synced[f];
        s_expected    = expected[f];
        s_due_a       = due_a[f];
        s_due_b       = due_b[f];
        s_equal_a     = equal_a[f];
        s_equal_b     = equal_b[f];
        s_behind_a    = behind_a[f];
        s_behind_b    = behind_b[f];
        s_near_a      = near_a[f];
        s_near_b      = near_b[f];
        s_ahead_a     = ahead_a[f];
        s_ahead_b     = ahead_b[f];
        s_apart       = apart[f];
        s_delay       = flow_delay[f*16 +: 16];
        s_same        = same_seq[f];
        s_a_first     = a_first[f];
        s_valid_a     = a_head_valid[f];
        s_valid_b     = b_head_valid[f];
        s_good_a      = a_good[f];
        s_good_b      = b_good[f];
        s_seq_a       = a_seq[f*16 +: 16];
        s_seq_b       = b_seq[f*16 +: 16];
        s_address_a   = a_head_address[f*11 +: 11];
        s_address_b   = b_head_address[f*11 +: 11];
        s_last_byte_a = a_last_byte[f*11 +: 11];
        s_last_byte_b = b_last_byte[f*11 +: 11];
        s_base_a      = a_due_base[f*20 +: 20];
        s_base_b      = b_due_base[f*20 +: 20];
      end
    end
  end

  // merge rules
  logic        take_a;
  logic        take_b;
  logic        drop_a;
  logic        drop_b;
  logic        play;
  logic        play_b;
  logic        lose_sync;
  logic        advance;
  logic        from_expected;
  logic        far_drop;
  logic        skip;
  logic [1:0]  duplicates;
  logic [15:0] taken_seq;
  logic [15:0] lost;

  always_comb begin
    logic candidate_a;
    logic candidate_b;
    logic from_b;
    logic due_candidate;
    logic late_a;
    logic late_b;
    logic hold_a;
    logic hold_b;

    take_a        = 1'b0;
    take_b        = 1'b0;
    drop_a        = 1'b0;
    drop_b        = 1'b0;
    play          = 1'b0;
    play_b        = 1'b0;
    lose_sync     = 1'b0;
    advance       = 1'b0;
    from_expected = 1'b0;
    far_drop      = 1'b0;
    skip          = 1'b0;
    duplicates    = '0;
    candidate_a   = 1'b0;
    candidate_b   = 1'b0;
    from_b        = 1'b0;
    due_candidate = 1'b0;
    late_a        = 1'b0;
    late_b        = 1'b0;
    hold_a        = 1'b0;
    hold_b        = 1'b0;

    if (!s_synced) begin
      // rule 1: the first due good head sets the expected number
      candidate_a = s_valid_a & s_good_a & s_due_a;
      candidate_b = s_valid_b & s_good_b & s_due_b;
      from_b      = candidate_b & ~(candidate_a & s_a_first);
      hold_a      = s_valid_a & (~from_b | s_same);
      hold_b      = s_valid_b & (from_b | s_same);

      // rule 3 on that number: A's copy plays when good, due or not
      play        = candidate_a | candidate_b;
      play_b      = ~(hold_a & s_good_a);
      advance     = play;
      take_a      = play & hold_a;
      take_b      = play & hold_b;

      // rule 4
      drop_a = s_valid_a & s_due_a & ~s_good_a & ~take_a;
      drop_b = s_valid_b & s_due_b & ~s_good_b & ~take_b;
    end else begin
      hold_a = s_valid_a & s_equal_a;
      hold_b = s_valid_b & s_equal_b;
      late_a = s_valid_a & s_near_a;
      late_b = s_valid_b & s_near_b;

      // Rule 1: a good head far from the expected number is dropped alone while the
      // other path's good head is near it, so an old copy left from before a sender
      // restart cannot hold its path. Without such a partner, far behind loses the
      // synchronization.
      drop_a   = s_valid_a & s_good_a & ~s_near_a & ~s_ahead_a &
                 s_valid_b & s_good_b & s_ahead_b & s_apart;
      drop_b   = s_valid_b & s_good_b & ~s_near_b & ~s_ahead_b &
                 s_valid_a & s_good_a & s_ahead_a & s_apart;
      far_drop = drop_a | drop_b;

      lose_sync = ~far_drop &
                  ((s_valid_a & s_good_a & s_behind_a & ~s_near_a) |
                   (s_valid_b & s_good_b & s_behind_b & ~s_near_b));

      if (lose_sync | far_drop) begin
        late_a = 1'b0;
        late_b = 1'b0;
      end else if ((hold_a & s_due_a) | (hold_b & s_due_b)) begin
        // rule 3, where a bad copy never moves the expected number
        from_expected = 1'b1;
        take_a        = hold_a;
        take_b        = hold_b;
        play          = (hold_a & s_good_a) | (hold_b & s_good_b);
        play_b        = ~(hold_a & s_good_a);
        advance       = play;
      end

      // rule 4
      if (!lose_sync && !far_drop) begin
        drop_a = s_valid_a & s_due_a & ~s_good_a & ~s_equal_a & ~s_near_a;
        drop_b = s_valid_b & s_due_b & ~s_good_b & ~s_equal_b & ~s_near_b;
      end

      // rule 5, only once every other head of the flow is settled
      candidate_a   = s_valid_a & s_good_a & ~s_behind_a & ~s_equal_a;
      candidate_b   = s_valid_b & s_good_b & ~s_behind_b & ~s_equal_b;
      skip          = ~far_drop & ~lose_sync & ~hold_a & ~hold_b & ~late_a & ~late_b & ~drop_a & ~drop_b;
      due_candidate = (candidate_b & ~(candidate_a & s_a_first)) ? s_due_b : (candidate_a & s_due_a);
      if (skip & due_candidate) begin
        play_b  = candidate_b & ~(candidate_a & s_a_first);
        play    = 1'b1;
        advance = 1'b1;
        take_a  = ~play_b | (s_valid_a & s_same);
        take_b  = play_b | (s_valid_b & s_same);
      end else begin
        skip = 1'b0;
      end
    end

    // rules 1, 2 and 3 count duplicates
    duplicates = {1'b0, late_a} + {1'b0, late_b} + {1'b0, play & take_a & take_b} + {1'b0, far_drop};
    drop_a     = drop_a | late_a;
    drop_b     = drop_b | late_b;
  end

  assign taken_seq = from_expected ? s_expected : (play_b ? s_seq_b : s_seq_a);
  assign lost      = skip ? taken_seq - s_expected : 16'd0;

  // Offset from a good packet seen on both paths. A difference beyond the flow's delay
  // or 32,767 cycles comes from a stale pair, such as an old copy held across a sender
  // restart, and is ignored.
  logic        measure;
  logic        offset_fits;
  logic [19:0] offset_diff;
  logic [19:0] offset_delay;
  logic [19:0] offset_margin_ahead;
  logic [19:0] offset_margin_behind;
  logic [15:0] offset_value;

  assign offset_diff          = s_base_b - s_base_a;
  assign offset_delay         = {4'd0, s_delay};
  assign offset_margin_ahead  = offset_delay - offset_diff;
  assign offset_margin_behind = offset_delay + offset_diff;
  assign offset_fits          = offset_diff[19] ?
                                (offset_diff[19:15] == '1 && offset_diff[14:0] != '0 &&
                                 !offset_margin_behind[19]) :
                                (offset_diff[19:15] == '0 && !offset_margin_ahead[19]);
  assign measure              = take_a & take_b & s_good_a & s_good_b & offset_fits;
  assign offset_value         = offset_diff[15:0];

  // decision
  logic decide;
  logic load_play;
  logic load_reply;
  logic load_new;

  // a play that was granted without a window is dropped and granted again later
  assign decide     = grant_valid & ~grant_reply & s_eligible & ~(play & ~grant_play);
  assign load_play  = decide & play;
  assign load_reply = grant_valid & grant_reply & reply_request;
  assign load_new   = load_play | load_reply;
  assign pop_a      = decide & (take_a | drop_a);
  assign pop_b      = decide & (take_b | drop_b);
  assign pop_flow   = grant_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid      <= 1'b0;
      dec_flow       <= '0;
      dec_played     <= 1'b0;
      dec_duplicates <= '0;
      dec_lost       <= '0;
      a_release      <= 1'b0;
      b_release      <= 1'b0;
      reply_grant    <= 1'b0;
    end else begin
      dec_valid      <= decide;
      dec_flow       <= grant_flow;
      dec_played     <= decide & play;
      dec_duplicates <= decide ? duplicates : 2'd0;
      dec_lost       <= decide ? lost : 16'd0;
      a_release      <= pop_a;
      b_release      <= pop_b;
      reply_grant    <= load_reply;
    end
  end

  for (genvar f = 0; f < FLOWS; f++) begin : gen_state
    logic        decided;
    logic        expected_clk;
    logic        offset_clk;
    logic [15:0] expected_held;
    logic [15:0] offset_held;

    assign decided = decide & (grant_flow == 5'(f));

    clock_gate u_expected_gate (
      .clk         (clk),
      .enable      (decided & advance),
      .test_enable (scan_en),
      .gated_clk   (expected_clk)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (decided & measure),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    // only meaningful while synchronized or measured, so without reset
    always_ff @(posedge expected_clk) begin
      expected_held <= taken_seq + 16'd1;
    end

    always_ff @(posedge offset_clk) begin
      offset_held <= offset_value;
    end

    assign expected[f]        = expected_held;
    assign measured_offset[f] = offset_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        synced[f]   <= 1'b0;
        measured[f] <= 1'b0;
      end else begin
        // A decision in the cycle of an entry write still moves the synchronized bit,
        // as it moves the expected number, while the offset goes back to nominal.
        if (decided)
          synced[f] <= (synced[f] & ~lose_sync) | (~synced[f] & play);
        if (flow_written[f]) begin
          measured[f] <= 1'b0;
        end else if (decided) begin
          measured[f] <= measured[f] | measure;
        end
      end
    end
  end

  // sequencer registers
  logic [10:0] new_last_byte;
  logic [10:0] new_address;

  assign new_last_byte = load_reply ? 11'd63 : (play_b ? s_last_byte_b : s_last_byte_a);
  assign new_address   = play_b ? s_address_b : s_address_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      next_valid  <= 1'b0;
    end else begin
      read_active <= read_free ? (next_valid | load_new) : read_active;
      next_valid  <= (next_valid & ~read_free) | (load_new & (next_valid | ~read_free));
    end
  end

  always_ff @(posedge clk) begin
    if (read_free & (next_valid | load_new)) begin
      if (next_valid) begin
        read_path_b    <= next_path_b;
        read_reply     <= next_reply;
        read_first     <= 1'b1;
        read_address   <= next_start;
        read_start     <= next_start;
        read_remaining <= next_last_byte[10:5];
        read_tail      <= next_last_byte[4:0];
        read_flow      <= next_flow;
      end else begin
        read_path_b    <= play_b;
        read_reply     <= load_reply;
        read_first     <= 1'b1;
        read_address   <= new_address;
        read_start     <= new_address;
        read_remaining <= new_last_byte[10:5];
        read_tail      <= new_last_byte[4:0];
        read_flow      <= grant_flow;
      end
    end else if (issue) begin
      read_first     <= 1'b0;
      read_address   <= read_address + 11'd1;
      read_remaining <= read_remaining - 6'd1;
    end
    if (load_new & (next_valid | ~read_free)) begin
      next_path_b    <= play_b;
      next_reply     <= load_reply;
      next_start     <= new_address;
      next_last_byte <= new_last_byte;
      next_flow      <= grant_flow;
    end
  end

  // plays decided, only for the first-beat check in the top
  logic [7:0] plays_decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      plays_decided <= '0;
    else if (load_play)
      plays_decided <= plays_decided + 8'd1;
  end

  // The decision takes one cycle: the read address of a play is registered at its end,
  // in read_address when the sequencer is free and in next_start when it is not.
  decision_in_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    load_play |=> (read_first & (read_address == $past(new_address))) |
                  (next_valid & (next_start == $past(new_address))));

  // word tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[1:0], issue};
  end

  always_ff @(posedge clk) begin
    tag_path_b <= {tag_path_b[1:0], read_path_b};
    tag_reply  <= {tag_reply[1:0], read_reply};
    tag_first  <= {tag_first[1:0], read_first};
    tag_last   <= {tag_last[1:0], read_last};
    tag_flow   <= '{read_flow, tag_flow[0], tag_flow[1]};
    tag_tail   <= '{read_tail, tag_tail[0], tag_tail[1]};
  end

  // the word that reaches the egress unpacker in the next cycle
  assign word_coming       = tag_valid[2];
  assign word_coming_upper = ~tag_last[2] | tag_tail[2][4];

  // path select toward the egress unpacker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sop   <= 1'b0;
      word_eop   <= 1'b0;
      word_mgmt  <= 1'b0;
      word_flow  <= '0;
      word_tail  <= '0;
    end else begin
      word_valid <= tag_valid[2];
      if (tag_valid[2]) begin
        word_sop  <= tag_first[2];
        word_eop  <= tag_last[2];
        word_mgmt <= tag_reply[2];
        word_flow <= tag_flow[2];
        word_tail <= tag_tail[2];
      end
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tag_valid[2] & ~tag_reply[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= tag_path_b[2] ? b_read_data : a_read_data;
  end

endmodule
