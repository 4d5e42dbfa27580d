// Receive front end of one path.
// MAC words are paired into 128-bit beats on the receive clock, the first word of a frame
// in the low half, and written into an eight-entry FIFO whose Gray pointers cross through
// synchronizers. The core side reads a beat whenever one is there. Each side restarts the
// FIFO through a level handshake, so a reset on either side ends a frame as bad or keeps
// it out whole.
module rx_frontend (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_mode,

  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic         mac_fcs_err,
  input  logic [63:0]  mac_data,
  input  logic [7:0]   mac_keep,

  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_bad,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep
);

  localparam int ENTRY_WIDTH = 3 + 16 + 128;

  // receive reset
  logic rx_rst_n;

  reset_sync u_rx_reset (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_rst_n)
  );

  // FIFO storage, written on clk_rx
  logic [ENTRY_WIDTH-1:0] entry [8];

  // handshake and pointers between the domains
  logic       core_ready;
  logic       rx_core_ready;
  logic       write_enable;
  logic       core_write_enable;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_rx;

  sync_cell u_core_ready_sync (
    .clk   (clk_rx),
    .rst_n (rx_rst_n),
    .d     (core_ready),
    .q     (rx_core_ready)
  );

  sync_cell u_write_enable_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_enable),
    .q     (core_write_enable)
  );

  // Pointers take one stage more than the enable and ready bits, so a pointer that a
  // reset has cleared is never seen before the status bit that explains the jump.
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_cell #(.STAGES(3)) u_write_pointer_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    sync_cell #(.STAGES(3)) u_read_pointer_sync (
      .clk   (clk_rx),
      .rst_n (rx_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_rx[i])
    );
  end

  // MAC input register
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic        in_fcs_err;
  logic [63:0] in_data;
  logic [7:0]  in_keep;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_valid   <= 1'b0;
      in_sop     <= 1'b0;
      in_eop     <= 1'b0;
      in_fcs_err <= 1'b0;
      in_keep    <= '0;
    end else begin
      in_valid   <= mac_valid;
      in_sop     <= mac_sop;
      in_eop     <= mac_eop;
      in_fcs_err <= mac_fcs_err;
      in_keep    <= mac_keep;
    end
  end

  always_ff @(posedge clk_rx) begin
    in_data <= mac_data;
  end

  // gear state
  logic        frame_open;
  logic        frame_started;
  logic        close_owed;
  logic        half_valid;
  logic        half_sop;
  logic [63:0] half_data;
  logic [7:0]  half_keep;

  logic       full;
  logic       room;
  logic       truncate;
  logic       need_close;
  logic       write_close;
  logic       pair;
  logic       beat_due;
  logic       write_beat;
  logic       write_entry;
  logic       frame_lost;
  logic [3:0] write_next;

  assign full       = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign room       = write_enable & ~full;

  // A sop inside an accepted frame cuts that frame short. A close beat (eop and bad,
  // no bytes) then ends whatever part of it is already in the FIFO.
  assign truncate    = in_valid & in_sop & frame_open & frame_started;
  assign need_close  = close_owed | truncate;
  assign write_close = need_close & room;

  // beat of an accepted frame
  assign pair     = half_valid & ~in_sop;
  assign beat_due = in_valid & (in_sop ? in_eop : frame_open & (half_valid | in_eop));

  // The close beat goes first, so a frame beat that meets a pending close is lost.
  assign write_beat  = beat_due & room & ~need_close;
  assign frame_lost  = beat_due & ~write_beat;
  assign write_entry = write_beat | write_close;
  assign write_next  = write_binary + 4'd1;

  // entry assembly
  logic                   entry_sop;
  logic                   entry_eop;
  logic                   entry_bad;
  logic [15:0]            entry_keep;
  logic [127:0]           entry_data;

  always_comb begin
    entry_sop  = ~write_close & (pair ? half_sop : in_sop);
    entry_eop  = write_close | in_eop;
    entry_bad  = write_close | (in_eop & in_fcs_err);
    entry_keep = '0;
    if (!write_close) begin
      entry_keep = pair ? {in_keep, half_keep} : {8'h00, in_keep};
    end
    // bytes beyond keep are left as they come
    entry_data = {in_data, pair ? half_data : in_data};
  end

  always_ff @(posedge clk_rx) begin
    if (write_entry) begin
      entry[write_binary[2:0]] <= {entry_sop, entry_eop, entry_bad, entry_keep, entry_data};
    end
  end

  // write pointer and enable
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_enable <= 1'b0;
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_enable <= rx_core_ready;
      if (!rx_core_ready) begin
        write_binary <= '0;
        write_gray   <= '0;
      end else if (write_entry) begin
        write_binary <= write_next;
        write_gray   <= write_next ^ (write_next >> 1);
      end
    end
  end

  // frame tracking on the receive side
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_open    <= 1'b0;
      frame_started <= 1'b0;
      close_owed    <= 1'b0;
      half_valid    <= 1'b0;
      half_sop      <= 1'b0;
      half_keep     <= '0;
    end else if (!write_enable) begin
      // nothing is written until the core side is back, and a frame restarts at sop
      frame_open    <= 1'b0;
      frame_started <= 1'b0;
      close_owed    <= 1'b0;
      half_valid    <= 1'b0;
    end else begin
      close_owed <= need_close & ~write_close;

      if (in_valid && in_sop) begin
        frame_open    <= ~in_eop;
        frame_started <= 1'b0;
        half_valid    <= ~in_eop;
        half_sop      <= 1'b1;
        half_keep     <= in_keep;
      end else if (in_valid && frame_open) begin
        if (frame_lost) begin
          frame_open <= 1'b0;
          half_valid <= 1'b0;
          if (frame_started) begin
            close_owed <= 1'b1;
          end
        end else if (beat_due) begin
          frame_open    <= ~in_eop;
          frame_started <= 1'b1;
          half_valid    <= 1'b0;
        end else begin
          half_valid <= 1'b1;
          half_sop   <= 1'b0;
          half_keep  <= in_keep;
        end
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (in_valid && !pair) begin
      half_data <= in_data;
    end
  end

  // core side
  logic                   fifo_empty;
  logic                   read;
  logic                   frame_in_core;
  logic [3:0]             read_next;
  logic [ENTRY_WIDTH-1:0] read_entry;

  assign fifo_empty = read_gray == write_gray_core;
  assign read       = core_write_enable & ~fifo_empty;
  assign read_next  = read_binary + 4'd1;
  assign read_entry = entry[read_binary[2:0]];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary   <= '0;
      read_gray     <= '0;
      frame_in_core <= 1'b0;
      beat_valid    <= 1'b0;
      beat_sop      <= 1'b0;
      beat_eop      <= 1'b0;
      beat_bad      <= 1'b0;
      beat_keep     <= '0;
    end else begin
      beat_valid <= read | (~core_write_enable & frame_in_core);
      if (read) begin
        read_binary   <= read_next;
        read_gray     <= read_next ^ (read_next >> 1);
        frame_in_core <= ~read_entry[ENTRY_WIDTH-2];
        beat_sop      <= read_entry[ENTRY_WIDTH-1];
        beat_eop      <= read_entry[ENTRY_WIDTH-2];
        beat_bad      <= read_entry[ENTRY_WIDTH-3];
        beat_keep     <= read_entry[143:128];
      end else if (!core_write_enable) begin
        // receive side gone: restart the pointer and end an open frame as bad
        read_binary   <= '0;
        read_gray     <= '0;
        frame_in_core <= 1'b0;
        if (frame_in_core) begin
          beat_sop  <= 1'b0;
          beat_eop  <= 1'b1;
          beat_bad  <= 1'b1;
          beat_keep <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read) begin
      beat_data <= read_entry[127:0];
    end
  end

endmodule
