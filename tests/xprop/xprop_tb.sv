`timescale 1ns/1ps
// Reset from X: no control output may be unknown after the shortest allowed reset
module xprop_tb;
  localparam real CORE_HALF     = 11.428 / 2.0;
  localparam real RX_A_HALF     = 6.4 / 2.0;
  localparam real RX_B_HALF     = 6.4 / 2.0;
  localparam int  RESET_CYCLES  = 32;
  localparam int  STALLED       = 100;
  localparam int  MOVING        = 100;
  localparam int  MAX_REPORTS   = 10;

  // ports
  logic         clk_core   = 1'b0;
  logic         clk_rx_a   = 1'b0;
  logic         clk_rx_b   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_rx_a_n = 1'b0;
  logic         rst_rx_b_n = 1'b0;
  logic         out_ready  = 1'b0;
  wire          out_valid, out_sop, out_eop, out_mgmt;
  wire  [127:0] out_data;
  wire  [15:0]  out_keep;
  wire  [4:0]   out_flow;
  wire  [7:0]   scan_out;

  waitara_sps dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_rx_a     (clk_rx_a),
    .rst_rx_a_n   (rst_rx_a_n),
    .rx_a_valid   (1'b0),
    .rx_a_sop     (1'b0),
    .rx_a_eop     (1'b0),
    .rx_a_fcs_err (1'b0),
    .rx_a_data    (64'd0),
    .rx_a_keep    (8'd0),
    .clk_rx_b     (clk_rx_b),
    .rst_rx_b_n   (rst_rx_b_n),
    .rx_b_valid   (1'b0),
    .rx_b_sop     (1'b0),
    .rx_b_eop     (1'b0),
    .rx_b_fcs_err (1'b0),
    .rx_b_data    (64'd0),
    .rx_b_keep    (8'd0),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_mgmt     (out_mgmt),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_flow     (out_flow),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // The receive clocks start a quarter period apart so that no edges coincide.
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #(RX_A_HALF / 2.0);
    forever #(RX_A_HALF) clk_rx_a = ~clk_rx_a;
  end
  initial begin
    #(RX_B_HALF / 3.0);
    forever #(RX_B_HALF) clk_rx_b = ~clk_rx_b;
  end

  int samples  = 0;
  int valid    = 0;
  int unknowns = 0;
  int unknown_count [string];

  // Bits above the width are masked to 0, since X & 0 is 0.
  task automatic check(string name, logic [15:0] value, int width);
    logic [15:0] mask = 16'((32'd1 << width) - 1);
    string bits;
    if ($isunknown(value & mask)) begin
      unknowns++;
      unknown_count[name]++;
      bits = $sformatf("%b", value);
      if (unknowns <= MAX_REPORTS)
        $display("xprop: %s is %s at %0.1f ns, core cycle %0d after release",
                 name, bits.substr(16 - width, 15), $realtime, samples);
    end
  endtask

  initial begin
    // reset from X, every clock running
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_rx_a_n = 1'b1;
    rst_rx_b_n = 1'b1;
    $display("xprop: resets held for %0d core cycles from X, released at %0.1f ns", RESET_CYCLES, $realtime);

    // The port is stalled first, so that a register that holds its value while stalled
    // keeps any X it has. It then takes a beat every other cycle.
    for (int cycle = 0; cycle < STALLED + MOVING; cycle++) begin
      check("out_valid", 16'(out_valid), 1);
      check("out_sop", 16'(out_sop), 1);
      check("out_eop", 16'(out_eop), 1);
      check("out_mgmt", 16'(out_mgmt), 1);
      check("out_keep", out_keep, 16);
      check("out_flow", 16'(out_flow), 5);
      samples++;
      if (out_valid === 1'b1)
        valid++;
      @(negedge clk_core);
      out_ready = cycle >= STALLED && cycle % 2 == 1;
    end

    $display("xprop: checked out_valid, out_sop, out_eop, out_mgmt, out_keep[15:0] and out_flow[4:0]");
    $display("xprop: at %0d falling core clock edges after release (%0d with out_ready low throughout, %0d with it toggling), out_valid high at %0d of them",
             samples, STALLED, MOVING, valid);
    if (unknowns != 0) begin
      string names;
      names = "";
      foreach (unknown_count[name])
        names = {names, names == "" ? "" : ", ", $sformatf("%s (%0d)", name, unknown_count[name])};
      $display("xprop: FAILED, unknown at %0d samples: %s", unknowns, names);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("xprop: passed, no bit X or Z");
    $finish;
  end

endmodule
