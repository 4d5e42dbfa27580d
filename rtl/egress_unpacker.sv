// Egress unpacker. Words from the merge selector land in a small FIFO, whose free
// entries it lends to the read sequencer as credits, and leave as 128-bit beats through
// a skid buffer toward out_ready. A reply taken at its grant rides on the two word slots
// that the sequencer sends for it, so it keeps its place behind earlier packets.
module egress_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words from the merge selector
  input  logic         word_issue,
  output logic         word_space,
  output logic         beat_offered,
  output logic         output_held,
  output logic [2:0]   free_1,
  output logic [2:0]   free_2,
  output logic [2:0]   free_3,
  output logic [2:0]   free_2_held,
  output logic [2:0]   free_3_held,
  input  logic         word_coming,
  input  logic         word_coming_upper,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic         word_mgmt,
  input  logic [4:0]   word_flow,
  input  logic [4:0]   word_tail,

  // management reply
  input  logic         reply_grant,
  input  logic [511:0] reply_data,
  input  logic [4:0]   reply_flow,

  // output port
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_mgmt,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [4:0]   out_flow
);

  // four words cover the round trip from a read to its credit at full rate
  localparam int DEPTH = 4;

  // reply
  logic [511:0] reply_held;
  logic [4:0]   reply_flow_held;

  logic reply_clk;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_grant),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_held      <= reply_data;
    reply_flow_held <= reply_flow;
  end

  // credits
  logic [2:0] credits;
  logic       pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 3'(DEPTH);
    else
      credits <= credits - 3'(word_issue) + 3'(pop);
  end

  assign word_space = credits != '0;

  // word FIFO: data, flow, tail, sop, eop, mgmt
  logic [268:0] fifo_entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(word_valid);
      read_pointer  <= read_pointer + 3'(pop);
    end
  end

  logic [255:0] entry_data;
  logic [4:0]   entry_flow;

  assign entry_data = word_mgmt ? (word_eop ? reply_held[511:256] : reply_held[255:0]) : word_data;
  assign entry_flow = word_mgmt ? reply_flow_held : word_flow;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clk;
    logic [268:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid & (write_pointer[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {entry_data, entry_flow, word_tail, word_sop, word_eop, word_mgmt};
    end

    assign fifo_entry[i] = stored;
  end

  // unpacking
  logic         fifo_empty;
  logic         upper_half;
  logic         skid_valid;
  logic         emit;
  logic         has_upper;
  logic [255:0] head_data;
  logic [4:0]   head_flow;
  logic [4:0]   head_tail;
  logic         head_sop;
  logic         head_eop;
  logic         head_mgmt;

  assign {head_data, head_flow, head_tail, head_sop, head_eop, head_mgmt} = fifo_entry[read_pointer[1:0]];

  assign fifo_empty = write_pointer == read_pointer;
  assign emit       = ~fifo_empty & ~skid_valid;
  assign has_upper  = ~head_eop | head_tail[4];
  assign pop        = emit & (upper_half | ~has_upper);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upper_half <= 1'b0;
    else if (emit)
      upper_half <= ~pop;
  end

  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [15:0]  beat_keep;

  assign beat_data = upper_half ? head_data[255:128] : head_data[127:0];
  assign beat_sop  = head_sop & ~upper_half;
  assign beat_eop  = head_eop & (upper_half | ~has_upper);

  always_comb begin
    for (int i = 0; i < 16; i++)
      beat_keep[i] = ~beat_eop | (4'(i) <= head_tail[3:0]);
  end

  // skid buffer toward out_ready
  logic         load_out;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic [4:0]   skid_flow;
  logic         skid_sop;
  logic         skid_eop;
  logic         skid_mgmt;

  assign load_out     = ~out_valid | out_ready;
  assign beat_offered = load_out & (skid_valid | emit);
  assign output_held  = ~load_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_sop    <= 1'b0;
      out_eop    <= 1'b0;
      out_mgmt   <= 1'b0;
      out_keep   <= '0;
      out_flow   <= '0;
    end else begin
      skid_valid <= ~load_out & (skid_valid | emit);
      if (load_out)
        out_valid <= skid_valid | emit;
      if (load_out & (skid_valid | emit)) begin
        out_sop   <= skid_valid ? skid_sop : beat_sop;
        out_eop   <= skid_valid ? skid_eop : beat_eop;
        out_mgmt  <= skid_valid ? skid_mgmt : head_mgmt;
        out_keep  <= skid_valid ? skid_keep : beat_keep;
        out_flow  <= skid_valid ? skid_flow : head_flow;
      end
    end
  end

  // first beats of media packets offered, only for the first-beat check in the top
  logic [7:0] first_beats_offered;
  logic       first_beat_load;

  assign first_beat_load = load_out & (skid_valid ? skid_sop & ~skid_mgmt : emit & beat_sop & ~head_mgmt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_beats_offered <= '0;
    else if (first_beat_load)
      first_beats_offered <= first_beats_offered + 8'd1;
  end

  // Free entries one, two and three cycles on, counting no new read and taking out_ready
  // as high from the next cycle on. The merge selector grants a play only when its first
  // word will find an entry in its read slot. Beats leave in FIFO order, so the pops of
  // the next three cycles are the word ends among the first beats that can emit by then:
  // stored words at once, the word now arriving a cycle later, the one behind it two.
  logic [2:0] stored;
  logic       ahead_valid [3];
  logic       ahead_upper [3];
  logic [1:0] ahead_ready [3];
  logic       beat_end [4];
  logic [1:0] beat_ready [4];
  logic       beat_there [4];

  assign stored = write_pointer - read_pointer;

  // the next three words
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ahead_valid[k] = 1'b0;
      ahead_upper[k] = word_coming_upper;
      ahead_ready[k] = 2'd2;
      if (3'(k) < stored) begin
        ahead_valid[k] = 1'b1;
        ahead_upper[k] = ~fifo_entry[read_pointer[1:0] + 2'(k)][1] | fifo_entry[read_pointer[1:0] + 2'(k)][7];
        ahead_ready[k] = 2'd0;
      end else if (3'(k) == stored) begin
        ahead_valid[k] = word_valid | word_coming;
        if (word_valid) begin
          ahead_upper[k] = ~word_eop | word_tail[4];
          ahead_ready[k] = 2'd1;
        end
      end else if (3'(k) == stored + 3'd1) begin
        ahead_valid[k] = word_valid & word_coming;
      end
    end
  end

  // the next three beats, each with its word end and the first cycle it can emit
  always_comb begin
    logic half;
    logic [1:0] word;
    half = upper_half;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      beat_there[k] = 1'b0;
      beat_end[k]   = 1'b0;
      beat_ready[k] = 2'd3;
    end
    for (int k = 0; k < 3; k++) begin
      if (ahead_valid[word]) begin
        beat_there[k] = 1'b1;
        beat_ready[k] = ahead_ready[word];
        beat_end[k]   = half | ~ahead_upper[word];
        half = ~beat_end[k];
        word = word + 2'(beat_end[k]);
      end
    end
  end

  // One beat a cycle while the skid buffer is empty. The figures are worked out for the
  // output taking its beat in this cycle and for it holding the beat, and out_ready picks
  // one in the merge selector.
  logic [2:0] free_with [2][3];

  for (genvar held = 0; held < 2; held++) begin : gen_foresight
    always_comb begin
      logic skid;
      logic go;
      logic [1:0] next;
      logic [2:0] free;
      skid = skid_valid;
      next = '0;
      free = credits;
      for (int cycle = 0; cycle < 3; cycle++) begin
        go = ~skid & beat_there[next] & (beat_ready[next] <= 2'(cycle));
        free = free + 3'(go & beat_end[next]);
        free_with[held][cycle] = free;
        skid = (cycle == 0) & (held != 0) & (skid | go);
        next = next + 2'(go);
      end
    end
  end

  assign free_1      = free_with[0][0];
  assign free_2      = free_with[0][1];
  assign free_3      = free_with[0][2];
  assign free_2_held = free_with[1][1];
  assign free_3_held = free_with[1][2];

  logic [2:0] free_2_foreseen;
  logic [2:0] free_3_foreseen;

  assign free_2_foreseen = load_out ? free_2 : free_2_held;
  assign free_3_foreseen = load_out ? free_3 : free_3_held;

  free_entries_foreseen: assert property (@(posedge clk) disable iff (!rst_n)
    (credits == $past(free_1) - 3'($past(word_issue))) &
    ($past(rst_n, 2) -> credits == $past(free_2_foreseen, 2) - 3'($past(word_issue, 2)) - 3'($past(word_issue))) &
    ($past(rst_n, 3) & $past(load_out, 2) ->
       credits == $past(free_3_foreseen, 3) - 3'($past(word_issue, 3)) - 3'($past(word_issue, 2)) - 3'($past(word_issue))));

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out & (skid_valid | emit)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (emit & ~load_out),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_flow <= head_flow;
    skid_sop  <= beat_sop;
    skid_eop  <= beat_eop;
    skid_mgmt <= head_mgmt;
  end

endmodule
