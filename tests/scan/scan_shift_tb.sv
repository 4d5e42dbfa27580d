`timescale 1ns/1ps
// Shift test of the gate-level netlist: each chain must pass its own pattern in its length
module scan_shift_tb;
  localparam int  CHAINS      = 8;
  localparam int  RUN         = 96;
  localparam real HALF_PERIOD = 20.0;
  localparam int  MIN_MATCH   = 2 * RUN + 64;

  // ports
  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid, out_sop, out_eop, out_mgmt;
  wire  [127:0]      out_data;
  wire  [15:0]       out_keep;
  wire  [4:0]        out_flow;

  // All three clocks share one 25 MHz waveform. Each chain stays in its own domain, so
  // their phases do not matter to the shift.
  waitara_sps dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .clk_rx_a     (clk),
    .rst_rx_a_n   (rst_n),
    .rx_a_valid   (1'b0),
    .rx_a_sop     (1'b0),
    .rx_a_eop     (1'b0),
    .rx_a_fcs_err (1'b0),
    .rx_a_data    (64'd0),
    .rx_a_keep    (8'd0),
    .clk_rx_b     (clk),
    .rst_rx_b_n   (rst_n),
    .rx_b_valid   (1'b0),
    .rx_b_sop     (1'b0),
    .rx_b_eop     (1'b0),
    .rx_b_fcs_err (1'b0),
    .rx_b_data    (64'd0),
    .rx_b_keep    (8'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_mgmt     (out_mgmt),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_flow     (out_flow),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int lengths [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  bit pattern  [CHAINS][$];
  bit observed [CHAINS][$];

  // zeros, ones, then a 16-bit LFSR sequence seeded apart for each chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int k = 0; k < pattern_length; k++) begin
        if (k < RUN)
          pattern[chain].push_back(1'b0);
        else if (k < 2 * RUN)
          pattern[chain].push_back(1'b1);
        else begin
          pattern[chain].push_back(lfsr[0]);
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // the shortest delay at which a chain's output repeats a pattern
  function automatic int find_delay(int chain, int source);
    for (int delay = 0; delay + MIN_MATCH <= cycles; delay++) begin
      int k;
      for (k = delay; k < cycles && k - delay < pattern_length; k++)
        if (observed[chain][k] != pattern[source][k - delay])
          break;
      if (k - delay >= MIN_MATCH && (k == cycles || k - delay == pattern_length))
        return delay;
    end
    return -1;
  endfunction

  // each chain against its own pattern at its own length
  function automatic int compare();
    int failures = 0;

    $display("shifted %0d cycles at 25 MHz, pattern of %0d bits a chain (%0d zeros, %0d ones, %0d LFSR bits)",
             cycles, pattern_length, RUN, RUN, pattern_length - 2 * RUN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      int errors = 0;
      int first_error = -1;
      if (length <= 0) begin
        errors = 1;
      end else begin
        for (int k = 0; k < pattern_length; k++)
          if (observed[chain][k + length] != pattern[chain][k]) begin
            if (first_error < 0)
              first_error = k;
            errors++;
          end
      end
      if (errors == 0) begin
        $display("chain %0d: passed, %0d bits out of scan_out[%0d] after %0d cycles",
                 chain, pattern_length, chain, length);
        continue;
      end
      failures++;
      if (length > 0)
        $display("chain %0d: FAILED, %0d of %0d bits wrong after %0d cycles, the first at bit %0d",
                 chain, errors, pattern_length, length, first_error);
      else
        $display("chain %0d: FAILED, no expected length", chain);
      for (int source = 0; source < CHAINS; source++) begin
        int delay = find_delay(chain, source);
        if (delay >= 0)
          $display("chain %0d:   scan_out[%0d] repeats the pattern of scan_in[%0d] after %0d cycles",
                   chain, chain, source, delay);
      end
    end

    return failures;
  endfunction

  initial begin
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no +length%0d= given", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    pattern_length = 3 * RUN + longest;
    cycles = pattern_length + longest;
    make_patterns();

    // test mode, resets driven from the pins
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = k < pattern_length ? pattern[chain][k] : 1'b0;
      end
    end

    failures = compare();

    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
