// Reset synchronizer: asserts at once, releases on the second edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // A kit mux, not gates, so that no glitch reaches the reset pins. The tester drives
  // the reset pin directly in scan mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
