// Receive MAC model: sends queued frames at no more than line rate
module tb_mac #(
  parameter int PATH = 0
) (
  input  logic        clk,
  input  logic        rst_rx_n,
  input  logic        rst_core_n,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  output logic        fcs_err,
  output logic [63:0] data,
  output logic [7:0]  keep
);
  import sps_model_pkg::*;
  import sps_tb_pkg::*;

  tx_frame cur = null;
  int      word = 0;
  int      words = 0;
  int      cur_cut = 0;
  bit      last_eop = 0;
  real     ready_at = 0.0;
  real     wire_pos = 0.0;
  real     next_start = 0.0;

  // A port takes a frame whose sop comes 16 receive cycles after both resets are released
  always @(rst_rx_n or rst_core_n)
    if (rst_rx_n === 1'b1 && rst_core_n === 1'b1) ready_at = $realtime + 16.0 * rx_period[PATH] - 0.01;
    else ready_at = 1.0e30;

  function automatic logic [63:0] noise64();
    return {rand32(), rand32()};
  endfunction

  task automatic idle();
    valid   = 1'b0;
    data    = idle_noise != 0 ? noise64() : 64'h0;
    keep    = idle_noise != 0 ? 8'(rand32()) : 8'h0;
    sop     = idle_noise > 1 ? 1'(rand32()) : 1'b0;
    eop     = idle_noise > 1 ? 1'(rand32()) : 1'b0;
    fcs_err = idle_noise > 1 ? 1'(rand32()) : 1'b0;
  endtask

  task automatic present(bit last, bit bad);
    logic [63:0] w;
    logic [7:0]  k;
    int n = cur.data.size();
    for (int i = 0; i < 8; i++) begin
      int b = 8 * word + i;
      if (b < n) begin
        w[8*i +: 8] = cur.data[b];
        k[i] = 1'b1;
      end else begin
        w[8*i +: 8] = idle_noise != 0 ? 8'(rand32()) : 8'h00;
        k[i] = 1'b0;
      end
    end
    if (last && k == 8'h00) k = 8'h01;
    valid   = 1'b1;
    sop     = word == 0;
    eop     = last;
    fcs_err = bad;
    data    = w;
    keep    = last ? k : 8'hFF;
    last_eop = last;
    tx_left[PATH] = last ? 0 : words - 1 - word;
  endtask

  // what the port saw on the last rising edge
  bit     edge_reset = 1;
  longint edge_cycle = 0;

  always @(posedge clk) begin
    edge_reset = rst_rx_n !== 1'b1 || rst_core_n !== 1'b1;
    edge_cycle = core_cycle;
  end

  // Words change on the falling edge, half a cycle away from the port's sampling edge
  initial begin
    tx_left[PATH] = -1;
    idle();
    forever begin
      @(negedge clk);
      word_step();
    end
  end

  task automatic word_step();
      real edge_next;
      edge_next = $realtime + 0.5 * rx_period[PATH];
      wire_pos += 8.0;

      // the word sampled on the last rising edge
      if (valid === 1'b1) begin
        if (edge_reset) begin
          cur_cut = 1;
          tx_clean[PATH] = 0;
        end
        if (last_eop && cur != null) begin
          cur.cut = tx_counted[PATH] ? 3 : cur_cut;
          cur.eop_cycle = edge_cycle;
          port_events.push_back(cur);
          cur = null;
          tx_left[PATH] = -1;
          tx_clean[PATH] = 0;
        end
      end
      last_eop = 0;

      // the word for the next edge
      if (cur != null && path_down[PATH]) begin
        // the link fails inside a frame: the MAC ends it with a bad FCS
        cur.fcs_err = 1;
        cur.intent = CL_ERRORED;
        present(1, 1);
      end else if (cur != null) begin
        if (cur.gap_per_mille > 0 && chance(cur.gap_per_mille)) idle();
        else begin
          word++;
          present(word == words - 1, word == words - 1 && cur.fcs_err);
        end
      end else begin
        bit started = 0;
        while (!started && txq[PATH].size() > 0 && txq[PATH][0].release_ns <= edge_next &&
               wire_pos + 8.0 > next_start) begin
          tx_frame fr = txq[PATH][0];
          if (path_down[PATH] || in_quiet(fr.flow, $realtime)) begin
            fr.skipped = 1;
            void'(txq[PATH].pop_front());
            continue;
          end
          // When the test asks for it, frames wait for the port to be ready, and the
          // last one due before that starts in the first cycle allowed. The earlier ones
          // are lost, so the path keeps its place against the other one and the offset
          // the block measures stays put.
          if (align_ready[PATH] && edge_next < ready_at) begin
            if (!fr.mgmt && txq[PATH].size() > 1 && txq[PATH][1].release_ns <= edge_next) begin
              fr.skipped = 1;
              void'(txq[PATH].pop_front());
              continue;
            end
            break;
          end
          void'(txq[PATH].pop_front());
          cur = fr;
          word = 0;
          words = (fr.data.size() + 7) / 8;
          // a start while a reset is asserted is discarded; one after the release but
          // before the port is ready may go either way
          if (edge_next < ready_at - 16.0 * rx_period[PATH]) cur_cut = 1;
          else if (edge_next < ready_at) cur_cut = 2;
          else cur_cut = 0;
          tx_sop_cycle[PATH] = core_cycle;
          cur.sop_cycle = core_cycle;
          tx_clean[PATH] = cur_cut == 0;
          tx_counted[PATH] = 0;
          // keep the fraction of a cycle, so the average rate is exact
          next_start = (next_start > wire_pos ? next_start : wire_pos) + real'(fr.data.size() + WIRE_EXTRA);
          sop_count[PATH]++;
          present(words == 1, words == 1 && fr.fcs_err);
          started = 1;
        end
        if (!started) idle();
      end
  endtask

endmodule
