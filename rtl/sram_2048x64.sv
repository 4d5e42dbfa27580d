// One 2048x64 single-port SRAM with its read data register
module sram_2048x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] dout;
  logic        read_pending;

  // keep the macro idle while scan shifts
  logic memory_enable;
  assign memory_enable = enable & ~hold;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (memory_enable & write),
    .A_REN       (memory_enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data register at the macro pins
  always_ff @(posedge clk) begin
    read_pending <= memory_enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= dout;
  end

endmodule
