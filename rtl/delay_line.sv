// Delay line of one path. Frames are written in arrival order into a ring of 2048
// words of 256 bits shared by every flow, and each stored frame gets a descriptor in
// its flow's region of the descriptor memory. Both memories are written in even
// cycles and read in odd ones, for the merge selector. A scanner walks the heads of
// the flows and moves the reclaim limit up to the oldest frame still stored or read.
module delay_line #(
  parameter int FLOWS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [19:0]         core_time,

  // frames from the parser
  input  logic                wr_valid,
  input  logic                wr_sop,
  input  logic                wr_eop,
  input  logic [127:0]        wr_data,
  input  logic                wr_commit,
  input  logic [4:0]          wr_flow,
  input  logic [15:0]         wr_seq,
  input  logic                wr_good,
  input  logic [10:0]         wr_length,

  // regions from the flow table
  input  logic [FLOWS-1:0]    flow_enable,
  input  logic [FLOWS*10-1:0] flow_base,
  input  logic [FLOWS*11-1:0] flow_size,

  output logic                ev_bad,
  output logic                ev_overflow,
  output logic [4:0]          ev_flow,

  // heads taken or dropped by the merge selector
  input  logic                release_valid,
  input  logic [4:0]          release_flow,

  // descriptor fetch
  input  logic                fetch_valid,
  input  logic [4:0]          fetch_flow,
  output logic                desc_valid,
  output logic [4:0]          desc_flow,
  output logic [15:0]         desc_seq,
  output logic [10:0]         desc_address,
  output logic [10:0]         desc_length,
  output logic [19:0]         desc_time,
  output logic                desc_good,
  output logic [FLOWS-1:0]    desc_available,

  // ring read
  input  logic                read_valid,
  input  logic [10:0]         read_address,
  output logic [255:0]        read_data,

  // frames still held by the merge selector
  input  logic [FLOWS-1:0]    head_valid,
  input  logic [FLOWS-1:0]    head_pending,
  input  logic [FLOWS*11-1:0] head_address,
  input  logic                next_busy,
  input  logic [10:0]         next_start,
  input  logic                read_busy,
  input  logic [10:0]         read_start
);

  localparam int STEPS = FLOWS + 2;

  logic even_slot;
  assign even_slot = ~core_time[0];

  logic [10:0] limit;

  // region of the frame's flow
  logic [FLOWS-1:0] region_full;
  logic [9:0]       write_index [FLOWS];
  logic [9:0]       read_index [FLOWS];
  logic [10:0]      region_count [FLOWS];
  logic [10:0]      region_held [FLOWS];

  logic       flow_full;
  logic       flow_live;
  logic [9:0] flow_write_entry;
  logic [9:0] fetch_entry;

  always_comb begin
    flow_full        = 1'b0;
    flow_live        = 1'b0;
    flow_write_entry = '0;
    fetch_entry      = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (wr_flow == 5'(f)) begin
        flow_full        = region_full[f];
        flow_live        = flow_enable[f];
        flow_write_entry = flow_base[f*10 +: 10] + write_index[f];
      end
      if (fetch_flow == 5'(f))
        fetch_entry = flow_base[f*10 +: 10] + read_index[f];
    end
  end

  // word assembly
  logic         upper_half;
  logic [127:0] lower_beat;
  logic [10:0]  word_address;
  logic [10:0]  frame_start;
  logic         frame_dropped;

  logic [10:0] beat_address;
  logic        beat_upper;
  logic        beat_dropped;
  logic        word_done;
  logic        word_ok;
  logic        frame_store;
  logic        queue_room;

  assign beat_address = wr_sop ? frame_start : word_address;
  assign beat_upper   = ~wr_sop & upper_half;
  assign beat_dropped = ~wr_sop & frame_dropped;
  assign word_done    = wr_valid & (beat_upper | wr_eop);
  assign word_ok      = ~beat_dropped & queue_room & ((beat_address + 11'd1) != limit);

  // A one-beat frame is never stored, so descriptors are at least two cycles apart. A
  // frame whose flow was disabled while it was on its way is not stored either, so a
  // region that the management unit found idle stays idle.
  assign frame_store  = wr_valid & wr_eop & wr_commit & flow_live & ~wr_sop & word_ok & ~flow_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half    <= 1'b0;
      word_address  <= '0;
      frame_start   <= '0;
      frame_dropped <= 1'b0;
    end else if (wr_valid) begin
      if (wr_eop) begin
        upper_half    <= 1'b0;
        frame_dropped <= 1'b0;
        if (frame_store)
          frame_start <= beat_address + 11'd1;
      end else if (beat_upper) begin
        upper_half    <= 1'b0;
        word_address  <= beat_address + 11'd1;
        frame_dropped <= ~word_ok;
      end else begin
        upper_half    <= 1'b1;
        word_address  <= beat_address;
        frame_dropped <= beat_dropped;
      end
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (wr_valid & ~beat_upper),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lower_beat <= wr_data;
  end

  // words waiting for their write slot
  // The end word of a frame with an odd number of beats completes in the cycle after
  // the last full word and waits behind it in the spare. The next frame's words then
  // complete in odd cycles and keep passing through the spare until a gap, so the spare
  // holds whole words. A word that finds both taken counts as no room, which cannot
  // happen at line rate.
  logic         pending_valid;
  logic [10:0]  pending_address;
  logic [255:0] pending_data;
  logic         spare_valid;
  logic [10:0]  spare_address;
  logic [255:0] spare_data;
  logic [255:0] beat_word;
  logic         pending_load;
  logic         pending_from_spare;
  logic         pending_from_beat;
  logic         spare_load;
  logic         pending_clk;
  logic         spare_clk;

  assign beat_word          = {wr_data, beat_upper ? lower_beat : wr_data};
  assign queue_room         = ~(spare_valid & ~even_slot);
  assign pending_load       = word_done & (wr_eop ? frame_store : word_ok);
  assign pending_from_spare = even_slot & spare_valid;
  assign pending_from_beat  = pending_load & (pending_valid ? (even_slot & ~spare_valid) : 1'b1);
  assign spare_load         = pending_load & ~pending_from_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      pending_valid <= pending_from_spare | pending_from_beat | (pending_valid & ~even_slot);
      spare_valid   <= spare_load | (spare_valid & ~even_slot);
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_from_spare | pending_from_beat),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= pending_from_spare ? spare_address : beat_address;
    pending_data    <= pending_from_spare ? spare_data : beat_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_address <= beat_address;
    spare_data    <= beat_word;
  end

  // descriptor of a stored frame
  logic        store_valid;
  logic        store_new;
  logic [4:0]  store_flow;
  logic [9:0]  store_entry;
  logic [63:0] store_descriptor;
  logic [10:0] store_end;
  logic [10:0] commit_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid      <= 1'b0;
      store_new        <= 1'b0;
      store_flow       <= '0;
      store_end        <= '0;
      commit_address   <= '0;
      ev_bad           <= 1'b0;
      ev_overflow      <= 1'b0;
      ev_flow          <= '0;
    end else begin
      store_valid      <= frame_store | (store_valid & ~even_slot);
      store_new        <= frame_store;
      ev_bad           <= frame_store & ~wr_good;
      ev_overflow      <= wr_valid & wr_eop & wr_commit & flow_live & ~frame_store;
      ev_flow          <= wr_flow;
      if (frame_store) begin
        store_flow <= wr_flow;
        store_end  <= beat_address + 11'd1;
      end
      if (store_new)
        commit_address <= store_end;
    end
  end

  logic store_clk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (frame_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_entry      <= flow_write_entry;
    store_descriptor <= {wr_flow, wr_good, core_time, wr_length, frame_start, wr_seq};
  end

  // region bookkeeping
  logic fetch_take;
  assign fetch_take = fetch_valid & even_slot;

  // A descriptor leaves the memory when it is fetched, but its entry stays taken until
  // the merge selector releases the head, so the region bounds every frame of the flow
  // still waiting for its decision, head queue included.
  for (genvar f = 0; f < FLOWS; f++) begin : gen_region
    logic        storing;
    logic        added;
    logic        removed;
    logic        released;
    logic [10:0] size;
    logic [10:0] count_next;
    logic [10:0] held_next;
    logic [9:0]  write_next;
    logic [9:0]  read_next;

    assign storing   = frame_store & (wr_flow == 5'(f));
    assign added     = store_new & (store_flow == 5'(f));
    assign removed   = fetch_take & (fetch_flow == 5'(f));
    assign released  = release_valid & (release_flow == 5'(f));
    assign size      = flow_size[f*11 +: 11];
    assign held_next = region_held[f] + 11'(added) - 11'(released);

    always_comb begin
      count_next = region_count[f] + 11'(added) - 11'(removed);
      write_next = write_index[f];
      read_next  = read_index[f];
      if (added)
        write_next = ({1'b0, write_index[f]} + 11'd1 == size) ? '0 : write_index[f] + 10'd1;
      if (removed)
        read_next = ({1'b0, read_index[f]} + 11'd1 == size) ? '0 : read_index[f] + 10'd1;

      // An empty region restarts at its base, so it may then be moved or resized. Not
      // while a frame is being stored, whose entry was taken from the old index.
      if (count_next == '0 && !storing) begin
        write_next = '0;
        read_next  = '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        region_count[f] <= '0;
        region_held[f]  <= '0;
        write_index[f]  <= '0;
        read_index[f]   <= '0;
        region_full[f]  <= 1'b0;
      end else begin
        region_count[f] <= count_next;
        region_held[f]  <= held_next;
        write_index[f]  <= write_next;
        read_index[f]   <= read_next;
        region_full[f]  <= held_next >= size;
      end
    end

    assign desc_available[f] = region_count[f] != '0;
  end

  // descriptor memory
  logic        fetch_read;
  logic [9:0]  fetch_address;
  logic        desc_read_1;
  logic        desc_read_2;
  logic [63:0] desc_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read  <= 1'b0;
      desc_read_1 <= 1'b0;
      desc_read_2 <= 1'b0;
      desc_valid  <= 1'b0;
    end else begin
      fetch_read  <= fetch_take;
      desc_read_1 <= fetch_read;
      desc_read_2 <= desc_read_1;
      desc_valid  <= desc_read_2;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take)
      fetch_address <= fetch_entry;
  end

  // descriptor transport
  logic desc_clk;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_read_2),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_flow    <= desc_word[63:59];
    desc_seq     <= desc_word[15:0];
    desc_address <= desc_word[26:16];
    desc_length  <= desc_word[37:27];
    desc_time    <= desc_word[57:38];
    desc_good    <= desc_word[58];
  end

  sram_1024x64 u_desc (
    .clk        (clk),
    .hold       (scan_en),
    .enable     (even_slot ? store_valid : fetch_read),
    .write      (even_slot),
    .address    (even_slot ? store_entry : fetch_address),
    .write_data (store_descriptor),
    .read_data  (desc_word)
  );

  // ring
  logic         ring_enable;
  logic [10:0]  ring_address;
  logic [255:0] ring_word;
  logic         ring_read_1;
  logic         ring_read_2;

  assign ring_enable  = even_slot ? pending_valid : read_valid;
  assign ring_address = even_slot ? pending_address : read_address;

  sram_2048x64 u_data_0 (
    .clk        (clk),
    .hold       (scan_en),
    .enable     (ring_enable),
    .write      (even_slot),
    .address    (ring_address),
    .write_data (pending_data[63:0]),
    .read_data  (ring_word[63:0])
  );

  sram_2048x64 u_data_1 (
    .clk        (clk),
    .hold       (scan_en),
    .enable     (ring_enable),
    .write      (even_slot),
    .address    (ring_address),
    .write_data (pending_data[127:64]),
    .read_data  (ring_word[127:64])
  );

  sram_2048x64 u_data_2 (
    .clk        (clk),
    .hold       (scan_en),
    .enable     (ring_enable),
    .write      (even_slot),
    .address    (ring_address),
    .write_data (pending_data[191:128]),
    .read_data  (ring_word[191:128])
  );

  sram_2048x64 u_data_3 (
    .clk        (clk),
    .hold       (scan_en),
    .enable     (ring_enable),
    .write      (even_slot),
    .address    (ring_address),
    .write_data (pending_data[255:192]),
    .read_data  (ring_word[255:192])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_1 <= 1'b0;
      ring_read_2 <= 1'b0;
    end else begin
      ring_read_1 <= ~even_slot & read_valid;
      ring_read_2 <= ring_read_1;
    end
  end

  // transport register toward the merge selector
  logic transport_clk;

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (ring_read_2),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    read_data <= ring_word;
  end

  // reclaim scan
  // Every frame stored at the end of a round was either seen at its flow's step, in
  // the next or read register at the last two steps, or lies beyond the commit point
  // taken at step 0. A flow whose head is still being fetched stalls the scan there.
  logic [4:0]  scan_step;
  logic [10:0] scan_oldest;
  logic        candidate_valid;
  logic [10:0] candidate_address;
  logic        candidate_unseen;
  logic [10:0] candidate_distance;
  logic [10:0] base_distance;
  logic [10:0] oldest_distance;

  always_comb begin
    candidate_valid   = 1'b0;
    candidate_address = '0;
    candidate_unseen  = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      if (scan_step == 5'(f)) begin
        candidate_valid   = head_valid[f];
        candidate_address = head_address[f*11 +: 11];
        candidate_unseen  = ~head_valid[f] & (desc_available[f] | head_pending[f]);
      end
    end
    if (scan_step == 5'(FLOWS)) begin
      candidate_valid   = next_busy;
      candidate_address = next_start;
    end
    if (scan_step == 5'(FLOWS + 1)) begin
      candidate_valid   = read_busy;
      candidate_address = read_start;
    end
  end

  assign candidate_distance = candidate_address - limit;
  assign base_distance      = (scan_step == '0) ? commit_address - limit : scan_oldest;
  assign oldest_distance    = (candidate_valid && candidate_distance < base_distance) ?
                              candidate_distance : base_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_step   <= '0;
      scan_oldest <= '0;
      limit       <= '0;
    end else if (!candidate_unseen) begin
      if (scan_step == 5'(STEPS - 1)) begin
        scan_step <= '0;
        limit     <= limit + oldest_distance;
      end else begin
        scan_step   <= scan_step + 5'd1;
        scan_oldest <= oldest_distance;
      end
    end
  end

endmodule
